First routed block and first IR report
======================================

The placed design of run r02 went through the clock tree, repair at both
corners, global and detailed routing, fill and streaming, and then through a
full ``signoff run`` in both modes at every corner. This is the first of the
two IR reports that the specification asks for.

Clock tree and routing
----------------------

The first tree, in LVT with a four-buffer trunk, reached 484 ps of insertion
at SS. With SLVT trunk buffers and clock gates it came to 366 ps, and 350 ps
once the tree builder's extra delay buffers above the ungated registers were
trimmed. Routing the clock on M6 and M7 then gave 316 ps after extraction.

.. list-table:: Stage figures, worst of SS and FF
   :header-rows: 1

   * - Stage
     - Insertion / skew at SS
     - Setup WNS
     - Hold WNS
     - Other
   * - Clock tree
     - 349.9 / 61.0 ps (placement estimate)
     - +19.7 ps
     - +9.2 ps
     - 2,288 hold buffers
   * - Global route
     -
     - -8.0, then +5.5 ps after repair
     - -1.4, then +5.2 ps
     - no overflow, 17% usage (M2 33%)
   * - Detailed route
     -
     -
     -
     - violations 8,652, 657, 189, 11, 2, 0 by pass (17 min)
   * - Final, extracted
     - 316.4 / 49.2 ps
     - +30.2 ps, TNS 0
     - +3.4 ps, TNS 0
     - 53% utilization

Sign-off
--------

``signoff run signoff/skardu_sbd.toml`` passed 26 checks, among them slack (36
items, setup +30.2 ps and hold +3.4 ps), clocks, equiv, rtl, gatesim,
crossings, routing, drc and lvs. It failed four::

   FAIL  structure    5 of 6 items passed, 31 s
           fail unread_input: 11 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[12], ...
   FAIL  electrical   12 of 13 items passed, 95 s
           fail port_buffers: 6 ports meet logic with no buffer or pad between: cfg_rst_n, rst_n, scan_out[2], ...
   FAIL  ir           0 of 2 items passed, 662 s
           fail drop/VDD: 3.062 % (at most 2.4), 21.4 mV at clkbuf_macro_8 (30.564, 100.17)
           fail drop/VSS: 2.5783 % (at most 2.4), 18 mV at clkbuf_leaf_38_g_slot[0].u_slot.g_lane[0].u_lane.clk (44.55, 102.06)
   ERROR record       0 of 1 items passed, 0 s

The unread inputs are the bits that the interface ignores (bits 15:12 and
31:28 of a kernel write, and ``rf_data[2:0]``, which the rounding cannot
reach), now listed under ``[[allow]]``. The reset pins and three scan outputs
met a flip-flop directly, so the repair stage now buffers every data port.
``record`` needs a first ``--record`` run once the block passes.

IR drop
-------

Power on the power-virus window (4,445 ns at TT) is 61.0 mW: 27.6 mW of logic
and clock and 33.4 mW of macros. The macro figure is the 32.5 mW of the
specification plus 0.9 mW of pin toggles, so the macro power is counted once.
Figures resting on the typical-only SRAM views are estimates.

.. list-table:: Hot spots over 2.4% (16.8 mV), worst node per 20 um square
   :header-rows: 1

   * - Rail
     - Place (um)
     - Drop
     - Worst node
   * - VDD
     - 20 to 40, 100 to 104
     - 21.4 mV
     - clkbuf_macro_8
   * - VDD
     - 0 to 20, 80 to 100
     - 19.1 mV
     - slot 0, lane 0 leaf clock buffer
   * - VDD
     - 40 to 60, 100 to 104
     - 18.8 mV
     - clkbuf_macro_10
   * - VDD
     - 20 to 40, 80 to 100
     - 17.8 mV
     - slot 0 window bank
   * - VDD
     - 40 to 60, 80 to 100
     - 16.9 mV
     - a placement buffer
   * - VDD
     - 0 to 20, 60 to 80
     - 16.9 mV
     - a hold buffer
   * - VDD
     - 120 to 140, 100 to 104
     - 16.8 mV
     - clkbuf_macro_2
   * - VSS
     - 40 to 60, 100 to 104
     - 18.0 mV
     - slot 0, lane 0 leaf clock buffer
   * - VSS
     - 80 to 100, 100 to 104
     - 17.6 mV
     - clkbuf_macro_7
   * - VSS
     - 20 to 40, 100 to 104
     - 17.6 mV
     - clkbuf_macro_8

All but one hot spot lie in the north-west quarter and along the north edge
west of slot 1. That region lies far from its own rail's bumps (the worst
node is 51 um from the nearest VDD bump, at (75, 75)), and it holds the slot 0 window
bank and bank A, the slot 0 lanes of bands 0 and 1, and the buffers that drive
the macros' clock pins. Near the bumps the drop is still 6 to 8 mV, which is
the share of the M1 and M2 rails and the via stacks. The maps are
``r03_ir_vdd.png`` and ``r03_ir_vss.png`` (blue 0 mV, red 21.4 mV, drawn by
``scripts/ir_map.py`` from sign-off's node voltages).

The grid of this run had 1.6 um M8 and M9 straps every 10 um per rail and
0.544 um M7 straps every 10.8 um. The next run doubles the M7 strap count and
sets M8 and M9 to 1.9 um every 6 um, which more than doubles the lateral
conductance above M6.

The routed layout is ``r03_routed.png``.
