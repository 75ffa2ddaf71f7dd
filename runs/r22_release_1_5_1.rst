Release 1.5.1 build
===================

Run r22 builds both blocks from the sources of release 1.5.1. A core reset that
met a kernel write could leave the old coefficient in the bank although the host
had seen ``cfg_ack`` for the write. The fix is one term in the sequencer, so the
layouts were built again from an empty ``build/`` at commit 06b15ac, at eight
threads each with their detailed routers taking turns, and every configuration
was signed off on them.

Cause
-----

The register block ends a kernel write when its write bubble is granted and
raises ``ack_level`` at that edge. The bank is written two edges later, through
``kop_valid`` and ``kop_we`` in the sequencer and the slot's bank write enable.
The sequencer granted bank operations while ``hold`` was asserted, so a grant
taken at edge k+2 of a core reset raised ``ack_level`` for one ``clk`` cycle and
the reset cleared ``kop_valid`` at edge k+3, before the bank write enable was
loaded. When a ``cfg_clk`` edge fell in that cycle the port pulsed ``cfg_ack``
during the reset and dropped its request, so the core never performed the write
again. A grant at edge k+1 still reaches the bank, which is written at edge k+3.

The sequencer now grants no bank operation while ``hold`` is asserted:

::

   assign do_kop = boundary & kop_request & ~hold & (~start_ready | ~bubble_used);

A write whose bubble would have come at edge k+2 or later stays pending and is
performed again after the reset. The other accesses that can finish at edge k+2
were worked through on the RTL of both blocks, which share the register block
and the sequencer. A register write is made at that edge and cleared by the
reset at k+3, as Skardu-SBD Interface, section Resets, states for every setting.
A register read or a kernel read captures its data in ``core_rdata``, which the
reset does not clear, so an acknowledge seen during the reset returns the right
data. A kernel read whose word has not returned by edge k+2 is cut by the reset
and performed again. None of these needed a change.

Test
----

``reset_minimum`` now ends with kernel writes whose write bubble is granted at
each of edges k-2 to k+4 of a minimum core reset. The bench predicts the grant
edge from the access latency: with the sequencer idle from the port's handshake,
while samples stream from the gap that the read bubble leaves between two
samples, and after a first reset from its release. Two writes without a reset,
at the first and the last ``cfg_clk`` phase, must see ``cfg_ack`` three
``cfg_clk`` edges after the first edge after the predicted grant, which pins the
prediction to one ``clk`` edge. For each case the port clock stretches one low
phase so that its first edge after the grant falls 0.5, 1.5, 2.5 or 3.5 ``clk``
cycles after it (and 4.5 at 800 ps). Each write must get exactly one ``cfg_ack``
without ``cfg_error`` and read back, with its partner coefficient intact. The
sweep is part of ``reset_minimum`` because sign-off allows at most 12 runs in a
testbench, and a thirteenth failed the design check.

On release 1.5's RTL (the grant without ``~hold``) the run fails at edge k+2 and
the first phase in every situation and configuration, for example in
``skardu_sbd`` at 1.0 ns:

::

   ERROR at 54662.065 ns: sequencer idle, write bubble at edge k+2, cfg_clk phase 0: code 3 band 1 tap 0 reads 0001fb59, expected fb4801d6
   ERROR at 62635.095 ns: samples streaming, write bubble at edge k+2, cfg_clk phase 0: code 3 band 1 tap 0 reads 0001fb59, expected fff80723
   ERROR at 71085.065 ns: after a first core reset, write bubble at edge k+2, cfg_clk phase 0: code 3 band 2 tap 1 reads fc99ff87, expected 07ff0006
   BENCH FAIL: 3 errors in reset_minimum

``skardu_sbd_1g25`` and ``skardu_sbd4`` failed in the same three places. On the
fixed RTL the run passes in all three configurations, with 84 writes at 1.0 ns
and 105 at 0.8 ns:

::

   reset_minimum: sequencer idle, cfg_clk edge 0.5 cycles after the write bubble: acknowledged during the reset at k-2 k-1 k+0 k+1, after it at k+2 k+3 k+4
   reset_minimum: sequencer idle, cfg_clk edge 2.5 cycles after the write bubble: acknowledged during the reset at k-2 k-1 k+0, after it at k+1 k+2 k+3 k+4
   reset_minimum: 84 kernel writes across a core reset, 39 acknowledged during it

The earlier sweep of ``reset_core`` places a reset in every cycle of a kernel
write, but its writes start from a ``cfg_clk`` edge, so at 1.0 ns the one-cycle
acknowledge of a grant at edge k+2 was never sampled. A grant predicted by the
bench was also compared with the sequencer's grant at both periods and in both
blocks, by a scratch probe that is not part of the project. The bench's ``cfg_ack_time`` takes
half a nominal ``cfg_clk`` period after the edge, which holds because no cycle
is stretched after an acknowledge.

Layout
------

The three-slot netlist has 46,027 cells, 326 fewer than release 1.3's, and the
lanes, whose RTL is unchanged, account for 322 of them. Release 1.4's sources
synthesized again on the same tools give release 1.4's netlist byte for byte,
so the change comes from the sequencer. ``tests/cases/netlist_release_1_5_1.txt``
is the new reference of ``make check-netlist``.

The detailed router of the three-slot block took 2,694 s and ended with no
marker, and the derivative's, which waited for it on the shared lock, also ended
with no marker. The three-slot block's router ECO stage then waited behind the
derivative's router on the same lock. Because it reroutes nothing when no marker
is left, that make was stopped and the stages from the router ECO to the GDS
were run under a lock of their own (``ROUTE_LOCK`` set on the command
line), with no change to any stage script. The router ECO stage had nothing to
do in either block. The power-virus fault
``virus_word_bubble`` no longer applied to the sequencer with its new input, so
the recording run of ``skardu_sbd_1g25`` failed its faults check on the patch;
the patch was rebased with its change unaltered, and the faults check then
passed on its own run.

.. list-table:: Release 1.5 against release 1.5.1 (sign-off and own checks)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (runs r16, r18)
     - Release 1.5.1 (run r22)
   * - Setup at SS, 800 ps / 1,000 ps, three-slot
     - +37.7 / +237.7 ps
     - +27.0 / +227.0 ps
   * - Setup at SS, derivative
     - +49.8 ps
     - +40.2 ps
   * - Hold at FF, three-slot / derivative
     - +8.7 / +9.1 ps
     - +9.2 / +9.8 ps
   * - Scan shift setup, three-slot / derivative
     - +561.3 / +616.8 ps
     - +555.0 / +607.8 ps
   * - ``test_mode`` setup at SS / hold at FF, three-slot
     - +73.5 / +8.6 ps
     - +50.4 / +16.1 ps
   * - ``test_mode`` setup at SS / hold at FF, derivative
     - +135.9 / +22.9 ps
     - +77.3 / +26.7 ps
   * - Insertion / skew at SS, three-slot / derivative (own check)
     - 294.8 / 45.0, 303.2 / 61.8 ps
     - 290.7 / 39.3, 299.7 / 59.8 ps
   * - Virus power without the macros, 800 ps / 1,000 ps / derivative (estimate)
     - 32.32 / 25.89 / 34.38 mW
     - 32.40 / 25.96 / 34.19 mW
   * - IR drop, worst rail, 800 ps / 1,000 ps / derivative (estimate)
     - 2.04 / 1.63 / 1.54%
     - 2.00 / 1.60 / 1.47%
   * - Hold buffers, three-slot / derivative
     - 1,016 / 1,182
     - 1,061 / 1,213
   * - SLVT share, three-slot / derivative
     - 2.2 / 1.4%
     - 2.1 / 1.5%
   * - Placed cells, three-slot / derivative
     - 48,423 / 61,590
     - 48,116 / 61,316
   * - Cell area, three-slot / derivative
     - 6,513.0 / 8,267.1 um\ :sup:`2`
     - 6,500.9 / 8,231.8 um\ :sup:`2`
   * - Spare groups, three-slot / derivative
     - 62 / 79
     - 62 / 78

The setup margin of the 800 ps grade is 10.7 ps smaller than release 1.3's and
still 7 ps over the +20 ps kept.

Sign-off
--------

Each configuration recorded its figures in a run of its own on this build,
``skardu_sbd_1g25`` at 3babe76, and ``skardu_sbd`` and ``skardu_sbd4`` at
1a4c3bd, which rebases the fault. The faults check of ``skardu_sbd_1g25`` ran
again at 1a4c3bd in a run of its own:

::

   SIGNOFF FAIL skardu_sbd_1g25 (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  faults       3 of 3 items passed, 626 s
   SIGNOFF PASS skardu_sbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS skardu_sbd4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Commit 4f0bcaf holds the recorded rows, without those of release 1.5's ECO
configuration, which the build no longer makes. ``make signoff
SIGNOFF_FLAGS=--release`` then ran at 88e7326 on the same build, with no stage
rebuilt:

::

   SIGNOFF PASS skardu_sbd_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS skardu_sbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS skardu_sbd4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: passed: signoff-skardu_sbd_1g25 signoff-skardu_sbd own-checks-skardu_sbd signoff-skardu_sbd4 own-checks-skardu_sbd4
   signoff: failed: none

Own checks
----------

The own checks of both blocks ran inside that ``make signoff`` and passed:

::

   power_parts: 32.40 mW without the macros, within the bar of 36.0 mW
   power_parts: 25.96 mW without the macros, within the bar of 28.8 mW
   power_parts: 34.19 mW without the macros, within the bar of 35.5 mW
   check_clock_tree: pass func ss clk: insertion 290.7 ps, skew 39.3 ps over 5503 pins
   check_clock_tree: pass func ss clk: insertion 299.7 ps, skew 59.8 ps over 6665 pins
   check_scan_shift: scan_in[0] passes 776 flops and 776 inversions to scan_out[0]
   check_scan_shift: scan_in[0] passes 939 flops and 939 inversions to scan_out[0]
   hold_buffer_report: 1061 hold buffers within the limit of 1500
   hold_buffer_report: 1213 hold buffers within the limit of 2000
   pin_table: 170 pins and the die outline match constraints/pins_release_1_0.csv
   pin_table: 170 pins and the die outline match constraints/pins_skardu_sbd4.csv

The IR tables of ``make ir-report`` on the recording runs give VDD 2.00% and VSS
1.74% at 800 ps, 1.60% and 1.40% at 1.0 ns, and 1.47% and 1.46% in the
derivative (estimates). One 20 um square of the three-slot block at 800 ps, at
(0 to 20, 60 to 80) um near the west edge, is over 75% of the limit on VDD, at
2.00% against 2.4%. ``runs/r22_ir_vdd.png`` and ``runs/r22_ir_vss.png`` are the
maps of the 800 ps grade, and ``runs/r22_routed.png`` and
``runs/r22_routed_sbd4.png`` the routed layouts.

Views and faults
----------------

``make views`` and ``make check-views`` ran for both blocks on the same build:
88 of 88 checks passed for ``skardu_sbd`` and 85 of 85 for ``skardu_sbd4``, every
input's setup and hold at or above the database's requirement within 0.001 ps.
``make check-views-fault`` on the three-slot views rejected the moved clock pin,
the fast model under the slow name, the late early arc and the lowered setup.

``make -k checks-faults`` ended with exit 0 for both blocks, each own check
rejected on its bad input, ``model-selftest-fault`` on ``model/`` among them,
and ``make check-unit-mutants`` rejected survivors 32 and 101 of the three-slot
draw. ``make check-netlist-fault`` rejected a retyped and a renamed cell against
the new netlist reference.

CI (``.ci/run`` in a clean clone of 88e7326 with an empty ``HOME``) passed its 9
steps, ``ci-model`` in place of ``ci-eco``, in 34 minutes while the release
sign-off ran beside it, and again in a clean clone of c6e06cf, which adds this
record, in 27 minutes.

Not run on this build: ``make gate-power``, ``make check-views-fault`` on the
derivative's views, and release 1.5's ECO targets, which belong to commit
04398f6.
