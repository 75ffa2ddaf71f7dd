=============================
Skardu-SBD Integration Notes
=============================

Skardu-SBD is delivered as a hard block for the SoC spine, one copy per receive
line. This note tells you what the hand-off views contain and what the block
expects from the level above it. Ports, handshakes and registers are specified in
Skardu-SBD Interface.

Hand-off views
==============

``make views`` writes the views into ``build/skardu_sbd/views`` from the final
database.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``skardu_sbd.gds``
     - streamed with the platform's layer map; the SRAMs are empty cells
   * - Abstract
     - ``skardu_sbd.lef``
     - pins and obstructions up to M9
   * - Timing models
     - ``skardu_sbd_ss.lib``, ``skardu_sbd_tt.lib``, ``skardu_sbd_ff.lib``
     - one session per corner, written without the port driver
   * - Netlist
     - ``skardu_sbd.v``
     - routed, with scan chains and fill
   * - Parasitics
     - ``skardu_sbd.spef``
     - extracted from the final layout
   * - Constraints
     - ``skardu_sbd.sdc``
     - function mode, written after the clock tree

Each timing model is written in a session that loads only its own corner,
because with several corners loaded the fast model takes the slow
clock-to-output and hides hold misses at the top. The models are written from
the constraints without ``set_driving_cell``, because the model would otherwise
count the driver's delay into every arc. Paths through the SRAMs rest on their
typical-only views, so the models are estimates on those paths.

Clocks and resets
=================

``clk`` enters on the south edge within 10 um of the south-west corner, where
the spine lands. The block's insertion delay from that pin is about 300 ps at SS
(316 ps at the latest register, 350 ps at most), and the spine must balance the
slices to it. ``cfg_clk`` is asynchronous to ``clk`` and has its own small tree.

Both resets are asynchronous at the pins and synchronized inside. They must be
held for at least 16 ``clk`` cycles (``rst_n``) and 8 ``cfg_clk`` cycles
(``cfg_rst_n``). Every handshake output comes from a register of its own clock,
so you can sample it synchronously at any time.

Scan
====

The block has eight chains. Chains 0 to 6 shift on ``clk`` and chain 7 on
``cfg_clk``. Hold ``test_mode`` and ``scan_en`` high to shift at up to 100 MHz.
The scan flip-flops have only an inverting output, so the polarity at
``scan_out`` depends on the chain. ``build/skardu_sbd/reports/scan_chains.txt``
gives each chain's length and end points.

Power
=====

The block is fed from bumps on a 50 um checkerboard: bump (i, j) sits at
x = 25 + 50i, y = 25 + 50j um from the die's south-west corner and is VDD where
i + j is even. Each bump lands on the M9 straps of its own rail inside a 20 um
square. The block's static drop at the power-virus power was 2.18% on VDD and
1.74% on VSS in run r05, against its 2.4% share. If the bump or package network
adds drop of its own, the two must be added, because static drops in series add.
