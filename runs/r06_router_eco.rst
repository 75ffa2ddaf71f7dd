Router ECO on run r05
=====================

The six M4 end-of-line markers of run r05 lie on the pin edge of slot 1's
window bank (x = 74.541 um, y = 75.9 to 80.3 um), between the bank's read-data
nets and a clock leaf net and a multiplier net that pass along the same edge.
The ECO stage stripped the wires of the nine nets in those markers and routed
them again on the routed database, keeping every other wire and the global
guides.

.. list-table:: Markers by router pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 5 to 16
     - 17 to 24
   * - Markers
     - 35
     - 21
     - 21
     - 3
     - 2
     - 6

Each pass visits the whole die and took up to five minutes, so the run was
stopped after pass 24 with the count back at six. The ECO did not clear the
markers. The stage now stops after eight passes and leaves what remains to
sign-off's routing check, so that make still reaches the GDS. The routing item
stays in ``signoff/pending``.

The markers came with the doubled M7 straps of run r05, which took tracks
above the window bank's pin edge; run r03, with M7 straps every 10.8 um, routed
clean. The fix to try next is a routing keep-out of a few tracks on M5 to M7
along the four bank pin edges, or M7 straps that skip the macro pin columns,
with IR rechecked, because the north-west corner has only 1.5 mV of margin.
The hand-off views were written from the r05 database (``make views``); no full
sign-off ran on an ECO result.
