Second IR report: wider grid, buffered ports
============================================

Run r03 failed IR in the north-west corner and electrical on six unbuffered
ports. This run rebuilt the block from the power grid with three changes:
every data port gets a buffer in the repair stage, M7 straps stand every
5.4 um instead of 10.8 um, and M8 and M9 carry 1.9 um straps every 6 um per
rail instead of 1.6 um every 10 um (the layers' maximum width is 2.0 um, and
the 1.1 um gap clears the 1.0 um that wide metal needs). A run with only the
port buffers (r04) was stopped in detailed routing once the grid change was
ready, so that one rebuild covered both.

The bump feed points were recomputed from the new M9 straps (52 VDD and 56 VSS
points, up from 32 each). The RTL and the clock tree scripts did not change.

.. list-table:: Before and after, full sign-off in both modes
   :header-rows: 1

   * - Figure
     - r03
     - r05
   * - IR drop, VDD
     - 3.06% (21.4 mV)
     - 2.18% (15.3 mV)
   * - IR drop, VSS
     - 2.58% (18.0 mV)
     - 1.74% (12.2 mV)
   * - Setup WNS at SS
     - +30.2 ps
     - +27.2 ps
   * - Hold WNS (FF, both modes)
     - +3.4 ps
     - +0.4 ps
   * - Insertion at SS (sign-off mean) / skew
     - 290 / 48 ps
     - 298 / 50 ps
   * - Power on the virus window (TT)
     - 61.0 mW
     - 61.0 mW
   * - Router markers
     - 0
     - 6
   * - Failed checks
     - structure, electrical, ir, record
     - routing, record

::

   PASS  ir           2 of 2 items passed, 819 s
           drop/VDD: 2.1836 % (at most 2.4), 15.3 mV at clkbuf_macro_8 (30.564, 100.17)
           drop/VSS: 1.7443 % (at most 2.4), 12.2 mV at clkbuf_macro_8 (30.564, 100.44)
   FAIL  routing      5 of 6 items passed, 620 s
           fail rules/Lef58EolKeepOut/M4: 6 in .../routing/violations.txt: clknet_leaf_27_g_slot[1]... at 74.541 77.892 um, ...

The worst drop still sits at the same clock buffer in the north-west corner,
now 1.5 mV inside the limit on VDD. The maps are ``r05_ir_vdd.png`` and
``r05_ir_vss.png`` on the same scale as run r03's (blue 0 mV, red 21.4 mV).

The denser M7 straps left less room at the pin edge of slot 1's window bank,
and the router ended 64 passes with six M4 end-of-line markers between the bank's
read-data nets and a clock leaf net there. The ECO stage ``flow/eco_route.tcl``
reroutes the nets named in the router's markers on the routed database; its
result is run r06. Hold at FF dropped to +0.4 ps, which passes with almost no
margin. Not checked here: the hand-off views.

The project's own checks on this database all passed: clock insertion 323.5 ps
and skew 50.0 ps at SS to every flip-flop and macro clock pin, in both modes
(``check-clock-tree``); SLVT 1.3% of instances (``check-slvt``); no handshake
output unknown after the minimum-length resets from an all-X start
(``check-reset-x``, on the synthesized netlist); a 96-bit pattern through each
of the eight chains with 0 errors (``check-scan-shift``, on the routed
netlist); the floorplan and scan targets (``check-floorplan``, 52.7%
utilization, 2:1 outline).
