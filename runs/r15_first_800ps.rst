First builds of release 1.3 at 800 ps
=====================================

Run r15 is ``make gds`` on a clean clone at commit cab26f2 with the own checks
and sign-off scripts of commit 2b21978, and ``signoff run`` of both
configurations on its final database. It has the RTL changes of run r14's record
with a full carry word in each lane, and the flow of release 1.2 at 800 ps
(setup repaired to 10 ps, hold with BUFx2 only, ``test_mode`` held at 0 in
every repair). Two side runs started from its placement: r15a redid the tree
stage with the kit's delay cells offered for the macro inputs, and r15b the tree
stage onwards with those cells and with ``test_mode`` timed in repair.

Sign-off
--------

::

   SIGNOFF FAIL skardu_sbd_1g25 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF FAIL skardu_sbd (not signed off): ... failed: record ...

Every check of both grades passed except ``record``, since the runs were made
without ``--record`` and the figures differ from release 1.2's rows.

.. list-table:: Run r15, sign-off and own checks
   :header-rows: 1

   * - Figure
     - 800 ps
     - 1,000 ps
   * - Setup at SS, func
     - +11.7 ps (``res_ready`` to ``res_data[5]``)
     - +211.7 ps
   * - Hold at FF, both modes
     - +8.8 ps
     - +8.8 ps
   * - Cell area, utilization
     - 6,808.0 um2, 50.8%
     - the same layout
   * - Virus power without the macros at TT (``make power-parts``)
     - 36.54 mW, bar 36.0 mW
     - 29.27 mW
   * - Flip-flops, clock tree (``make power-parts``)
     - see the 1,000 ps column times 1.25
     - 9.78 mW, 6.32 mW
   * - Static IR at the measured power (estimate)
     - 2.05%
     - 1.64%
   * - SLVT share
     - 2.0%, 843 of the 972 SLVT cells added by repair or the tree
     -
   * - ``make check-test-mode``
     - fail, hold -6.8 ps at slot 2's bank B ``we_in``
     -
   * - Hold buffers
     - 1,334 BUFx2
     -

Two targets of the grade were missed. The ``res_ready`` path had 21.2 ps of
setup slack in the flow's own view after the tree, but a hold buffer, inserted
later on one branch of its fan-out tree, put 44 ps into the path:

::

   500.0  789.0 ^ input external delay
    24.4  816.7 ^ input3598/Y (BUFx2_ASAP7_75t_SL)
    26.5  887.8 ^ place2079/Y (BUFx6f_ASAP7_75t_SL)
    34.3  922.1 ^ place2075/Y (BUFx6f_ASAP7_75t_L)
    44.4  966.6 ^ hold5005/Y (BUFx2_ASAP7_75t_R)
    30.5  997.0 ^ u_output.cell_1330/Y (OA21x2_ASAP7_75t_L)

The routed database also kept the global-route figure (+10.0 ps after repair),
where at 1,000 ps it had come out about 20 ps above it. The power missed by
0.54 mW. The full carry words added 744 flip-flops to the lanes, each clocked in
every cycle of an output.

``test_mode`` paths are not repaired by the flow, because the constraints hold
``test_mode`` at 0. At 800 ps the check found a hold miss of 6.8 ps at FF.

First routed IR analysis at 800 ps
----------------------------------

``make ir-report`` on the 800 ps sign-off run, with the grade's macro power
(3.75, 4.375 and 2.5 mW a macro) and 78.4 mW in all, gives these hot spots,
the worst node in each 20 um square over 75% of the limit (estimates):

.. list-table::
   :header-rows: 1

   * - Rail
     - Square, x and y (um)
     - Drop
     - At 1.25 times (limit 3%)
     - Nearest instance
   * - VDD
     - 0 to 20, 80 to 100
     - 14.4 mV, 2.05%
     - 2.57%
     - ``place3305``, beside slot 0's window bank
   * - VDD
     - 20 to 40, 80 to 100
     - 12.9 mV, 1.84%
     - 2.30%
     - ``g_slot[0].u_slot.u_window.u_regfile``
   * - VSS
     - 80 to 100, 100 to 103.68
     - 12.7 mV, 1.82%
     - 2.27%
     - ``clkbuf_macro_5``
   * - VSS
     - 60 to 80, 100 to 103.68
     - 12.7 mV, 1.82%
     - 2.27%
     - ``g_slot[1].u_slot.u_window.cell_53``

Every node is within the limit, so the grid of release 1.1 is kept. The spots
lie along the north edge, between the window banks and the bumps' columns, as
in release 1.1 at 1,000 ps (1.42% there).

Side runs
---------

.. list-table:: Tree stage of run r15, with and without delay cells on the macro inputs
   :header-rows: 1

   * - Figure
     - r15, BUFx2
     - r15a, HB4xp67 on macro inputs
   * - Hold cells after the tree
     - 1,332
     - 1,009 (373 HB4xp67, 636 BUFx2)
   * - Hold cell area
     - 97.1 um2
     - 84.4 um2
   * - Hold cells after global routing
     - 1,334
     - 1,013
   * - Setup, worst of SS and FF, after repair
     - +4.8 ps
     - +4.8 ps

One HB4xp67 did the work of about two BUFx2 on a macro input, so the flow keeps
them there (``HOLD_DELAY_CELLS``). Their power is compared in run r16.

Run r15b, with the delay cells and ``test_mode`` timed in repair at the tree and
after global routing, passed ``make check-test-mode`` at SS and FF on its routed
database, where r15 had failed it.

Changes for the next run
------------------------

- Setup is repaired to 25 ps after the tree and after global routing, and hold
  repair keeps the same setup margin, so that no hold buffer slows a path below
  it. A third side run, r15c, reached +25.2 ps at global routing with hold at
  +9.2 ps and was stopped before detailed routing.
- ``test_mode`` is timed in setup and hold repair.
- The lanes save only the three carries between 8-bit blocks (commit aa90560),
  672 fewer flip-flops, and the 1.0 GHz grade is held to 28.8 mW, the same 28.8
  pJ a cycle as the 1.25 GHz grade's 36.0 mW.

Not run
-------

Views, ``make checks-faults`` and the own checks other than those listed were
not run on r15. r15a, r15b and r15c were not signed off.
