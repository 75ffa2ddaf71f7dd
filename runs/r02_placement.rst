Placement with scan, fast adders
================================

With the two RTL fixes of the trial run in, synthesis moved every adder to the
Kogge-Stone map. The default ripple map had left the band sum the worst path at
+48.6 ps before placement, against +110.9 ps with the fast map, for about 10%
more instances and 1% more area. Detection through compounding is now 13,242
instances, 39% over its estimate of 9,500, because every adder and comparator
of the four detection paths is a parallel-prefix structure.

The outline is sized as (cell area x 1.12 + macro area) / 0.52, where 1.12
covers the scan flip-flops, taps and repair buffers. The core is 203.04 x
101.52 um (376 rows) inside a 207.36 x 103.68 um die. Scan flip-flops are
swapped in after the floorplan and stitched after global placement into seven
clk chains of 861 to 866 flip-flops and one cfg_clk chain of 84.

The worst path after detailed placement is a lane's accumulate loop::

   Startpoint: g_slot[1].u_slot.g_lane[1].u_lane.g_part[0].product_first$_DFF_P_
   Endpoint: g_slot[1].u_slot.g_lane[1].u_lane.acc_q[30]$_DFFE_PP_
   ...
                                917.05   data arrival time
                        -23.35  946.65   library setup time
                                 29.60   slack (MET)

.. list-table:: Placed results at SS (placement parasitics, ideal clocks)
   :header-rows: 1

   * - Figure
     - Global placement
     - Detailed placement
   * - Setup WNS
     - +41.1 ps
     - +29.6 ps
   * - Setup TNS
     - 0
     - 0
   * - Hold WNS at FF, before the tree
     - not run
     - -14.1 ps
   * - Instances
     - 50,122 synthesized
     - 52,875
   * - Cell area
     -
     - 7,004.8 um2
   * - Utilization (cells, taps, macros)
     -
     - 51.3%
   * - SLVT share
     - 0%
     - 0%

The placed-timing target (setup WNS at SS no worse than -50 ps) is met with
30 ps to spare. Hold was not repaired at this stage; its worst endpoints are the
window banks' address pins, which the tree and hold repair address.

The layout picture of this run is ``r02_placed.png``. Checked on this database:
the floorplan and scan check (31 items), the flow settings check and
``signoff run --early`` (placement, constrained, exceptions, sdc). Not checked:
routing, parasitics from extraction, the clock tree.
