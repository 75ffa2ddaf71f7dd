Release 1.2 build
=================

Run r13 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
572b6bf with an empty ``build/``. It rebuilt release 1.1's database from the
frozen sources, applied the ECO and signed off both configurations, and was
followed on the same build by ``signoff run --release`` of each configuration,
``make views``, ``make eco-views``, ``make eco-check-views``, ``make
eco-release-1-1-fails`` and ``make checks-faults``. The trial runs below were
made on a rebuild of release 1.1 in a clone at 8ea6eb9, whose 25 sign-off
figures equalled run r12's.

Sign-off
--------

::

   SIGNOFF PASS skardu_sbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS skardu_sbd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: release 1.1 and release 1.2 passed
   SIGNOFF PASS skardu_sbd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS skardu_sbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The first two lines are the recording run, which kept release 1.1's 25 figures in
``runs/signoff.csv`` unchanged and added release 1.2's, and the last two the
release runs on the same build. Release 1.1's own checks passed as in run r12.

The rebuilt release 1.1 database equals run r12's: every one of its 349,739
instances (302,622 fillers, 2,967 taps, 11 macros and 44,139 cells with
6,055.8 um\ :sup:`2`) matches ``eco/base_release_1_1_instances.csv.gz``, and the
570 spares stand where ``runs/r12_spares.csv`` lists them, in the trial rebuild
and in r13. The table was written from the trial rebuild, and its header names
the tools: OpenROAD 26Q2 and Yosys 0.69+post. Sign-off was signoff 1.6d, and
the layer comparison ran in KLayout 0.30.12.

The project's own checks on the ECO's database:

::

   instance_table: 349739 instances match eco/base_release_1_1_instances.csv.gz
   CHECK_INSTANCES PASS
   eco_net_diff: 44409 nets in the base, 44415 in the ECO, 15 changed
   eco_net_diff: 15 rewired, 0 moved by the router:
   eco_net_diff: supply wiring equal, 0 clock nets changed
   check_test_mode: 19 endpoints, listed in build/checks/eco_test_mode/test_mode_endpoints.txt
   CHECK_TEST_MODE PASS
   gds_layers: 45 layers compared, 9 differ, none below M1
   CHECK_GDS_LAYERS PASS
   check_floorplan: PASS, 34 checks passed in build/skardu_sbd_eco/6_final.odb
   check_slvt: SLVT share 1.6% is within the limit of 32.0%
   check_clock_tree: pass func ss clk: insertion 279.0 ps, skew 47.3 ps over 5416 pins
   CHECK_RESET_X PASS
   check_scan_shift: 57 spare flip-flops outside the chains
   CHECK_SCAN_SHIFT PASS
   CHECK_PINS PASS
   power_parts: parts add up to 58.3207 mW, the run's total is 58.3207 mW
   eco_picture: wrote build/skardu_sbd_eco/reports/routed_spares.png with 6 spares marked

The instance check ran on both databases: the ECO's has the same 349,739
instances in the same places as release 1.1's table. The used spare flip-flop
stays outside the chains, so the scan check still counts 57. ``make
ir-report`` on the ECO's sign-off gave 1.78% on VDD and 1.63% on VSS at 1.25
times the virus power, as in run r12.

``make checks-faults`` on the same build saw every own check fail on its bad
input, the new ones included: one cell moved by a site in a copy of the base
database (``check-base-instances-fault``) and in a copy of its GDS
(``check-gds-layers-fault``, on the active layer), ``test_mode`` arriving 990 ps
after the mean clock arrival (``check-test-mode-fault``, on setup at SS), and a
clock net's wire moved in a copy of the base DEF (``eco-nets-fault``).

The change
----------

In release 1.1 the output stage reads each word from its bank up to two words
ahead of ``res_data``, and while ``test_mode`` is 1 the banks' chip enables are
held low, so a read in that time returns the bank's last data. The patch
(``eco/release_1_2.patch``) registers ``test_mode`` once in the output stage,
adds the copy to ``room`` and gives it to the two output banks' enables. The
bench expects the new outcome (Skardu-SBD Specification, section Verification).

The first mapping took ``test_mode`` straight into ``room``, through spare NAND2
``spare_g53_nand2`` on input C of the AO221 ``u_output.cell_102``. Equivalence
passed, but ``make check-test-mode`` failed: the path from ``test_mode`` to the
sequencer's credit counters missed its 400 ps budget by 171.5 ps at SS.

::

   400.0  678.1 ^ input external delay
    30.5  711.7 ^ input2973/Y (BUFx3_ASAP7_75t_L)
    54.9  766.6 ^ wire3060/Y (BUFx16f_ASAP7_75t_R)
    54.0  820.6 ^ load_slew3059/Y (BUFx16f_ASAP7_75t_R)
    37.9  858.5 v u_output.g_bank[0].u_bank.cell_0/Y (INVx1_ASAP7_75t_L)
    23.6  882.1 ^ spare_g53_nand2/Y (NAND2x1_ASAP7_75t_R)
   ...
     0.0 1340.7 ^ u_sequencer.word_credits[7]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
         -171.5   slack (VIOLATED)

``test_mode`` enters on the south edge and needs 180 ps to reach the output
stage in the east, and the read decision needs 315 ps more to the counters,
against 488 ps left by the budget. The same term from a flip-flop has +298.0 ps,
so the register was put in the RTL rather than trying other spares for the same
combinational gate. The check on release 1.1's own database also failed, on
hold at FF: ``test_mode`` reaches slot 2's coefficient bank B through its input
buffer and one inverter and AND2, 45 ps against the macro's 50 ps hold, for
-19.8 ps. Sign-off holds ``test_mode`` at 0 and had not timed it.

The second mapping used the group's flip-flop for the register, with its QN on
the NAND2 and straight on the banks' four enable gates. It met setup, but bank
0's macro pins kept only +3.0 ps of hold at FF. The third put the group's
buffer between the flip-flop and the enable gates, and is the release.

.. list-table:: Spare cells in use, from ``make eco-spare-report``
   :header-rows: 1
   :widths: 22 28 50

   * - Spare
     - Inputs
     - Output and loads
   * - ``spare_g53_dff``
     - D = ``net3051`` (``test_mode`` buffered), clock from leaf
       ``clknet_leaf_57_clk_trunk_net_2_regs``
     - ``u_output.test_mode_held_n`` to ``spare_g53_nand2/B`` and
       ``spare_g53_buf/A``
   * - ``spare_g53_buf``
     - ``u_output.test_mode_held_n``
     - ``u_output.test_mode_held_banks_n`` to ``cell_1/A`` and ``cell_2/A`` of
       both output banks
   * - ``spare_g53_nand2``
     - ``_35198_`` (QN of ``u_output.skid_valid``),
       ``u_output.test_mode_held_n``
     - ``u_output.skid_valid_or_test_mode`` to ``u_output.cell_102/C``
   * - ``spare_g46_buf``
     - ``net2973`` (the input buffer's output)
     - ``spare_g46_buf_test_mode`` to ``spare_g46_inv0/A``
   * - ``spare_g46_inv0``
     - ``spare_g46_buf_test_mode``
     - ``spare_g46_inv0_test_mode`` to ``spare_g46_inv1/A``
   * - ``spare_g46_inv1``
     - ``spare_g46_inv0_test_mode``
     - ``spare_g46_inv1_test_mode`` to ``g_slot[2].u_slot.u_bank_b.cell_0/A``

Six of the 570 spares are in use, and 564 are left: 57 AO22, 55 BUF, 56
flip-flops, 112 inverters, 56 NAND2, 57 NOR2, 57 XOR2 and the 114 tie cells.
Fifteen nets were rewired: ``_35954_`` (``skid_valid``, one load fewer),
``_35198_``, ``net3051``, ``_37023_`` and ``_37024_`` (the banks' inverters, now
without load), ``u_output.test_mode_held_n``, ``u_output.test_mode_held_banks_n``,
``u_output.skid_valid_or_test_mode``, the tie nets ``spare_g53_high``,
``spare_g53_low`` and ``spare_g46_low``, ``net2973`` and the three nets of the
delay chain. ``spare_g53_high``, ``_37023_`` and ``_37024_`` keep one pin and no
wire.

Routing
-------

A plain incremental detailed route of the rewired database (trial, fill in
place) ended with 0 markers after four passes, but moved the wires of seven
other nets, six of them clock nets:

::

   eco_net_diff: 10 rewired, 7 moved by the router: clk clk_trunk_net_0 clk_trunk_net_1 clk_trunk_net_2 delaynet_5_clk delaynet_6_clk kop_rdata\[176\]
   eco_net_diff: supply wiring equal, 6 clock nets changed

The router had chosen other pin access points on the trunk buffers and on two
delay buffers, far from the change, and reconnected them. A second trial with
the fill removed showed as many markers after the first pass (32, against 32)
and was stopped. The ECO therefore routes on a scratch copy and copies only the
rewired nets' wires onto release 1.1's database (Skardu-SBD Specification,
section Release 1.2 ECO). In r13:

::

   eco_net_diff: 44409 nets in the base, 44415 in the ECO, 15 changed
   eco_net_diff: 15 rewired, 0 moved by the router:
   eco_net_diff: supply wiring equal, 0 clock nets changed

The table is ``runs/r13_eco_nets.csv``. The ECO's database and DEF equal those of
the trial on the rebuild at 8ea6eb9.

No other net changed, so no wire outside the rewired nets moved. Sign-off's
worst setup at SS stays +34.4 ps and its worst hold at FF +9.6 ps, as in run
r12.

Frozen layout
-------------

The ``[frozen]`` table compares the ECO's database with the rebuilt release 1.1
database. Base layers, placement, ports, pins and their order, the outline and
the clock tree are unchanged, with no wire or via on V7, M8, V8 or M9 changed
(11 items, no exception).

.. list-table:: Frozen figures
   :header-rows: 1

   * - Figure
     - r13
     - Goal
   * - ``cells_added``
     - 0
     - 0
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 15
     - recorded

``make check-gds-layers`` compared the two GDS files on all 45 layers. Nine
differ, all metal and via layers from M1 to M5 (``runs/r13_gds_layers.csv``):

.. list-table:: GDS layers that differ
   :header-rows: 1

   * - Layer
     - Shapes, release 1.1 to 1.2
     - XOR area
   * - M1 (19/0)
     - 1,369,962 to 1,369,965
     - 0.003 um\ :sup:`2`
   * - V1 (21/0)
     - 1,736,924 to 1,736,927
     - 0.016 um\ :sup:`2`
   * - M2 (20/0)
     - 622,931 to 623,007
     - 0.857 um\ :sup:`2`
   * - V2 (25/0)
     - 270,389 to 270,439
     - 0.065 um\ :sup:`2`
   * - M3 (30/0)
     - 444,379 to 444,502
     - 3.022 um\ :sup:`2`
   * - V3 (35/0)
     - 43,702 to 43,733
     - 0.019 um\ :sup:`2`
   * - M4 (40/0)
     - 66,529 to 66,586
     - 0.446 um\ :sup:`2`
   * - V4 (45/0)
     - 31,991 to 31,995
     - 0.002 um\ :sup:`2`
   * - M5 (50/0)
     - 24,669 to 24,675
     - 0.220 um\ :sup:`2`

Every layer below M1 (wells, fins, gate, gate cut, active, selects, the local
interconnects, V0 and the Vt implants), M6 to M9, V5 to V8, the pin and label
layers and the boundary are equal.

The ECO's paths
---------------

.. list-table:: Worst paths through the rewired cells, extracted
   :header-rows: 1

   * - Path
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``u_output.skid_valid`` through ``spare_g53_nand2`` to the credit counters
     - +298.0 ps
     - +588.6 ps
     - 
     - 
   * - ``spare_g53_dff`` to the credit counters and the read side
     - +372.4 ps
     - +633.0 ps
     - +107.0 ps
     - +42.9 ps
   * - ``spare_g53_dff`` through ``spare_g53_buf`` to the output banks' enables
     - 
     - 
     - +84.6 ps
     - +10.7 ps
   * - ``test_mode`` to ``spare_g53_dff/D`` (400 ps budget)
     - +351.5 ps
     - +435.4 ps
     - +83.2 ps
     - +49.8 ps
   * - ``test_mode`` through group g46 to slot 2's bank B enables
     - +279.2 ps
     - +386.7 ps
     - +82.2 ps
     - +12.9 ps

The last two rows come from ``make check-test-mode``, which times every path
from ``test_mode`` with the port free and ``scan_en`` held at 0. It reaches 19
endpoints: the chip and write enables of the nine slot macros and the spare
flip-flop. The worst hold at FF is +12.9 ps on slot 2's bank B (-19.8 ps in
release 1.1) and the worst setup at SS +187.1 ps.

Views
-----

``make views`` wrote release 1.1's views and ``make eco-views`` release 1.2's
from the ECO's database. The LEF abstracts are the same file, byte for byte.

::

   eco-views: the LEF abstract equals release 1.1's
   check_views: 34 passed, 0 failed

Release 1.2's bench on release 1.1
----------------------------------

``make eco-release-1-1-fails`` ran the patched bench on release 1.1's RTL, and
equivalence and gate simulation of the ECO's configuration on release 1.1's
final netlist. Both fail, in the bench's ``registers`` run:

::

   FAIL  bench        14 of 15 items passed, 57 s
           fail run/test=registers: BENCH FAIL: 85 errors in registers
   ERROR at 35774.000 ns: result word 6: seen 00000400 first 0 last 0 keep 1111, expected 00000300 first 0 last 0 keep 1111
   ERROR at 35775.000 ns: result word 7: seen 0f001203 first 0 last 0 keep 1111, expected 0f0f0015 first 0 last 0 keep 1111
   ERROR at 35810.500 ns: 13 words left while test_mode was high (res_data and skid register full), 2 expected
   ERROR at 35851.500 ns: 0 words left while test_mode was high (stream phase 0), 2 expected
   ERROR at 47870.750 ns: res_valid rose 1 cycles after test_mode fell, 3 expected
   FAIL  equiv        4 of 6 items passed, 69 s
           fail registers: 38 of 5432 registers' next states differ from the synthesised netlist: u_output.line_start, u_output.pending_bank, ...
           fail macros: 4 of 962 macro inputs differ from the synthesised netlist: u_output.g_bank[1].u_bank.u_ram/ce_in, ...
   FAIL  gatesim      21 of 22 items passed, 176 s
           fail final/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL: 85 errors in registers

In release 1.1 every remaining word of the held line leaves under the first
window with the data that the idle banks last returned, so the later windows
find nothing left, and a read held back by ``test_mode`` is not waited for.
The recorded run was made at 572b6bf, whose target wrote its folder to the file
system's root because the sign-off folder was read before it was defined. It was
moved to ``build/signoff/eco_on_release_1_1``, where the target writes from
bb4ab80 on.

Layout
------

.. image:: r13_routed_spares.png

Run r13's ECO database, drawn by ``make eco-picture`` on M2 to M7.

The six spares in use are framed in red: group g53 beside the output stage on
the east edge, and group g46 south of the middle.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (release 1.1)
     - r13 (release 1.2)
   * - Cells placed, cell area
     - 44,139, 6,055.8 um\ :sup:`2`
     - the same cells in the same places
   * - Spare cells in use
     - none of 570
     - 6 of 570
   * - Setup WNS at SS, func / shift
     - +34.4 / +756.1 ps
     - +34.4 / +756.1 ps
   * - Hold WNS at FF, both modes
     - +9.6 ps
     - +9.6 ps
   * - ``test_mode`` paths (own check)
     - hold -19.8 ps at FF
     - setup +187.1 ps at SS, hold +12.9 ps at FF
   * - Power, virus window at TT (estimate)
     - 58.3206 mW, 24.91 mW without macros
     - 58.3207 mW, 24.91 mW without macros
   * - IR drop VDD / VSS (estimate)
     - 1.42% / 1.31%
     - 1.42% / 1.31%
   * - Clock insertion and skew at SS (own check)
     - 279.0 ps, 47.3 ps
     - 279.0 ps, 47.3 ps
   * - Coverage, lines / branches
     - 627 of 631 / 272 of 276
     - 629 of 633 / 272 of 276
   * - Mutants
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Words read while ``test_mode`` is 1
     - results lost
     - held in the banks, none lost

Not checked
-----------

The power figures rest on the typical-only SRAM views and are estimates. The
output banks' ``test_mode`` input is not seen by the bench when it alone is tied
to 0, because the data of a word whose write should be held is undefined, and
the matching mutant was set aside by sign-off as touching only a RAM's idle
pins.
