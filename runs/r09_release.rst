Release build and final IR report
=================================

Run r09 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an
empty ``build/``. The flow to the GDS ran from commit 96e9551, and the
sign-off and the project's own checks after the clone was brought to ecb9d3c,
whose changes touch no flow input (the ``SIGNOFF_FLAGS`` variable and run
records). The RTL is a9d496c. It differs from run r07 in three ways: clock
drivers of the gated branches are padded as well (r07 padded only the trunk
and the register tree), slew and capacitance are repaired to 80% of their
limits after the tree and on the global routes, and the testbench's power
virus has a window of 5,666 cycles instead of 4,445.

Sign-off
--------

::

   SIGNOFF PASS skardu_sbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``record`` wrote the 25 figures of ``runs/signoff.csv`` in this run. The
project's own checks passed on the same database:

::

   check_floorplan: PASS, 33 checks passed in build/skardu_sbd/6_final.odb
   check_slvt: SLVT share 1.3% is within the limit of 32.0%
   check_clock_tree: pass func ss clk: insertion 316.2 ps, skew 55.5 ps over 6068 pins
   check_clock_tree: pass func tt clk: insertion 254.9 ps, skew 49.8 ps over 6068 pins
   check_clock_tree: pass func ff clk: insertion 224.7 ps, skew 47.9 ps over 6068 pins
   check_clock_tree: pass shift ss clk: insertion 316.2 ps, skew 55.5 ps over 6068 pins

The shift mode gives the same figures at TT and FF. The four-state reset
check, scan shift through all eight chains (six of 866 flops, one of 861 and
one of 84 on ``cfg_clk``), the macro read count of the power virus and the
bump feed points passed as well.

.. list-table:: Timing, all in one sign-off run
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Setup WNS at SS
     - +24.2 ps
     - +761.9 ps
   * - Hold WNS at FF
     - +7.1 ps
     - +7.1 ps
   * - Hold WNS at SS
     - +25.5 ps
     - +25.5 ps
   * - ``clk`` mean arrival at SS / TT / FF (sign-off)
     - 294.7 / 232.5 / 200.8 ps
     - same
   * - ``clk`` skew (sign-off) / clock slew
     - 40.4 ps / 35.6 ps
     - same

Setup at SS is 3.8 ps below run r07 and stays above 10 ps. The flow repaired
hold to 18 ps after the tree (4,928 buffers) and 14 ps after global routing
(5 more). Against run r05 (2,047 and 12 buffers) the margin cost 2,874
buffers, 204 um2 of cell area (7,197.2 to 7,401.2 um2, 2.8%) and 2,822 placed
cells (52,397 to 55,219). Utilization is 53.7%.

Routing
-------

Detailed routing ended with no marker, so the ECO stage made no pass:

::

   [INFO DRT-0199]   Number of violations = 0.
   eco: round 0, 0 markers after detailed routing

The pin-edge report gives no cell within 4 um of any of the eleven pin edges
and at most 1.3% foreign M4 use in the bands; ``r09_pin_edge.png`` shows slot
1's window edge on the same window as ``r05_pin_edge.png``. The layout is
``r09_routed.png``.

Final IR report
---------------

The analysis is sign-off's static IR on the power-virus window (14,314.5 to
19,980.5 ns), with the macros at the specification's power, so every figure
here is an estimate. Tables come from ``make ir-report`` (``scripts/ir_report.py``).

.. list-table:: Worst static drop per rail, 0.7 V supply (estimate)
   :header-rows: 1

   * - Rail
     - Drop
     - Share (limit 2.4%)
     - At 1.25 times the power
     - Share (limit 3%)
     - Node (um)
     - Nearest instance
   * - VDD
     - 11.7 mV
     - 1.67%
     - 14.6 mV
     - 2.08%
     - (17.12, 77.49)
     - ``place2863``
   * - VSS
     - 9.9 mV
     - 1.42%
     - 12.4 mV
     - 1.78%
     - (81.43, 100.44)
     - ``clkbuf_macro_5``

No 20 um square has a node above 12.6 mV (75% of the limit) on either rail,
so the report has no hot spot. The worst VDD node lies in the west strip,
3.3 mV above the median of the nodes within 5 um. In the north-west corner
(x below 40 um, y above 80 um), which led run r05, no node reads more than
10.4 mV, and ``clkbuf_macro_8`` reads 9.8 mV.

.. list-table:: Power on the virus window at TT (estimate)
   :header-rows: 1

   * - Part
     - Power
   * - Total
     - 61.2 mW
   * - Macros
     - 33.4 mW
   * - Clock tree
     - 7.3 mW
   * - Flip-flops and other logic
     - 20.5 mW
   * - Total at 1.25 times
     - 76.5 mW

.. list-table:: Static IR before and after (estimate)
   :header-rows: 1

   * - Figure
     - r03
     - r05
     - r09
   * - IR drop, VDD
     - 3.06% (21.4 mV)
     - 2.18% (15.3 mV)
     - 1.67% (11.7 mV)
   * - VDD at 1.25 times the power (limit 3%)
     - 3.83%
     - 2.73%
     - 2.08%
   * - VDD hot spots over 12.6 mV
     - 12
     - 1
     - 0
   * - IR drop, VSS
     - 2.58% (18.0 mV)
     - 1.74% (12.2 mV)
     - 1.42% (9.9 mV)
   * - VSS at 1.25 times the power (limit 3%)
     - 3.22%
     - 2.18%
     - 1.78%
   * - VSS hot spots over 12.6 mV
     - 18
     - 0
     - 0
   * - Worst node
     - ``clkbuf_macro_8``, north-west
     - ``clkbuf_macro_8``, north-west
     - ``place2863``, west strip
   * - Power on the virus window (TT)
     - 61.0 mW
     - 61.0 mW
     - 61.2 mW

Between r03 and r05 the grid changed (M7 straps every 5.4 um, 1.9 um M8 and
M9 straps every 6 um). Between r05 and r09 it did not. The drop at
``clkbuf_macro_8`` in r05 was a spike of 15.3 mV over about 8 mV within 5 um:
the buffer stood at the west end of a row, next to the pin edge of slot 0's
window bank, where the macro halo had removed the nearest M5 strap, so its
current ran 4 um along the M1 and M2 rails to the next M2-to-M5 stack. With
rows cut 5 um from the pin edges, every macro clock buffer now stands beyond
the row ends, 4 um from other clock drivers, and every clock driver is padded
by its own width. No via or strap was added, because no square of the r09
maps reaches 75% of the limit. The spacing rule did not hold everywhere: the
macro clock buffers of slot 1's and slot 2's bank B and of output bank 1 found
no site 4 um clear of other clock drivers within 15 rows and stayed level with
their clock pins, and in each legalization the padding of one clock driver was
not met (``DPL-0011 Padding check failed (1)``). The maps are ``r09_ir_vdd.png`` and
``r09_ir_vss.png`` on the scale of the first report (blue 0 mV, red 21.4 mV).

Release
-------

With ``runs/signoff.csv`` committed (5c40d62), the release bars
were applied to the same build:

::

   $ signoff run signoff/skardu_sbd.toml -j 8 --release --out build/signoff/release
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS skardu_sbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The deck check samples the layout: it ran on 47 of the die's 231 windows
(``note: the deck ran on 47 of the die's 231 windows; --seed draws others``).
Three more draws of 47 windows each (``signoff run ... --only drc --seed 1``,
``2`` and ``3``) passed as well. The windows of different draws may overlap,
so at most 188 of the 231 windows were checked; the rest of the die went
through no deck.

Hand-off views
--------------

``make views`` wrote the GDS, the LEF abstract, timing models at SS, TT and FF,
the netlist, the SPEF for each corner and the SDC of both modes from this
database. ``make check-views`` passed 34 checks: the abstract's 170 pins equal
the placed pins in side, layer and position, the GDS and the netlist place the
same 316,256 instances as the database, the SPEF equals a fresh extraction,
both SDC files read back without a message, and the models' setup and hold
requirements match the block's own paths within 0.01 ps and their latest
clock-to-output within 1.52 ps at SS and 1.51 ps at FF.

Not run here: the hand-off views' use at the level above, and a DRC of the
SRAM layouts, which the kit does not have.
