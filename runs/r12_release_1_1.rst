Release 1.1 build
=================

Run r12 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
d6ccee1 with an empty ``build/``, followed on the same build by
``signoff run signoff/skardu_sbd.toml --release``, ``make views``,
``make check-views``, ``make gate-power`` and ``make ir-report``. Against run
r11 it has the band sum's selected words registered ahead of its adder (capture
to result in 21 cycles), the corrected restitching with its check of functional
drivers, a clock tree of BUFx6f leaves without dummy loads, and setup repaired
to 10 ps after the tree and after global routing. The commits after d6ccee1
touch no flow input.

Sign-off
--------

::

   SIGNOFF PASS skardu_sbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS skardu_sbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The first line is the recording run, which wrote the 25 figures of
``runs/signoff.csv``, and the second the release run on the same build. The
release run was repeated once the clone was brought to a12e24c, whose changes
since d6ccee1 touch no flow input (documents, run records, the spare and unit
reports, and the scan check's choice of chain report). The project's own checks
and reports passed on the same database:

::

   check_floorplan: ok   utilization 47.1% (47% +- 3)
   check_floorplan: PASS, 34 checks passed in build/skardu_sbd/6_final.odb
   check_slvt: SLVT share 1.6% is within the limit of 32.0%
   check_clock_tree: pass func ss clk: insertion 279.0 ps, skew 47.3 ps over 5416 pins
   check_clock_tree: pass func tt clk: insertion 219.1 ps, skew 36.5 ps over 5416 pins
   check_clock_tree: pass func ff clk: insertion 188.1 ps, skew 30.7 ps over 5416 pins
   CHECK_RESET_X PASS
   CHECK_SCAN_SHIFT PASS
   CHECK_VIRUS_READS PASS
   DETECT PASS: 3734 results checked
   pin_table: 170 pins and the die outline match constraints/pins_release_1_0.csv
   CHECK_PINS PASS
   power_parts: parts add up to 58.3206 mW, the run's total is 58.3206 mW

``make checks-faults`` on the same build saw every own check fail on its bad
input, the new ones included (detection latch removed, a moved pin, a stray
non-scan flip-flop, a database without hold buffers, a wrong macro power
figure, a functional load moved by restitching). In the recording run the scan
shift check compared the traced chains with the report written before
restitching, whose lengths happen to be the same. It was run again at a12e24c
against the restitched chains' report and passed. Shift mode gives the same
clock figures. Scan shift passed through all eight
chains, seven ``clk`` chains of 764 flops and chain 7 of 84 ``cfg_clk``
flops, with the 57 spare flip-flops outside them. The clock tree check counts
the spare flip-flops among its 5,416 sinks.

.. list-table:: Timing in the recording run
   :header-rows: 1

   * - Figure
     - r09 (release 1.0)
     - r12
   * - Setup WNS at SS, func
     - +24.2 ps
     - +34.4 ps
   * - Setup WNS at SS, shift
     - +761.9 ps
     - +756.1 ps
   * - Hold WNS at FF, both modes
     - +7.1 ps
     - +9.6 ps
   * - Hold WNS at SS
     - +25.5 ps
     - +24.4 ps
   * - ``clk`` mean arrival at SS / TT / FF (sign-off)
     - 294.7 / 232.5 / 200.8 ps
     - 258.3 / 202.9 / 174.3 ps
   * - ``clk`` skew and port skew (sign-off)
     - 40.4 / 16.2 ps
     - 35.7 / 13.3 ps

The worst setup path is a lane accumulator (``product_first`` to
``acc_i[31]`` of slot 0, lane 3), and the worst hold path a coefficient write
into slot 0's bank B (``coef_wdata[7]`` to ``wd_in[7]``), whose 50 ps hold
requirement comes from the typical-only SRAM view.

Hold buffers
------------

Restitching left 569 of the 5,424 links between two leaves, 36 of them between
gated branches.

The tree stage placed 609 buffers in the first pass (9 ps on every path) and
715 in the second (18 ps on all but the 4,855 scan links within a leaf), and
global routing found no path under its margins. ``make hold-report`` sorts the
1,324 buffers:

.. list-table:: Run r12 hold buffers by class, FF, extracted
   :header-rows: 1

   * - Class
     - Buffers
     - Endpoints
     - Release 1.0 buffers
   * - Scan links
     - 350
     - 350
     - 4,229
   * - Functional, ``clk``
     - 39
     - 51
     - 151
   * - Macro pins
     - 769
     - 583
     - 348
   * - Register port
     - 82
     - 41
     - 82
   * - Other ports
     - 84
     - 26
     - 123

The macro inputs are now the largest class. The kit's hold cells were not
tried, because the count met its target of 1,500 with plain buffers. The
largest loss of hold slack between global routing and the routed database was
9.9 ps (6.5 ps on scan links), against 17.2 ps in release 1.0.

Area and instances
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (release 1.0)
     - r12
   * - Synthesized instances
     - 50,122
     - 42,021
   * - Band sum through compounding, synthesized
     - 13,242
     - 5,016
   * - Placed instances
     - 55,219
     - 44,139
   * - Cell area
     - 7,401.2 um2
     - 6,055.8 um2
   * - of which spare cells
     - none
     - 58.2 um2, 570 cells in 57 groups
   * - Utilization after routing
     - 53.7%
     - 47.1%

``make spare-report`` lists every spare with its location
(``r12_spares.csv``, generated by ``scripts/spare_report.tcl``). The spares are
0.97% of the function's cell area, 45 groups on a 9 by 5 grid and 6 each at the
sequencer's and the output stage's densest squares. Their flip-flops hang on 43
leaf nets, and every other spare is dont_touch.

Routing
-------

Detailed routing ended with no violation, so the ECO stage made no pass:

::

   drt: 0 violations left
   eco: round 0, 0 markers after detailed routing

Signal wire totals 244.8 mm, none on M8 or M9. The deck check's draw passed
with no marker. The layout is ``r12_routed.png``.

Power and IR
------------

Power comes from sign-off's static analysis at TT on the power-virus window
(14,314.5 to 19,980.5 ns), split by ``make power-parts``, and the ordinary line
stream (the workload run, 13,997.4 to 29,456.5 ns) from ``make gate-power``,
which simulates the final netlist under the unchanged testbench. On the virus
window the gate-level method gave 58.3205 mW against sign-off's 58.3206 mW. The
macros are charged the specification's figures, so every power figure is an
estimate.

.. list-table:: Power at TT by part (estimate)
   :header-rows: 1

   * - Part
     - Virus, r09
     - Virus, r12
     - Line stream, r09
     - Line stream, r12
   * - Macros
     - 33.38 mW
     - 33.41 mW
     - 32.93 mW
     - 32.94 mW
   * - Clock tree
     - 7.32 mW
     - 5.09 mW
     - 7.29 mW
     - 5.07 mW
   * - Flip-flops
     - 7.80 mW
     - 7.81 mW
     - 7.08 mW
     - 7.13 mW
   * - Hold buffers
     - 0.53 mW
     - 0.09 mW
     - 0.45 mW
     - 0.08 mW
   * - Spare cells
     - none
     - 0.07 mW
     - none
     - 0.07 mW
   * - Other logic
     - 12.17 mW
     - 11.84 mW
     - 8.34 mW
     - 8.22 mW
   * - Total
     - 61.21 mW
     - 58.32 mW
     - 56.08 mW
     - 53.52 mW
   * - Without the macros
     - 27.83 mW
     - 24.91 mW
     - 23.15 mW
     - 20.58 mW

The virus window without the macros is 24.91 mW against the target of 25.0 mW,
a margin of 0.09 mW. Most of the saving is the clock tree's. The flip-flops
draw as much as before although 709 fewer are placed, because the lanes, which
hold most of them, are clocked in every cycle of the window in both releases.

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
     - 9.9 mV
     - 1.42%
     - 12.4 mV
     - 1.78%
     - (17.12, 80.73)
     - ``place2646``
   * - VSS
     - 9.2 mV
     - 1.31%
     - 11.4 mV
     - 1.63%
     - (81.43, 100.44)
     - ``clkbuf_macro_5``

Against release 1.0 (1.67% and 1.42%) both rails dropped less, with no 20 um
square above 12.6 mV (75% of the limit). The maps are ``r12_ir_vdd.png`` and
``r12_ir_vss.png``, made by ``make ir-report``.

Views
-----

``make views`` wrote the GDS, the LEF abstract, timing models at SS, TT and FF
(function mode, each in a session of its own), the netlist, SPEF per corner and
the SDC of both modes from the final database, and ``make check-views`` passed
all 34 of its checks:

::

   check_views: pass LEF pins match the placed pins in direction, use, layer and position (0 differ); signal pins by side {'E': 40, 'S': 106, 'W': 22}, shapes by layer {'M4': 62, 'M5': 106, 'VDD M8': 34, 'VDD M9': 102, 'VSS M8': 34, 'VSS M9': 102}
   check_views: pass ss: output_max of the model within 2.0 ps of the block over 32 figures (worst 1.61 ps)
   check_views: ss: the model's clock-to-output is up to 18.38 ps later than the block's earliest path (not judged)
   check_views: 34 passed, 0 failed

The models' setup and hold equal the block's within 0.01 ps at SS and FF. As in
release 1.0 they carry only the latest clock-to-output, here up to 18.4 ps later
than the earliest path at SS.
