Hold buffers at their cause
===========================

Release 1.0 (run r09) placed 4,933 hold buffers, all BUFx2 in RVT, for 6,068
clock sinks. ``make hold-report`` on its databases traced each one to the
endpoints whose worst hold path passes through it and placed launch and capture
on the clock tree. Skew is the capture less the launch arrival at FF with the
OCV derates, and the CRPR skew removes the reconvergence pessimism, which alone
adds about 30 ps where both flip-flops share a leaf.

.. list-table:: Release 1.0 hold buffers by class, FF, extracted
   :header-rows: 1

   * - Class
     - Tree position
     - Buffers
     - Endpoints
     - CRPR skew mean / max (ps)
   * - Scan links
     - same leaf
     - 1,265
     - 1,405
     - 0.4 / 2.4
   * - Scan links
     - same gated branch
     - 568
     - 542
     - 6.6 / 30.8
   * - Scan links
     - different branches
     - 2,396
     - 1,227
     - 18.9 / 52.5
   * - Functional, ``clk``
     - same leaf
     - 3
     - 69
     - 0.0 / 0.0
   * - Functional, ``clk``
     - same gated branch
     - 34
     - 44
     - 9.9 / 28.3
   * - Functional, ``clk``
     - different branches
     - 114
     - 134
     - 32.6 / 52.1
   * - Macro pins (flop to macro input)
     - different branches
     - 348
     - 424
     - -5.9 / 10.6
   * - Register port
     - port
     - 82
     - 41
     -
   * - Other ports
     - port
     - 123
     - 29
     -

Most buffers sat on scan links, and most of those joined flip-flops on
different branches, because the chains were stitched by location before the
tree existed. Even the same-leaf links got a buffer each, because every path was
repaired to 18 ps after the tree and 14 ps after global routing. The same
report measured what each endpoint lost between the repair stages and the
routed database. Sorted by tree position the losses separate clearly.

.. list-table:: Release 1.0 hold slack lost after global routing
   :header-rows: 1

   * - Tree position
     - Largest loss (ps)
   * - same leaf
     - 3.8
   * - same gated branch
     - 5.1
   * - different branches
     - 17.2, 95th percentile 5.8 to 8.5

Three changes followed, all in the flow:

* The chains are stitched again after the tree, leaf by leaf
  (``flow/scan_restitch.tcl``), seven ``clk`` chains within one flop in length
  and chain 7 for the 84 ``cfg_clk`` flops.
* Hold is repaired in two passes: every path to 9 ps (loss within a leaf at
  most 3.8 ps, so at least 5 ps at sign-off), then every path but the
  same-leaf scan links to 18 ps after the tree and 14 ps after global routing,
  as before.
* OpenSTA keeps the hold checks of the SDFH scan input even with ``scan_en``
  held at 0, so the second pass hides the same-leaf links with a hold
  exception rather than by mode.

Run r10 built the release 1.0 RTL with these changes and the spare cells of
release 1.1, to GDS, and ran the full sign-off on it. It passed every check but
``record``, whose figures are release 1.0's (cell area 7,184.8 against
7,401.2 um2 recorded).

.. list-table:: Release 1.0 RTL, before and after
   :header-rows: 1

   * - Figure
     - r09 (release 1.0)
     - r10
   * - Hold buffers
     - 4,933
     - 1,310
   * - of them on scan links
     - 4,229
     - 296
   * - Links across leaves
     - not counted
     - 398 of 6,133
   * - Sign-off hold at FF, both modes
     - +7.1 ps
     - +6.4 ps
   * - Sign-off setup at SS
     - +24.2 ps
     - +21.8 ps
   * - Cell area
     - 7,401.2 um2
     - 7,184.8 um2 (with 68.4 um2 of spares)
   * - Power on the virus window at TT
     - 61.2 mW
     - 60.9 mW

The 571 buffers on macro inputs are now the largest class. Those inputs need
50 ps of hold in the typical-only SRAM view, so that figure is an estimate.

Two clock tree settings were tried on r10's placement, judged at the tree stage
with placement estimates (skew at SS on the own check):

.. list-table::
   :header-rows: 1

   * - Tree builder setting
     - Skew at SS
     - Hold buffers
   * - as built
     - 55.4 ps
     - 1,308
   * - ``-sink_clustering_max_diameter 25``
     - 72.9 ps
     - 967
   * - ``-balance_levels``
     - 55.4 ps, the same tree
     - 1,308

Neither went into the flow.
