First build of release 1.1
==========================

Run r11 built the band-serial detection path (capture to result in 20 cycles),
the per-unit adder forms, the restitched chains, the two-pass hold repair and
the spare cells from RTL to GDS, and ran the full sign-off on it.

.. list-table:: Run r11 against release 1.0
   :header-rows: 1

   * - Figure
     - r09 (release 1.0)
     - r11
   * - Synthesized instances, band sum through compounding
     - 13,242
     - 4,908
   * - Synthesized cell area
     - 6,372 um2
     - 5,340.7 um2
   * - Routed cell area (sign-off)
     - 7,401.2 um2
     - 6,074.2 um2, spares included
   * - Hold buffers
     - 4,933
     - 1,022
   * - Sign-off setup at SS
     - +24.2 ps
     - +6.9 ps
   * - Sign-off hold at FF
     - +7.1 ps
     - +7.6 ps
   * - Power on the virus window at TT, without the macros
     - 27.8 mW
     - 26.9 mW

Sign-off failed on four checks:

::

   FAIL  equiv        5 of 6 items passed, 141 s
           fail registers: 14 of 5364 registers' next states differ from the synthesised netlist: g_slot[2].u_slot.g_lane[1].u_lane.g_part[0].partial_carry[10], ...
   FAIL  gatesim      16 of 22 items passed, 479 s
   FAIL  rtl          4 of 6 items passed, 508 s
   FAIL  record       23 of 27 items passed, 0 s

``record`` compares with release 1.0's recorded figures and is rewritten by the
release run. The other three had one cause. Tracing the 14 registers' fan-in
through every stage database showed the first difference after the clock tree:
five gates that read ``coef_reg[0][6]`` of that lane read
``u_reset_sync.stage2`` instead. That flop had been the last of a chain, and a
repair buffer on its QN net fed both the scan output path and those five gates.
Restitching moved the input of the first buffer on the scan output path, and
with it the functional loads. The tail of a chain now starts at the first
buffer that feeds the scan output alone, and restitching stops if any input
other than SI changes its driver (92,771 inputs are compared).
``make check-restitch-fault`` shows that check stopping the stage.

Setup was short on one new path. With extracted parasitics at SS:

::

   u_band_sum.sum_q[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1215.65 1208.79    6.86 (MET)
   u_band_sum.sum_q[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1210.36 1196.66   13.70 (MET)
   g_slot[2].u_slot.g_lane[3].u_lane.acc_i[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1220.52 1199.15   21.37 (MET)

The band select drove 41 loads through one buffer into a 128-bit AND-OR select,
and the carry-select adder followed in the same cycle. Of the 922 ps from the
clock pin to D, the flop took 80 ps, buffer and select 128 ps and the adder
714 ps. The selected words are now registered ahead of
the adder, which makes capture to result 21 cycles. The lane accumulators, at
+21.4 ps, are left as the worst paths.

The power split showed where the rest of the power goes:

.. list-table:: Run r11, virus window at TT, ``make power-parts`` (estimate)
   :header-rows: 1

   * - Part
     - Instances
     - Power (mW)
   * - Macros
     - 11
     - 33.40
   * - Clock tree
     - 796
     - 7.12
   * - Flip-flops
     - 5,364
     - 7.81
   * - Hold buffers
     - 1,022
     - 0.05
   * - Spare cells
     - 570
     - 0.07
   * - Other logic
     - 36,037
     - 11.89

The 462 clock buffers were all BUFx16f, 14.6 uW each, most of them leaves of
about a dozen flops. Five tree settings were built on the placement of the 21-cycle
RTL and judged at the tree stage with placement estimates. Clock power is
OpenSTA's clock network group at TT, which does not depend on data activity.

.. list-table:: Tree settings on the release 1.1 placement
   :header-rows: 1

   * - Leaf buffer
     - Clock power
     - Skew at SS / FF
     - Insertion at SS
     - Hold buffers
     - Setup at SS
   * - BUFx16f (as in r11)
     - 9.09 mW
     - 60.0 / 46.2 ps
     - 304.6 ps
     - 1,046
     - +7.9 ps
   * - BUFx8
     - 10.0 mW
     - 52.1 / 39.0 ps
     - 304.4 ps
     - 1,536
     - +12.3 ps
   * - BUFx6f
     - 7.98 mW
     - 51.4 / 39.2 ps
     - 304.2 ps
     - 1,347
     - +5.7 ps
   * - BUFx4f
     - 7.72 mW
     - 58.4 / 41.8 ps
     - 310.3 ps
     - 1,470
     - +2.5 ps
   * - BUFx6f, no dummy loads
     - 6.63 mW
     - 49.8 / 38.1 ps
     - 302.6 ps
     - 1,324
     - +4.9 ps

The last went into the flow, with setup repaired to 10 ps after the tree and
after global routing so that the lanes keep their 20 ps. Smaller leaves make
more leaves, so 569 links cross leaves against 369, and hold buffers rise by
about 280. Flip-flops swapped to RVT took their clock power down by only 4%,
and were not used.
