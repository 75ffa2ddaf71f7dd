========================
Skardu-SBD Specification
========================

Skardu-SBD is one receive slice of a coded-excitation ultrasound SoC, which has
eight slices, one per parallel receive line. The block takes one beamformed RF line
as 16-bit samples and compresses the chirp echo with four subband mismatched
filters. Each band's sum is then envelope-detected and log-compressed, and the four
bands are compounded into one 8-bit result for every input sample. Results leave
packed four to a 32-bit word. A register port on its own clock loads the filter
kernels and the detection settings.

The block is one flat level named ``skardu_sbd``, written in SystemVerilog and
built in ASAP7. It contains about 50,000 standard-cell instances after synthesis
and 11 SRAM macros. Release 1.4 adds a four-slot derivative, ``skardu_sbd4``, with
about 59,400 instances and 14 macros. The ports, handshakes and registers are
specified in Skardu-SBD Interface, and they are the same in both blocks.

Speed grades
============

Release 1.3 adds a 1.25 GHz speed grade to the 1.0 GHz block of release 1.2.
There is one layout, closed with ``clk`` at 800 ps, and it is signed off twice:
as ``skardu_sbd_1g25`` at 800 ps with the limits of the new grade, and as
``skardu_sbd`` at 1,000 ps with release 1.2's limits. Both grades have release
1.2's function and cycle behaviour at the ports, its outline, its 170 pins in
release 1.0's places, its 11 macros, three slots, modes and scan, so either can
replace release 1.2 in the SoC. ``cfg_clk`` runs at 250 MHz in both grades.

.. list-table::
   :header-rows: 1
   :widths: 20 25 20 35

   * - Grade
     - Sign-off configuration
     - ``clk`` period
     - Front end served
   * - 1.25 GHz
     - ``skardu_sbd_1g25``
     - 800 ps
     - up to 37.5 MS/s
   * - 1.0 GHz
     - ``skardu_sbd``
     - 1,000 ps
     - up to 30 MS/s
   * - ``skardu_sbd4``, 1.0 GHz
     - ``skardu_sbd4``
     - 1,000 ps
     - up to 40 MS/s

The changes that make the grade are described in section Release 1.3.

Release 1.4 adds the four-slot derivative ``skardu_sbd4`` beside the three-slot
block, for SoC variants whose front end runs at up to 40 MS/s at a ``clk`` of
1.0 GHz. It has its own layout and sign-off configuration, the same ports, clocks,
modes, scan and register map, and the same function. Its output takes 24 cycles
instead of 32. The three-slot block and both of its grades are unchanged, down to
the synthesized netlist. The derivative is described in section Release 1.4:
four-slot derivative, and its figures are given beside the three-slot ones
throughout this document.

Function
========

The function is defined bit-exactly. The reference model and the RTL agree on
every result, and a checker that you write must do the same, because the
testbench compares results word by word.

Input rounding
--------------

Each 16-bit signed sample ``rf_data`` is rounded to a signed 12-bit sample. The
sum is formed in 17 bits and the shift is arithmetic (floor).

.. math::

   r = \left\lfloor \frac{x_{16} + 8}{16} \right\rfloor, \qquad
   x = \min(r,\ 2047)

Only the positive end can overflow, so ``x`` lies in -2048 to 2047.

Lines
-----

A line opens with a sample marked ``rf_first`` and closes after a sample marked
``rf_last``. One sample may carry both. The ``rf_code`` given with ``rf_first``
selects the transmit code ``c`` for the whole line. The rules at the edges of a
line are these:

* A sample accepted while no line is open is discarded and gives no result.
* A sample marked ``rf_first`` while a line is open closes that line after its
  previous sample and opens a new one. The closed line's last word carries
  ``res_last``.
* After a core reset no line is open, so the rest of a line cut by the reset is
  discarded up to the next ``rf_first``.

Filter
------

Band ``b`` (0 to 3) of code ``c`` (0 to 3) has a kernel of 96 complex taps
``h[c][b][k]``. Each part is a signed 12-bit value. For sample ``n`` of a line,
with ``n`` counted from 0 at the line's first sample:

.. math::

   I_b[n] = \sum_{k=0}^{95} \mathrm{Re}(h[c][b][k]) \cdot x[n-k], \qquad
   Q_b[n] = \sum_{k=0}^{95} \mathrm{Im}(h[c][b][k]) \cdot x[n-k]

Samples before the line's first one count as zero (``x[m] = 0`` for ``m < 0``),
never as samples of the previous line. Each product is a 24-bit signed value and
each sum is a 32-bit two's complement value that wraps. The sums cannot overflow,
because 96 products of at most 2\ :sup:`22` give less than 2\ :sup:`29`.

Envelope and log compression
----------------------------

For each band, ``a = |I_b|`` and ``q = |Q_b|``, where the magnitude of
-2\ :sup:`31` is taken as 2\ :sup:`31` - 1. The envelope is the max-plus-3/8-min
estimate, formed in 32-bit unsigned arithmetic, which cannot overflow:

.. math::

   m = \max(a, q) + \left\lfloor \frac{\min(a, q)}{4} \right\rfloor
       + \left\lfloor \frac{\min(a, q)}{8} \right\rfloor

The log is a piecewise-linear base-2 log with 16 segments per octave. ``L`` is 0
when ``m`` is 0. Otherwise ``e`` is the position of the leading one of ``m``
(0 to 31) and ``f`` holds the four bits just below it, zero-filled where ``m`` has
fewer bits:

.. math::

   e = \lfloor \log_2 m \rfloor, \qquad
   f = \left\lfloor \frac{16\,m}{2^{e}} \right\rfloor - 16, \qquad
   L = 16e + f

``L`` is a 9-bit value from 0 to 511. For example, ``m = 5`` gives ``e = 2``,
``f = 4`` and ``L = 36``.

Gain and offset
---------------

Each band has its own gain (unity is 32) and offset:

.. math::

   D_b = \min\left(255,\ \max\left(0,\
         \left\lfloor \frac{L \cdot \mathrm{GAIN}_b}{32} \right\rfloor
         - \mathrm{OFFSET}_b \right)\right)

The reset gain of 16 maps the full log range 0 to 511 onto 0 to 255.

Compounding
-----------

``CTRL.MODE`` selects how the four bands form the result ``R``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - MODE
     - Result
   * - 0
     - Weighted average, ``R = min(255, (WEIGHT_0*D_0 + WEIGHT_1*D_1 + WEIGHT_2*D_2 + WEIGHT_3*D_3) >> 8)``.
       Weights that add up to 256 give unity gain.
   * - 1
     - Band minimum, ``R = min(D_0, D_1, D_2, D_3)``.

Packing
-------

A line's results fill 32-bit words from byte 0, and result ``i`` of a word sits in
bits ``8i+7:8i``. Every line begins a new word. The unused bytes of a line's last
word are 0, and ``res_keep`` marks the used ones. The word layout and the framing
flags are given in Skardu-SBD Interface, section Results.

Throughput
----------

One result takes 96 / ``SLOTS`` cycles, which is 32 cycles with three slots. While
input is available and results drain, the block gives one result per 32 cycles.
That is 39.06 MS/s at 1.25 GHz, for the SoC variants whose front end runs at up
to 37.5 MS/s, and 31.25 MS/s at 1.0 GHz against a front end of 30 MS/s. With
continuous register-port traffic an output takes at most 33 cycles, which is
37.9 MS/s at 1.25 GHz and 30.3 MS/s at 1.0 GHz.

In ``skardu_sbd4`` one result takes 96 / 4 = 24 cycles, which is 41.67 MS/s at
1.0 GHz against a front end of 40 MS/s. With continuous register-port traffic a
kernel bubble is allowed only after every second output, so two outputs take at
most 49 cycles, 24.5 on average, which is 40.8 MS/s (section Kernel access by
bubbles).

The testbench measured 39.06 MS/s at 0.8 ns and 31.25 MS/s at 1.0 ns in
``workload``, and 38.44 MS/s and 30.69 MS/s during continuous kernel reads in
``kernel_traffic``. ``idle_rate`` drives its input at 37.5 MS/s at 0.8 ns. In
``skardu_sbd4`` it measured 41.67 MS/s in ``workload``, and 40.78 MS/s during
continuous kernel writes and 40.80 MS/s during reads in ``kernel_traffic``.

Units and sizes
===============

A sample enters on the west edge, is rounded and waits in a 4-entry input FIFO.
The sequencer writes it into the window of slot 0 and runs one output in 32 steps.
In each step every slot reads one sample from its window bank and one word from
each of its two coefficient banks, and each of its four lanes multiplies the
sample by its band's complex coefficient and accumulates. After the last step the
band sum adds the three slots' sums, and detection, log compression and
compounding form the result, which the output stage packs and writes into the
output FIFO on the east edge. ``skardu_sbd4`` has four slots and runs an output in
24 steps, and everything else is the same.

.. list-table::
   :header-rows: 1
   :widths: 38 22 16 24

   * - Unit
     - Module
     - Instances
     - Placed at
   * - Input stage (handshake, input FIFO of sample, first, last and code, rounding)
     - ``sbd_input_stage``
     - part of 2,400
     - west strip
   * - Sequencer (step counter, line index, window pointer, zero flags, bubbles,
       credits)
     - ``sbd_sequencer``
     - 700
     - below the band sum
   * - Tap slot, three copies, each with two coefficient banks, one window bank
       and four lanes
     - ``sbd_slot``
     - 29,800 for the 12 lanes
     - three columns
   * - MAC lane (12-bit real sample by 12-bit complex coefficient, two
       accumulators of a 32-bit sum and three saved carries each)
     - ``sbd_mac_lane``
     - about 2,500 each
     - beside its bank
   * - Band sum (carry-save capture of the slot sums, settings latch, one
       adder taking I and Q of each band in turn)
     - ``sbd_band_sum``
     - 2,599
     - middle of slot 1
   * - Detection, one path for the four bands in turn (magnitude, log, gain and
       offset)
     - ``sbd_envelope_log``
     - 1,783
     - east strip
   * - Compounding (band minimum or weighted average, accumulated over the
       bands)
     - ``sbd_compound``
     - 630
     - east strip
   * - Output stage (packing, output FIFO, line-record FIFO, output register with
       skid)
     - ``sbd_output_stage``
     - part of 2,400
     - east strip
   * - Register port (port-clock front end, core-clock register block)
     - ``sbd_cfg_port``, ``sbd_cfg_regs``
     - 2,100
     - south edge
   * - Wrappers of macros, clock gate and synchronizers
     - ``sbd_coef_bank``, ``sbd_window_bank``, ``sbd_out_bank``,
       ``sbd_clock_gate``, ``sbd_sync``, ``sbd_reset_sync``
     -
     -

The planned size is about 50,000 synthesized instances. The counts in the table
are measured. Band sum through compounding is release 1.1's, described below, and
the other units are from the first synthesis (run r01), which used the default
adder map. Run r02 mapped every adder to the Kogge-Stone form, which raised the
band sum's slack before placement from +48.6 ps to +110.9 ps, and this added about
1,800 instances to the other units together. The synthesized total is 50,122 in
run r02 and 50,111 at the last sign-off (run r05), and sign-off's size check
counts 47,371 of these, without buffers and ties. With scan flip-flops, taps and
repair buffers, 52,397 instances are placed. These totals are release 1.0's.

In release 1.0 each band had its own detection path, and band sum through
compounding came to 13,242 instances in run r02. Release 1.1 takes the four bands
through one path in turn (section Detection path). With every adder still in the
Kogge-Stone form it came to 4,933 instances. Release 1.1's synthesis keeps the
Kogge-Stone form only in the lanes (section Adders by need) and registers the
band sum's selected words, and maps band sum through compounding to 5,016
instances including its four clock gates, which the table splits by module. The
whole block synthesizes to 42,021 instances and 5,365.1 um2.

The first estimate was 47,500, with 9,500 for band sum through compounding. In
release 1.0 that part came out 39% larger, because every adder and comparator in
it was a parallel-prefix structure. The lanes, staging, sequencer and register port
came out close to or below their estimates. The locked cells figure of 95,000 is a
ceiling, not the planned size.

The size is set by ``SLOTS``, with ``TAPS`` = 96 and ``STEPS`` = ``TAPS`` /
``SLOTS``. Three or four slots are acceptable. The first synthesis came to 45,390
instances with three slots, and four slots would add about 10,000, so
``skardu_sbd`` keeps three. From release 1.4 on, ``SLOTS`` is a parameter of each
top, 3 in ``skardu_sbd`` and 4 in ``skardu_sbd4``, which passes it to the
sequencer, the slots, the band sum and the register block. ``SLOTS`` = 3 in the
package ``sbd_pkg`` is only the units' default, which the unit testbenches read.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``SLOTS`` = 3 (``skardu_sbd``)
     - ``SLOTS`` = 4 (``skardu_sbd4``)
   * - ``STEPS``, cycles per output
     - 32
     - 24
   * - Window read in step ``t``
     - ``(p - 31 + t) mod 64``
     - ``(p - 23 + t) mod 64``
   * - Words into the band sum's reduction, per band and part
     - 6, three full-adder levels
     - 8, four full-adder levels
   * - MAC lanes
     - 12
     - 16
   * - Slot macros and output banks
     - 9 + 2
     - 12 + 2
   * - Outputs per kernel bubble, ``OUTPUTS_PER_BUBBLE``
     - 1
     - 2

The derivative's size is given in section Release 1.4: four-slot derivative.

Adders by need
--------------

Synthesis maps each adder by the slack of the unit that holds it. The lanes'
accumulate loop and multiply stages set the clock at SS and keep the
Kogge-Stone form. Every other unit takes Yosys's default Brent-Kung form, which
is about half the size. The band sum's adder and the envelope's adders are
written as 8-bit carry-select blocks, so their form depends little on the map.
The table gives each unit's cell area and worst setup slack at SS on the routed,
extracted database (``make unit-report``). Cells added after synthesis (clock
tree, repair, hold and port buffers, spares) are counted apart.

.. list-table:: Cell area and setup slack per unit, releases 1.0 (r09) and 1.1 (r12)
   :header-rows: 1

   * - Unit
     - Area 1.0
     - WNS 1.0
     - Area 1.1
     - WNS 1.1
   * - Lanes
     - 4,091.9 um2
     - +27.0 ps
     - 4,107.1 um2
     - +34.4 ps
   * - Band sum through compounding
     - 1,839.7 um2
     - +24.2 ps
     - 792.0 um2
     - +52.2 ps
   * - Input and output stage
     - 337.4 um2
     - +53.8 ps
     - 337.0 um2
     - +38.8 ps
   * - Sequencer
     - 100.9 um2
     - +71.8 ps
     - 98.8 um2
     - +59.6 ps
   * - Register port
     - 260.1 um2
     - +141.5 ps
     - 260.1 um2
     - +194.8 ps
   * - Added cells
     - 754.8 um2
     -
     - 439.4 um2
     -

Pipeline
========

The sequencer issues one step per cycle as a registered bundle. Every slot registers
the bundle once more in its own column, which gives the fan-out to three columns
(four in ``skardu_sbd4``) a whole cycle, and drives its macros from those registers.
The table counts the cycles of one step from its issue in cycle C0.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Cycle
     - Unit
     - Work
   * - C0
     - ``sbd_sequencer``
     - Issue bundle registered (step, code, window read address, zero flags, tag,
       window write of a new sample, kernel operation in a bubble).
   * - C1
     - ``sbd_slot``
     - Bundle retimed in the column. Coefficient address ``{code, step}``, window
       read address and chip enables driven to the three macros.
   * - C2
     - macros
     - Synchronous read. Data is valid 218 ps after the edge.
   * - C3
     - ``sbd_mac_lane``
     - Read data registered at the lane. The zero flag replaces the sample by 0.
   * - C4
     - ``sbd_mac_lane``
     - First multiply stage.
   * - C5
     - ``sbd_mac_lane``
     - Second multiply stage, 24-bit products.
   * - C6
     - ``sbd_mac_lane``
     - Accumulate in four 8-bit blocks. The first product of an output is
       loaded with no saved carries, and every later one is added block by
       block, each block taking the carry that the block below saved in the
       last cycle.

A valid bit and a last-step bit travel with every step. Steps 0 to 31 of an output
are issued in cycles ``t`` to ``t+31``, and the accumulators hold the final sum
and saved carries in cycle ``t+37``, the C6 cycle of step 31, which ``sum_valid``
marks. In ``skardu_sbd4`` steps 0 to 23 are issued in cycles ``t`` to ``t+23``, and
``sum_valid`` marks cycle ``t+29``. The next output's first product reaches the
accumulator one cycle later at the earliest, so the words are always held for at
least one cycle. The band sum reduces the six words of each band and part (the
sum word of each of three slots, and its carry word, which holds the saved
carries at bits 8, 16 and 24), or eight words with four slots, to one carry-save
pair in that cycle and captures it, and its adder resolves the
pair modulo 2\ :sup:`32`. Detection, compounding and packing follow with fixed
latencies (section Detection path). No stall can occur once an output has started,
so every pipeline drains on its own when the input pauses.

A kernel read returns the selected bank's word registered, 3 cycles after the
sequencer's kernel-operation cycle.

The accumulate loop is one 8-bit adder behind a 2:1 operand gate, which clears
the kept sum and carries for an output's first product. No carry runs further
than one block in the loop, and the carries between blocks wait a cycle in three
flip-flops. The carry out of the top block is dropped, so sum and carries still
add up modulo 2\ :sup:`32`, as the single 32-bit sum of release 1.2 did. A full
carry word, one full-adder level in the loop, was built first (run r15) and met
timing, but its 31 flip-flops a part, clocked in every cycle of an output, took
the virus power over its bar. The
coefficient read data is registered at the lane after the macro's access, the wire
and at most one bank-select mux. Both paths are fixed at one cycle and are
budgeted in section Budgets.

Detection path
--------------

The four bands share one detection path. In the ``sum_valid`` cycle the band sum
reduces the six words of every band and part (the sum and carry words of three
slots) by three full-adder levels to one carry-save pair and captures it, four bands
wide. In ``skardu_sbd4`` it reduces eight words, those of four slots, by four
levels. The capture is made in that cycle because the next output's first products
reach the accumulators one cycle later. Behind the capture one 32-bit adder turns
the carry-save pairs into sums, band ``b``'s I in one cycle and its Q in the next.
Each band then passes through ``sbd_envelope_log`` and into ``sbd_compound``, which
accumulates the weighted sum and the band minimum and gives one result per sample.
Each row of the table is the work of one cycle, registered at its end, counted from
the capture cycle D0 (cycle ``t+37`` of the output, ``t+29`` in ``skardu_sbd4``).
Band ``b`` (0 to 3) follows band 0 by ``2b`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Cycle
     - Unit
     - Work
   * - D0
     - ``sbd_band_sum``
     - ``sum_valid``. The six words of each band and part reduced by three
       full-adder levels (eight words by four levels with four slots) to one
       carry-save pair and captured for all four bands, with the sample's tag
       and the settings.
   * - D1 + 2b
     - ``sbd_band_sum``
     - Band ``b``'s I save and carry words selected and registered.
   * - D2 + 2b
     - ``sbd_band_sum``
     - Band ``b``'s I words added. Its Q words selected and registered.
   * - D3 + 2b
     - ``sbd_band_sum``
     - Band ``b``'s Q words added. The I sum moves on beside it.
   * - D4 + 2b
     - ``sbd_envelope_log``
     - Stage 1, magnitudes of I and Q.
   * - D5 + 2b
     - ``sbd_envelope_log``
     - Stage 2, larger and smaller magnitude.
   * - D6 + 2b
     - ``sbd_envelope_log``
     - Stage 3, envelope.
   * - D7 + 2b
     - ``sbd_envelope_log``
     - Stage 4, leading one.
   * - D8 + 2b
     - ``sbd_envelope_log``
     - Stage 5, log. ``GAIN_b`` selected from the latch and registered with the
       log value.
   * - D9 + 2b
     - ``sbd_envelope_log``
     - Stage 6, product with the registered ``GAIN_b``.
   * - D10 + 2b
     - ``sbd_envelope_log``
     - Stage 7, ``OFFSET_b`` subtracted and the result clamped to ``D_b``.
   * - D11 + 2b
     - ``sbd_compound``
     - ``WEIGHT_b`` selected.
   * - D12 + 2b
     - ``sbd_compound``
     - Product ``WEIGHT_b * D_b``.
   * - D13 + 2b
     - ``sbd_compound``
     - Weighted sum and band minimum. Band 0 loads both, and bands 1 to 3 add to
       the sum and lower the minimum.
   * - D20
     - ``sbd_compound``
     - ``MODE`` selects the band minimum or the clamped average of the four
       bands, and the tag is registered with it.
   * - D21
     - ``sbd_output_stage``
     - ``result_valid``. The output stage places the result.

The selected words are registered ahead of the adder, because the band select
fans out to 128 bits of mux, and with the add behind it in one cycle the path
kept only 7 ps of setup slack at SS in a routed trial (run r11).

From the capture to ``result_valid`` takes 21 cycles, against 12 in release 1.0,
where each band had a detection path of its own and compounding took three
stages. In an RTL simulation with a 20-cycle path a line's last word reached
``res_valid`` 65 cycles after a closing sample that found the block idle, and 190
cycles after one that waited behind a full input FIFO (57 and 182 in release
1.0). The added cycle makes these 66 and 191. Kernel bubbles add at most one
cycle to each of the five outputs involved, which gives at most 196 cycles against
the 300 of Skardu-SBD Interface, section Results.

Only the steps depend on the slot count, so a sample that finds the block idle has
its word written to an output bank ``STEPS`` + 31 cycles after its ``rf``
handshake, and ``res_valid`` rises 3 cycles later. That is 63 and 66 cycles in
``skardu_sbd`` and 55 and 58 in ``skardu_sbd4``. Every output of the derivative is
8 cycles shorter, so its latencies stay further below the bound.

Settings latch
--------------

The band sum latches ``CTRL.MODE``, the four ``WEIGHT``, ``GAIN`` and ``OFFSET``
registers and the sample's tag in the capture cycle, on the clock gate of the
capture. Detection reads band ``b``'s gain and offset, and compounding its weight,
the mode and the tag, from these copies, selected by the band number that travels
with each band. Every result therefore uses one value of each register, the value
that the register held in its capture cycle, even when a write lands between two
bands. The copies are held until the next capture. Outputs are at least
``STEPS`` cycles apart (32, or 24 with four slots), and the last read, of the
mode and the tag in D20, comes before the next capture. When a register write
takes effect is given in Skardu-SBD Interface, section Requests that meet.

Adders and clock gates
----------------------

The adder takes eight cycles a sample, I before Q for each band, and a 32-bit
register holds the I sum until the Q sum is ready. An I adder and a Q adder side
by side would take four cycles and need no holding register, but in a trial
synthesis they came to more instances than the shared adder (5,020 against
4,933), so one adder is used. Both forms meet the latency bound. The words of a
step are selected by one valid bit per step, an AND-OR select, and registered,
and the adder works in 8-bit carry-select blocks like the envelope's, so that it
fits its cycle whatever form synthesis gives the block adders.

The capture and the settings latch are clocked only in the ``sum_valid`` cycle, so
they need no hold mux. The adder registers are clocked while a step is in
progress, and detection and compounding by the valid bits of their own stages.
Bands reach compounding every other cycle, so its sum and minimum change only with
a valid band. Every enable also includes the synchronized reset.

The envelope keeps release 1.0's stage split. The offset of a band is selected
from the latch by the band number in the stage that uses it. The gain is selected
one stage early, in stage 5, into a register of its own, and the weight is
registered on its own before the multiply, so that neither select is on a
multiplier path. The latch holds the gain from the capture until the last band has
left, so the early select reads the same value. Before placement, OpenSTA at SS on
the synthesized netlist, with ideal clocks and no wires, gives +111 ps of setup
slack for the adder, +162 ps for the gain stage and +282 ps for compounding. The
same measure gives +165 ps for release 1.0's detection paths and +111 ps for the
lane accumulators, which set the clock. Placed and routed, without the operand
register, the adder path was the worst of the block at +6.9 ps, against +21.4 ps
for the lane accumulators (run r11), which is why the operands are now registered.

Memories and word layouts
=========================

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 10 38

   * - Memory
     - Macro
     - Count, three slots
     - Count, four slots
     - Contents
   * - Coefficient bank A
     - ``fakeram7_128x64``, single port
     - 3
     - 4
     - bands 0 and 1, word address ``{code[1:0], step[4:0]}``
   * - Coefficient bank B
     - ``fakeram7_128x64``, single port
     - 3
     - 4
     - bands 2 and 3, the same addressing
   * - Window bank
     - ``fakeregfile_64x64``, 1R1W
     - 3
     - 4
     - one 12-bit sample a word, circular
   * - Output bank
     - ``fakeram7_256x32``, single port
     - 2
     - 2
     - even and odd words of one 512-word FIFO

With four slots a coefficient bank holds steps 0 to 23 of each code, so it uses 96
of its 128 words.

Each macro sits behind its wrapper (``sbd_coef_bank``, ``sbd_window_bank``,
``sbd_out_bank``). While ``test_mode`` is 1 the wrappers hold the chip and write
enables low (``ce_in``, ``we_in``, ``ren_in``, ``wen_in``). A macro held this way
keeps its contents and its read data, and the logic around it runs on. The
outcomes at the ports are listed in Skardu-SBD Interface, section Test mode.

Coefficient word
----------------

Tap ``k`` of band ``b`` and code ``c`` is stored in slot ``s = k >> 5`` at step
``t = 31 - (k & 31)``, in bank A for bands 0 and 1 or bank B for bands 2 and 3,
at word address ``{c[1:0], t[4:0]}``. The steps run from the oldest sample to the
newest, so tap 0 is read by slot 0 in step 31. In ``skardu_sbd4`` the slot is
``s = k / 24`` and the step ``t = 23 - (k mod 24)``, so tap 0 is read by slot 0 in
step 23, and the bank and word address follow the same rule. The port's address
map is the same in both blocks, and Skardu-SBD Interface, section Storage mapping,
gives an example of each.

The register block decodes the tap in its decode cycle. With 32 steps the slot
and the step are bit fields of the tap (``k[6:5]`` and ``~k[4:0]``). With 24 steps
the slot is the quotient of the tap by 24 and the step follows from the
remainder. The bit-field decode is kept as written for three slots,
so that the three-slot netlist does not change.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Contents
   * - 63:48
     - Q, half 1
     - band 1 (bank A) or 3 (bank B), imaginary part, 12 bits sign-extended
   * - 47:32
     - I, half 1
     - band 1 or 3, real part, 12 bits sign-extended
   * - 31:16
     - Q, half 0
     - band 0 or 2, imaginary part, 12 bits sign-extended
   * - 15:0
     - I, half 0
     - band 0 or 2, real part, 12 bits sign-extended

The lanes take bits 11:0 and 27:16 of their half, and a kernel read returns those
bits sign-extended again, so the stored copies of the sign in bits 15:12 and 31:28
of each half are never read.

Window word
-----------

A window word holds one rounded sample in bits 11:0. Bits 63:12 are not used.

Output word and line record
---------------------------

Output word ``w`` of the 512-word circular FIFO lives in output bank ``w[0]`` at
address ``w[8:1]`` and holds four result bytes, result ``i`` in bits
``8i+7:8i``. The banks hold result bytes only. The framing comes from a 16-entry
line-record FIFO in flip-flops beside them.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Bits
     - Field
     - Contents
   * - 10:2
     - last word
     - index of the line's last word in the output FIFO
   * - 1:0
     - count
     - number of results in that word, minus 1

The output stage drives ``res_first``, ``res_last`` and ``res_keep`` from the
record at the head of this FIFO.

Window addressing
=================

All slots work in lockstep on the same output. The window banks are addressed from
a free-running 6-bit pointer ``p``, which advances once per output and is never
cleared at a line start. With ``S`` = ``STEPS`` (32, or 24 in ``skardu_sbd4``), for
the output at pointer ``p``:

* In step ``t``, every slot reads address ``(p - (S - 1) + t) mod 64``, which is
  ``p - 31 + t`` or ``p - 23 + t``. Slot ``s`` finds there the sample for tap
  ``S*s + S - 1 - t``.
* Slot 0 writes the new sample at address ``p`` with step 0.
* The sample that slot ``s`` reads in step 0 (its oldest) is forwarded raw, not
  zeroed, and written into slot ``s+1`` at address ``p + 1``, where slot ``s+1``
  reads it as its newest sample in step ``S - 1`` of the next output.

During output ``p`` address ``p + 1`` is never read, and slot 0's new sample at
``p`` is read only in the last step, long after its write in step 0. A write and a
read of one window address therefore never fall in the same cycle, and one read
address and one write address serve all slots.

The line index ``n`` counts the outputs of the current line. It restarts when the
sequencer pops an input entry marked first and saturates at 127. It drives only
the zero flags: slot ``s`` zeroes its sample in step ``t`` when ``S*s + S - 1 - t >
n``, so a sample from before the line's start never enters a sum. The window
address does not depend on ``n``, so lines of any length follow each other without
a gap.

Each input FIFO entry carries its sample's first and last flags and, with first,
the line's code. The sequencer loads the code and restarts ``n`` when it pops an
entry marked first, so a line change that waits in the FIFO never affects the
outputs of the line before it.

Flow control and credits
========================

The sequencer starts an output only when all of these hold:

* The input FIFO holds a sample.
* A word credit is free, if the output is the first of its word (byte position
  0). Every line's first output is at byte position 0.
* A line-record credit is free, if the output is a line's first.

Word credits start at 512 and line-record credits at 16. The output stage returns
a word credit when a word leaves the bank FIFO and a record credit when a line's
record is retired. Its read decision feeds the credit counters in the same cycle,
so the number of stored words that it tests is kept in a register, raised by a
bank write and lowered by a read, rather than formed as the difference of the
FIFO pointers. Once an output has started, its steps and its result run to
the output FIFO without stalls, so a reserved place always exists when the result
arrives. ``rf_ready`` and ``res_valid`` are driven from registers.

The credits fix how many samples the block takes while results are held. A line
takes a record credit when its first output starts, and the record is retired
when the line's last word is read from its bank. Take lines of one sample each,
with the output path empty and no line open when ``res_ready`` falls. Each line
makes one word, which is also its last. The first word is read into ``res_data``
and the second into the skid register, and both reads retire their records, so
the 16 record credits let 16 + 2 = 18 lines start. The 512 word credits are not
the limit. The 19th sample waits at the head of the input FIFO, which fills with
4 samples, and ``rf_ready`` falls. The input therefore stops after exactly 18 + 4
= 22 samples. Lines that alternate between codes take the same number, because a
code change costs no credit and no cycle. A line left open when ``res_ready``
falls holds a record, and its last words later take ``res_data`` and the skid
register, so fewer lines start. With ``n`` of the open line's words not yet
taken when ``res_ready`` falls, and no other word waiting, one-sample lines stop
the input after ``22 - min(n, 3)`` samples. An open line of 1 to 4 samples held
from its start gives 21, one of 5 to 8 samples gives 20, and one of 9 or more
gives 19. The ``backpressure`` run therefore closes any open line and drains
before it checks the number.

From release 1.2 on, no word is read from the banks while ``test_mode`` is 1, so
``res_data`` and the skid register free no record. The same lines then stop the
input after exactly 16 + 4 = 20 samples.

Kernel access by bubbles
========================

The coefficient banks are single-port, so a kernel access waits for a bubble, a
cycle in which the sequencer issues no step. When an access is waiting, the
sequencer inserts one bubble between two outputs and places the bank operation in
it. While the sequencer is idle, every cycle is a bubble.

* A kernel read takes one bubble. The word returns 3 cycles later and the register
  block answers with the addressed half.
* A kernel write is a read-modify-write of the 64-bit bank word, because the macro
  has no write mask. The read takes one bubble, the merged word is held in the
  register block, and the write takes the next bubble that the rule below allows,
  after the next output with three slots and after the next two with four while
  samples stream. The register block raises the acknowledge when the write
  bubble is granted, and the bank is written two edges later. No bubble is
  granted while the core reset's ``hold`` is asserted, so a write whose
  acknowledge has been raised always reaches the bank.

In ``skardu_sbd`` at most one bubble is inserted per output. With continuous
register traffic an output therefore takes 33 cycles, which is 37.9 MS/s at
1.25 GHz and 30.3 MS/s at 1.0 GHz, still above the front ends' 37.5 MS/s and
30 MS/s. A kernel write lands between two outputs, so every output uses each
coefficient's old or new value as a whole.

The same rule in ``skardu_sbd4`` would give one bubble after every 24-step output,
25 cycles an output under continuous traffic, which is exactly 40.0 MS/s at
1.0 GHz and leaves no margin over a 40 MS/s front end. The sequencer therefore
spaces the bubbles by ``OUTPUTS_PER_BUBBLE``, a local parameter that is 2 with
four slots and 1 with three. The decision is made in every boundary cycle, a
cycle in which no output is in progress or the last step of an output is issued:

* A waiting bank operation is granted if no output is ready to start, or if at
  least ``OUTPUTS_PER_BUBBLE`` outputs have started since the last boundary cycle
  without a start (a bubble or an idle cycle), and always in the first boundary
  cycle after reset.
* Otherwise the ready output starts first.

With continuous traffic and input the derivative inserts one bubble per two
outputs, 49 cycles per two outputs or 24.5 on average, which is 40.8 MS/s. A
ready output still goes first after any bubble, so each output is delayed by at
most one cycle, and no output is delayed inside its steps. With three slots the
rule reduces to the one-bubble form of release 1.3, which is kept as written in
its own generate branch, so that the three-slot netlist does not change. The
bounds on the time to ``cfg_ack`` that follow from the rule are given in
Skardu-SBD Interface, section Register port.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 12 16 32 12 28

   * - Clock
     - Source
     - func
     - shift
     - Uncertainty (setup, hold)
   * - ``clk``
     - port ``clk``
     - 0.8 ns (1.25 GHz grade) or 1.0 ns (1.0 GHz grade)
     - 10 ns
     - 30 ps, 8 ps
   * - ``cfg_clk``
     - port ``cfg_clk``
     - 4.0 ns
     - 10 ns
     - 120 ps, 8 ps

The two clocks are asynchronous in both modes, and no virtual clock is used. All
core logic runs on ``clk``. Only the register-port front end ``sbd_cfg_port`` and
its synchronizers run on ``cfg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Direction
     - Method
   * - ``req_level``
     - ``cfg_clk`` to ``clk``
     - ``sbd_sync``, two flip-flops
   * - Address, write data, direction
     - ``cfg_clk`` to ``clk``
     - held stable in port registers while ``req_level`` is high
   * - ``ack_level``
     - ``clk`` to ``cfg_clk``
     - ``sbd_sync``, two flip-flops
   * - Read data, error
     - ``clk`` to ``cfg_clk``
     - held stable in core registers while ``ack_level`` is high
   * - ``rst_n``, ``cfg_rst_n``
     - pin to own clock
     - ``sbd_reset_sync``, three flip-flops

Every crossing and asynchronous input is bounded by ``set_max_delay`` of at most
800 ps with ``set_false_path -hold``. The bound is the same in both modes and both
grades. The function constraints take the ``clk`` period from ``CLK_PERIOD_PS``,
which is 800 in the flow and 1000 in the 1.0 GHz sign-off, and every other figure
in them is the same for both grades. ``skardu_sbd4`` is built and signed off with
1000 and the same constraint files.

Clock gates
-----------

Clock gates are ICG cells behind ``sbd_clock_gate``, whose test enable is driven
by ``scan_en``. Every gate enable is its function OR the synchronized reset of its
domain, so the registers behind a closed gate still see an edge while the reset is
asserted.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Gated branch
     - Function part of the enable
   * - Lanes of a slot
     - any stage of the lane pipeline holds a valid step
   * - Band sum capture and settings latch
     - ``sum_valid``
   * - Band sum adder
     - a step of the adder in progress
   * - Detection and compounding
     - any stage holds a valid band
   * - Register block
     - an access in progress
   * - Output FIFO read side and output register
     - the FIFO is not empty or ``res_valid`` is high

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation, ``clk`` at 1.25 GHz or 1.0 GHz by grade and ``cfg_clk``
       at 250 MHz
   * - ``shift``
     - 1
     - 1
     - scan shift, both clocks at 100 MHz

The SDC files and the sign-off configuration use these mode names.

Resets
======

Each reset pin passes through its own ``sbd_reset_sync``, three flip-flops in the
destination clock with the pin on the first D input and no asynchronous pins. All
registers reset synchronously, because the ASAP7 scan flip-flops have no reset
pin. Pipeline data registers have no reset. Stage 2 gives ``hold`` and stage 3
gives ``reset``, both active high.

Let edge ``k`` be the first rising edge of the domain's clock that samples the pin
low, and edge ``j`` the first that samples it high again. Because the pin is
asynchronous, either of two neighbouring edges can be edge ``k`` or ``j``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Effect
   * - k
     - Stage 1 falls.
   * - k+1
     - Stage 2 falls and asserts ``hold``. The sequencer grants no bank
       operation while ``hold`` is asserted, so the last grant is taken at this
       edge and its bank write, at edge k+3, is not cleared.
   * - k+2
     - The handshake output registers are cleared because ``hold`` is asserted
       (``rf_ready`` and ``res_valid`` in ``clk``, ``cfg_ack`` in ``cfg_clk``).
       Stage 3 falls and asserts ``reset``.
   * - k+3
     - Every register of the domain takes its reset value, including those behind
       clock gates, whose enables have opened. No transfer completes from this
       edge until the reset ends.
   * - j
     - Stage 1 rises.
   * - j+1
     - Stage 2 rises and releases ``hold``.
   * - j+2
     - Stage 3 rises. The logic is still in reset at this edge.
   * - j+3
     - The logic runs. After a core reset ``rf_ready`` rises (the input FIFO is
       empty), so a sample offered from the first cycle after release is taken at
       edge j+4.

The handshake outputs ``rf_ready``, ``res_valid`` and ``cfg_ack`` are driven only
from registers in their own clock domain and are cleared by stage 2 at edge k+2,
one edge before the logic enters reset. They are not gated by the reset pins. A
raw asynchronous reset would switch them at any point of the period, inside the
setup window of the neighbours' registers, and the 800 ps crossing bound cannot
cover an output with a 1.8 ns budget. A transfer at edge k, k+1 or k+2 may still
complete, and it belongs to the time before the reset.

Minimum reset length
--------------------

A reset must be long enough for its own synchronizer (edges k to k+2), for one
enabled edge at every clock gate (k+3), and for the handshake with the other
domain to settle.

* You must hold ``rst_n`` low for at least 19 ``clk`` cycles in the 1.25 GHz grade
  and 16 in the 1.0 GHz grade. An acknowledge that the core raised just before
  edge k+3 can still be caught by the port, which then needs up to three
  ``cfg_clk`` cycles to pulse ``cfg_ack`` and drop ``req_level``. The core must
  still be in reset when that fall arrives, or it would start the access again
  while the port loads its next request. ``cfg_clk`` stays at 4 ns, which is 15
  ``clk`` cycles at 800 ps and 12 at 1.0 ns, so the minimum is 3 + 1 + 15 = 19
  cycles (15.2 ns) or 3 + 1 + 12 = 16 cycles (16 ns). A reset of 16 ns covers both
  grades. ``skardu_sbd4`` runs at 1.0 ns, so its minimum is 16 cycles. The core's
  own ``req_level`` synchronizer is covered by the release edges j to j+2.
* You must hold ``cfg_rst_n`` low for at least 8 ``cfg_clk`` cycles in both
  grades and in ``skardu_sbd4``. After its own 3 + 1 edges, the core must see
  ``req_level`` low, which takes at most three ``clk`` cycles (under one
  ``cfg_clk`` cycle), and drop ``ack_level``. The port then needs two edges to see
  ``ack_level`` low before it takes a new request. One more cycle covers the phase
  between the clocks, giving 3 + 1 + 1 + 2 + 1 = 8 cycles.
* At power-up, ``req_level`` and the held direction, address and data keep their
  power-up values until the port's reset acts at its edge k+3, and a core that
  runs earlier takes them as a request. Edge k comes within one ``cfg_clk``
  period of the fall of ``cfg_rst_n``, or one edge later, so the port is reset
  at most 2 + 3 = 5 cycles (20 ns) after the fall. The core first acts at its
  edge j+3, after ``rst_n`` rises, so ``cfg_rst_n`` must fall at least 20 ns
  before ``rst_n`` rises.

What each reset clears
----------------------

A core reset clears the input FIFO, the sequencer, the credits, the valid bits of
every pipeline, the output FIFO and line-record FIFO pointers, and ``CTRL``,
``WEIGHT``, ``GAIN`` and ``OFFSET``. The kernel memory and the window banks keep
their contents. Results in flight and queued words are dropped, and no line is
open afterwards.

After a core reset, samples are discarded until one arrives with ``rf_first``, and
samples outside a line are always discarded. Without this rule the tail of a line
cut by the reset would be filtered against reset values, and its ``rf_last`` would
retire a line record whose credit was never taken.

A register-port request that waits while the core is in reset is performed and
acknowledged once the core leaves reset. An access that the core completed just
before its reset may still be acknowledged. An access that the reset interrupted,
such as a kernel write between its read and its write bubble, is performed again
in full after the reset, so an access can be performed twice. A kernel write
whose write bubble is not granted by edge k+1 is interrupted so. No register has a
side effect on read, so a repeated access is harmless.

A port reset clears the port's state and ``cfg_ack``. ``req_level`` falls, so the
core finishes any access it has begun and returns to idle without an acknowledge
reaching the host. Streaming continues. The outcomes at the ports for every case
are listed in Skardu-SBD Interface, section Resets.

Scan
====

The flow inserts full scan with eight chains. In the RTL ``scan_in`` is unread and
``scan_out`` is tied to 0. Flip-flops are swapped to SDFH cells after the
floorplan, and the chains are stitched in placement order after global placement.
Once the clock tree is built they are stitched again, leaf by leaf. The leaves are
visited by nearest neighbour from the west edge, with a change of gated branch
counted as 20 um more, and the flip-flops of each leaf by nearest neighbour. The
order is then cut into seven ``clk`` chains within one flip-flop of each other in
length. A link between two flip-flops of one leaf sees only that leaf's skew, so
only the few hundred links between leaves can need a hold buffer.

* A chain never mixes the two clocks. The ``cfg_clk`` flip-flops form one chain
  and the ``clk`` flip-flops the other seven.
* A chain never ends on a synchronizer's first stage, so that no output port is
  driven from a flip-flop that can go metastable in function.
* Scan shifts at 100 MHz in mode ``shift``, where ``scan_en`` makes every clock
  gate transparent and ``test_mode`` holds the macro enables low.
* ``u_output.test_mode_held`` is a plain flip-flop on no chain, because it gates
  the output banks' enables (section Release 1.2 ECO).

Floorplan
=========

The outline is a 2:1 rectangle at 52% utilization, counted as the standard cells
after placement and scan plus the macros, over the core area. Before synthesis the
estimate of 47,500 instances gave a first outline of about 191 by 95 um. The
outline was fixed at RTL freeze from the measured area, as derived in section
Budgets.

The RTL is frozen at commit a9d496c. The outline is sized as the synthesized
standard-cell area times 1.12 (scan flip-flops, taps and repair buffers) plus the
macro area, over 0.52, and is held at 376 rows from then on.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 203.04 x 101.52 um (20,612.6 um\ :sup:`2`)
   * - Die
     - 207.36 x 103.68 um (21,499.1 um\ :sup:`2`)
   * - Standard cells, synthesized
     - 6,372 um\ :sup:`2` (50,122 instances)
   * - Standard cells, placed with scan
     - 7,004.8 um\ :sup:`2`, 51.3% utilization with the macros and taps
   * - Standard cells, routed
     - 7,291.4 um\ :sup:`2`, 53.1% utilization
   * - Macros
     - 3,571.4 um\ :sup:`2`

After freeze an RTL change needs a reason from a report, a review or a failing
test.

Release 1.1 keeps the outline and every pin of release 1.0, so that it can replace
it in the SoC. Its band-serial detection path and fewer hold buffers leave less
cell area in the same core, about 45% utilization after scan stitching and about
48% after routing, so the floorplan check accepts 47% with 3 points either side.
The band moves with the area of each release. Release 1.3 keeps the outline and
fills the core to 47.7% after scan stitching and 49.3% after routing (run r16). ``make
check-pins`` compares every pin and the die outline of the final database with the
table generated from release 1.0's final database. The floorplan check holds the
three-slot block to 50% with 3 points either side.

Data flows from west to east:

* West strip. The input stage sits behind the RF pins at mid-height on the west
  edge.
* One column per slot, slot 0 to slot 2 from west to east (slot 3 in
  ``skardu_sbd4``). In each column bank A and the window bank sit on the north
  edge and bank B on the south edge. The lanes of bands 0 and 1 are placed in the
  north half and those of bands 2 and 3 in the south half, next to the bank that
  feeds them. Each column holds its slot's retiming registers.
* ``sbd_band_sum`` in the middle of slot 1, with the sequencer below it and the
  register-port front end on the south edge behind the ``cfg`` pins.
* East strip. Detection, compounding and packing, with the two output banks on
  the north and south edges and the result pins at mid-height on the east edge,
  fed from the output registers.

Each slot column needs about 4,600 um\ :sup:`2` at 52% (four lanes of about 2,500
instances and 957 um\ :sup:`2` of macros), about 45 um of the 203 um width. The
remaining 68 um hold the west strip, the east strip with its two 8.4 by 42 um
output banks, and the band sum and sequencer area that widens slot 1. The north
edge of a column holds bank A (16.7 by 21.6 um) beside the window bank (8.4 by
28 um), which leaves about 52 um of height between the macro rows for the lanes.

The macros' signal pins lie on one vertical edge on M4, and their supply pins are
horizontal M4 stripes. Each macro is therefore placed unrotated or mirrored about
the vertical axis, with its pin edge facing the lanes it feeds. Rotation by 90
degrees is not used, because the M5 macro grid must cross the M4 supply stripes.
Channels between macros get soft placement blockages.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Pins
     - Edge
     - Position
   * - ``clk``, ``rst_n``
     - south
     - within 10 um of the south-west corner
   * - ``rf_*``
     - west
     - mid-height
   * - ``res_*``
     - east
     - mid-height
   * - ``cfg_clk``, ``cfg_rst_n``, ``cfg_*``
     - south
     - behind the register port
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     -

Pins are placed by script from this table. Signals are routed up to M7, and M8
and M9 carry power only.

Four-slot floorplan
-------------------

``skardu_sbd4`` uses the same floorplan script. The script finds the slots from
the macros and fails unless every slot has its bank A, bank B and window bank and
both output banks are present. It leaves a west strip of 8% of the core width and
cuts the rest into equal columns, one for each slot and one for the east strip.
With three slots these are exactly the 8% and 23% of release 1.3, and with four
the strip is 17.80 um wide and each column 40.94 um. Slots 0 to 3 lie from west to
east, with bank A and the window bank on the north edge and bank B on the south
edge, and the channel between back-to-back macros is blocked for every pair of
neighbouring slots. The register-port pins lie under slot ``(SLOTS - 1) / 2``,
which is slot 1 in both blocks, and the scan pins under the next slot.

The outline was sized from the measured area of the derivative's first synthesis
by the rule of section Budgets, cells times 1.12 plus the macros, over 0.52, and
it is held at 412 rows from the derivative's RTL freeze on.

.. list-table:: Outline of skardu_sbd4
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 222.48 x 111.24 um (24,748.7 um\ :sup:`2`)
   * - Die
     - 226.80 x 113.40 um (25,719.1 um\ :sup:`2`, against a limit of 27,000
       um\ :sup:`2`)
   * - Standard cells, synthesized
     - 7,425.1 um\ :sup:`2` (59,409 instances)
   * - Macros
     - 4,527.8 um\ :sup:`2`
   * - Floorplan check
     - 51% with 3 points either side

The placed trial (run r17) filled the core to 50.5% after scan stitching and
52.1% after global routing and its repair, which sets the check's band. The
placer does not keep the standard cells to the column plan. In the trial, slot
3's lanes spread into the east strip, and the sequencer sits west of the band sum
rather than below it.

The pins follow the table above, on the same edges and by the same rules: ``clk``
within 10 um of the south-west corner, ``rf_*`` at mid-height on the west edge,
``res_*`` at mid-height on the east edge, and the register port and scan on the
south edge. The script places them on the derivative's outline, and ``make
pins-table`` writes them from its power grid database to its own table,
``constraints/pins_skardu_sbd4.csv``. ``make check-pins`` holds each block to its
own table, the three-slot block to release 1.0's and ``skardu_sbd4`` to its own.

Spare cells
-----------

Spare cells are placed so that a late logic fix can be made in the metal layers
alone. They are added after timing repair, ahead of detailed placement, in groups
of ten cells.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 35 10 55

   * - Cell
     - Count
     - Use
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - two-input logic
   * - ``INVx1``
     - 2
     - inversion, or the select complement of the mux
   * - ``BUFx2``
     - 1
     - buffering
   * - ``AO22x1``
     - 1
     - 2:1 mux with one inverter on the select, because the kit has no mux cell
   * - ``XOR2x1``
     - 1
     - parity and comparison
   * - ``DFFHQNx1``
     - 1
     - one register bit
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - ties for the group's inputs

The logic and tie cells are RVT, which leaks least while idle and leaves the SLVT
share unchanged. The flip-flop is LVT like the other registers.

The population is sized at 1% of the standard-cell area at that stage, which is
enough for a few fixes of some tens of gates and costs about a third of a point of
utilization, well inside the floorplan's margin. In run r12 the cells at that
stage covered 5,857.5 um\ :sup:`2`, which gave 57 groups and 58.2 um\ :sup:`2`,
0.97% of the routed function's 5,997.6 um\ :sup:`2`. About three quarters of the
groups stand on an even grid of about the core's 2:1 aspect (45 groups on 9 by 5
in run r12), and a grid point over
a macro moves to the nearest free row. The other quarter is shared between the
sequencer and the output stage, one group in each of the 10 um squares that hold
most of the unit's cells, because a fix to flow control or packing is the most
likely. No group lies in a channel blockage or within 2 um of a macro.

Every input of a spare is tied to its group's tie cells, the ``NAND2x1`` inputs
high and all others low, and every output is left open. All spares except the
flip-flops are dont_touch, so repair never resizes or removes them. Instance names
begin with ``spare_`` and the group (``spare_g07_nand2``). The scan and floorplan
checks accept a flip-flop without scan only under such a name.

The spare flip-flop has its D input tied low and its clock pin on ``clk`` before
the tree is built, so the tree builder hangs it on a nearby leaf and the clock
tree limits count it as a sink. It is added after stitching and is on no scan
chain. It stays free of dont_touch because the tree builder must move its clock
pin, and since it has no fanout no timed path starts at it, so repair passes it
over. ``make spare-report`` lists every spare with its place and the spare area
apart from the function's, and names each spare in use with its nets (``make
eco-spare-report`` for release 1.2).

Clock tree
==========

``clk`` enters at the south-west corner, where the SoC's clock spine lands, while
most sinks sit in the middle and the east. A trunk of placed buffers on M6 and M7
runs from the pin to the sink centroid, and the tree builder balances the leaves
below its taps. The trunk's routing rule uses the minimum width with double
spacing, or a width of 0.16 um. Double the minimum width (0.064 um) is not in the
M6 and M7 width table (0.032, 0.16, 0.288, 0.416 and 0.544 um), and the kit's
rules flag it.

The SRAM clock pins are on the register tree, not on a tree of their own. Clock
buffers are spread rather than clustered among the multipliers, where the power
density is highest. Insertion delay must be at most 350 ps and skew at most 80 ps
at every corner, counted to every flip-flop and macro clock pin, so that the slice
balances with its neighbours on the spine. The project's own script measures both
on the final layout.

The tree's leaf buffers are BUFx6f and the builder adds no dummy loads. Release
1.0 used BUFx16f for every tree buffer, most of them driving about a dozen
flip-flops, and its tree drew 7.3 mW on the power-virus window. Release 1.1's
draws 5.1 mW, and its skew at SS fell from 55.5 to 47.3 ps. The macro clock
buffers are fed one level above the nearest leaf, so that the macros are clocked
ahead of the flip-flops that drive their inputs, whose hold requirement is 50 ps.
This early clock sets the four earliest arrivals at SS (231.7 to 234.1 ps in run
r12, against 243.3 ps for the earliest flip-flop), and without the macro pins the
skew at SS is 35.7 ps.

The trunk stops are spaced evenly toward the sink centroid, at most 80 um apart
(75 um up to release 1.3). The three-slot block keeps its three trunk buffers at
that step, so its tree is byte-identical to release 1.3's. The sink centroid of
``skardu_sbd4`` lies 153 um from the pin, which took four trunk buffers at 75 um
and takes three at 80 um. The fourth buffer had cost 11 ps of insertion delay at
SS. In the placed trial (run r17), after global routing, the insertion delay at
SS is 321.1 ps and the skew 61.8 ps, against limits of 350 ps and 80 ps and a plan
of about 310 ps.

Hold repair
-----------

Hold is repaired after the tree and again after global routing, at SS and FF, with
the scan controls free so that the shift paths into the scan inputs are repaired
with the rest. The macro inputs are repaired first, in a pass of their own in
which the kit's HB delay cells are offered and every other endpoint is hidden by
a hold exception. One HB4xp67 does the work of about two BUFx2 there (run r15a:
1,009 hold cells after the tree against 1,332, and 13% less hold cell area), and
the platform bars the delay cells everywhere else. Every path is then repaired
to a margin of 9 ps on top of the 8 ps hold uncertainty. Then the scan links within one leaf are hidden by a hold
exception, and every other path is repaired to 18 ps after the tree and 14 ps after
global routing. OpenSTA keeps the hold checks of the SDFH scan input even with
``scan_en`` held at 0, so the exception is the only way to give the scan links a
margin of their own. Every hold pass keeps the setup margin of 25 ps to which
setup is repaired at the same stage, so that no hold buffer slows a setup path
below it. In run r15 one hold buffer on the fan-out of ``res_ready`` cost that
path 44 ps of setup. ``test_mode`` is timed in both repairs, like any input,
while ``scan_en`` is kept out of hold repair.

The margins come from the hold slack that release 1.0 lost between each repair
stage and its routed, extracted database, measured on the endpoints that had hold
buffers (``make hold-report``).

.. list-table:: Hold slack lost after global routing, release 1.0
   :header-rows: 1

   * - Launch and capture
     - Largest loss
   * - Same leaf
     - 3.8 ps
   * - Same gated branch
     - 5.1 ps
   * - Different branches
     - 17.2 ps, 95% of endpoints under 8.5 ps

Release 1.0 repaired every path to 18 ps and 14 ps. Its chains, stitched before
the tree, joined flip-flops of different branches on 1,227 links, and 4,229 of its
4,933 hold buffers sat on scan links. With the chains restitched by leaf and the
margins above, the release 1.0 RTL needed 1,310 hold buffers.

Power grid and IR
=================

VDD and VSS come from bumps at a 50 um pitch in a checkerboard. Bump ``(i, j)``
is at ``x = 25 + 50i`` and ``y = 25 + 50j`` um from the die's south-west corner,
and is VDD where ``i + j`` is even and VSS where it is odd. On the first outline
this gives ``i`` = 0 to 3 and ``j`` = 0 to 1, four bumps per rail. Only a bump
whose 20 um square lies wholly on the die is used. The 226.80 x 113.40 um die of
``skardu_sbd4`` has the same eight bumps, because its fifth column (``x`` = 225 um)
and its third row (``y`` = 125 um) fall off the die.

Each bump lands on M9 straps of its own rail inside a 20 um square centred on the
bump, and the feed points given to sign-off are those straps inside that square.
M9 runs north to south and a bump column alternates between rails, so every bump
column needs a VDD and a VSS strap within 10 um of its centre line.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use
   * - M1, M2
     - standard-cell rails along the rows
   * - M4
     - macro supply pins
   * - M5
     - straps, and the macro grids that reach the macros' M4 pins
   * - M6, M7
     - straps, at a 5.4 um pitch, or 2.7 um in ``skardu_sbd4``
   * - M8, M9
     - interleaved VDD and VSS straps, M9 taking the bumps

The IR limit is 3% of the supply per rail at 1.25 times the power-virus power.
Static drop is linear in current, so sign-off holds the drop at the measured power
to 3% / 1.25 = 2.4%. The power-virus testbench run (``+test=power_virus``) lasts
at most 20,000 cycles including the kernel load. It loads one code (384
coefficients), then drives every lane with full-scale alternating data and
coefficients and reads every slot macro in every cycle. It prints
``virus_start_ns`` and ``virus_end_ns`` around that window, and sign-off's static
power and IR analysis averages the activity over it. Section Verification derives
the window's length at 1.0 ns. At 800 ps the window is 3,113 cycles, because
``cfg_clk`` keeps its 4 ns period and the kernel load takes more ``clk`` cycles
of the same cap.

For IR, each macro is charged a fixed power that scales with its access rate, one
access a cycle, so each grade has its own figures. If you run a power or IR
analysis of your own, use the figures of its grade.

.. list-table::
   :header-rows: 1
   :widths: 28 10 16 16 15 15

   * - Macro
     - Count
     - Each, 1.25 GHz
     - Total, 1.25 GHz
     - Each, 1.0 GHz
     - Total, 1.0 GHz
   * - ``fakeram7_128x64``
     - 6
     - 3.75 mW
     - 22.5 mW
     - 3.0 mW
     - 18.0 mW
   * - ``fakeregfile_64x64``
     - 3
     - 4.375 mW
     - 13.125 mW
     - 3.5 mW
     - 10.5 mW
   * - ``fakeram7_256x32``
     - 2
     - 2.5 mW
     - 5.0 mW
     - 2.0 mW
     - 4.0 mW
   * - All macros
     - 11
     -
     - 40.625 mW
     -
     - 32.5 mW
   * - All macros, ``skardu_sbd4`` (8, 4 and 2)
     - 14
     -
     -
     -
     - 42.0 mW

Sign-off adds these figures to what the macro's Liberty charges, and the kit's
views charge 1.345 pJ per clock edge, about 2.7 mW per clock pin at 1 GHz and
3.4 mW at 1.25 GHz. To avoid counting a macro twice, the sign-off configuration
names run-time copies of the three macro Liberty files with their power groups
removed. Make creates them under ``build/``, and they are never committed.

Release 1.1 holds the power on the virus window at TT without the macros to at
most 25.0 mW, against 27.8 mW in release 1.0. ``make power-parts`` splits a
sign-off run's power into macros, clock tree, flip-flops, hold buffers, spares
and other logic. The band-serial detection path, the 3,600 fewer hold buffers and
a clock tree of BUFx6f leaves without dummy loads (section Clock tree) make up
the difference.

The 1.25 GHz grade is held to 36.0 mW without the macros at 800 ps, which is
28.8 pJ a cycle against release 1.1's 24.9 pJ. Frequency alone would take
release 1.1 to 31.1 mW, and the bar also allows for the cell area that the grade
permits and for the saved carries of the running sums, whose flip-flops are
clocked in every cycle of an output. The 1.0 GHz grade is the same layout, so it
is held to the same 28.8 pJ a cycle, 28.8 mW at 1,000 ps. Release 1.1's bar of
25.0 mW does not allow for the grade's added cells. ``make
power-parts`` splits the runs of both grades, each against its own bar. The
layout draws 32.32 mW without the macros at 800 ps and 25.89 mW at 1,000 ps
(TT, estimate).

A uniform-sheet estimate puts the grid needed at these loads at about 1.8 ohm per
square per rail, against about 0.9 for the densest legal M8 and M9 straps, so the
straps on M5 to M7 and the vias between them must be sized with care.

Both grades are held to 2.4% at their measured virus power. On the release 1.3
layout the static drop at the 1.25 GHz grade's power is 2.04% on VDD and
1.83% on VSS, and 2.55% and 2.29% at 1.25 times that power (estimate, run r16).

``skardu_sbd4`` is held to the same 2.4%. Its north macro row and its east strip
lie up to 60 um from the nearest bump of each rail, so its M6 and M7 straps are
placed at 2.7 um, half the three-slot pitch (``PDN_UPPER_PITCH`` in
``flow/skardu_sbd4.mk``). The three-slot grid is unchanged. In the placed trial
(run r17) a static analysis after the clock tree gave a worst cell drop of 13.7 mV
on VDD in the north and 12.8 mV on VSS in the east, against 17.1 mV and 15.1 mV
with the three-slot pitch, and an estimate of 2.25% at 1.25 times the virus power,
against 2.8% with the three-slot grid. These are estimates on a placed database.
The routed layout of run r18, the derivative's first full pass, drops 1.44% on
VDD and 1.54% on VSS at the measured virus power, 1.80% and 1.92% at 1.25 times
(estimate). The worst nodes lie at the north-west and north-east corners, and no
20 um square reaches 75% of the limit.

Budgets
=======

Figures that rest on the macros' typical-only views are estimates. These are the
218 ps access time, the coefficient read path built on it, and the power-virus
power.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Budget
     - Derivation
     - Figure
   * - Standard cells
     - 50,122 synthesized instances of 6,372 um\ :sup:`2` (0.127 um\ :sup:`2`
       each), times 1.12 for the scan flip-flops, taps and repair buffers
     - 7,137 um\ :sup:`2`
   * - Macros
     - 6 x 361.2 (16.72 x 21.6) + 3 x 234.1 (8.36 x 28.0) + 2 x 351.1
       (8.36 x 42.0)
     - 3,571 um\ :sup:`2`
   * - Core
     - (7,137 + 3,571) / 0.52 = 20,592 um\ :sup:`2`. A 2:1 rectangle of 376
       rows (101.52 um) is 203.04 um wide.
     - 20,613 um\ :sup:`2`
   * - Standard cells, ``skardu_sbd4``
     - 59,409 synthesized instances of 7,425.1 um\ :sup:`2` (0.125 um\ :sup:`2`
       each), times 1.12
     - 8,316 um\ :sup:`2`
   * - Macros, ``skardu_sbd4``
     - 8 x 361.2 + 4 x 234.1 + 2 x 351.1
     - 4,528 um\ :sup:`2`
   * - Core, ``skardu_sbd4``
     - (8,316 + 4,528) / 0.52 = 24,700 um\ :sup:`2`. A 2:1 rectangle of 412
       rows (111.24 um) is 222.48 um wide.
     - 24,749 um\ :sup:`2`
   * - Coefficient read (estimate)
     - access 218 ps with the 10% derate of a typical-only view (240), wire from
       the bank to the lane (60), one bank-select mux (30), setup (20), local
       clock skew (70), uncertainty (30)
     - about 450 of 1,000 ps, and of 800 ps
   * - Accumulate loop, 1,000 ps
     - clock to Q (60), 2:1 mux (30), 32-bit adder (330), setup (20), 5% OCV
       (25), uncertainty (30) as first budgeted. The whole path of release 1.1
       came to about 900 ps.
     - about 500 of 1,000 ps budgeted, about 900 ps in release 1.1
   * - Accumulate loop, 800 ps
     - 800 less clock to Q (60), 2:1 operand gate (30), setup (20), 5% OCV (40),
       uncertainty (30) and 20 ps kept. The add is now one 8-bit block with a
       saved carry.
     - 600 ps for the add
   * - RF input, inside
     - period - 450 outside - 30 uncertainty, first register at the west edge
     - 520 ps at 1,000 ps, 320 ps at 800 ps
   * - Results, inside
     - period - 500 outside - 30 uncertainty, output registers at the east edge
     - 470 ps at 1,000 ps, 270 ps at 800 ps
   * - Register port, inside
     - 4,000 - 1,800 outside - 120 uncertainty, ``cfg_clk`` the same in both
       grades
     - 2,080 ps
   * - Clock insertion
     - trunk and tree, at SS, TT and FF
     - 300 ps planned (about 310 ps for ``skardu_sbd4``), 350 ps limit
   * - Clock skew
     - every flip-flop and macro clock pin, at SS, TT and FF
     - 80 ps limit
   * - SLVT share of instances
     - only on paths that miss with LVT, reported by unit
     - 25% planned, 32% limit
   * - Power-virus power at TT, 1.0 GHz (estimate)
     - logic and clock, plus 32.5 mW of macros
     - 30 to 45 mW planned, 28.8 mW bar in release 1.3 (25.0 mW in release 1.1), plus 32.5 mW
   * - Power-virus power at TT, 1.25 GHz (estimate)
     - logic and clock at 800 ps, 28.8 pJ a cycle, plus 40.625 mW of macros
     - 36.0 mW bar, plus 40.625 mW

Port budgets count from the mean clock arrival at the registers. The budgets in
mode ``shift``, the drivers and the loads are given in Skardu-SBD Interface,
section Port timing.

Flip-flops and clock buffers are LVT. SLVT is used only on paths that miss with
LVT, and RVT where the slack allows. The 12 by 12 multipliers are split into two
pipeline stages in the RTL, so the two one-cycle paths above set the clock at
1.0 GHz. At 800 ps the accumulate loop in carry-save form kept +240.7 ps of slack
before repair, and the worst paths are elsewhere (section Release 1.3).

Release 1.2 ECO
===============

In release 1.1 the output stage goes on reading words from its banks while
``test_mode`` holds them idle, so a word whose read falls in that time loses its
results. Release 1.2 registers ``test_mode`` once in the output stage
(``test_mode_held``), adds ``~test_mode_held`` to ``room``, the term of the read
decision that comes straight from flip-flops, and gives the same copy to the chip
and write enables of its two banks. No read is then issued while the banks are
held, and every word waits in its bank until ``test_mode`` falls. Skardu-SBD
Interface, section Test mode, gives the outcome in each cycle of a word's way out.

The output stage therefore acts on ``test_mode`` one cycle late, and this still
holds. The register is there for timing. ``test_mode`` has a 400 ps input budget,
and the read decision feeds the sequencer's credit counters in the same cycle.
Taken straight into ``room``, ``test_mode`` missed setup at SS by 171.5 ps at
1.0 GHz. The banks take the registered copy rather than the port, so a read is
never issued to a bank that is held. ``test_mode_held`` has no reset, because it
is loaded from the port in every cycle.

Release 1.2 was built as a metal-only ECO on spare cells of release 1.1's layout
(commit 572b6bf). From release 1.3 on, the change is part of the output stage's
RTL and the layout is built from it.

The scan swap leaves ``test_mode_held`` a plain flip-flop on ``clk``, outside the
scan chains. It gates the output banks' enables, so
scan data shifted into it would enable the banks during shift. The scan and
floorplan checks count it as the one flip-flop outside the chains besides the
spares, and fail if it is stitched. Sign-off times function mode with
``test_mode`` at 0, so ``make check-test-mode`` times every path from
``test_mode`` at SS and FF, setup and hold, against its 400 ps budget at 800 ps.

Release 1.3
===========

Release 1.3 is the 1.25 GHz grade of release 1.2 (section Speed grades). The
function and the cycle behaviour at the ports are unchanged, and so are the
outline (207.36 x 103.68 um, 376 rows), the pins, the macros, the three slots,
the modes and scan. The port budgets are the same delays outside the block as in
release 1.2, so the time left inside shrinks with the period (section Budgets).
The clock uncertainty (30 ps for setup, 8 ps for hold) and the on-chip variation
(5%, and 10% on the typical-only macro views) are the same in both grades.

Trial of release 1.2
--------------------

Release 1.2's RTL was placed at 800 ps in run r14 and timed before repair, with
LVT cells only, ideal clocks and placement parasitics. Three path classes missed
setup:

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Class
     - Worst path
     - Arrival
     - Slack
   * - Accumulate loop
     - ``product_first`` to ``acc_i[31]``, a 32-bit carry chain through 15 cells
     - 850.9 ps
     - -109.5 ps
   * - Envelope gain stage
     - ``stage_band[5]`` with a fan-out of 25 into the gain select, then the 9 by
       8 product and the 18-bit add
     - 850.8 ps
     - -109.2 ps
   * - Sequencer credit counters
     - the output stage's ``read_pointer`` through the 10-bit subtract
       ``written_pointer - read_pointer`` and the read decision into
       ``word_credits``
     - 799.7 ps
     - -53.5 ps

Every other class had slack, for example +330.9 ps for the band sum capture and
+448.6 ps for the coefficient read. After the flow's placement repair the trial
met with 0.0 ps of slack and 0.7% SLVT, and after the clock tree and its repair
with +9.6 ps and 2.5% SLVT.

RTL changes
-----------

Release 1.3 moves logic between the existing stages and changes the form of the
arithmetic, and it adds no cycle between the ports. The locked testbench fixes
the latency: an idle sample's word is written to its bank 63 cycles after its
``rf`` handshake, and ``res_valid`` follows 3 cycles later. The changes are in
commit cab26f2. The gains were measured on the placed build at 800 ps before
repair, with LVT cells and ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Module
     - Change
     - Gain
   * - ``sbd_mac_lane``
     - The running sum is kept in carry-save form, a sum word and a carry word
       per part. The loop holds one full-adder level behind the
       ``product_first`` gate instead of a 32-bit carry chain. Carries out of
       bit 31 are dropped, so the pair sums modulo 2\ :sup:`32`. In commit
       aa90560 the carry word keeps only the carries between 8-bit blocks, so
       the loop holds one 8-bit adder (see below).
     - accumulate loop from -109.5 ps to +240.7 ps
   * - ``sbd_band_sum``
     - In the ``sum_valid`` cycle the six words of a band and part (sum and
       carry words of three slots) are reduced by three full-adder levels to
       one carry-save pair ahead of the existing capture register. Release 1.2
       reduced three slot sums with one level. The existing adder stage
       resolves the pair.
     - the lanes' pairs resolved with no cycle added
   * - ``sbd_envelope_log``
     - Stage 6's band gain is selected one stage early into a register, taken
       with the log value from the band that stage 5 will hold. The settings
       latch holds the gain from the capture until the last band has left.
     - gain stage (-109.2 ps) off the worst list, with the envelope's worst now
       its magnitude stage at -55.3 ps
   * - ``sbd_output_stage``
     - The count of stored words is a register, raised by a bank write and
       lowered by a read, instead of the difference of the pointers.
     - credit counters from -53.5 ps to -16.5 ps

After the clock tree and its repair the build met with +10.2 ps of slack and
1.8% SLVT. The testbench passes all 11 runs in RTL at 0.8 ns and at 1.0 ns.

Routed and signed off (run r15), this build met every check of both grades but
two targets of its own. Setup at SS was +11.7 ps, on ``res_ready`` into
``res_data``, where a hold buffer sat on the shared part of the fan-out, and the
virus power without the macros was 36.54 mW at 800 ps against the bar of 36.0
mW, of which 9.8 mW at 1,000 ps came from flip-flops. The flow now repairs setup
to 25 ps and keeps that margin in hold repair, and the lanes save only the three
carries between their 8-bit blocks instead of a 31-bit carry word. That removes
672 flip-flops clocked in every cycle of an output, and the loop keeps one 8-bit
adder. The lane testbench and the detection path testbench check the new form
unchanged, because the carry word still reaches the band sum as a 32-bit word.

Targets of the grade
--------------------

The table gives the targets of the 1.25 GHz grade and the figures of the final
layout. Figures that rest on the typical-only macro views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Figure
     - Target
     - Release 1.3
   * - Setup at SS, mode ``func``, 800 ps
     - at least +20 ps
     - +37.7 ps
   * - Hold at FF, modes ``func`` and ``shift``
     - at least +5 ps
     - +8.7 ps
   * - Scan shift
     - 100 MHz
     - +561.3 ps of setup slack at SS
   * - Clock insertion at SS, TT and FF
     - at most 350 ps
     - 294.8 ps at worst (SS)
   * - Clock skew at SS, TT and FF
     - at most 80 ps
     - 45.0 ps at worst (SS)
   * - SLVT share of instances
     - at most 32%, only on paths that need it
     - 2.2%
   * - Cell area without spares
     - at most 7,000 um\ :sup:`2`
     - 6,449.7 um\ :sup:`2`
   * - Hold buffers
     - at most 1,500
     - 1,016 (351 HB4xp67)
   * - Spare cells
     - 1% of the cell area
     - 63.3 um\ :sup:`2` (0.98%), 62 groups
   * - Virus power without macros at TT, 800 ps (estimate)
     - at most 36.0 mW
     - 32.32 mW
   * - Static IR at the measured virus power (estimate)
     - at most 2.4% per rail
     - VDD 2.04%, VSS 1.83%
   * - Signal routing
     - M7 and below
     - top signal layer M7

On the final layout at 800 ps (run r16), ``make unit-report`` gives the cell area
and the worst setup slack at SS of each unit, timed by OpenSTA in the flow with
the routed SPEF, and ``make check-slvt`` its SLVT share. Sign-off extracts the
layout again and gives +37.7 ps as the worst, so the unit figures are the
flow's own view. Most SLVT cells are repair and clock buffers, which carry no
unit's name:

.. list-table:: Cell area, setup slack and SLVT share per unit, release 1.3
   :header-rows: 1

   * - Unit
     - Area
     - WNS at 800 ps
     - SLVT share
   * - Lanes
     - 4,125.3 um2
     - +63.2 ps
     - 0.0%
   * - Band sum through compounding
     - 1,171.6 um2
     - +40.6 ps
     - 1.6%
   * - Input and output stage
     - 344.9 um2
     - +30.9 ps
     - 5.6%
   * - Sequencer
     - 98.8 um2
     - +71.4 ps
     - 1.0%
   * - Register port
     - 260.1 um2
     - +66.5 ps
     - 0.2%
   * - Added cells
     - 459.9 um2
     -
     - 18.6%

Release 1.4: four-slot derivative
=================================

Release 1.4 adds the four-slot derivative ``skardu_sbd4`` (section Speed grades).
It is signed off at 1,000 ps with limits of its own: a throughput of at least
40.0 MS/s, a die of at most 27,000 um\ :sup:`2` and a ceiling of 117,600 cells,
twice the planned size. Every other sign-off limit is that of the 1.0 GHz grade.
The cycle figures that depend on the slot count are given in Skardu-SBD Interface
beside the three-slot ones.

Both tops, ``rtl/skardu_sbd.sv`` and ``rtl/skardu_sbd4.sv``, set ``SLOTS`` and
include one shared top body, ``rtl/skardu_sbd_top.svh``, so the flat instance
names of the two netlists are the same. In release 1.4 the three-slot block's
synthesized netlist was byte-identical to release 1.3's, 46,353 cells in the
netlist file. Release 1.5.1 changes it to 46,027 cells. ``make check-netlist``
compares the netlist with a committed summary of release 1.5.1's cell counts by
type and its instance names (``tests/cases/netlist_release_1_5_1.txt``), and
``make check-netlist-fault`` shows it rejecting a retyped and a renamed cell.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Change
   * - ``sbd_sequencer``
     - ``STEPS``, the window read offset, the zero flags and the width of
       ``iss_zero`` follow ``SLOTS``. Kernel bubbles are spaced by
       ``OUTPUTS_PER_BUBBLE`` (section Kernel access by bubbles), and the
       one-bubble form stays as written for three slots.
   * - ``sbd_cfg_regs``
     - The tap is decoded by bit fields with three slots and by ``k / 24`` with
       four (section Coefficient word). The read data of ``SLOTS`` slots is
       selected by the decoded slot.
   * - ``sbd_band_sum``
     - The eight words of four slots are reduced by four full-adder levels. The
       eight-word tree is declared only in the four-slot branch, because an
       unused function changes the three-slot netlist.
   * - ``sbd_slot``
     - Takes ``SLOTS`` for the width of the zero flags.

At its first synthesis, at 1.0 ns, the derivative came to 59,409 instances and
7,425 um\ :sup:`2` of cells, 1% over the planned 58,800. The planned size is
restated here by unit. The lanes came out 2,731 instances over their share, and
memory staging and the sequencer well under theirs. With three slots the band sum
has 5,632 instances, and the fourth slot's words add 1,847.

.. list-table:: Size of skardu_sbd4 at its first synthesis, against the plan
   :header-rows: 1
   :widths: 52 24 24

   * - Unit
     - Synthesized
     - Plan
   * - Lanes (16 MAC lanes 38,832, rest of the slots 5,199)
     - 44,031
     - 41,300
   * - Detection through compounding (band sum 7,479)
     - 9,959
     - 9,500
   * - Memory staging
     - 2,430
     - 4,000
   * - Sequencer
     - 794
     - 2,000
   * - Register port
     - 2,174
     - 2,000
   * - Top level
     - 21
     -
   * - Total
     - 59,409 (7,425 um\ :sup:`2` of cells)
     - 58,800

The derivative has 12 slot macros and 2 output banks: 8 ``fakeram7_128x64``, 4
``fakeregfile_64x64`` and 2 ``fakeram7_256x32``. Its outline, pins, grid and tree
are described in sections Four-slot floorplan, Power grid and IR and Clock tree.
The flow takes the derivative's settings from ``flow/skardu_sbd4.mk``: the
four-slot top, ``clk`` at 1,000 ps, 412 rows, its pin table and the M6 and M7
pitch. The three-slot floorplan, grid and tree are byte-identical to release
1.3's. The placed trial is run r17. The first full pass, run r18, met every
target without an ECO, and the derivative's RTL was frozen at it (commit
62b0d45).

.. list-table:: skardu_sbd4 at 1,000 ps, run r18
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup at SS, hold at FF
     - +49.8 ps, +9.1 ps
   * - Insertion and skew of ``clk`` at SS, TT and FF
     - 303.2 / 61.8, 247.7 / 57.7, 220.8 / 57.1 ps
   * - Cells placed, cell area, utilization after routing
     - 61,590, 8,267.1 um\ :sup:`2`, 52.1%
   * - Virus power at TT without and with the macros
     - 34.38 and 77.92 mW (estimate)
   * - Static IR at the virus power, at 1.25 times
     - 1.54%, 1.92% (estimate)
   * - Hold buffers, spare cells, SLVT share
     - 1,182, 0.98% in 79 groups, 1.4%
   * - Scan chains
     - seven on ``clk`` of 938 or 939 flip-flops, one on ``cfg_clk`` of 84

Release 1.5: the derivative's own ID
====================================

Release 1.4's two blocks both read ``0x5BD0_0003`` from ``ID``. From release 1.5
``ID`` is defined by field: ``[31:16]`` is ``0x5BD0`` and names the block,
``[15:8]`` is 0 and ``[7:0]`` is the number of tap slots. The three-slot block
already reads so. The derivative reads ``0x5BD0_0004``, which changes three bits
of the register read data: bits 0 and 1 lose the ``ID`` term and bit 2 gains it.
Skardu-SBD Interface, section Register map, gives ``ID`` by block and release.

The derivative's base layers counted as released, so release 1.5 made the
change in metal alone on release 1.4's final ``skardu_sbd4`` database, as release
1.2 was made on release 1.1's. Its commit, 04398f6, keeps the design at its
release 1.4 state, so make rebuilds release 1.4 there and then runs the ECO. From
release 1.5.1 on, the ID change is part of the sources and both layouts are
built from them. The ECO's targets are kept in ``eco/release_1_5.mk`` and its
digest check in ``eco/base_digest.mk``, which the Makefile does not include, and
the rest of this section describes release 1.5.

Base
----

The rebuilt base is held to release 1.4 itself, not to another rebuild.
``eco/base_release_1_4.txt`` holds the SHA-256 of each block's synthesized
netlist, final DEF (with every net and wire) and final netlist, and for every
GDS layer and datatype the count of shapes and a SHA-256 of the shapes flattened
to the top cell, so that the date in the GDS file plays no part. It was written
from run r19's build by ``make base-digest`` and its file sums agree with those
of an independent clean-checkout rebuild of release 1.4 on another machine.
``make check-base-digest`` compares a block's build with it item by item, and the
ECO starts only once the derivative has passed. ``make signoff`` runs the check
on both blocks, so the three-slot layout is also held to release 1.3, whose
layout release 1.4 kept. ``make check-base-digest-fault`` moves one signal wire
and one cell in copies of the DEF and the GDS and must see the check fail on the
DEF and on exactly the layers that the moves change.

Patch
-----

``eco/release_1_5.patch`` is applied by ``make eco-source`` to a copy of the
frozen sources in ``build/eco/src``, with design files that name the patched
files. It changes four files and the vector generator:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Change
   * - ``rtl/sbd_pkg.sv``, ``rtl/sbd_cfg_regs.sv``
     - ``ID_VALUE`` gives way to ``ID_BLOCK`` (``0x5BD0``), and the register block
       reads ``{ID_BLOCK, 8'd0, 8'(SLOTS)}``.
   * - ``tb/sbd_tb_model.sv``
     - The bench model gives ``ID_VALUE`` from ``SBD_SLOTS``. The top-level
       testbench expects ``ID_VALUE`` at every ``ID`` read, so its own file is
       unchanged.
   * - ``model/sbd_model.py``
     - The model takes the slot count, reads ``ID`` from it, and its self-test
       checks the field rule at three and four slots.
   * - ``tests/cases/make_vectors.py``
     - Passes three slots to the model. The result words do not depend on the
       slot count, and the vectors come out byte-identical.

Applied to the three-slot block the patch changes nothing, and ``make
eco-netlist-three`` checks that the three-slot netlist synthesized from the copy
is byte-identical to release 1.3's. ``make model-selftest`` runs the model's
self-test at three and four slots.

Gate change
-----------

In release 1.4's netlist the ``ID`` term reaches the three bits at three gates of
the register block. ``select_id``, the decode of address 0, is exclusive of every
other register and of the kernel window, so each change acts only in a read of
``ID``.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Bit
     - Release 1.4
     - Release 1.5
   * - 0
     - AO32 ``u_cfg_regs.cell_1434`` ANDs the decode of address 0 on its input A3
       into the bit's read value.
     - A3 is tied low by the TIELO of spare group 65.
   * - 1
     - AO21 ``u_cfg_regs.cell_1420`` ORs ``select_id`` (AND4
       ``u_cfg_regs.cell_1285``) in on input B.
     - B is tied low by the same TIELO.
   * - 2
     - AO22 ``u_cfg_regs.cell_1415`` takes the bit's register value on input B2.
     - B2 takes that value OR ``select_id``, through the NOR2 and an inverter of
       spare group 63.

The cells were found by simulating the D functions of the ``core_rdata`` flip-flops
of release 1.4's final netlist and of the patched netlist over the same random
register states. The patched function of each of the three bits equals release
1.4's XOR the loading of an ``ID`` read, and pinning one input of the gates above
reproduces it, so the change needs no new decode. Equivalence with the patched
netlist is the proof.

``flow/eco_id.tcl`` checks every cell, pin and net that it assumes, takes the
nearest free spare of each role and stops if that is not the one it names.
``flow/eco_id_route.tcl`` makes the change on a scratch copy without fill, routes
the seven rewired nets and leaves no router marker, and ``flow/eco_id_finish.tcl``
makes the same change on the base and copies only those nets' wires from the
scratch copy. No cell is added, removed, moved or resized. The read data is
registered in the core domain and crosses to ``cfg_clk`` as before.

Sign-off
--------

Configuration ``skardu_sbd4_eco`` includes the derivative's limits, names the
patched design and the ECO's netlist and layout, and holds the base layers,
placement, ports, pins, outline, clock tree and the M8 and M9 grid to the rebuilt
base in its ``[frozen]`` table, with no cell added, removed, resized or moved.
``skardu_sbd4`` still signs off the rebuilt base, and both three-slot
configurations stay as they are, so every sign-off of release 1.4 still holds.

In run r21 every figure of the derivative came out as in release 1.4, but 0.3 ps
of setup in shift mode: setup +49.8 ps at SS, hold +9.1 ps at FF, 34.38 mW
without the macros, 1.54% of drop, 303.2 and 61.8 ps of insertion and skew at
SS, 1.4% SLVT and 1,182 hold buffers. The slowest of the three bits, bit 2, has
+161.5 ps of setup at SS. With the seven nets rewired, the signal wire grew by
42 um and 35 vias.

``make eco-base-fails`` shows the release 1.5 bench failing on release 1.4's RTL
at the ``ID`` read, and equivalence and gate simulation failing on release 1.4's
final netlist, equivalence at the three ``ID`` bits. ``make check-eco-nets``
fails on any changed net but the rewired ones, on a changed clock net and on
changed supply wiring, and ``make check-gds-layers`` lists the masks that change
and fails on any layer below M1. The masks for the SoC's order are in Skardu-SBD
Integration Notes, section Four-slot derivative.

Release 1.5.1: kernel grant and reset
=====================================

Release 1.5.1 changes one term of the sequencer in both blocks. A bank
operation is granted only while ``hold`` is low (section Kernel access by
bubbles), so the last grant before a core reset is taken at edge k+1 and its
bank write at edge k+3 is not cleared (section Resets). A kernel write that has
been acknowledged is therefore always in the bank, and one whose write bubble
would come later is performed again after the reset and acknowledged once.
Register writes and reads, and kernel reads, that finish at edge k+2 need no
change, because a register write is cleared by the reset as section What each
reset clears states and a read returns data that the reset does not touch.

The sources also carry release 1.5's ``ID`` by field, so both layouts are built
from them again (run r22) and every mask of both blocks changes. The three-slot
netlist has 46,027 cells against release 1.3's 46,353. The lanes, whose RTL is
unchanged, account for 322 of the 326 cells fewer, since ABC maps them
differently once the sequencer has changed. Release 1.4's sources still give
release 1.4's netlist byte for byte with the same tools.

Verification
============

The testbench ``skardu_sbd_tb`` drives all three interfaces and checks every
result word, with its flags, and every register read against its own model of
section Function. You select a run with ``+test=NAME``, and each run ends with
``BENCH PASS`` or ``BENCH FAIL``. Sign-off runs all 12 of them on the RTL, on the
synthesized and final netlists and with each drawn mutant.

One testbench and one reference model serve both blocks. The design file chooses
the block through the bench defines ``SBD_SLOTS`` (3 or 4) and ``SBD_TOP``
(``skardu_sbd`` or ``skardu_sbd4``), and ``design_sbd4.json`` sets them for the
derivative. Without the defines the bench builds the three-slot block. Every
cycle figure that depends on the slot count is derived from ``SLOTS`` in
``tb/sbd_tb_model.sv``: the steps, the slot macros, the outputs per bubble, the
rate bound, the idle latency and the slot edge taps. The reference model gives
the same figures (``model/sbd_model.py geometry 3`` or ``geometry 4``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Checks
   * - ``workload``
     - three lines of 160 samples at full rate, and the throughput
   * - ``power_virus``
     - the activity window for power and IR, described below
   * - ``vectors``
     - directed lines from the vector files against the reference model's words
   * - ``backpressure``
     - held results across line and code changes, the exact number of
       one-sample lines and of samples of one long line taken while results are
       held (section Flow control and credits)
   * - ``kernel_traffic``
     - continuous kernel writes and reads while streaming, at least the rate
       bound, and 24 reads and 8 writes against a full input FIFO: samples
       exactly ``STEPS`` or ``STEPS`` + 1 cycles apart, at least
       ``OUTPUTS_PER_BUBBLE`` outputs between two bubbles, one bubble per read
       and two per write
   * - ``idle_rate``
     - a short line followed by idle input, input at the rate bound, small
       signals per band
   * - ``registers``
     - the register map, kernel read-back and sign extension, unmapped
       addresses, ``STATUS``, the first and last tap of every slot, the impulse
       response of every tap of code 0, kernel writes while ``test_mode`` is 1, a
       held line across ``test_mode`` with ``res_data`` and the skid register
       full and in each phase of a stream, ``test_mode`` rising and falling in
       every cycle of a word's way out, and one-sample lines while ``test_mode``
       is 1
   * - ``detector``
     - magnitude, log, gain, offset and compounding corners
   * - ``reset_core``, ``reset_port``, ``reset_both``
     - resets in every cycle of an access, and the exact number of one-sample
       lines taken while results are held, before and after the resets
   * - ``reset_minimum``
     - core resets of exactly the minimum length for the ``clk`` period, alone
       and with a minimum port reset, against a settings write acknowledged at
       edges k-2 to k+5, and against kernel writes whose write bubble is granted
       at edges k-2 to k+4 at every ``cfg_clk`` phase (Skardu-SBD Interface,
       section Resets)

The numbers of samples that are taken while results are held are given in
Skardu-SBD Interface, section Results, and the outcomes while ``test_mode`` is 1
in its section Test mode.

The rate bound is ``MIN_MSPS`` = 990 x ``OUTPUTS_PER_BUBBLE`` /
(``OUTPUTS_PER_BUBBLE`` x ``STEPS`` + 1), the rate under continuous kernel traffic
at 1.0 GHz less 1%. It is 990 / 33 = 30.0 MS/s with three slots and 990 x 2 / 49
= 40.41 MS/s with four. ``workload`` holds the measured rate to the same bound.

Release 1.3 kept release 1.2's bench locked. Release 1.4's bench adds the checks
above for the slot edges, the impulse response, the bubble spacing, a port reset
during kernel reads and the minimum resets. Its core and port reset sweeps are
longer in the derivative, to cover its longer kernel writes. Built on the same
RTL, it prints the same output for the three-slot block as release 1.3's bench at
both periods, apart from the added checks, with the same figures. The bench runs
at 0.8 ns (``+period_ns=0.8``) for the 1.25 GHz grade and at 1.0 ns for the
1.0 GHz grade and ``skardu_sbd4``. Release 1.1's own bench expects its lost
results in ``registers`` and checks only that at least 17 one-sample lines are
taken in ``backpressure``.

In ``registers``, a word's bank write is placed from the ports. A one-sample line
taken while the block is idle is written to its bank ``STEPS`` + 31 cycles after
its ``rf`` handshake (63, or 55 in ``skardu_sbd4``), and the bench checks at the
ports that its ``res_valid`` follows 3 cycles later, so a change of that latency
fails the run instead of moving the sweep. Five such lines put words on
``res_data``, in the skid register and in the banks. With T the fifth word's bank
write, ``test_mode`` rises in each cycle from T - 3 to T + 6 and stays high for 1,
2 or 4 cycles, with ``res_ready`` high in T + 1 only or from T + 1 on, which gives
60 windows. The output stage, one cycle later, sees the rise in every cycle from
T - 2 to T + 7. Every word whose bank write was made is checked exactly, and a word
whose write was held (``test_mode`` at 1 in T - 1) is checked for its flags and
its place only. After each fall with words waiting, ``res_valid`` must rise
exactly 3 cycles later. A held line of 63 samples checks that exactly two words
leave while ``test_mode`` is 1, with ``res_data`` and the skid register full and
in each of three phases of a stream.

Power-virus run
---------------

The run loads code 0 and then streams one line whose samples alternate between
``0x7FF0`` and ``0x8000`` (2047 and -2048 after rounding). In all four bands, tap
``k`` holds I = -2048 and Q = 2047 for odd ``k`` and the reverse for even ``k``, so
every lane multiplies full-scale values whose signs change from step to step.

The length of the window follows from the register port. A kernel write takes 36
``clk`` cycles while the sequencer is idle, about nine ``cfg_clk`` cycles of
handshake, so the 384 writes need at least 13,824 of the 20,000 cycles. The window
can open only after the last write, because every write takes two bubbles, and
only once 96 samples of the line have started, because the zero flags clear the
older taps until then. The run writes taps 0 to 70 of every band with the input
idle (284 writes, 36 cycles each) and starts the line while taps 71 to 95 are
written, one sample per 39 cycles (100 writes, 39 cycles each). A sample that
waited in the input FIFO when a write's read returned would put a whole output
ahead of the write, so the pace fits one output between two writes. The window
opens once the input FIFO is full, which the sequencer needs to issue a step in
every cycle, and it ends 20 cycles before the cap. The run is the same in
``skardu_sbd4``, whose outputs of 24 steps also fit between two writes at that
pace. The run prints these figures at 1.0 ns:

.. list-table::
   :header-rows: 1
   :widths: 44 20 20 16

   * - Figure
     - ``skardu_sbd``
     - ``skardu_sbd4``
     - Unit
   * - ``virus_load_cycles``, from the first write to the last acknowledge
     - 14,141
     - 14,133
     - cycles
   * - ``virus_start_ns``
     - 14,314.5
     - 14,306.5
     - ns
   * - ``virus_end_ns``
     - 19,980.5
     - 19,980.5
     - ns
   * - ``virus_window_cycles``
     - 5,666
     - 5,674
     - cycles
   * - ``virus_cycles``, the whole run
     - 19,982
     - 19,982
     - cycles

A static power or IR analysis averages over these window cycles, so the run
checks that they are what the analysis assumes. While the input FIFO is full, a
sample is taken in the cycle after each output starts, so the run requires every
sample of the window to be taken exactly ``STEPS`` cycles after the one before
(32, or 24 in ``skardu_sbd4``), which means a step in every cycle. It prints the
window cycles that this covers as ``virus_issue_cycles``, which must equal
``virus_window_cycles``, and compares every result of the window with its model.

Sign-off does not allow the testbench to reach inside the design, so the reads at
the macro pins are counted by a check of the project's own,
``tb/check_virus_reads.sh``. It builds the same testbench with a monitor bound to
the two slot macro models, runs ``power_virus`` and requires, in every cycle of the
window, the read enable of each slot macro (window bank, banks A and B of every
slot, 9 macros with three slots and 12 with four) to be active and every read to
return full-scale parts that differ from the previous read. A window bank repeats
its sample once per output, where step 0 reads a sample ``STEPS`` - 2 places older
than the last step did (30, or 22 with four slots). The run then prints the reads
of each macro as ``virus_reads_slot0_bank_a`` to ``virus_reads_slot2_window``, or
to ``virus_reads_slot3_window`` in ``skardu_sbd4``, and the fewest full-scale
reads of any of them as ``virus_full_scale_reads``. Each must equal
``virus_window_cycles``. The design file and the period are taken from the
command line or the environment (``tb/check_virus_reads.sh design
design_sbd4.json``), and in ``skardu_sbd4`` all 12 slot macros are read in every
window cycle.

Two faults in the sign-off configuration show both checks failing, and the results
of the run change with neither. ``virus_word_bubble`` leaves one cycle without a
step before every output that begins a word, and the run fails on its sample
spacing. ``virus_bank_idle`` stops slot 2's bank B in step 0 of every output, and
the macro read check fails with ``slot2_bank_b read in 5489 of 5666 window
cycles``. The check rejects it with the same message on ``skardu_sbd4``.
``tb/check_virus_reads.sh fault`` shows the second failure on its own.

Detection path testbench
------------------------

``tb/sbd_detect_tb.sv`` checks the band sum, detection and compounding on their
own, wired as in the top, against the reference model's ``detect`` and
``compound`` functions. It drives the slot accumulators and the register outputs
directly, so it reaches band sums that no filter gives, and ``make check-detect``
builds it with Verilator and runs it. Its ``SLOTS`` parameter takes the package's
3 by default, and with ``SLOTS`` = 4 the bench checks the derivative's band sum.
The bench splits every band sum over the slots at random, offers each slot's part
as a random carry-save pair whose sum modulo 2\ :sup:`32` is that part, and drives
random values in every cycle but the capture. It requires each band sum to equal
the offered sums, each result exactly 21 cycles after its capture, with its
sample's tag, and no result that it does not expect. It runs these parts in turn:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Checks
   * - corners
     - every pair of I and Q sums from 0, 1, -1, 2\ :sup:`31` - 1,
       -2\ :sup:`31`, -2\ :sup:`31` + 1, 2\ :sup:`29`, -2\ :sup:`29`, 15 and -16
       in all bands, with random settings and then the reset values
   * - random
     - 3,000 samples of random sums and settings, 32, 33 or up to 72 cycles apart
   * - paced
     - 200 samples 32 cycles apart and 200 samples 33 cycles apart, with new
       settings for each
   * - settings write
     - every register rewritten in each cycle from D1 to D22 of a sample, which
       must keep the values of its capture, while the next sample uses the new
       ones
   * - reset in flight
     - a reset of 1 to 20 cycles starting in each cycle from D0 to D22, after
       which no result may come from the sample and the next two samples must be
       right

The run ends with ``DETECT PASS`` or ``DETECT FAIL`` and a nonzero exit on
failure. ``make check-detect-fault`` plants ``detect_settings_live`` in a copy of
the RTL, which feeds the registers' live values past the latch as release 1.0 did,
and passes only when the bench rejects it. The bench then fails in its settings
write part. ``make check-detect-pair-fault`` leaves slot 2's carry word out of
the band sum's reduction, and the bench fails on the band sums. Both faults are
rejected with three slots and with four.

Lane testbench
--------------

``tb/sbd_lane_tb.sv`` checks one ``sbd_mac_lane`` against a signed 12 by 12
reference accumulation, and ``make check-lane`` builds it with Verilator and
runs it. In every cycle, also while no product arrives, the sum and carry words
of each part must add up modulo 2\ :sup:`32` to the reference sum. It runs 500
one-product outputs, 4,000 outputs of random length with idle steps that carry
random operands and first flags, and three runs of 1,100 products that wrap past
2\ :sup:`32`, and ends with ``LANE PASS`` or ``LANE FAIL``. The clock runs in
every cycle, which is stricter than the slot's gated lane clock. ``make
check-lane-fault`` plants a lane whose first product keeps the old carries,
and passes only when the bench rejects it.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic. The block's
testbench is fixed, so a survivor in logic that a release adds is caught by one of
the project's unit testbenches instead. The survivors below change nothing that
the block's testbench can see at the ports, and they stay listed here with the
reason. On release 1.3's RTL the draw was 27 of 30 and 18 of 20, as for release
1.2, with 649 of 653 lines and 273 of 276 branches covered. The four uncovered
lines are the saturation of -2\ :sup:`31` in the envelope's magnitudes, which no
filter sum reaches, and the uncovered branch was the register block's as before.
With release 1.4's bench the two blocks give these figures:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Block
     - Lines
     - Branches
     - Mutants, all modules
     - Mutants, control logic
   * - ``skardu_sbd``
     - 649 of 653
     - 274 of 276
     - 27 of 30
     - 18 of 20
   * - ``skardu_sbd4``
     - 656 of 660
     - 276 of 278
     - 27 of 30
     - 17 of 20

The six survivors of ``skardu_sbd4`` are the coefficient bank's sign copy, the
offset bit of ``kop_rdata``, ``|lower_blocks``, ``fwd_valid``, ``product_valid``
and the sequencer's ``outputs_owed`` constant, each listed below.
``make check-unit-mutants`` applies the two survivors that a unit testbench
catches (``tests/faults/mutant_*.patch``) and passes only when each fails.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - ``sbd_coef_bank``, a sign copy in the write data of a coefficient bank
       stuck at 0 (``wd_in`` bit 29 of slot 0, bank A)
     - Bits 15:12 and 31:28 of a half are never read (section Coefficient word).
   * - ``sbd_cfg_regs``, bit 8 of the offset of
       ``kop_rdata[64*kernel_slot +: 64]`` inverted
     - The simulator takes the offset in the 8 bits that index the 192-bit
       vector (256 bits with four slots) and drops bit 8, so the kernel read is
       unchanged. In logic the
       select would fall outside the vector, which the simulator cannot show.
   * - ``sbd_slot``, the condition of ``fwd_valid`` inverted
     - The next slot's window is written in every cycle but the right one, always
       at address ``p + 1``, with the forwarded sample of the previous or the
       current output. No step reads that address during output ``p``, and it
       holds the right sample from one cycle later on.
   * - ``sbd_mac_lane``, ``product_valid`` stuck at 1
     - An accumulator also loads in cycles without a product. The band sum has
       taken the sums by then, and the next output's first product replaces
       both words of the accumulator. The lane testbench fails on it.
   * - ``sbd_envelope_log``, the reset of the valid pipeline lost
     - The seven-stage pipeline shifts in zeros while the core reset is held, and
       a reset of the minimum length holds it for 16 edges, so the pipeline is
       empty when the reset ends.
   * - ``sbd_envelope_log``, ``|lower_blocks`` inverted in bit 31 of the negated
       Q sum
     - The bit changes only for Q sums from -2\ :sup:`31` to -2\ :sup:`31` +
       2\ :sup:`24` - 1, far beyond the largest filter sum (section Filter). The
       detection path testbench drives -2\ :sup:`31` and fails on it.
   * - ``sbd_sequencer``, a constant 0 assigned to ``outputs_owed`` changed to 1
       (survivor 90, four slots only)
     - ``bubble_used`` tests only ``outputs_owed > 1``. A count of 0 or 1 gives
       the same ``bubble_used`` at a start and stays below 2 until a boundary
       cycle without a start loads 2, so no output changes. The mutant is
       equivalent.
