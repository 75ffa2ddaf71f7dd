Trial of release 1.5
====================

Run r20 tried the release 1.5 ECO on run r19's own derivative database, which
matches the committed base digest, before the release build. It ran in a
scratch folder, step by step with the stage scripts of commit 06cbb72 at four
threads, not through make.

Finding the gates
-----------------

The patched RTL was synthesized for both blocks from a copy of the sources.
The three-slot netlist came out byte-identical to release 1.3's (SHA-256
83dc76b5...), and the derivative's had 59,411 cells against release 1.4's
59,409, with the same 26 ``core_rdata`` flip-flops.

The D functions of those flip-flops were then simulated, on release 1.4's final
netlist and on the patched netlist, over 4,096 random register states in which
the address was 0 in 30% of the states, another register in 30% and a kernel
address in 30%. Only bits 0 to 2 differ, and each patched function equals release
1.4's XOR ``L & select_id``, where ``L`` (``_47545_``) loads the read data and
``select_id`` (``_47526_``, AND4 ``u_cfg_regs.cell_1285``) decodes address 0.
Pinning each input of the bits' cones in turn gave one input a bit that takes the
``ID`` term alone: A3 of AO32 ``cell_1434`` for bit 0 and B of AO21
``cell_1420`` for bit 1 (tied low), and B2 of AO22 ``cell_1415`` for bit 2
(ORed with ``select_id``). Equivalence below proves the mapping.

ECO
---

::

   eco: select_id is _47526_, bit 0 term _47628_, bit 2 value _47639_
   eco: nearest free nor2 spare to u_cfg_regs.cell_1415 is spare_g63_nor2 at (73.710, 36.720) um, 9.94 um away
   eco: nearest free inv0 spare to u_cfg_regs.cell_1415 is spare_g63_inv0 at (74.034, 36.450) um, 9.99 um away
   eco: nearest free tielo spare to u_cfg_regs.cell_1434 is spare_g65_tielo at (60.750, 25.380) um, 7.88 um away
   eco: nearest free tielo spare to u_cfg_regs.cell_1420 is spare_g65_tielo at (60.750, 25.380) um, 10.91 um away
   eco: 0 router markers
   eco: wrote .../6_5_id_routed.odb in 1896 s

The scratch route went from 20 markers after the first pass to 9 and then to
none, in 32 minutes at four threads and 22 GB. Release 1.2's ECO route had taken
20 minutes at eight threads on the smaller three-slot block. The rewired nets'
wires were copied onto the base, which kept every other wire:

::

   eco_net_diff: 61876 nets in the base, 61878 in the ECO, 7 changed
   eco_net_diff: 7 rewired, 0 moved by the router:
   eco_net_diff: supply wiring equal, 0 clock nets changed
   gds_layers: 45 layers compared, 9 differ, none below M1

The layers that differ are M1 to M5 and V1 to V4. M1 takes two shapes for the
new pin access. Bit 2's new path, the slowest of the three, has 161.5 ps of
setup slack at SS, and the three bits keep at least 55.3 ps of hold at FF:

::

   1005.94 ^ u_cfg_regs.cell_1414/Y (OAI21x1_ASAP7_75t_L)
   1032.92 v spare_g63_nor2/Y (NOR2x1_ASAP7_75t_R)
   1059.90 ^ spare_g63_inv0/Y (INVx1_ASAP7_75t_R)
   1091.58 ^ u_cfg_regs.cell_1415/Y (AO22x1_ASAP7_75t_L)
   ...
            161.53   slack (MET)

Sign-off of the trial
---------------------

``signoff run signoff/skardu_sbd4_eco.toml`` on the trial passed 26 checks,
among them equiv, frozen, slack, routing, drc, lvs, gatesim, ir and rtl. It did
not finish: the machine ran out of memory while release 1.5's build signed off
three configurations beside it, and the kernel killed the run before mutants and
the goals. Since then ``make signoff`` signs off one block's configurations at a
time.

The same configuration on release 1.4's netlists failed as it must:

::

   FAIL  bench        14 of 16 items passed          (release 1.4's RTL)
   ERROR at 194.467 ns: ID: read 5bd00003 from 0000, expected 5bd00004
   FAIL  equiv        5 of 6 items passed            (release 1.4's final netlist)
   differs registers u_cfg_regs.core_rdata[0]
   differs registers u_cfg_regs.core_rdata[1]
   differs registers u_cfg_regs.core_rdata[2]
   FAIL  gatesim      22 of 24 items passed

The own checks of release 1.4 passed on the trial's database with the patched
design (floorplan, SLVT, clock tree, reset X with ``0x5BD0_0004``, virus reads,
detection and lane benches, pins, spares, ``test_mode``, scan shift).

The first attempt at those own checks rebuilt the flow's first stages in the ECO
folder, because make does not pass ``-o`` to a sub-make and the ECO folder has
no stage databases. It was stopped at global placement, before any ECO file was
touched, and own-checks now hands the old files to each check's make.

.. list-table:: Release 1.4 against the trial
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (r19)
     - Trial (r20)
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 (frozen)
   * - Nets with new wires
     -
     - 7
   * - Setup and hold, worst of SS and FF (flow's own report)
     - +48.8, +9.0 ps
     - +48.8, +9.0 ps
   * - Spares in use
     - 0
     - NOR2 and INV of group 63, TIELO of group 65
