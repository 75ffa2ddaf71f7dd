Release 1.3 build
=================

Run r16 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
aa90560 with an empty ``build/``, which built the layout at 800 ps once and
signed it off as ``skardu_sbd_1g25`` (800 ps) and ``skardu_sbd`` (1,000 ps),
followed on the same build by ``make views`` and ``make check-views``. The own
checks of that run stopped in the hold report, which did not yet count the kit's
delay cells as hold buffers. The report was fixed in commit cf588a3, and a
``make signoff SIGNOFF_FLAGS=--release`` at cf588a3 on the same build passed
both grades, but the report stopped again on three hold buffers that the flow
now puts on paths from ``test_mode``, which each mode holds constant. Commit
4392496 follows those with ``test_mode`` free. The commits after aa90560 change
only that report, documents and run records, so the clone was brought to
4392496 and ran ``make signoff SIGNOFF_FLAGS=--release`` on the same build,
with no stage rebuilt. ``runs/signoff.csv`` holds the recording run's figures of
both grades; the rows of release 1.2's retired ECO configuration were taken
out.

Sign-off
--------

::

   SIGNOFF PASS skardu_sbd_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS skardu_sbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS skardu_sbd_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS skardu_sbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The first two lines are the recording run and the last two the release runs at
4392496. The own checks passed at 4392496:

::

   check_floorplan: ok   utilization 49.3% (47.0% to 53.0%)
   check_floorplan: PASS, 34 checks passed in build/skardu_sbd/6_final.odb
   check_slvt: SLVT share 2.2% is within the limit of 32.0%
   check_clock_tree: pass func ss clk: insertion 294.8 ps, skew 45.0 ps over 5503 pins
   check_clock_tree: pass func tt clk: insertion 232.8 ps, skew 36.8 ps over 5503 pins
   check_clock_tree: pass func ff clk: insertion 201.1 ps, skew 33.2 ps over 5503 pins
   CHECK_RESET_X PASS
   CHECK_SCAN_SHIFT PASS
   CHECK_VIRUS_READS PASS
   DETECT PASS: 3734 results and 14992 band sums checked
   LANE PASS: 78866 pairs checked
   pin_table: 170 pins and the die outline match constraints/pins_release_1_0.csv
   power_parts: 32.32 mW without the macros, within the bar of 36.0 mW
   power_parts: 25.89 mW without the macros, within the bar of 28.8 mW
   groups 62, spare area 63.3 um2, function cell area 6449.7 um2, spares 0.98% of it
   hold_buffer_report: 1016 hold buffers within the limit of 1500
   check_test_mode: ss setup worst slack 73.5 ps at g_slot[0].u_slot.u_bank_b.u_ram/ce_in, 19 endpoints
   check_test_mode: ff hold worst slack 8.6 ps at u_output.test_mode_held$_DFF_P_/D, 19 endpoints
   CHECK_TEST_MODE PASS
   own-checks: failed: none
   signoff: passed: signoff-skardu_sbd_1g25 signoff-skardu_sbd own-checks

Paths by class
--------------

``scripts/path_classes.tcl`` on the final database with its SPEF (the flow's
own timing at SS, 800 ps), against the placed trial of release 1.2's RTL before
repair (run r14):

.. list-table::
   :header-rows: 1

   * - Class
     - r14, placed, before repair
     - r16, routed
   * - Output stage
     - +14.4 ps
     - +30.9 ps
   * - Compounding
     - +8.7 ps
     - +40.6 ps
   * - Band sum adder
     - +23.7 ps
     - +41.1 ps
   * - Envelope
     - -109.2 ps
     - +44.6 ps
   * - Accumulate loop
     - -109.5 ps
     - +63.2 ps
   * - Sequencer credits
     - -53.5 ps
     - +71.4 ps
   * - Multiply tree
     - +69.2 ps
     - +96.7 ps
   * - Band sum capture
     - +330.9 ps
     - +182.5 ps
   * - Coefficient read
     - +448.6 ps
     - +408.0 ps

Sign-off, which extracts the layout again, gives +37.7 ps at SS as the worst
setup slack at 800 ps and +237.7 ps at 1,000 ps. The routed database came out
above its global-route figure this time (+22.9 ps after repair there), because
repair now stops at 25 ps and no hold buffer may take a path below it.

The worst setup path at SS is ``res_ready`` into ``res_keep[2]`` (+37.7 ps),
through the output stage's load enable, and the worst hold path at FF is
``scan_in[2]`` into the first flip-flop of chain 2 (+8.7 ps).

IR drop
-------

The first routed analysis at 800 ps (run r15) had its hot spots on the north
edge beside slot 0's window bank (VDD 14.4 mV, 2.05%) and on the north edge
near x = 80 um (VSS 12.7 mV, 1.82%). Every node was within the limit, so no
strap, via or clock buffer was moved. Run r16 draws 4.2 mW less and puts the
same spots at 14.3 mV (2.04%, ``place3092`` at 17.2, 75.3 um) and 12.8 mV
(1.83%, ``clkbuf_macro_5``), which is 2.55% and 2.29% at 1.25 times the power
(estimates). The drop there comes mostly from the macros' fixed power, which
the 1.25 GHz grade raises by a quarter, so the logic's saving moves it little.
At 1,000 ps the drop is 1.63% and 1.47%. The maps are ``r16_ir_vdd.png`` and
``r16_ir_vss.png``, drawn by ``scripts/ir_map.py`` from sign-off's node voltages
(blue 0 mV, red 21.4 mV).

RTL changes and what each gained
--------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Gain
   * - Lane sum in carry-save form (cab26f2)
     - accumulate loop -109.5 to +240.7 ps before repair (r15)
   * - Band gain selected a stage early (cab26f2)
     - envelope's gain stage off the worst list (-109.2 ps in r14)
   * - Stored-word count in a register (cab26f2)
     - credit path -53.5 to -16.5 ps before repair (r15)
   * - Only the carries between 8-bit blocks saved (aa90560)
     - 672 fewer flip-flops (6,186 to 5,514 registers); virus power without
       the macros 36.54 to 32.32 mW at 800 ps and 29.27 to 25.89 mW at
       1,000 ps; accumulate loop still +63.2 ps routed

SLVT by unit
------------

``make check-slvt``: 2.2% of 48,423 instances, 1,054 cells. Lanes 11 (0.0% of
the unit), band sum through compounding 130 (1.6%), input and output stage 125
(5.6%), sequencer 7 (1.0%), register port 3 (0.2%), and 778 (18.6%) among the
repair, port and clock buffers.

Figures
-------

.. list-table:: Release 1.2 (run r13) against release 1.3 (run r16)
   :header-rows: 1

   * - Figure
     - Release 1.2, 1,000 ps
     - Release 1.3, 800 ps
     - Release 1.3, 1,000 ps
   * - Setup at SS, func
     - +34.4 ps
     - +37.7 ps
     - +237.7 ps
   * - Hold at FF, both modes
     - +9.6 ps
     - +8.7 ps
     - +8.7 ps
   * - Throughput (bench)
     - 31.25 MS/s
     - 39.06 MS/s
     - 31.25 MS/s
   * - With continuous kernel writes
     - 30.27 MS/s
     - 38.22 MS/s
     - 30.27 MS/s
   * - Virus window
     - 5,666 cycles
     - 3,113 cycles
     - 5,666 cycles
   * - Virus power at TT, total (estimate)
     - 58.32 mW
     - 74.17 mW
     - 59.37 mW
   * - Without the macros (bar)
     - 24.91 mW (25.0)
     - 32.32 mW (36.0)
     - 25.89 mW (28.8)
   * - Flip-flops, clock tree
     - 7.81 mW, 5.09 mW
     - 10.70 mW, 6.60 mW
     - 8.57 mW, 5.29 mW
   * - Static IR VDD / VSS (estimate)
     - 1.42% / 1.31%
     - 2.04% / 1.83%
     - 1.63% / 1.47%
   * - Insertion / skew at SS, own check
     - 279.0 / 47.3 ps
     - 294.8 / 45.0 ps
     - the same tree
   * - Skew at TT / FF, own check
     - 36.5 / 30.7 ps
     - 36.8 / 33.2 ps
     - the same tree
   * - ``test_mode`` paths, setup SS / hold FF
     - +187.1 / +12.9 ps
     - +73.5 / +8.6 ps
     - not run at 1,000 ps
   * - Cell area, of which spares
     - 6,055.8 um2, 58.2 um2
     - 6,513.0 um2, 63.3 um2 (62 groups)
     - the same layout
   * - Utilization after stitching / routing
     - about 45% / 47.1%
     - 47.7% / 49.3%
     - the same layout
   * - Registers, synthesized cells
     - 5,432, 42,010
     - 5,514, 46,342
     - the same netlist
   * - Hold buffers
     - 1,324 BUFx2
     - 1,016 (351 HB4xp67), 0.06 mW
     - 0.05 mW
   * - SLVT share
     - 1.6%
     - 2.2%
     - the same layout
   * - Coverage, lines / branches
     - 629 of 633 / 272 of 276
     - 649 of 653 / 273 of 276
     - 649 of 653 / 272 of 276
   * - Mutants
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

Release 1.2's register and cell counts are release 1.1's synthesized netlist (run r13's sign-off of the rebuilt base). The layout is
``r16_routed.png``, written by ``flow/stream_gds.py`` from the final DEF, and
``r16_routed_small.png`` is the same picture at 400 by 200 pixels (``convert
-resize``).

Views
-----

``make views`` wrote the GDS, LEF abstract, netlist, SPEF per corner, the SDC
of func at 800 ps and at 1,000 ps and of shift, and a timing model at SS, TT and
FF at 800 ps, each corner in a session of its own. ``make check-views`` passed
67 of 67 checks. Each model's early clock-to-output lies 0.79 to 2.07 ps below
the database's earliest arrival and its late one 0.89 to 1.71 ps above the
latest, over all 82 outputs at 4 fF and 20 fF and at every corner.

Faults
------

``make -k checks-faults`` at 4392496 on the same build saw every own check fail
on its bad input (24 targets, among them the new ones: the stitched
``test_mode_held``, the clock leaf on the root, the hold limit, the power bars,
``test_mode`` at 1,000 ps, the lane's kept carries, a carry word left out of the
band sum, both mutants in the unit testbenches and a dropped RTL file in the
grades' design files). One target failed: the clock tree check rejected the
leaf on the root on its skew at SS and TT, but the target also wanted a skew
failure at FF, where this layout stays at 33.2 ps plus the leaf's share, under
80 ps. The target now asks for the failure at SS, and run again it passed::

   check_clock_tree: FAIL func ss clk: insertion 444.0 ps, skew 145.9 ps over 5503 pins, insertion over 350.0 ps and skew over 80.0 ps
   check-clock-tree-fault: clock leaf on the root rejected as expected

Not run
-------

The gate-level power split (``make gate-power``) was not run. No test holds
``rst_n`` for exactly the 19-cycle minimum at 800 ps (Skardu-SBD Interface,
section Resets).
