=============================
Skardu-SBD Integration Notes
=============================

Skardu-SBD is one receive slice of the SoC. You place eight copies of the hard
block ``skardu_sbd`` along the clock spine, one per parallel receive line. Each
copy is one flat level in ASAP7 with a core clock ``clk`` of 1.25 GHz or 1.0 GHz
by speed grade, a 250 MHz register-port clock ``cfg_clk`` and 11 SRAM macros
inside. The ports, handshakes and registers are specified in Skardu-SBD Interface.
These notes give what you need to place, clock, constrain, test and supply the
block.

Every figure names the run it comes from. Run r12 is release 1.1 of the block,
a build from a clean checkout that ended in SIGNOFF PASS with the project's own
checks passing. Release 1.0 (commit 5c40d62) came from run r09, built the same
way. Run r13 is release 1.2, release 1.1's layout with a metal-only ECO, built
from a clean checkout in the same way. It has the same cells, places, clock tree
and grid as run r12, so figures named for run r12 hold for release 1.2 unless r13
gives another. Release 1.3's figures come from its own build (run r16), and
release 1.5.1's from run r22, which built both blocks anew (section Release
1.5.1).
Figures that rest on the typical-only SRAM views are marked as estimates (section
Estimates).

Release 1.1 replaces release 1.0 with the same outline, pins, clocks, modes, bump
map and power grid, and ``make check-pins`` compares the placed pins and the die
with release 1.0's pin table on every build. These changes reach the level above:

* A result now takes 21 ``clk`` cycles from its capture to the output stage
  instead of 12, because the four bands share one detection path (Skardu-SBD
  Specification, section Detection path). A line's last word still reaches
  ``res_valid`` within the bound of Skardu-SBD Interface, section Results.
* A write to ``CTRL``, ``WEIGHT``, ``GAIN`` or ``OFFSET`` takes effect 1 ``clk``
  cycle after it is performed, where release 1.0 allowed up to 8 (Skardu-SBD
  Interface, section Requests that meet).
* The block contains 570 spare cells in 57 groups (58.2 um\ :sup:`2`) for
  metal-only fixes. Their 57 flip-flops are clocked from ``clk`` and are on no
  scan chain.
* The clock tree has BUFx6f leaves and no dummy loads. The mean ``clk`` arrival
  at SS falls from 294.7 to 258.3 ps, so the spine must be balanced to the new
  figures (section Clocks). The skew at SS falls from 55.5 to 47.3 ps.
* The seven ``clk`` scan chains are 764 flip-flops long instead of 866 and 861,
  and the power on the virus window is 58.3 mW instead of 61.2 mW (sections Scan
  and Power).

Release 1.2 is release 1.1 with one functional fix made in the metal and via
layers alone (run r13). The output FIFO no longer issues bank reads while
``test_mode`` is 1, so no result is lost when words are read in that time
(Skardu-SBD Interface, section Test mode). For the level above:

* No port, pin, outline, clock tree, supply or bump changes. The LEF abstract is
  the same file as release 1.1's, and the timing models differ only on paths
  through the rewired cells.
* ``test_mode`` is synchronous to ``clk`` with its 400 ps budget, as the
  constraints already gave it. The output FIFO acts on it one cycle late, so
  raise it at least one cycle before ``scan_en``. Release 1.1 missed hold at FF
  by 19.8 ps on one ``test_mode`` branch, which sign-off did not time because it
  holds ``test_mode`` at 0; release 1.2 meets it (``make check-test-mode``).
* Only masks of metal and via layers change: M1 to M5 and V1 to V4, on the
  rewired nets. Every layer below M1, and M6 to M9 with V5 to V8, is the same as
  in release 1.1 (``make check-gds-layers``).
* Six of the 570 spare cells are in use, three in group g53 beside the output
  stage and three in group g46 near slot 2's coefficient bank B.

Release 1.3 adds a 1.25 GHz speed grade and replaces release 1.2 as a drop-in. It
is one layout, closed with ``clk`` at 800 ps and signed off twice, as
``skardu_sbd_1g25`` at 800 ps and as ``skardu_sbd`` at 1,000 ps with release
1.2's limits. The function and the behaviour at the ports in ``clk`` cycles are
release 1.2's. For the level above:

* Clock. You run ``clk`` at 800 ps for the 1.25 GHz grade or at 1.0 ns for the
  1.0 GHz grade, and ``cfg_clk`` at 250 MHz in both. At 1.25 GHz a result takes
  the same 32 cycles, which is 39.06 MS/s and serves a front end of up to
  37.5 MS/s (37.9 MS/s with continuous register traffic).
* Resets. ``rst_n`` must be low for at least 19 ``clk`` cycles at 1.25 GHz and 16
  at 1.0 GHz, because the register-port handshake counts ``cfg_clk`` cycles. A
  reset of 16 ns meets both grades. ``cfg_rst_n`` keeps its 8 ``cfg_clk`` cycles
  (section Resets).
* Port timing. The outside budgets are release 1.2's delays in ps in both grades,
  so the logic on your side of the ports keeps its time at 1.25 GHz (section Port
  timing). The bound from each reset pin to its synchronizer is 800 ps.
* Timing models. The models are written at 800 ps for SS, TT and FF, each corner
  in its own session, and give the early and the late clock-to-output of every
  output with the on-chip variation applied (section Hand-off views).
* Clock tree and power. The layout has a new clock tree, so you must balance the
  spine to release 1.3's arrivals (section Clocks). The SRAMs are charged for
  their higher access rate, and the power and IR figures of the 1.25 GHz grade
  are in section Power.
* The spare cells are placed anew: 620 cells in 62 groups (63.3 um\ :sup:`2`,
  run r16), with 62 flip-flops on ``clk`` and on no scan chain.
* Unchanged. The outline, the 170 pins in release 1.0's places, the pins and
  outline of the LEF abstract, the bump map and the routing layers are the same
  as in release 1.2, and ``make check-pins`` compares them on every build.

Outline and pins
================

.. list-table:: Outline, fixed at RTL freeze
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 207.36 x 103.68 um, origin at the south-west corner
   * - Core
     - 203.04 x 101.52 um from (2.16, 1.08), 376 rows of 0.27 um
   * - Macros
     - 6 ``fakeram7_128x64``, 3 ``fakeregfile_64x64``, 2 ``fakeram7_256x32``, along
       the north and south edges

Place the block unrotated (R0), with its south-west corner 25 um west and 25 um
south of a VDD bump of the SoC's 50 um checkerboard. The block's feed points
and its IR figures assume exactly that position (section Power). Placed
elsewhere, or shifted by 50 um in one axis only, the bumps land on other
straps, so the feed points in the sign-off configuration must be computed
again (``scripts/power_sources.tcl``) and the IR analysis run again.

The signal pins are on the west, east and south edges, and none is on the north
edge. Each pin is 0.192 by 0.024 um, touches the die edge and sits on every
fourth routing track (0.192 um pitch). The table gives pin centres from the die's
south-west corner, as y on the west and east edges and as x on the south edge. In
a bus, bit 0 comes first (southmost or westmost) and the bits follow at 0.192 um.
The positions were read from the routed layout of run r05 and are unchanged in
runs r09 and r12. In run r12 ``make check-pins`` found all 170 pins and the die
outline equal to release 1.0's. The floorplan script places the pins from the core
outline, so they stay where they are while the outline is held.

.. list-table:: Pin map, runs r05, r09 and r12
   :header-rows: 1

   * - Ports, in order along the edge
     - Edge
     - Layer
     - Centres (um)
   * - ``clk``, ``rst_n``
     - south
     - M5
     - x = 5.052, 5.244
   * - ``rf_valid``, ``rf_ready``, ``rf_first``, ``rf_last``
     - west
     - M4
     - y = 49.836, 50.028, 50.220, 50.412
   * - ``rf_code[1:0]``
     - west
     - M4
     - y = 50.604 to 50.796
   * - ``rf_data[15:0]``
     - west
     - M4
     - y = 50.988 to 53.868
   * - ``res_valid``, ``res_ready``, ``res_first``, ``res_last``
     - east
     - M4
     - y = 48.108, 48.300, 48.492, 48.684
   * - ``res_keep[3:0]``
     - east
     - M4
     - y = 48.876 to 49.452
   * - ``res_data[31:0]``
     - east
     - M4
     - y = 49.644 to 55.596
   * - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_write``, ``cfg_ack``,
       ``cfg_error``
     - south
     - M5
     - x = 71.388 to 72.348
   * - ``cfg_addr[15:0]``
     - south
     - M5
     - x = 72.540 to 75.420
   * - ``cfg_wdata[31:0]``
     - south
     - M5
     - x = 75.612 to 81.564
   * - ``cfg_rdata[31:0]``
     - south
     - M5
     - x = 81.756 to 87.708
   * - ``scan_en``, ``test_mode``
     - south
     - M5
     - x = 124.620, 124.812
   * - ``scan_in[7:0]``
     - south
     - M5
     - x = 125.004 to 126.348
   * - ``scan_out[7:0]``
     - south
     - M5
     - x = 126.540 to 127.884
   * - ``VDD``, ``VSS``
     - top
     - M9, M8
     - straps over the whole block (section Power)

Four-slot derivative
====================

Release 1.4 adds ``skardu_sbd4``, a four-slot derivative for a 40 MS/s front end
at 1.0 GHz, beside the three-slot block, which stays at release 1.3 with the same
netlist. The derivative has the same function, the same 170 ports, clocks, modes,
scan ports and register map, 16 lanes and 14 SRAM macros. Its figures come from
run r18, its first full pass, which met every target. For the level above:

* Cell and outline. The cell is ``skardu_sbd4``, so both blocks can sit in one
  library. Its die is 226.80 x 113.40 um (25,719 um\ :sup:`2`, 412 rows), a 2:1
  rectangle like the three-slot die, which is 207.36 x 103.68 um.
* Pins. The pins keep their edges and rules on the wider die: ``clk`` within
  10 um of the south-west corner, the RF input on the west edge and the results
  on the east edge at mid-height, the register port and scan on the south edge.
  Their places are in ``constraints/pins_skardu_sbd4.csv``, and ``make
  check-pins TOP=skardu_sbd4`` compares the layout with it.
* Clock. ``clk`` runs at 1.0 ns and ``cfg_clk`` at 250 MHz. A result takes 24
  cycles, 41.67 MS/s, and at least 40.8 MS/s under continuous register traffic.
  The insertion of ``clk`` is larger than in the three-slot block, so you balance
  the spine to these arrivals (own check, mode func):

  .. list-table::
     :header-rows: 1

     * - Corner
       - Mean arrival at the registers (sign-off)
       - Latest clock pin (own check)
       - Skew (own check)
     * - SS
       - 272.9 ps
       - 303.2 ps
       - 61.8 ps
     * - TT
       - 215.3 ps
       - 247.7 ps
       - 57.7 ps
     * - FF
       - 185.6 ps
       - 220.8 ps
       - 57.1 ps

  The mean ``cfg_clk`` arrival is 62.0, 46.7 and 38.6 ps at SS, TT and FF. The
  port budgets are the three-slot block's at 1.0 GHz, and the port skew is
  21.9 ps.
* Resets. ``rst_n`` must be low for at least 16 ``clk`` cycles and ``cfg_rst_n``
  for 8 ``cfg_clk`` cycles, as in the three-slot block at 1.0 GHz.
* Kernel writes. The derivative takes a kernel bubble only after every second
  output, so a kernel write takes at most 8 ``cfg_clk`` cycles plus 102 ``clk``
  cycles while samples stream and a read at most 8 plus 56, against 70 and 40 in
  the three-slot block (Skardu-SBD Interface, section Register port). A reload of
  the kernel therefore takes longer.
* Power. The power-virus run gives 77.92 mW at TT, 34.38 mW of it without the
  macros (estimate). The 14 macros are charged 42.0 mW at the rated access rate.
* IR drop. The bumps are the three-slot block's eight, at the same places from the
  south-west corner, because a fifth column and a third row would not lie wholly
  on the die. The M6 and M7 straps are at 2.7 um, half the three-slot pitch, and
  the worst static drop is 1.54% (VSS, north-east corner), 1.92% at 1.25 times
  the virus power (estimate).
* Scan. Eight chains as in the three-slot block, seven on ``clk`` and one on
  ``cfg_clk``, with the lengths given in section Scan.
* Views. ``make views TOP=skardu_sbd4`` writes the same views, named
  ``skardu_sbd4``, into ``build/skardu_sbd4/views``, with the timing models at
  1.0 ns and the SDC of func and shift (section Hand-off views).

Release 1.5 of the derivative
-----------------------------

Release 1.5 changes only the value that ``skardu_sbd4`` reads from ``ID``, from
``0x5BD0_0003`` to ``0x5BD0_0004``, so that software can tell the two blocks
apart (Skardu-SBD Interface, section Register map). The three-slot block reads
``0x5BD0_0003`` in every release. Release 1.4's four-slot parts also read
``0x5BD0_0003``, so a driver must learn from the SoC which block it has when the
part may be of release 1.4.

The change is a metal-only ECO on release 1.4's derivative. Every device layer
and every layer below M1 is unchanged, as are the outline, pins, abstract, clock
tree and the M6 to M9 grid, so the timing models, LEF and figures above still
hold. Against release 1.4's GDS, these layers change:

.. list-table::
   :header-rows: 1

   * - Mask
     - GDS layer
   * - M1
     - 19/0
   * - V1
     - 21/0
   * - M2
     - 20/0
   * - V2
     - 25/0
   * - M3
     - 30/0
   * - V3
     - 35/0
   * - M4
     - 40/0
   * - V4
     - 45/0
   * - M5
     - 50/0

Every other layer, V0 and below, the threshold and trench masks and V5 to M9
among them, is the same shape for shape. Release 1.5 ordered new masks for these
nine layers and kept release 1.4's for the rest. At commit 04398f6, ``make eco-views``
writes release 1.5's views into ``build/skardu_sbd4_eco/views``, under the cell
name ``skardu_sbd4``, with a LEF abstract byte-identical to release 1.4's.

Release 1.5.1
-------------

Release 1.5.1 replaces release 1.5 in both blocks as a drop-in. A kernel write
that has been acknowledged is now always in the bank when a core reset follows
(Skardu-SBD Interface, section Resets), and both layouts are built again from
the sources (run r22), so every mask of both blocks is new. The function in
``clk`` cycles, the ``ID`` values, the outlines, the 170 pins in their places,
the bump maps, the routing layers and the scan chain lengths are release 1.5's.
For the level above:

* Clocks. Both blocks have new clock trees, so you balance the spine to these
  arrivals of ``clk`` (mode func, run r22):

  .. list-table::
     :header-rows: 1

     * - Corner
       - ``skardu_sbd`` mean arrival (sign-off)
       - ``skardu_sbd`` latest pin and skew (own check)
       - ``skardu_sbd4`` mean arrival (sign-off)
       - ``skardu_sbd4`` latest pin and skew (own check)
     * - SS
       - 269.8 ps
       - 290.7 and 39.3 ps
       - 269.7 ps
       - 299.7 and 59.8 ps
     * - TT
       - 212.1 ps
       - 229.2 and 31.7 ps
       - 212.4 ps
       - 238.3 and 49.8 ps
     * - FF
       - 182.4 ps
       - 197.8 and 28.4 ps
       - 182.8 ps
       - 211.4 and 49.3 ps

  The mean ``cfg_clk`` arrival is 61.1, 45.8 and 37.7 ps at SS, TT and FF in
  ``skardu_sbd`` and 62.3, 47.0 and 39.0 ps in ``skardu_sbd4``. The port skew is
  14.2 ps and 22.9 ps.
* Power and IR drop (estimate). On the power-virus window ``skardu_sbd`` takes
  74.22 mW at 800 ps and 59.41 mW at 1.0 ns, 32.40 mW and 25.96 mW of it without
  the macros, and ``skardu_sbd4`` 77.74 mW, 34.19 mW without the macros. The
  worst static drop is 2.00% (VDD) at 800 ps and 1.60% at 1.0 ns in
  ``skardu_sbd``, and 1.47% (VDD) in ``skardu_sbd4``, or 2.50%, 2.00% and 1.84% at
  1.25 times the virus power.
* Spare cells. ``skardu_sbd`` has 620 spare cells in 62 groups (63.3
  um\ :sup:`2`) and ``skardu_sbd4`` 780 in 78 groups (79.6 um\ :sup:`2`), none
  in use.
* Views. ``make views`` writes every view of each block from run r22's final
  database, so you take the GDS, LEF, timing models, netlist, SPEF and SDC of
  both blocks anew. ``make check-views`` passed 88 of 88 checks on the views of
  ``skardu_sbd`` and 85 of 85 on those of ``skardu_sbd4``.

Clocks
======

``clk`` enters at the south-west corner, where the spine lands. Inside, a trunk of
placed buffers on M6 and M7 runs from the pin to the middle of the sinks, and one
tree reaches every ``clk`` flip-flop and the clock pins of the 11 SRAMs. ``cfg_clk`` enters
with the register port on the south edge and has its own small tree. The two
clocks are asynchronous. The insertion delays below count from the clock pin.

.. list-table:: Clock insertion delay, run r12, mode func (mode shift is the same)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the registers
     - Earliest and latest clock pin
     - Skew
   * - ``clk``
     - SS
     - 258.3 ps
     - 231.7 and 279.0 ps
     - 47.3 ps
   * - ``clk``
     - TT
     - 202.9 ps
     - 182.6 and 219.1 ps
     - 36.5 ps
   * - ``clk``
     - FF
     - 174.3 ps
     - 157.4 and 188.1 ps
     - 30.7 ps
   * - ``cfg_clk``
     - SS
     - 60.7 ps
     - 59.5 and 61.3 ps
     - 1.8 ps
   * - ``cfg_clk``
     - TT
     - 45.6 ps
     - 44.4 and 46.4 ps
     - 2.0 ps
   * - ``cfg_clk``
     - FF
     - 37.6 ps
     - 36.4 and 38.6 ps
     - 2.2 ps

The mean arrival is sign-off's. The earliest and latest pins and the skew come
from the project's clock tree check over 5,416 ``clk`` and 84 ``cfg_clk`` pins,
every flip-flop (the 57 spare flip-flops among them) and SRAM clock pin. Sign-off
gives a ``clk`` skew of 35.7 ps at SS. The limits are 350 ps of insertion and
80 ps of skew at every corner. The four earliest ``clk`` pins are SRAM clock
pins, each driven by a buffer of its own from one level above the nearest leaf
(Skardu-SBD Specification, section Clock tree). The worst clock slew at a
register was 24.6 ps (sign-off, at TT), and 45.4 ps at an SRAM clock pin. The
corners are those of the kit's libraries: SS at 0.63 V and 100 C, TT at 0.70 V
and 25 C, FF at 0.77 V and 0 C.

When you balance the spine, count each slice as one sink with the mean arrival as
its insertion delay (258.3 ps at SS, 202.9 ps at TT, 174.3 ps at FF in run r12,
against 294.7, 232.5 and 200.8 ps in release 1.0). The port budgets below count
from that same arrival, so a slice balanced this way gives the logic on both sides
of its ports the full budget. The earliest and latest pins differ from the mean by
at most 26.6 ps at SS.

Release 1.3 has a tree of its own, built for 800 ps, which serves both grades.
Its mean ``clk`` arrival is 269.4 ps at SS, 211.8 ps at TT and 182.1 ps at
FF, with a skew of 45.0, 36.8 and 33.2 ps, against the same limits of
350 ps and 80 ps at every corner. Balance the spine to these figures for
release 1.3.

Port timing
===========

The budgets give the delay allowed outside the block. They count from the mean
clock arrival at the block's registers, not from the clock pin. The minimum
outside delay is 0 on every port, so your inputs may change at that arrival but
not earlier. Every input is driven by ``BUFx2_ASAP7_75t_R`` in the constraints,
and every output carries 4 fF, the ``res_*`` outputs 10 fF. If your drivers or
loads are larger, the block was not timed for them.

.. list-table:: Outside budgets by mode, inputs and outputs alike
   :header-rows: 1

   * - Ports
     - Clock
     - func, both grades
     - shift (both 10 ns)
   * - ``rf_*``
     - ``clk``
     - 450 ps
     - 4,500 ps
   * - ``res_*``
     - ``clk``
     - 500 ps
     - 5,000 ps
   * - ``cfg_*``
     - ``cfg_clk``
     - 1,800 ps
     - 4,500 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 400 ps
     - 4,000 ps
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 1,600 ps
     - 4,000 ps
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - at most 800 ps from the pin to the synchronizer, inside the block
     - the same

The clock uncertainty is 30 ps for setup and 8 ps for hold on ``clk``, and 120 ps
and 8 ps on ``cfg_clk``. In runs r12 and r13 every port path met its budget in
both modes at SS, TT and FF, and the port registers of ``clk`` lay within 13.3 ps
of the mean arrival at SS (limit 50 ps). Sign-off holds ``scan_en`` and
``test_mode`` at 0 in function mode, so ``make check-test-mode`` times the paths
from ``test_mode`` against its budget on its own. In run r13 the worst were
+187.1 ps of setup at SS and +12.9 ps of hold at FF. In release 1.3 the same
check at 800 ps gives +73.5 ps of setup at SS and +8.6 ps of hold at FF.

The outside budgets hold in both grades, so at 800 ps the block keeps less time
inside: 320 ps for ``rf_*`` and 270 ps for ``res_*`` (Skardu-SBD Interface,
section Port timing).

Resets
======

``rst_n`` resets the core and ``cfg_rst_n`` the register port. Both are active low
and asynchronous at the pins. Each pin reaches only the first stage of its own
three-flip-flop synchronizer, and the logic behind it resets synchronously, so
after power-up you can assert and release the two resets at any time and in any
order. At power-up, ``cfg_rst_n`` must fall at least 20 ns (five ``cfg_clk``
cycles) before ``rst_n`` rises, so that the port is reset before the core runs.
Keep both clocks running at their function frequencies while a reset is low,
because the minimum lengths count their edges. Outside a reset, ``cfg_clk`` can
stop while no access is outstanding.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Handshake outputs low
     - First transfer after release
   * - ``rst_n``
     - 19 ``clk`` cycles at 1.25 GHz (15.2 ns), 16 at 1.0 GHz (16 ns)
     - ``rf_ready`` and ``res_valid`` from edge k+2
     - a sample at edge j+4
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (32 ns) in both grades
     - ``cfg_ack`` from edge k+2
     - a new request once the port runs, from edge j+3

Edge k is the first rising edge of the domain's clock that samples the pin low,
and edge j the first that samples it high. The core reset is longer in cycles at
1.25 GHz because ``cfg_clk`` keeps its 4 ns period, so a reset of 16 ns or more
serves both grades. After a core reset you must write ``CTRL``, ``WEIGHT``,
``GAIN`` and ``OFFSET`` again. The kernel memory keeps its contents. The outcome
of every transfer that a reset meets is given in Skardu-SBD Interface, section
Resets.

Scan
====

The block has eight scan chains, which hold every function flip-flop but one,
5,513 flip-flops in ``skardu_sbd`` and 6,656 in ``skardu_sbd4`` (run r22). A
chain never mixes the two clocks. The spare flip-flops, 62 in ``skardu_sbd`` and
78 in ``skardu_sbd4``, are on no chain, and their D inputs are tied low.

The register that holds ``test_mode`` for the output stage
(``u_output.test_mode_held``) is a plain flip-flop on no chain, because it gates
the enables of the output SRAMs and shifted data in it would enable them during
shift. It follows ``test_mode`` one cycle later, so with ``test_mode`` high from
before ``scan_en`` rises it holds the output SRAMs idle for the whole shift.

.. list-table:: Scan chains, flip-flops per chain, run r22
   :header-rows: 1

   * - Chain
     - Clock
     - ``skardu_sbd``
     - ``skardu_sbd4``
   * - 0 to 3
     - ``clk``
     - 776
     - 939
   * - 4 and 5
     - ``clk``
     - 775
     - 939
   * - 6
     - ``clk``
     - 775
     - 938
   * - 7
     - ``cfg_clk``
     - 84
     - 84

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The ASAP7 scan flip-flops
have only an inverting output, so a chain with an odd number of stages inverts.
The chains are stitched again leaf by leaf once the clock tree is built, so their
lengths and order come from the scan report of the run that you take the views
from (``build/skardu_sbd/reports/scan_chains_cts.txt``).

To shift, follow these steps:

#. Set ``test_mode`` high. The SRAMs' chip and write enables are then held low, so
   no SRAM is read or written.
#. Set ``scan_en`` high. Every clock gate then passes its clock, and every
   flip-flop on a chain takes its scan input.
#. Run ``clk`` and ``cfg_clk`` at up to 100 MHz. Chains 0 to 6 need 776 ``clk``
   cycles to load in ``skardu_sbd`` and 939 in ``skardu_sbd4``, and chain 7
   needs 84 ``cfg_clk`` cycles.

In function you must hold ``scan_en`` and ``test_mode`` low. Only the shift is
constrained (mode shift). Capture, with ``scan_en`` low and ``test_mode`` high,
has no mode in the constraints and was not timed. The project's shift check
passed a 96-bit pattern through every chain of the routed netlist of each block
with no error, with both resets held low (run r22).

Power
=====

The block is supplied from the bumps above it, on a 50 um checkerboard. Bump
``(i, j)`` sits at x = 25 + 50i, y = 25 + 50j um from the die's south-west
corner, and is VDD where i + j is even. Each bump lands on the M9 straps of its own
rail inside a 20 um square around it, and sign-off takes the straps in that square
as the bump's feed points.

.. list-table:: Bump map, runs r09 and r12
   :header-rows: 1

   * - Bump
     - Centre (um)
     - Rail
     - Feed points on M9
   * - (0, 0)
     - (25, 25)
     - VDD
     - 12
   * - (1, 0)
     - (75, 25)
     - VSS
     - 12
   * - (2, 0)
     - (125, 25)
     - VDD
     - 12
   * - (3, 0)
     - (175, 25)
     - VSS
     - 16
   * - (0, 1)
     - (25, 75)
     - VSS
     - 16
   * - (1, 1)
     - (75, 75)
     - VDD
     - 16
   * - (2, 1)
     - (125, 75)
     - VSS
     - 12
   * - (3, 1)
     - (175, 75)
     - VDD
     - 12

The VDD and VSS pins of the abstract are the top straps, each 1.9 um wide in
runs r09 and r12. On M9 they run north to south over the full height, VDD at
x = 6.66 + 6n um (34 straps, to 204.66) and VSS at x = 3.66 + 6n um (34 straps,
to 201.66). On M8 they run east to west, VDD at y = 5.58 + 6n um (17 straps) and
VSS at y = 2.58 + 6n um (17 straps). Below them the grid has straps on M5 to M7
and rails on M1 and M2.

.. list-table:: Power on the power-virus window, run r12, TT (estimate)
   :header-rows: 1

   * - Part
     - Power
   * - Total
     - 58.3 mW (83 mA at 0.7 V)
   * - SRAM macros
     - 33.4 mW
   * - Clock tree
     - 5.1 mW
   * - Flip-flops and other logic
     - 19.8 mW
   * - Total at 1.25 times
     - 72.9 mW

The window runs from 14,314.5 to 19,980.5 ns of the power-virus testbench run
(5,666 cycles), in which every lane takes full-scale alternating data and
coefficients and every slot SRAM is read in every cycle. Release 1.0 drew 61.2 mW
on the same window in run r09. On the line stream of the workload testbench run
(13,997.4 to 29,456.5 ns), a gate-level run of the final netlist of run r12
(``make gate-power``) gives 53.5 mW at TT, also an estimate.

.. list-table:: Static IR drop of the block, run r12, 0.7 V supply (estimate)
   :header-rows: 1

   * - Rail
     - At the virus power
     - At 1.25 times
     - Block's share at 1.25 times
     - Share left unused
   * - VDD
     - 9.9 mV (1.42%)
     - 12.4 mV (1.78%)
     - 21.0 mV (3%)
     - 8.6 mV
   * - VSS
     - 9.2 mV (1.31%)
     - 11.4 mV (1.63%)
     - 21.0 mV (3%)
     - 9.6 mV

The worst VDD node lies in the west strip at (17.1, 80.7) um, and the worst VSS
node at the clock buffer of slot 1's window bank on the north edge. No 20 um
square has a node above 12.6 mV, 75% of the limit, on either rail. These drops
were computed with ideal supplies at the feed points. The bumps, the package and
the board add their own drop in series, because static drops add. The block's
share of the drop is 3% per rail at 1.25 times the virus power (2.4% at the
measured power), so the levels above get the SoC's total drop budget less that
share. If you count the block at its measured drop instead, it takes 1.78% on VDD
and 1.63% on VSS at 1.25 times the virus power in run r12, against 2.08% and
1.78% in release 1.0. Only static drop was analysed.

In release 1.3 each SRAM is charged for its access rate, so the fixed macro power
is 40.625 mW at 1.25 GHz (3.75 mW for each ``fakeram7_128x64``, 4.375 mW for each
``fakeregfile_64x64`` and 2.5 mW for each ``fakeram7_256x32``) and 32.5 mW at
1.0 GHz. At 800 ps the virus window is 3,113 cycles, because the kernel load
takes more ``clk`` cycles. The figures below are estimates at TT.

.. list-table:: Power and IR drop on the power-virus window, release 1.3 (estimate)
   :header-rows: 1

   * - Figure
     - 1.25 GHz grade
     - 1.0 GHz grade
   * - Total power
     - 74.17 mW
     - 59.37 mW
   * - Without the SRAM macros
     - 32.32 mW (bar 36.0 mW)
     - 25.89 mW (bar 28.8 mW)
   * - Total at 1.25 times
     - 92.71 mW
     - 74.21 mW
   * - Static IR drop, VDD, at the virus power
     - 14.3 mV (2.04%)
     - 11.4 mV (1.63%)
   * - Static IR drop, VSS, at the virus power
     - 12.8 mV (1.83%)
     - 10.3 mV (1.47%)

The block's share of the SoC's drop stays 3% per rail at 1.25 times the virus
power, 2.4% at the measured power, in both grades. Budget your supply for the
1.25 GHz grade's figures if the SoC may run either grade.

Routing layers
==============

Signals are routed on M2 to M7 (244.8 mm in run r12, of which 2.9 mm on M7). M8
and M9 carry only the VDD and VSS straps, and sign-off found no signal wire above
M7 in run r12. The abstract blocks every layer from M1 to M9 over the whole
outline, so you cannot route over the block. You reach the signal pins from
outside the outline, on M4 at the west and east edges and on M5 at the south edge.

Estimates
=========

The kit's SRAM views are typical only, so these figures are estimates:

* The power of the SRAMs, which is the specification's fixed 32.5 mW for the 11
  macros plus 0.9 mW of pin power from the typical views, or 40.625 mW plus the
  pin power in the 1.25 GHz grade of release 1.3. The total power and both IR
  drops rest on it.
* The slack at SS and FF of every path that starts or ends at an SRAM pin, which
  is timed on the typical view with a 10% derate. This covers the coefficient read
  path into the lanes and the clock period check of the SRAMs.

Every output is driven directly by a flip-flop, so no output arc of the timing
models passes through an SRAM.

Hand-off views
==============

The views are written by ``make views`` from the final database, into
``build/skardu_sbd/views``. Release 1.3's views come from the layout closed at
800 ps and serve both grades. Release 1.1's came from run r12, and release 1.2's
from its ECO database, with a LEF abstract byte for byte release 1.1's. None of
them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``skardu_sbd.gds``
     - the final layout, with the SRAMs as empty cells
   * - Abstract
     - ``skardu_sbd.lef``
     - signal pins on M5 (south edge) and M4 (east and west edges), VDD and VSS
       on M8 and M9, obstructions over the whole outline on M1 to M9
   * - Timing models
     - ``skardu_sbd_ss.lib``, ``skardu_sbd_tt.lib``, ``skardu_sbd_ff.lib``
     - function mode at 800 ps, one session per corner, early and late
       clock-to-output with the on-chip variation, no port driver and no output
       load
   * - Netlist
     - ``skardu_sbd.v``
     - routed, with the scan chains, taps and fill cells
   * - Parasitics
     - ``skardu_sbd_ss.spef``, ``skardu_sbd_tt.spef``, ``skardu_sbd_ff.spef``
     - extracted from the final layout; the kit's extraction rules hold one RC
       corner, so the three files are equal
   * - Constraints
     - ``skardu_sbd_func.sdc``, ``skardu_sbd_shift.sdc``
     - both modes as sign-off reads them, with the port driver and loads; the
       port budgets name a register near the mean clock arrival

Each timing model is written with only its own corner loaded, from the constraints
without ``set_driving_cell`` and with every output load at zero. The level above
adds its own load, so any load already in the model would be counted twice. In
release 1.3 the models are written with ``clk`` at 800 ps and with sign-off's
on-chip variation applied, 5% on cells and wires and 10% on the SRAMs'
typical-only views. Every output has an early and a late clock-to-output, taken
from the earliest and the latest path of the block at each load of the table, so
you time hold at your receiving registers from the early arc. Since release 1.4
the setup and hold of every input and the clock insertion of ``clk`` and
``cfg_clk`` carry the same variation. A setup arc is the late data path inside
the block against the early capture clock, plus the setup time and the clock's
setup uncertainty, and a hold arc the late capture clock against the early data
path, plus the hold time and hold uncertainty, as ``write_timing_model`` counts
them without derates. The block's uncertainty (30 ps for setup and 8 ps for hold
on ``clk``, 120 ps and 8 ps on ``cfg_clk``) is therefore in the arcs. The paths
from ``rst_n`` and ``cfg_rst_n`` are bounded by ``set_max_delay`` alone and keep
the tool's setup arc. The models of releases 1.1 and 1.2 carried no on-chip
variation and gave the latest path only.
Paths through the SRAMs rest on their typical-only views, so the models are
estimates on those paths. The SDC files are for timing the block with its netlist
and SPEF, not for pasting into the top-level constraints. The kit has no layout
for the SRAMs, so DRC and LVS took them as their LEF pins, and you must merge the
SRAM layout at the top.

``make check-views`` checks every view against the final database. The
abstract's 170 pins and its outline must equal the placed pins and the die.
The GDS and the netlist must place the same cells (349,739 instances in run
r12, taps and fill cells among them), the SPEF must equal a fresh extraction,
and both SDC files must read back without a message. In release 1.3 the check
holds each model's early clock-to-output at or below the earliest of the
database and its late clock-to-output at or above the latest, at SS, TT and FF.
For release 1.3, 67 of 67 checks passed (run r16), with the early arcs 0.79 to
2.07 ps below the earliest path and the late arcs 0.89 to 1.71 ps above the
latest, over every output at 4 fF and 20 fF. The 1 ps of that is a guard that the
models add for the bend of the arrival between the table's loads.

In run r12 the model's setup, hold and latest clock-to-output were compared with
the block's own paths at SS and FF, on representative ports of the rf, res, cfg
and scan interfaces, with outputs at 4 fF and 20 fF. All 34 checks passed, with
these differences:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tolerance
     - SS
     - FF
   * - Setup requirement
     - 1 ps
     - 0.00 ps
     - 0.00 ps
   * - Hold requirement
     - 1 ps
     - 0.00 ps
     - 0.00 ps
   * - Latest clock-to-output
     - 2 ps
     - 1.61 ps
     - 1.58 ps
   * - Earliest clock-to-output, model later by
     - not judged
     - 18.38 ps
     - 10.05 ps

Before release 1.4, with sign-off's 5% derates applied to the block, the
setup and hold arcs were optimistic by up to 31 ps in setup and 26 ps in hold
at SS on run r05's database. Since release 1.4 ``make check-views`` holds each
model's setup and hold at every timed input at or above what the database
requires with the derates on, and at most 1 ps above it, and each model's clock
insertion to 0.01 ps, at SS, TT and FF. It reads the database's requirements
from timing reports of its own, not from the figures that wrote the models.
Against release 1.3's models, the SS setup arcs grow by 2.8 ps (``rst_n``) to
134 ps (``cfg_req``, 120 ps of it the ``cfg_clk`` uncertainty) and the hold arcs
by 13 to 31 ps.
