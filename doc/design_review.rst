========================
Skardu-SBD Design Review
========================

The architecture was reviewed before design work, from the requirements and the
architecture alone, by working concrete cases through it. Each finding below was
shown with a failing case. All were fixed except R10. R12 and R13 are later
changes to the reset and handshake rules, recorded with their failing cases in
the same way. R14 to R18 cover release 1.1, in which the four bands share one
detection path behind the carry-save capture and the settings are latched once
per sample. R19 to R24 cover release 1.2, a metal-only ECO in which the output
stage holds its bank reads while ``test_mode`` is 1. Each takes one cycle of a
word's way out and gives release 1.1's outcome as the failing case. R25 to R29
cover release 1.3, the 1.25 GHz speed grade, and take the plan of the grade as
the failing case. R30 to R32 cover release 1.4, the four-slot derivative
``skardu_sbd4``, and take the three-slot rules applied to four slots as the
failing case. N1 to N3 cover release 1.5, in which a metal-only ECO gives the
derivative its own ``ID``, and take release 1.4's base and model as the failing
case. N4 is a later change to the kernel grant, found in release 1.5 and fixed
in release 1.5.1. Testbench runs are selected with ``+test=NAME``, and each is
also run on the synthesized and final netlists in gatesim.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - The window address came from the line index, which restarts at 0. After a
       100-sample line A, ``x_B[0]`` is written at address 36 while ``y_B[0]``
       reads address 0 and gets ``x_A[64]``, which is not zeroed, so
       ``y_B[0]`` to ``y_B[95]`` are wrong. Lines of a multiple of 64 samples
       hide it.
     - high
     - A free-running 6-bit window pointer advances once per output and is
       never cleared. The line index drives only the zero flags.
     - ``vectors``: back-to-back lines of 1, 2, 3, 5, 6, 7, 80, 100 and 300 samples, every result
       against the model.
   * - R2
     - The single-port 128x64 bank has no write mask, so a coefficient write
       needs a read and a write. A two-cycle bubble makes an output 34 cycles,
       29.4 MS/s, below the front end's 30 MS/s.
     - high
     - The read takes one bubble and the write the bubble after the next output,
       with the merged word held between them and ``cfg_ack`` after the write.
       At most one bubble per output gives 33 cycles, 30.3 MS/s.
     - ``kernel_traffic``: continuous kernel writes while streaming, throughput
       at least 30 MS/s, every coefficient read back.
   * - R3
     - With the lane gate open only while the sequencer runs, one 10-sample line
       followed by silence leaves the last products in the lanes, and result 9,
       its word and ``res_last`` never leave. At 30 MS/s a band-sum strobe in
       ungated cycles adds partial sums. An output register clocked once per
       output hands out the same word on every edge while ``res_ready`` is high.
     - high
     - A valid bit and a last-step bit travel with every step, and each gate
       enable comes from the valid bits of the stages it clocks. The FIFO read
       side and the output register run while the FIFO is not empty or
       ``res_valid`` is high.
     - ``idle_rate``: one 10-sample line then idle, with all results and
       ``res_last`` out, and input at 30 MS/s against the model.
   * - R4
     - From a random power-up state, with ``rst_n`` low for the minimum length
       and no traffic, the register-block and output-stage gates pass no edge.
       ``MODE``, the weights, FIFO pointers, credits and ``res_valid`` leave reset
       random.
     - high
     - Every gate enable is its function OR the synchronized reset of its
       domain, and each reset's minimum length counts one enabled edge.
     - The four-state Icarus reset simulation, gatesim from random starts, and
       ``reset_core``.
   * - R5
     - With ``res_ready`` low the input FIFO holds ``x_A[L-2]``, ``x_A[L-1]``
       and ``x_B[0]`` with a new code. If the code and line index are taken as
       samples enter, ``y_A[L-2]`` and ``y_A[L-1]`` use line B's code and zero
       flags.
     - medium
     - Each FIFO entry carries first, last and code. The sequencer loads the
       code and restarts the line index when it pops an entry marked first.
     - ``backpressure``: ``res_ready`` held low across a line boundary with a
       code change and back-to-back samples.
   * - R6
     - With ``res_ready`` low and 600 one-sample lines, every line makes a
       partial word that needs ``res_first``, ``res_last`` and ``res_keep``, but
       the banks hold only result bytes. Flags beside all 512 words cost about
       4,000 instances.
     - medium
     - A 16-entry line-record FIFO holds each line's last-word index and count.
       Every line begins a new word, and a line's first output needs a free
       record.
     - ``backpressure``: 600 one-sample lines with ``res_ready`` low, then
       drained, with the flags checked on every word.
   * - R7
     - ``rst_n`` falls just after an edge with ``rf_valid`` and ``rf_ready``
       high. The synchronized reset acts two or three edges later, so the
       beamformer counts samples taken while ``rst_n`` is low, which the reset
       then drops. ``cfg_ack`` can rise up to 8 ns into a core reset.
     - medium
     - Transfers at edges k to k+2 belong to the time before the reset, and
       none completes from edge k+3 until release. The handshake outputs are
       cleared at edge k+2 (see R13, which replaced the first fix).
     - ``reset_core``, ``reset_port``, ``reset_both``: resets dropped in each
       cycle of a transfer, with an assertion that no handshake completes from
       edge k+3 of its own domain's reset until release.
   * - R8
     - Sign-off adds the stated macro power to what the macro's Liberty charges,
       and the kit's views charge 1.345 pJ per clock edge, 2.69 mW per clock pin
       at 1 GHz. The eleven macros then count about 70 mW instead of 32.5 mW.
     - high
     - The sign-off configuration names run-time copies of the three macro
       Liberty files with their power groups removed, made under ``build/``.
     - Power and IR sign-off on the first routed database, with the macro power
       equal to 32.5 mW plus pin toggles.
   * - R9
     - A double-width clock trunk rule is 0.064 um wide, which the M6 and M7
       width table (0.032, 0.16, 0.288, 0.416, 0.544 um) does not allow. The
       kit's rules flag it at each trunk buffer.
     - high
     - The trunk uses the minimum width with double spacing, or 0.16 um.
     - The floorplan and settings check script compares the rule's width with
       the LEF width table, and DRC of the first routed database.
   * - R10
     - With the locked cells figure of 95,000, sign-off accepts up to 142,500
       synthesized cells, far above the estimate of 47,500.
     - medium
     - None. The locked figure is a ceiling, because synthesis settings alone
       move the count by half. The planned size stands in the specification
       and is reached with ``SLOTS``. It was 47,500 instances and is now about
       50,000, from the measured counts, because every adder and comparator of
       detection and compounding is a parallel-prefix structure.
     - Size check at the first synthesis, with the count per unit against the
       estimate.
   * - R11
     - Loading the virus kernel through the register port takes about 30
       ``clk`` cycles a write, 11,500 cycles for one code's 384 coefficients.
       With a 20,000-cycle window the run is about 31,500 cycles against its cap
       of 20,000.
     - medium
     - Only the code that the virus uses is loaded, the load counts within the
       cap, and ``virus_start_ns`` is printed after it. The load takes 14,141
       cycles at 36 to 39 cycles a write, which leaves a window of 5,666 cycles
       rather than the 8,000 first estimated.
     - ``power_virus``: prints its total cycles and fails above 20,000.
   * - R12
     - ``rst_n`` pulses in mid-line. The tail of the line arrives without
       ``rf_first`` and would be filtered against reset state, and its
       ``rf_last`` would retire a line record whose credit was never taken. The
       record credits then exceed the 16 records, and a later line can overwrite
       a record that is still waiting.
     - high
     - After a core reset no line is open. Samples are discarded until one
       arrives with ``rf_first``, and samples outside a line are always
       discarded.
     - ``reset_core``: a reset in mid-line, then the tail and further lines
       that use all 16 records with ``res_ready`` low, with no result from the
       tail.
   * - R13
     - The first fix of R7 gated ``rf_ready`` and ``res_valid`` by ``rst_n``,
       and ``cfg_ack`` by ``rst_n`` and ``cfg_rst_n``. A reset pin is
       asynchronous to both clocks, so it switches an output inside the setup
       window of the neighbour's register, which can then see a transfer that
       the block did not make. For ``cfg_ack`` the 1.0 ns crossing bound cannot
       cover an output with a 1.8 ns budget.
     - high
     - The handshake outputs are driven only from registers in their own clock
       domain and are cleared by the second synchronizer stage at edge k+2, one
       edge before the logic enters reset.
     - ``reset_core``, ``reset_port``, ``reset_both``, and timing sign-off in
       both modes with every output timed from a register of its own clock.
   * - R14
     - A core reset arrives while a sample's bands are spread between the band
       sum's adder and compounding, for example band 0 in compounding, bands 1
       and 2 in detection and band 3 in the adder. If any stage kept its valid
       bit, a partial sample would reach compounding after the reset and give a
       result from fewer than four bands, or add its bands to the next sample's
       sum.
     - high
     - Every valid bit of the adder steps, detection and compounding is reset, and
       every gate enable includes the reset, so no band survives. Band 0 of each
       sample loads the weighted sum and the minimum, so a sample after the
       reset never sees an earlier partial sum.
     - Detection path testbench, reset in each cycle from the capture to the
       result, and ``reset_core`` in mid-line.
   * - R15
     - ``test_mode`` holds the macro enables low while the logic runs on. The
       band-serial path adds registers but no macro, so nothing of it is held,
       and with ``scan_en`` high every gate is open and the capture, the settings
       latch and the band counter shift chain data like every other register.
     - low
     - None needed. Results computed while ``test_mode`` is 1 are already
       undefined (Skardu-SBD Interface, section Test mode), and a capture after
       the test reloads the latch. The new registers are ordinary scan
       flip-flops of the ``clk`` chains.
     - ``registers``, which raises ``test_mode`` while words leave, and the scan
       shift check through every chain. No run computes results while
       ``test_mode`` is 1, because they are undefined.
   * - R16
     - A line closes on a sample whose bands are still in flight, and the next
       line's first sample follows 32 cycles later. If the tag were read from a
       register that the next capture overwrites before compounding has used
       it, the closing result would carry the next sample's first tag, and the
       output stage would close the line one result late.
     - medium
     - The tag is latched with the sums at the capture and read by compounding
       in D20 (Skardu-SBD Specification, section Detection path). The next
       capture comes no earlier than D32, or D24 with four slots.
     - Detection path testbench, samples 32 and 33 cycles apart with random
       tags, and ``vectors`` and ``backpressure`` with one-sample lines.
   * - R17
     - A ``GAIN_2`` write is performed after band 1 of a sample has passed the
       gain stage but before band 2 reaches it. With the registers read live, as
       in release 1.0, bands 0 and 1 use the old gain and bands 2 and 3 the new
       one, and the result matches neither setting. A ``MODE`` write in the same
       window can turn the weighted sum of the first bands into a minimum.
     - high
     - The band sum latches ``MODE``, the weights, gains and offsets once per
       sample at the capture, and detection and compounding read only the
       latched copies.
     - Detection path testbench, every register rewritten in each cycle of a
       sample's flight. ``make check-detect-fault`` shows the bench failing
       when the latch is bypassed.
   * - R18
     - ``res_ready`` is held low while samples stream. The band-serial path has
       no stall input, so a result that leaves compounding 21 cycles after its
       capture must find room in the output FIFO, nine cycles later than in
       release 1.0.
     - medium
     - None needed. The sequencer starts an output only with a word credit and,
       for a line's first output, a record credit, so a place is reserved when
       the output starts, more than 50 cycles before its result arrives. The
       longer latency only holds each credit longer, and the numbers of samples
       taken while results are held are unchanged.
     - ``backpressure`` and ``reset_core``, which require exactly 2,060 samples
       of one line and 22 one-sample lines while ``res_ready`` is low.
   * - R19
     - ``test_mode`` rises in the cycle before a word's read. Release 1.1
       issues the read with the bank's chip enable held low, so the word leaves
       with the data that its bank last returned and its four results are lost.
     - high
     - Release 1.2 registers ``test_mode`` once in the output stage and adds it
       to ``room``, so no read is issued while the held copy is 1. The word
       waits in its bank and leaves after the fall with its own results.
     - ``registers``, sweep of 60 windows (rise in every cycle from T - 3 to
       T + 6). ``make eco-release-1-1-fails`` shows the bench failing on release
       1.1's RTL and final netlist.
   * - R20
     - ``test_mode`` is 1 in the cycle before a word's bank write. The write is
       held in both releases, so the word's data is undefined, but it must keep
       its flags and its place.
     - medium
     - None needed in the function: the write pointer advances and the record
       is pushed as usual. Release 1.2 holds the output banks' write enables
       with the same registered copy as the reads, so a read never reaches a
       bank that is held.
     - ``registers``, windows with ``test_mode`` at 1 in T - 1, checked for
       flags and order.
   * - R21
     - ``test_mode`` rises in the cycle of a word's read. With ``test_mode``
       straight into the read decision the read would be dropped in that cycle,
       but the path from ``test_mode`` to the credit counters misses its 400 ps
       budget by 171.5 ps at SS.
     - high
     - The registered copy lets the read go in the first cycle at 1, with the
       bank enabled by the same copy, so the word leaves with its own results.
       The interface states the one-cycle delay.
     - ``registers``, stream phases 1 and 2 of the held line (exactly two words
       leave). ``make check-test-mode`` times every path from ``test_mode``.
   * - R22
     - ``test_mode`` rises in the cycle in which a word's data returns. The
       read was issued before, and the word must reach ``res_data`` or the skid
       register with its own data.
     - medium
     - None needed. The data is captured in the cycle after the read whatever
       ``test_mode`` does.
     - ``registers``, held line with ``res_data`` and the skid register full,
       and stream phase 0.
   * - R23
     - ``test_mode`` rises or falls while a word waits in the skid register or
       on ``res_data`` with ``res_ready`` low. Neither register reads a bank,
       so the words must leave in order once taken.
     - low
     - None needed. The skid register and ``res_data`` do not depend on
       ``test_mode``.
     - ``registers``, windows with ``res_ready`` high in T + 1 only.
   * - R24
     - ``test_mode`` falls with words waiting in the banks and ``res_valid``
       low. A read held back by ``test_mode`` must be issued once it falls,
       with no word repeated or skipped.
     - medium
     - The read is issued in the cycle after the fall (the held copy falls one
       cycle late), and ``res_valid`` rises three cycles after the fall.
     - ``registers``, every fall with words waiting checks ``res_valid``
       exactly three cycles later.
   * - R25
     - The limits of the 1.25 GHz grade bound every ``set_max_delay`` at
       800 ps. The plan changed only the crossings into ``clk`` and kept the
       shift constraints with 1,000 ps bounds on the resets and on the
       register-port handshake, above the grade's bound in mode shift.
     - high
     - Every ``set_max_delay`` in both constraint files is at most 800 ps: the
       reset pins and both directions of the handshake, in modes func and
       shift. The 1.0 GHz grade reads the same files.
     - Sign-off's SDC and constrained checks of both configurations,
       ``skardu_sbd_1g25`` and ``skardu_sbd``.
   * - R26
     - The plan allowed pipeline stages to be added for 800 ps. The locked
       testbench fixes the latency: a one-sample line taken while the block is
       idle is written to its bank 63 cycles after its ``rf`` handshake, and
       ``res_valid`` follows 3 cycles later. A stage added anywhere between the
       ports moves both, and ``registers`` fails.
     - high
     - No cycle is added. The speed comes from moving logic between stages and
       from the form of the arithmetic: the lanes keep a carry-save running sum
       that the band sum resolves in its existing stages, the band gain is
       selected a stage early, and the stored-word count is a register.
     - The locked testbench in RTL and gate simulation at 0.8 ns.
   * - R27
     - ``cfg_clk`` stays at 4 ns, five ``clk`` periods at 800 ps. An
       acknowledge raised just before edge k+3 of a 16-cycle core reset needs
       up to three ``cfg_clk`` cycles, 15 ``clk`` cycles, to complete, so the
       core can leave reset before ``req_level`` falls and perform the access
       again. The kernel load of the virus run also takes more ``clk``
       cycles, which shortens the window.
     - medium
     - The interface gives the minimum reset per grade, 19 ``clk`` cycles at
       1.25 GHz and 16 at 1.0 GHz, with what the testbench's 16-cycle sweeps
       cover at 800 ps and the case that no run covers. The virus window at
       800 ps is measured at 3,113 cycles, and the macro read check runs at
       0.8 ns.
     - Skardu-SBD Interface, section Resets, and ``make check-virus-reads`` at
       0.8 ns. Since release 1.4, ``reset_minimum`` holds ``rst_n`` for exactly
       19 cycles at 0.8 ns and 16 at 1.0 ns, with acknowledges aimed at edges
       k-2 to k+5.
   * - R28
     - ``test_mode_held`` made a scan flip-flop passes shift data. It gates the
       chip and write enables of the output banks, so a 0 shifted into it
       enables the banks during shift.
     - high
     - ``test_mode_held`` stays a plain flip-flop outside the chains. The scan
       and floorplan checks count it and fail if it is stitched, and the paths
       from ``test_mode`` are timed at SS and FF.
     - ``make check-scan-shift`` with its fault ``check-scan-held-fault``, and
       ``make check-test-mode``.
   * - R29
     - The plan's bar of 34.0 mW without the macros at 800 ps did not allow for
       the cell area that the grade permits. Frequency alone takes release
       1.1's 24.9 pJ a cycle to 31.1 mW, and the carry-save running sums add
       flip-flops that are clocked in every cycle of an output.
     - medium
     - The bar of the 1.25 GHz grade is 36.0 mW at 800 ps, 28.8 pJ a cycle,
       and the 1.0 GHz grade, the same layout, is held to the same energy,
       28.8 mW. A full carry word in each lane took the first routed build to
       36.54 mW, so the lanes keep only the three carries between 8-bit blocks.
     - ``make power-parts`` at 800 ps and at 1,000 ps, each grade against its
       own bar.

   * - R30
     - With the three-slot decode, tap k goes to slot k >> 5 at step
       31 - (k & 31). In four slots of 24 steps, code 2, band 3, tap 40 lands
       in slot 1 at step 23, which holds tap 24. Taps 0 to 7 land in steps that
       no output reads, slot 3 is never written, and every band sum is wrong.
     - high
     - The derivative decodes slot k / 24 and step 23 - (k mod 24), a constant
       divide of the 7-bit tap. The three-slot block keeps its bit fields, so
       its netlist does not change. The interface gives both decodes.
     - ``registers`` and ``vectors`` on ``skardu_sbd4``, which read back and
       use taps 0, 23, 24, 47, 48, 71, 72 and 95 of every band, and
       ``make check-netlist`` for the three-slot block.
   * - R31
     - One kernel bubble after every output gives 25 cycles an output under
       continuous register traffic, exactly 40.0 MS/s at 1.0 GHz and about
       39.95 MS/s as measured, so the derivative falls behind a 40 MS/s front
       end during a kernel reload.
     - medium
     - The derivative allows a bubble only after every second output, 49
       cycles for two outputs and 40.8 MS/s. A kernel write then takes at most
       8 ``cfg_clk`` cycles plus 102 ``clk`` cycles, against 70 in the
       three-slot block, and the interface gives both.
     - ``kernel_traffic`` on ``skardu_sbd4`` (40.78 MS/s with writes, 40.80
       with reads, at least 40.41 checked), and its bubble spacing check.
   * - R32
     - The IR estimate of 2.3% scaled release 1.3 by power density. A die of
       about 225 x 112.5 um carries the same eight bumps as the three-slot die,
       so the drop scales with current, about 2.7% at 1.25 times the virus
       power and more at the north macro row and the east strip, which lie
       farther from a bump.
     - medium
     - The M6 and M7 straps of the derivative are at half the three-slot
       pitch, 2.7 um, which cut the trial's worst cell drop by a fifth.
     - Run r17 (grid trials) and the routed IR analysis of run r18: 1.92% on
       VSS at 1.25 times against 3%, worst at the north-east corner, with no
       20 um square over 75% of the limit.
   * - N1
     - A summary of the base written from the rebuild that it checks would match
       any rebuild whose instances and figures stay within tolerance, even with
       some nets routed on other tracks. The GDS comparison would then list only
       the layers that differ from that rebuild, while the SoC reuses release
       1.4's other metal masks, which the new vias may not meet.
     - high
     - The base is held to release 1.4 itself by a committed digest of the
       derivative's synthesized netlist, final DEF with its nets and wires, and
       the shapes of every GDS layer. The digest was taken from the build of run
       r19 and agrees with the SHA-256 sums of an independent rebuild of release
       1.4 from a clean checkout. Make checks the rebuilt base against it before
       the ECO and fails on any difference. The stage scripts of the base are
       unchanged.
     - ``make check-base-digest`` for both blocks in ``make signoff``, its fault
       ``make check-base-digest-fault`` (one wire and one cell moved in a copy
       of the base), and run r21, the release build.
   * - N2
     - The reference model returns ``0x5BD0_0003`` for address 0 and takes no
       slot count, so after the ECO it disagrees with the derivative.
     - medium
     - The model is part of the release 1.5 patch. It takes the slot count and
       gives ``ID`` from it.
     - ``make model-selftest`` at three and four slots, in CI, and
       ``make model-selftest-fault``.
   * - N3
     - Release 1.4's four-slot parts read ``0x5BD0_0003``, which the field rule
       takes for three slots, so a driver would size the kernel-write wait and
       the rate for a three-slot block.
     - medium
     - Skardu-SBD Interface gives ``ID`` by block and release and states that
       release 1.4 four-slot parts must be known from the SoC.
     - None can be run against a part. The patched bench expects each block's
       value at the ``ID`` read (``registers``), and release 1.4's derivative
       fails it (``make eco-base-fails``).
   * - N4
     - The host writes ``0x00510038`` to kernel address ``0x241C`` (old word
       ``0x004E0035``) at 1.0 ns, and a minimum core reset starts so that the
       write bubble is granted in the cycle after edge k+1. The register block
       raises ``ack_level`` at the grant, the port samples it and pulses
       ``cfg_ack`` during the reset, and the reset clears ``kop_valid`` before
       the bank is written. After the reset the word reads ``0x004E0035``.
     - high
     - The sequencer grants no bank operation while ``hold`` is asserted, so
       the last grant is taken at edge k+1 and its bank write at edge k+3 is not
       cleared. A later write stays pending and is performed again after the
       reset. Register writes finished at edge k+2 are cleared by the reset as
       stated, and kernel and register reads keep their read data.
     - ``reset_minimum`` in both blocks and grades: kernel writes with the
       write bubble at each of edges k-2 to k+4, idle, streaming and after a
       first reset, at every ``cfg_clk`` phase. Release 1.5's RTL fails it
       three times in each configuration, at edge k+2.

The plan of release 1.3 was also corrected in these points, which had no failing
case of their own:

* The accumulate loop is budgeted at 800 ps as clock to Q (60 ps), operand gate
  (30 ps), setup (20 ps), OCV (40 ps), uncertainty (30 ps) and 20 ps kept, which
  leaves 600 ps for the add. Release 1.1's whole path came to about 900 ps, not
  the 500 ps first budgeted (Skardu-SBD Specification, section Budgets).
* The limits of 350 ps of insertion and 80 ps of skew hold at SS, TT and FF.
* The utilization band of the floorplan check moves with the area of the
  grade's layout.
* Tests for mutants that survive go into the project's own unit testbenches,
  because the block's testbench is locked. The sign-off bars, 85% of the 30
  drawn mutants and 70% of the 20 in control logic, are the floor.

In the plan of release 1.4 the window addressing for 24 steps, the accumulator
hold and settings latch, the band sum of four slot sums, the outline arithmetic,
the power bar of 35.5 mW and the length of the power-virus run were worked
through and kept. The cell ceiling of twice the planned count stands, as for the
three-slot block (R10).
