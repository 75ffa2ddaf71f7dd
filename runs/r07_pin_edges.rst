Pin edges cleared, hold margin built in
=======================================

Run r05 left six ``Lef58EolKeepOut/M4`` markers on the pin edge of slot 1's
window bank, and the router ECO of run r06 did not clear them. Run r07 rebuilt
the block from the floorplan with the rows cut back from every macro pin edge,
padded clock drivers and larger hold margins. The RTL did not change
(a9d496c).

Cause
-----

``scripts/pin_edge_report.tcl`` reads every macro pin edge of a routed
database: signal wire in a band 2 um wide outside the pin side, per layer and
as a share of the band's track length, the part of it on nets with no pin on
that macro (foreign), the supply straps crossing the band, the cells within
4 um of the edge and the router markers on it. On run r05 it gave:

.. list-table:: Pin edges of run r05 (band 2 um, cells within 4 um)
   :header-rows: 1

   * - Macro
     - Pins
     - Use M4 / M5 / M6 / M7
     - Foreign M4 / M5 / M6 / M7
     - Cells, clock
     - Markers
   * - slot 0 window (east)
     - 208
     - 23.1 / 2.0 / 17.6 / 0.0%
     - 1.3 / 1.5 / 17.4 / 0.0%
     - 275, 2
     - 0
   * - slot 1 window (east)
     - 208
     - 27.6 / 1.9 / 10.8 / 0.6%
     - 1.1 / 0.8 / 10.6 / 0.6%
     - 260, 3
     - 6
   * - slot 2 window (east)
     - 208
     - 21.6 / 3.4 / 14.2 / 0.0%
     - 0.9 / 2.7 / 13.6 / 0.0%
     - 265, 3
     - 0
   * - slot 0 bank A, B (west)
     - 138
     - 24.6, 20.8% on M4
     - 0.1, 0.8% on M4
     - 111, 148
     - 0
   * - slot 1 bank A, B (west)
     - 138
     - 23.8, 22.9% on M4
     - 0.3, 2.5% on M4
     - 123, 169
     - 0
   * - slot 2 bank A, B (west)
     - 138
     - 21.5, 20.1% on M4
     - 0.2, 0.8% on M4
     - 134, 153
     - 0
   * - output banks (west)
     - 75
     - 5.3, 5.6% on M4
     - 0.0, 0.7% on M4
     - 177, 322
     - 0

The window register files carry 208 pins on one 28 um edge, an M4 stub on
every second track, against 138 on 38 um for the banks. Slot 1's window edge
had the highest M4 use of all eleven edges, an M7 VSS strap right over the
edge and the VDD strap 0.5 um beside it, and a leaf buffer of slot 0's lane
clock 2.8 um from the pins. The six markers were between read-data stubs and
three foreign nets that ended on the track between two stubs: a port buffer's
net, that slot 0 clock leaf and a slot 0 multiplier net. Rows ended 2 um from
every macro, so on every edge clock leaf buffers (two to four per edge) and
datapath cells stood against the pins; slot 1's window edge was only the
densest of them. The picture ``r05_pin_edge.png`` shows that edge (x = 71 to
80 um, y = 74.5 to 81.5 um, markers in magenta, M7 straps in teal).

Fix
---

``flow/floorplan.tcl`` finds the pin side of each macro from its pins and cuts
the rows there 5 um short of the macro instead of 2 um, before the taps go in,
so that the pin-access region carries only the macro's own nets. The clock
tree script pads clock drivers by their own width on each side before each
legalization (in this run only the trunk and the register tree, as run r08
found), puts each macro clock buffer beyond the cut rows and at least
4 um from every other clock driver, and the router ECO stage now stops as soon
as a round of three passes does not lower the marker count. The grid did not
change.

Hold was repaired to 18 ps after the tree and 14 ps after global routing
(10 ps and 5 ps in r05), because routing took about 5 ps from the worst hold
paths of r05 between global routing and the extracted database.

Result
------

Detailed routing ended with no marker, so the ECO stage had nothing to do:

::

   [INFO DRT-0199]   Number of violations = 0.
   eco: round 0, 0 markers after detailed routing

On r07 the same report gives no cell within 4 um of any pin edge and foreign
M4 use of at most 1.1%; slot 1's window edge is ``r07_pin_edge.png`` on the
same window.

.. list-table:: Before and after, full sign-off in both modes
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - Router markers
     - 6
     - 0
   * - Setup WNS at SS
     - +27.2 ps
     - +28.0 ps
   * - Hold WNS (FF, both modes)
     - +0.4 ps
     - +8.9 ps
   * - Hold buffers (after the tree, after global routing)
     - 2,047 and 12
     - 5,082 and 8
   * - Placed cells
     - 52,397
     - 55,361
   * - Cell area
     - 7,197.2 um2
     - 7,411.0 um2 (+3.0%)
   * - Utilization
     - 52.7%
     - 53.7%
   * - IR drop, VDD / VSS (estimate)
     - 2.18% / 1.74%
     - 1.67% / 1.43%
   * - Clock insertion / skew at SS (own check)
     - 323.5 / 50.0 ps
     - 328.1 / 53.7 ps
   * - Power on the virus window (TT, estimate)
     - 61.0 mW
     - 61.2 mW

The hold margin cost 3,031 buffers and 214 um2 of cell area (3.0%). Setup at
SS stayed at +28.0 ps. The worst VDD drop moved away from the macro clock
buffer in the north-west corner (15.3 mV at ``clkbuf_macro_8`` in r05) to
11.7 mV in the west strip; the final IR report covers the maps.

Sign-off gave 27 passes and three failures:

::

   FAIL  electrical   11 of 13 items passed, 105 s
           fail slew/func/SS: 6 pins over; worst place2226/A 0.3286 ns (at most 0.32), u_cfg_regs.cell_1096/A1 0.3242 ns (at most 0.32)
   FAIL  routing      6 of 7 items passed, 442 s
           fail pending/*: nothing fails under the pending row skardu_sbd:routing: remove the row
   FAIL  record       25 of 26 items passed, 0 s
           fail cell_area_um2: 7411, recorded as 7197.2 (within 144)

The routing row was removed from ``signoff/pending``. The six slew misses are
on register-port nets that the placement estimate had just under the 320 ps
limit; run r08 repairs slew and capacitance to 90% of their limits after the
tree and again on the global routes. The recorded cell area is rewritten by
the final run's record. The own checks passed on this database (clock tree in
both modes at every corner, SLVT share, four-state reset, scan shift through
all eight chains) once the floorplan check followed the scan chains through
the eight hold buffers that now stand on ``scan_in[4]``.
