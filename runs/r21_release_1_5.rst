Release 1.5 build
=================

Run r21 is the release build of release 1.5, in a clean clone with an empty
``build/``. ``make signoff`` at commit 9c84590, whose stage inputs are release
1.4's, built both layouts side by side, and the run was stopped during the
sign-off that followed, whose results were not used. The clone was then brought to a010728 and ``make signoff
SIGNOFF_RECORD=skardu_sbd4_eco`` ran on the same build, with no base stage
rebuilt: it checked both layouts against release 1.4's digest, built the ECO,
signed off the four configurations and ran the own checks of both blocks and the
ECO's checks. A first start at b8d6c82 was stopped three minutes into the ECO
route, to sign off one block at a time. ``signoff run --release`` of each
configuration, ``make eco-check-views``, ``make eco-base-fails`` and ``make -k
checks-faults`` followed on the same build, and ``make eco-all-checks`` once more
at 04398f6 (below).

Base
----

Both layouts came out byte-identical to run r19's, and their file sums equal
those of the independent rebuild of release 1.4:

::

   build/skardu_sbd4/1_synth.v    5f457ec2349b3648d88f6e8d013abc6c59bd8c8619279287571876920a77b7a9
   build/skardu_sbd4/6_final.def  df3ee01d7ef095f5465ab66a3bd1862d2a519ddca1a8daabfd7c9f6ac1f498d6
   build/skardu_sbd4/6_final.v    de475e3090ab19ca64f061ecf5758c98749fa4d202b2516fde023a4c39a5bb58
   build/skardu_sbd/1_synth.v     83dc76b5cf2ec595376e050ef6ba3776e0ac43772ace691be98164c9ce87d371
   build/skardu_sbd/6_final.def   7a131ebe5ac42c532f0c5a93b522d5e74498bc6fedb8535cfeb65d472a6c16d1
   build/skardu_sbd/6_final.v     a22e467ecfcdbd49f1459762c45f342c451ed4cbb8fee7256815710f7b4ba269
   base_digest: 49 items of skardu_sbd4 equal the digest, checked in 27 s
   base_digest: 49 items of skardu_sbd equal the digest, checked in 23 s

The digest (``eco/base_release_1_4.txt``) had been written from run r19's build,
which still existed. Its three file sums of each block equal the independent
rebuild's. ``make check-base-digest-fault`` moved one signal wire and one cell in
copies of the DEF and the GDS and saw the check fail on the DEF and on the 18
layers that the moves change, for both blocks.

Sign-off
--------

::

   make signoff SIGNOFF_RECORD=skardu_sbd4_eco:
   SIGNOFF PASS skardu_sbd_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS skardu_sbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS skardu_sbd4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS skardu_sbd4_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: passed: signoff-skardu_sbd_1g25 signoff-skardu_sbd own-checks-skardu_sbd signoff-skardu_sbd4 signoff-skardu_sbd4_eco own-checks-skardu_sbd4
   signoff: failed: eco-checks-skardu_sbd4
   signoff run --release, same build:
   SIGNOFF PASS skardu_sbd_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS skardu_sbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS skardu_sbd4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS skardu_sbd4_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The three configurations of release 1.4 did not record, and their record check
passed against run r19's figures. ``skardu_sbd4_eco`` added its 25 figures to
``runs/signoff.csv``. Its ``[frozen]`` table reported no change to base layers,
placement, ports, pins, pin order, outline, clock tree, V7, M8, V8 or M9, and
the goals gave 0 cells added, removed, resized and moved and 7 nets rerouted.
Equivalence with the patched netlist passed. As for release 1.4, the RTL match
rests on 20,000 random cycles for 6 of 21,197 compare points in the compounding
unit, and compares with ``scan_en`` at 0.

The ECO's checks failed on ``eco-nets`` alone. The rewired nets came from the
ECO log one per line, so the sub-make took the first net only and the comparison
failed, as it must, on the six it was not given:

::

   python3 scripts/eco_net_diff.py ... --touched _47628_
   eco_net_diff: FAIL net _47526_ changed its pins (pins) but is not a rewired net
   eco_net_diff: 1 rewired, 6 moved by the router: _47526_ _47639_ spare_g63_low spare_g65_low u_cfg_regs.id_bit2 u_cfg_regs.id_bit2_n

Commit 04398f6 passes the list on one line, and ``make eco-all-checks`` ran again
at it on the same build:

::

   NETLIST PASS: build/eco/skardu_sbd/1_synth.v matches tests/cases/netlist_release_1_3.txt (46353 cells)
   eco-netlist-three: the patched three-slot netlist equals release 1.3's
   eco_net_diff: 61876 nets in the base, 61878 in the ECO, 7 changed
   eco_net_diff: 7 rewired, 0 moved by the router:
   eco_net_diff: supply wiring equal, 0 clock nets changed
   gds_layers: 45 layers compared, 9 differ, none below M1

The ECO
-------

The ECO route took 1,016 s at eight threads and left no router marker, and its
final DEF is byte-identical to run r20's, which was routed at four threads.

.. list-table:: Spares in use, from ``make eco-spare-report``
   :header-rows: 1
   :widths: 24 34 42

   * - Spare
     - Inputs
     - Output and loads
   * - ``spare_g63_nor2``
     - ``_47639_`` (bit 2's register value), ``_47526_`` (``select_id``)
     - ``u_cfg_regs.id_bit2_n`` to ``spare_g63_inv0/A``
   * - ``spare_g63_inv0``
     - ``u_cfg_regs.id_bit2_n``
     - ``u_cfg_regs.id_bit2`` to ``u_cfg_regs.cell_1415/B2``
   * - ``spare_g65_tielo``
     -
     - ``spare_g65_low``, also to ``u_cfg_regs.cell_1420/B`` and ``u_cfg_regs.cell_1434/A3``

Three of the 790 spares are in use and 787 remain in 79 groups, 78 NOR2, 157
inverters and 78 TIELO among them. The seven rewired nets are ``_47628_`` (bit
0's address term, one load fewer), ``_47526_`` (``select_id``, now to the NOR2
instead of ``cell_1420``), ``_47639_`` (now to the NOR2 instead of
``cell_1415``), ``spare_g65_low`` (two loads more), ``spare_g63_low`` (three
loads fewer) and the new ``u_cfg_regs.id_bit2_n`` and ``u_cfg_regs.id_bit2``
(``runs/r21_eco_nets.csv``). ``runs/r21_spares.csv`` lists every spare, ``runs/r21_spares.txt`` sums them up
with those in use, and
``runs/r21_routed_spares.png`` frames the three in use.

The layers that change are M1 to M5 and V1 to V4; every other of the 45 layers
is unchanged, V0 and below, SDT, SLVT and LVT among them
(``runs/r21_gds_layers.csv``). M1 takes two shapes more, for pin access.

.. list-table:: Release 1.4 against release 1.5, skardu_sbd4 (sign-off and own checks, run r21)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Base (release 1.4)
     - ECO (release 1.5)
   * - Setup at SS, function and shift mode
     - +49.8, +616.8 ps
     - +49.8, +616.5 ps
   * - Hold at FF, function and shift mode
     - +9.1, +9.1 ps
     - +9.1, +9.1 ps
   * - Setup of the three ID bits at SS (flow's report)
     -
     - +386.1, +435.7, +161.5 ps
   * - ``test_mode`` paths, setup at SS, hold at FF
     - +135.9, +22.9 ps
     - +135.9, +22.9 ps
   * - Virus power without and with the macros (estimate)
     - 34.38, 77.92 mW
     - 34.38, 77.92 mW
   * - IR drop VDD, VSS; at 1.25 times (estimate)
     - 1.44, 1.54%; 1.80, 1.92%
     - 1.44, 1.54%; 1.80, 1.92%
   * - Insertion and skew of ``clk`` at SS, TT, FF (own check)
     - 303.2 / 61.8, 247.7 / 57.7, 220.8 / 57.1 ps
     - the same
   * - Mean ``clk`` arrival at SS, port skew (sign-off)
     - 272.9, 21.9 ps
     - 272.9, 21.9 ps
   * - SLVT share, hold buffers
     - 1.4%, 1,182
     - 1.4%, 1,182
   * - Placed cells, cell area, utilization
     - 61,590, 8,267.1 um\ :sup:`2`, 52.1%
     - the same
   * - Signal wire length, vias
     - 354,170 um, 567,828
     - 354,212 um, 567,863
   * - Throughput, with continuous kernel writes
     - 41.67, 40.78 MS/s
     - 41.67, 40.78 MS/s

Second pass
-----------

A plain ``make signoff`` ran once more on the same build at ba8a5d9, whose code
is 04398f6's. The digest check rewrites the stamp that the ECO depends on, so it
routed the ECO again (1,024 s, no marker), and the final DEF came out
byte-identical a third time. Every part passed:

::

   base_digest: 49 items of skardu_sbd equal the digest, checked in 17 s
   base_digest: 49 items of skardu_sbd4 equal the digest, checked in 20 s
   SIGNOFF PASS skardu_sbd_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS skardu_sbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS skardu_sbd4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS skardu_sbd4_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco-all-checks: passed: model-selftest eco-netlist-three eco-nets eco-layers eco-own-checks eco-scan-shift eco-power-parts eco-hold-report eco-spare-report eco-picture
   signoff: passed: signoff-skardu_sbd_1g25 signoff-skardu_sbd own-checks-skardu_sbd signoff-skardu_sbd4 signoff-skardu_sbd4_eco own-checks-skardu_sbd4 eco-checks-skardu_sbd4
   signoff: failed: none

Views and faults
----------------

``make eco-check-views`` wrote release 1.5's views from the ECO's database,
named ``skardu_sbd4``, and checked them: 85 passed, 0 failed, with a LEF abstract
byte-identical to release 1.4's. ``make eco-base-fails`` saw release 1.5's bench
fail on release 1.4's RTL at the ``ID`` reads of the ``registers`` and
``reset_minimum`` runs, and equivalence and gate simulation fail on release 1.4's
final netlist:

::

   ERROR at 194.467 ns: ID: read 5bd00003 from 0000, expected 5bd00004
   FAIL  equiv        5 of 6 items passed, 64 s
   FAIL  gatesim      22 of 24 items passed, 264 s
   differs registers u_cfg_regs.core_rdata[0]
   differs registers u_cfg_regs.core_rdata[1]
   differs registers u_cfg_regs.core_rdata[2]

``make -k checks-faults TOP=skardu_sbd4`` on the same build ended with exit 0:
every own check of the derivative was rejected on its bad input, the new
``check-base-digest-fault``, ``check-ir-limit-fault`` and
``model-selftest-fault`` among them, and ``eco-nets-fault``,
``check-gds-layers-fault`` and ``check-base-instances-fault`` on the derivative's
base. ``make check-base-digest-fault TOP=skardu_sbd`` rejected its copy on the
same 18 layers and the DEF, and ``make -k checks-faults TOP=skardu_sbd`` also
ended with exit 0.

CI (``.ci/run`` in a clean clone of ba8a5d9 with an empty ``HOME``) passed its 9
steps, ``ci-eco`` among them, in 18 minutes 49 seconds while the machine also ran
the fault targets above.

``make check-views-fault`` on release 1.5's views rejected the moved clock pin,
the fast model under the slow name, the late early arc and the lowered setup.

Not run on this build: ``make gate-power`` and the three-slot block's views.
