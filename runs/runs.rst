Runs
====

Every figure is at SS for setup and the worst of SS and FF for hold, in
function mode. Records of the runs that decided something are beside this
table.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
     - Record
   * - r01
     - f81737b
     - global placement
     - -84 ps (band sum, trial placement)
     - -994 ps
     - not run
     - not run
     - not run
     - 5,942 um2 synthesized
     - r01_trial_netlist.rst
   * - r02
     - a9d496c
     - detailed placement
     - +29.6 ps
     - 0
     - -14.1 ps (before the tree)
     - not run
     - not run
     - 7,004.8 um2
     - r02_placement.rst
   * - r03
     - a9d496c
     - GDS, full sign-off
     - +30.2 ps
     - 0
     - +3.4 ps
     - 0
     - 0 router, 0 deck
     - 7,291.4 um2
     - r03_first_route.rst
   * - r04
     - a9d496c
     - stopped in detailed route
     - not run
     - not run
     - not run
     - 0
     - not run
     -
     - r05_grid_and_ports.rst
   * - r05
     - a9d496c
     - GDS, full sign-off
     - +27.2 ps
     - 0
     - +0.4 ps
     - 0
     - 6 router, 0 deck
     - 7,197.2 um2
     - r05_grid_and_ports.rst
   * - r06
     - a9d496c
     - router ECO on r05, stopped
     - not run
     - not run
     - not run
     - 0
     - 6 router markers after 24 passes
     -
     - r06_router_eco.rst
   * - r07
     - a9d496c
     - GDS, full sign-off
     - +28.0 ps
     - 0
     - +8.9 ps
     - 0
     - 0 router, 0 deck
     - 7,411.0 um2
     - r07_pin_edges.rst
   * - r08
     - a9d496c
     - GDS, electrical and slack only
     - +27.0 ps
     - 0
     - +9.3 ps
     - 0
     - 0 router
     -
     - r08_slew.rst
   * - r09
     - a9d496c
     - GDS from a clean checkout, full sign-off, views
     - +24.2 ps
     - 0
     - +7.1 ps
     - 0
     - 0 router, 0 deck
     - 7,401.2 um2
     - r09_release.rst
   * - r10
     - a9d496c
     - GDS, full sign-off (restitched chains, two-pass hold, spares)
     - +21.8 ps
     - 0
     - +6.4 ps
     - 0
     - 0 router, 0 deck
     - 7,184.8 um2
     - r10_hold_restitch.rst
   * - r11
     - 22f6611
     - GDS, full sign-off, failed equiv, gatesim and rtl
     - +6.9 ps
     - 0
     - +7.6 ps
     - 0
     - 0 router, 0 deck
     - 6,074.2 um2
     - r11_release_1_1_trial.rst
   * - r12
     - 5c3f903
     - GDS from a clean checkout, full sign-off, views
     - +34.4 ps
     - 0
     - +9.6 ps
     - 0
     - 0 router, 0 deck
     - 6,055.8 um2
     - r12_release_1_1.rst
   * - r13
     - 572b6bf
     - release 1.1 rebuilt from a clean checkout, ECO in metal, both sign-offs, views
     - +34.4 ps
     - 0
     - +9.6 ps
     - 0
     - 0 router, 0 deck
     - 6,055.8 um2, no cell added
     - r13_release_1_2.rst
   * - r14
     - dcf08ef
     - tree stage, release 1.2's RTL at 800 ps
     - -109.5 ps before repair, +9.6 ps after the tree (placement wires)
     - 0 after repair
     - +9.1 ps
     - not run
     - not run
     -
     - r14_trial_800ps.rst
   * - r15
     - cab26f2
     - GDS at 800 ps, both grades signed off (record not written), side runs of the tree stage
     - +11.7 ps at 800 ps
     - 0
     - +8.8 ps
     - 0
     - 0 router, 0 deck
     - 6,808.0 um2
     - r15_first_800ps.rst
   * - r16
     - aa90560, 4392496
     - GDS at 800 ps from a clean checkout, both grades recorded and released, views
     - +37.7 ps at 800 ps, +237.7 ps at 1,000 ps
     - 0
     - +8.7 ps
     - 0
     - 0 router, 0 deck
     - 6,513.0 um2
     - r16_release_1_3.rst
   * - r17
     - 62b0d45
     - global routing of ``skardu_sbd4`` at 1,000 ps, trial
     - +28.3 ps
     - 0
     - +14.9 ps
     - 0
     - not run
     - 8,267 um2
     - r17_trial_sbd4.rst
   * - r18
     - 62b0d45
     - GDS of ``skardu_sbd4`` at 1,000 ps, first full pass, signed off but for the record
     - +49.8 ps
     - 0
     - +9.1 ps
     - 0
     - 0 router, 0 deck
     - 8,267.1 um2
     - r18_first_sbd4.rst
   * - r19
     - 62b0d45 (RTL), 62fe3b2 and bd72bac
     - both layouts from a clean checkout, three configurations recorded and released, views
     - +37.7 ps at 800 ps, +237.7 ps at 1,000 ps, +49.8 ps for ``skardu_sbd4``
     - 0
     - +8.7 ps, +9.1 ps for ``skardu_sbd4``
     - 0
     - 0 router, 0 deck
     - 6,513.0 and 8,267.1 um2
     - r19_release_1_4.rst
   * - r20
     - 62b0d45 and ``eco/release_1_5.patch``
     - release 1.5 ECO on run r19's ``skardu_sbd4`` database, trial; sign-off stopped by lack of memory after 26 checks passed
     - +49.8 ps
     - 0
     - +9.1 ps
     - 0
     - 0 router, 0 deck
     - 8,267.1 um2 (no cell added)
     - r20_trial_release_1_5.rst
   * - r21
     - 62b0d45 and ``eco/release_1_5.patch``; 9c84590, a010728, 04398f6 and ba8a5d9
     - both layouts from a clean checkout, the ECO, four configurations signed off and released, ECO views
     - +37.7 ps at 800 ps, +237.7 ps at 1,000 ps, +49.8 ps for ``skardu_sbd4`` and ``skardu_sbd4_eco``
     - 0
     - +8.7 ps, +9.1 ps for both derivative configurations
     - 0
     - 0 router, 0 deck
     - 6,513.0 and 8,267.1 um2
     - r21_release_1_5.rst
   * - r22
     - 06b15ac; records at 3babe76 and 1a4c3bd, release at 88e7326
     - both layouts from an empty build, three configurations recorded and released, views of both blocks
     - +27.0 ps at 800 ps, +227.0 ps at 1,000 ps, +40.2 ps for ``skardu_sbd4``
     - 0
     - +9.2 ps, +9.8 ps for ``skardu_sbd4``
     - 0
     - 0 router, 0 deck
     - 6,500.9 and 8,231.8 um2
     - r22_release_1_5_1.rst
