Release 1.2's RTL placed at 800 ps
==================================

Run r14 is a placed trial of release 1.2's RTL (commit dcf08ef, the test_mode
patch folded into the RTL) with the constraints at 800 ps (commit e5d5e64),
built by ``make cts`` on a clean clone. ``scripts/path_classes.tcl`` reported
the worst setup slack at SS by path class on the stitched placement before
timing repair, where every cell is LVT and clocks are ideal, on the repaired
placement, and on the database after the clock tree and its repair, with
placement parasitics in each case. Run r15 is the same measure on the RTL of
commit cab26f2.

Paths by class
--------------

.. list-table:: Worst setup slack at SS, 800 ps
   :header-rows: 1

   * - Class
     - Unit
     - r14, before repair
     - r14, after the tree
     - r15, before repair
     - r15, after the tree
   * - Accumulate loop
     - lanes
     - -109.5 ps
     - +9.6 ps
     - +240.7 ps
     - +228.5 ps
   * - Envelope
     - detection and compounding
     - -109.2 ps (gain stage)
     - +10.2 ps
     - -55.3 ps (magnitude stage)
     - +10.2 ps
   * - Sequencer credits
     - sequencer
     - -53.5 ps
     - +16.7 ps
     - -16.5 ps
     - +10.2 ps
   * - Output stage
     - memory staging
     - +14.4 ps
     - -2.9 ps (``res_ready`` input)
     - +22.1 ps
     - +22.0 ps
   * - Band sum adder
     - detection and compounding
     - +23.7 ps
     - +12.6 ps
     - +6.8 ps
     - +15.8 ps
   * - Multiply tree
     - lanes
     - +69.2 ps
     - +71.4 ps
     - +17.8 ps
     - +108.1 ps
   * - Band sum capture
     - detection and compounding
     - +330.9 ps
     - +406.4 ps
     - +233.6 ps
     - +264.2 ps
   * - Coefficient read
     - lanes
     - +448.6 ps
     - +413.6 ps
     - +242.8 ps
     - +157.2 ps

Three classes missed before repair. The lanes' accumulate loop is a 32-bit
carry chain behind the operand mux, 15 cells from ``product_first`` to
``acc_i[31]``:

::

   70.1   70.1 ^ u_lane.g_part[0].product_first$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   41.1  111.2 ^ place4995/Y (BUFx2_ASAP7_75t_L)
   39.6  171.3 v u_lane.cell_403/Y (MAJx2_ASAP7_75t_L)
   ...
   70.5  460.4 v u_lane.cell_415/Y (OR5x1_ASAP7_75t_L)
   76.1  536.5 v u_lane.cell_422/Y (OR5x1_ASAP7_75t_L)
   ...
   20.4  850.9 ^ u_lane.acc_i[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
         -109.5   slack (VIOLATED)

The envelope's gain stage spent 222 ps on the band select (``stage_band[5]``
fanned out to 25 loads, then the gain mux) ahead of the 9 by 8 product and its
18-bit add. The sequencer's word credits waited for the output stage's read
decision, which started with the 10-bit subtract ``written_pointer -
read_pointer`` (340 ps from ``read_pointer[1]``).

Timing repair closed all three in the trial: 0.0 ps on the placement with 0.7%
SLVT, and +9.6 ps after the tree with 2.5% SLVT. This leaves no margin for
routing against the +20 ps that the grade keeps, so the RTL was changed on the
three measured paths and nowhere else.

RTL changes
-----------

- The lane keeps its running sum in carry-save form, so the loop holds one
  full-adder level. The band sum reduces the six words of each band and part by
  three full-adder levels ahead of its capture register and its existing adder
  resolves the pair. The accumulate class went from -109.5 to +240.7 ps before
  repair, and the band sum capture, which took the extra levels, kept +233.6 ps.
- The envelope selects the band's gain one stage early into a register. The gain
  stage left the worst list, and the envelope's worst path is now the magnitude
  stage's OR chain (-55.3 ps before repair).
- The output stage counts its stored words in a register. The credit path went
  from -53.5 to -16.5 ps before repair.

No cycle was added between the ports, and the locked bench passed in RTL at 0.8
and 1.0 ns. After the tree r15 had +10.2 ps at 1.8% SLVT, against the trial's
+9.6 ps at 2.5%. The r15 figures after the tree are from the flow's own repair
to a 10 ps margin, so they show where repair stopped rather than what each path
could reach.

Not measured
------------

The trial was not routed, and its figures use placement parasitics. The
``res_ready`` input path of the trial (-2.9 ps after the tree) is held by its
capture registers' clock arrival, 58 ps ahead of the mean that the port budget
counts from.
