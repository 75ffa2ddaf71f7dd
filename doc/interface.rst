====================
Skardu-SBD Interface
====================

``skardu_sbd`` has three interfaces on two clocks. RF samples arrive on a
valid/ready input and results leave on a valid/ready output, both on ``clk``
(1.25 GHz or 1.0 GHz by speed grade). A request/acknowledge register port runs on
``cfg_clk`` (250 MHz), which is asynchronous to ``clk``. Every output is driven
directly by a flip-flop in its own clock domain (``rf_ready`` and ``res_*`` from
``clk`` registers, ``cfg_*`` from ``cfg_clk`` registers), and no reset pin reaches
an output. The function that turns samples into results is defined in Skardu-SBD
Specification, section Function.

Release 1.4 adds the four-slot derivative ``skardu_sbd4`` beside it, which runs
at 1.0 GHz. Its top module and its cell are both named ``skardu_sbd4``. It has the
same ports and 170 pins on the same edges, the same clocks, modes, scan ports and
register map, and the same function, so this document applies to both blocks. They
differ only in the cycle figures that depend on the slot count, such as the
throughput, the latency and the time a kernel access waits, in the place where a
tap is stored and, from release 1.5, in the value read from ``ID``. Where a figure
differs, the derivative's value is given next to the three-slot one. From release
1.5 ``ID`` gives the number of tap slots, so you can tell the blocks apart by
reading it. Release 1.4 four-slot parts read the three-slot value and must be
known from the SoC (section Register map).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.25 GHz or 1.0 GHz by grade
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rf_valid``
     - in
     - 1
     - ``clk``
     - sample valid
   * - ``rf_ready``
     - out
     - 1
     - ``clk``
     - the block can take a sample
   * - ``rf_data``
     - in
     - 16
     - ``clk``
     - signed RF sample
   * - ``rf_first``
     - in
     - 1
     - ``clk``
     - first sample of a line
   * - ``rf_last``
     - in
     - 1
     - ``clk``
     - last sample of a line
   * - ``rf_code``
     - in
     - 2
     - ``clk``
     - transmit code, read only with ``rf_first``
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - result word valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - the receiver can take a word
   * - ``res_data``
     - out
     - 32
     - ``clk``
     - four 8-bit results, result ``i`` in bits ``8i+7:8i``
   * - ``res_first``
     - out
     - 1
     - ``clk``
     - first word of a line
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - last word of a line
   * - ``res_keep``
     - out
     - 4
     - ``clk``
     - valid bytes, ``4'b1111`` except on a line's last word
   * - ``cfg_clk``
     - in
     - 1
     -
     - register-port clock, 250 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - request
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - ``cfg_clk``
     - 32-bit word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - acknowledge, high for one cycle
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid with ``cfg_ack``
   * - ``cfg_error``
     - out
     - 1
     - ``cfg_clk``
     - unmapped address, valid with ``cfg_ack``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in function
   * - ``test_mode``
     - in
     - 1
     - ``clk``
     - scan test mode, 0 in function
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs, connected by scan insertion
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, tied to 0 in the RTL and driven by the chains after
       insertion

Clocks
------

Both speed grades of ``skardu_sbd`` are the same block with the same behaviour in
``clk`` cycles. They differ only in the ``clk`` period that they are signed off at.
``skardu_sbd4`` is signed off at 1,000 ps only, and its outputs follow one another
every 24 cycles instead of 32.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Grade
     - ``clk``, mode ``func``
     - ``cfg_clk``, mode ``func``
     - Both clocks, mode ``shift``
     - Output rate
   * - 1.25 GHz
     - 800 ps
     - 4.0 ns
     - 10 ns
     - 39.06 MS/s
   * - 1.0 GHz
     - 1,000 ps
     - 4.0 ns
     - 10 ns
     - 31.25 MS/s
   * - ``skardu_sbd4``, 1.0 GHz
     - 1,000 ps
     - 4.0 ns
     - 10 ns
     - 41.67 MS/s

The clock uncertainty is 30 ps for setup and 8 ps for hold on ``clk`` and 120 ps
and 8 ps on ``cfg_clk``, in both grades and in ``skardu_sbd4``.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. The outside
delays are the same in both grades and in ``skardu_sbd4``. The time left inside
is the period less the outside delay and the setup uncertainty, so it is 200 ps
shorter on ``clk`` in the 1.25 GHz grade. ``skardu_sbd4`` has the budgets of the
1,000 ps column.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Ports
     - Outside, in and out (func)
     - Inside at 800 ps
     - Inside at 1,000 ps
     - Outside (shift, 10 ns)
   * - ``rf_*``
     - 450 ps
     - 320 ps
     - 520 ps
     - 45% of the period
   * - ``res_*``
     - 500 ps
     - 270 ps
     - 470 ps
     - 50% of the period
   * - ``cfg_*``
     - 1,800 ps
     - 2,080 ps
     - 2,080 ps
     - 45% of the period
   * - ``scan_en``, ``test_mode``
     - 400 ps
     - 370 ps
     - 570 ps
     - 40% of the period
   * - ``scan_in``, ``scan_out``
     - 40% of the period
     -
     -
     - 40% of the period

The minimum outside delay is 0 on every port. ``test_mode`` is synchronous to
``clk`` and may change in any cycle within its budget. Every input is driven by
``BUFx2_ASAP7_75t_R``. Outputs carry 4 fF, and the ``res_*`` outputs 10 fF.

RF input
========

A sample is accepted at a rising edge of ``clk`` where ``rf_valid`` and
``rf_ready`` are both high. The block samples ``rf_data``, ``rf_first``,
``rf_last`` and ``rf_code`` only at that edge. ``rf_ready`` comes from a register,
does not depend on ``rf_valid``, and is high while the 4-entry input FIFO has a
free entry. With ``rf_valid`` held high and results draining, the FIFO fills and
the block then takes one sample every 32 cycles, or every 24 cycles in
``skardu_sbd4``.

Each accepted sample that belongs to a line gives exactly one result, unless a
core reset drops it. A sample outside a line gives none. The line rules are these:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Accepted sample
     - Outcome
   * - ``rf_first`` while no line is open
     - opens a line whose code is this sample's ``rf_code``
   * - ``rf_first`` and ``rf_last`` together
     - a line of one result
   * - neither flag, inside a line
     - the next sample of the line
   * - ``rf_last``
     - closes the line after this sample
   * - any sample without ``rf_first`` while no line is open
     - discarded, no result
   * - ``rf_first`` while a line is open
     - closes the open line after its previous sample, whose word carries
       ``res_last``, and opens a new line

Discarded samples are still accepted by the handshake. ``STATUS`` shows whether a
line is open at the input. After a core reset no line is open.

Results
=======

A word is taken at a rising edge of ``clk`` where ``res_valid`` and
``res_ready`` are both high. ``res_valid`` comes from a register and does not
depend on ``res_ready``. Once ``res_valid`` is high, it and every ``res_*``
output hold until the word is taken. During a drain ``res_valid`` is low for one
cycle after every two words, and for one more when a finished word is written to
the bank being read.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Output
     - Contents of a word
   * - ``res_data[8i+7:8i]``
     - result ``i`` of the word, ``i`` = 0 to 3, in the order of the samples. The
       unused bytes of a line's last word are 0.
   * - ``res_first``
     - 1 on a line's first word
   * - ``res_last``
     - 1 on a line's last word
   * - ``res_keep``
     - ``4'b1111``, except on a line's last word where it is ``(1 << count) - 1``
       for the ``count`` results (1 to 4) in that word

Every line begins a new word, so a line of ``N`` results gives ``ceil(N/4)``
words. A one-word line has both ``res_first`` and ``res_last`` set. A line's last
word can leave only after the line has closed, by ``rf_last`` or by the next
``rf_first``, because until then the block cannot know that the word is the last.
While a line is open, its latest complete word waits, with any partial word
behind it, until the line closes or the next word is complete.

The output path holds 514 words (512 in the output banks, one in the skid
register and one on ``res_data``) and the records of up to 16 lines. While
``res_ready`` is low, the block keeps filtering until one of these is used up,
and the input FIFO then fills and ``rf_ready`` falls. No result is ever dropped or
overwritten. The skid register and ``res_data`` each free the word credit and,
for a line's last word, the record credit of the word they hold, so with the
output path empty and no line open when ``res_ready`` falls, the input stops
after exactly these numbers of samples:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Input while ``res_ready`` is low
     - Samples taken
     - Where they wait
   * - One line of at least 2,061 samples
     - 2,060
     - 2,056 results in 514 words, 4 samples in the input FIFO
   * - Lines of one sample each
     - 22
     - 18 one-word lines with their records, 4 samples in the input FIFO

After the last of them ``rf_ready`` stays low until a word is taken. While
``test_mode`` is 1 no word is read, so ``res_data`` and the skid register free no
credit (section Test mode). Words of an
earlier line that still wait, or a line left open, use part of the same room.

With ``res_ready`` held high and no earlier words waiting, a line's last word
reaches ``res_valid`` within 300 ``clk`` cycles after the sample that closes the
line is accepted, in both blocks.

Throughput
----------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Condition
     - Cycles per result
     - Rate
   * - Input available, results draining, no register traffic
     - 32
     - 39.06 MS/s at 1.25 GHz, 31.25 MS/s at 1.0 GHz
   * - The same in ``skardu_sbd4``
     - 24
     - 41.67 MS/s at 1.0 GHz
   * - Continuous register-port traffic
     - at most 33
     - at least 37.9 MS/s at 1.25 GHz, 30.3 MS/s at 1.0 GHz
   * - The same in ``skardu_sbd4``
     - at most 49 for two results, 24.5 on average
     - at least 40.8 MS/s at 1.0 GHz

Only kernel accesses cost cycles. In ``skardu_sbd`` a waiting kernel access
inserts at most one bubble per output. In ``skardu_sbd4`` a bubble is allowed only
after every second output, so two outputs take at most 49 cycles.

Register port
=============

To make an access, you drive ``cfg_req`` high together with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` and hold all four stable until you sample
``cfg_ack`` high. ``cfg_ack`` is high for exactly one ``cfg_clk`` cycle, and ``cfg_rdata`` and
``cfg_error`` are valid in that cycle only. ``cfg_rdata`` is 0 for a write and
for an unmapped address. If ``cfg_req`` is still high in the cycle after
``cfg_ack``, it is a new request, so back-to-back accesses are allowed.

Inside the block the port captures the request in registers and passes it to the
core with a four-phase handshake. ``req_level`` crosses to ``clk`` and
``ack_level`` back to ``cfg_clk``, each through a two-flip-flop synchronizer,
while the address, data and direction stay in port registers. The core performs
the access, holds the read data and error in registers and raises
``ack_level``. The port then pulses ``cfg_ack`` and drops ``req_level``, and it
takes the next request once it has seen ``ack_level`` fall.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Access
     - ``cfg_ack`` after ``cfg_req`` rises at an idle port, ``skardu_sbd``
     - The same, ``skardu_sbd4``
   * - Registers other than ``KERNEL``, and unmapped addresses
     - at most 8 ``cfg_clk`` cycles
     - at most 8 ``cfg_clk`` cycles
   * - ``KERNEL`` read while outputs stream
     - at most 8 ``cfg_clk`` cycles plus 40 ``clk`` cycles
     - at most 8 ``cfg_clk`` cycles plus 56 ``clk`` cycles
   * - ``KERNEL`` write while outputs stream
     - at most 8 ``cfg_clk`` cycles plus 70 ``clk`` cycles
     - at most 8 ``cfg_clk`` cycles plus 102 ``clk`` cycles

A kernel read takes one bubble, and a kernel write takes two, one to read the bank
word and one to write it back (Skardu-SBD Specification, section Kernel access by
bubbles). While outputs stream, each bubble can wait for one output of 32 cycles
in ``skardu_sbd`` and for two outputs of 24 cycles in ``skardu_sbd4``. A read therefore adds at most one wait and 8 ``clk``
cycles for the grant, the bank read and the acknowledge, which is 32 + 8 = 40 or
48 + 8 = 56 cycles. A write adds two waits and 6 cycles, which is 64 + 6 = 70 or
96 + 6 = 102 cycles. In ``skardu_sbd4`` the testbench measured up to 99 ns from
request to acknowledge for writes while samples streamed.

These bounds hold while the core is out of reset. While the sequencer is idle a
kernel access needs no extra wait. After ``cfg_ack`` the port needs up to 4 more
``cfg_clk`` cycles to see ``ack_level`` fall, and a request that follows at once
waits for that. Back-to-back accesses to registers take about 8 ``cfg_clk``
cycles (32 ns) each.

Register map
============

``cfg_addr`` is a 32-bit word address. Every register is in the core domain.

.. list-table::
   :header-rows: 1
   :widths: 22 14 8 38 18

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - ``0x0000``
     - ``ID``
     - RO
     - ``[31:16]`` block, ``[7:0]`` slots, see below
     -
   * - ``0x0001``
     - ``CTRL``
     - RW
     - ``[0]`` ``MODE``
     - 0
   * - ``0x0002``
     - ``STATUS``
     - RO
     - ``[2:0]`` state, see below
     -
   * - ``0x0004`` + b
     - ``WEIGHT_b``
     - RW
     - ``[7:0]`` unsigned weight, 256 is a unity sum
     - ``0x40``
   * - ``0x0008`` + b
     - ``GAIN_b``
     - RW
     - ``[7:0]`` unsigned gain, 32 is unity
     - ``0x10``
   * - ``0x000C`` + b
     - ``OFFSET_b``
     - RW
     - ``[11:0]`` unsigned offset
     - ``0x000``
   * - ``0x2000`` + code*``0x200`` + band*``0x80`` + tap
     - ``KERNEL``
     - RW
     - ``[11:0]`` I, ``[27:16]`` Q, signed
     - not reset

Bits not listed read 0 and ignore writes, except that a ``KERNEL`` read returns
each part sign-extended (section Kernel memory). A write to ``ID`` or ``STATUS``
is ignored without an error. ``b`` is the band, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bit
     - Meaning
   * - ``ID``
     - 31:16
     - ``0x5BD0``, names the block
   * - ``ID``
     - 7:0
     - number of tap slots
   * - ``CTRL.MODE``
     - 0
     - 0 weighted average of the bands, 1 band minimum
   * - ``STATUS``
     - 0
     - the input FIFO is empty
   * - ``STATUS``
     - 1
     - the output FIFO is empty and ``res_valid`` is low. Results in the pipeline
       and the partial word of an open line are not counted.
   * - ``STATUS``
     - 2
     - a line is open at the input

After a core reset, and before a sample is accepted, ``STATUS`` reads
``0x0000_0003``.

``ID`` is a constant of the block. Its fields hold for the three-slot block in
every release and for the four-slot block from release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Block
     - Release
     - ``ID``
   * - ``skardu_sbd``
     - every release
     - ``0x5BD0_0003``
   * - ``skardu_sbd4``
     - 1.4
     - ``0x5BD0_0003``
   * - ``skardu_sbd4``
     - 1.5 and later
     - ``0x5BD0_0004``

By the fields, a release 1.4 ``skardu_sbd4`` reads as a three-slot block. A driver
that sized itself from ``ID`` would then allow a kernel write 70 ``clk`` cycles
instead of 102 (section Register port) and expect the three-slot rate, 31.25 MS/s
instead of 41.67 MS/s. You must therefore identify release 1.4 four-slot parts
from the SoC's identification of the block it holds, not from ``ID``.

Unmapped addresses
------------------

These addresses are unmapped: ``0x0003``, ``0x0010`` to ``0x1FFF``, taps 96 to
127 of every band in the kernel range, and ``0x2800`` to ``0xFFFF``. An access to
one of them is acknowledged with ``cfg_error`` = 1 and ``cfg_rdata`` = 0, and a
write has no effect.

Kernel memory
=============

The kernel holds 96 complex taps for each of four bands and four codes, 1,536
coefficients in all. Its address map uses a power-of-two stride, so the port
decodes it by bit fields, and taps 96 to 127 of each band are left unmapped. The
map is the same in both blocks.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - ``cfg_addr`` bits
     - Field
     - Values
   * - 15:11
     - range
     - ``5'b00100``
   * - 10:9
     - code
     - 0 to 3
   * - 8:7
     - band
     - 0 to 3
   * - 6:0
     - tap
     - 0 to 95, with 96 to 127 unmapped (bits 6:5 both 1)

A write takes I from ``cfg_wdata[11:0]`` and Q from ``cfg_wdata[27:16]`` and
ignores the other bits. A read returns each part sign-extended to 16 bits,
``{sext16(Q), sext16(I)}``. The kernel keeps its contents through either reset.
After power-up it is undefined until written.

Storage mapping
---------------

Tap ``k`` of band ``b`` and code ``c`` is stored in these places. Only the slot and
the step depend on the block.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - ``skardu_sbd``
     - ``skardu_sbd4``
   * - Slot
     - ``s = k >> 5``
     - ``s = k / 24``
   * - Step
     - ``t = 31 - (k & 31)``
     - ``t = 23 - (k mod 24)``
   * - Bank
     - A for bands 0 and 1, B for bands 2 and 3
     - the same
   * - Word address
     - ``{c[1:0], t[4:0]}``
     - the same, with ``t`` from 0 to 23
   * - Half
     - ``b & 1``, half 0 in bits 31:0 and half 1 in bits 63:32
     - the same
   * - Half contents
     - ``{Q[15:0], I[15:0]}``, each part sign-extended from 12 bits
     - the same

A coefficient bank of ``skardu_sbd4`` therefore uses 96 of its 128 words, steps 0
to 23 of each code.

For example, code 2, band 3, tap 40 is address ``0x25A8``. In ``skardu_sbd`` it is
stored in slot 1, bank B, word ``0x57`` (step 23), half 1. In ``skardu_sbd4`` it is
stored in slot 1, bank B, word ``0x47`` (step 7), half 1.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Kernel write to the code in use while samples stream
     - The write lands in one bubble between two outputs, so each output uses a
       coefficient's old or new value, never a mix. Kernel writes land in the
       order they are acknowledged, so every output uses the kernel as it stood
       after some number of those writes. A sample accepted after ``cfg_ack``
       uses the new value. Samples accepted earlier may use either.
   * - Kernel write to a code not in use
     - No effect on the results until a line with that code starts.
   * - Kernel read while samples stream
     - Takes one bubble and returns the value as it stands in that bubble.
   * - Two writes to the two halves of one bank word (bands 0 and 1, or 2 and 3,
       of one tap and code)
     - Accesses are performed one at a time, and the second read-modify-write
       reads the word after the first has written it. Both values are kept.
   * - ``CTRL``, ``WEIGHT``, ``GAIN`` or ``OFFSET`` write while samples stream
     - The detection path latches all four registers once per sample, together
       with the sample's band sums. A write takes effect 1 ``clk`` cycle after it
       is performed, and every sample latched from then on uses the new value. A
       sample already latched keeps the old values, even when the write lands
       between two of its bands, so every result uses one value of each
       register. Its result reaches the output stage at most 21 ``clk`` cycles
       after the write. A sample accepted after ``cfg_ack`` gives a result with
       the new value. Results of samples accepted earlier may use either.
   * - Coefficient bank wanted by the sequencer and a kernel access
     - Bank operations of kernel accesses take place only in bubbles. While an
       access waits, ``skardu_sbd`` inserts at most one bubble per output, so an
       output takes at most 33 cycles. ``skardu_sbd4`` inserts at most one bubble
       per two outputs, so two outputs take at most 49 cycles. No output is
       delayed inside its 32 or 24 steps.
   * - Output bank written and read in the same cycle
     - The write of a finished word goes first, because the result path cannot
       stall. The read of that bank follows in the next cycle, and ``res_valid``
       can stay low for that cycle. Word order and contents are unchanged. A word
       is never read before it has been written.
   * - Window bank read and write
     - They never fall on one address in one cycle. Nothing is visible at the
       ports.
   * - ``rf_first`` with a new ``rf_code`` while samples of the previous line
       wait in the input FIFO
     - The code and the zero flags change when the sequencer reaches the sample
       marked first. The earlier samples keep their line's code.
   * - ``STATUS`` read while samples or results move
     - The value is taken when the core performs the read. Its order against a
       transfer in the same few cycles is free.

Resets
======

Each reset is synchronized in its own clock domain. Edge ``k`` is the first
rising edge of that domain's clock that samples the pin low and edge ``j`` the
first that samples it high, and either of two neighbouring edges can be the one.
The synchronizer and the meaning of each edge are given in Skardu-SBD
Specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Reset
     - Minimum length
     - Handshake outputs low
     - Last transfer, first transfer
   * - ``rst_n``
     - 19 ``clk`` cycles at 1.25 GHz, 16 at 1.0 GHz, so 16 in ``skardu_sbd4``
     - ``rf_ready``, ``res_valid`` from edge k+2
     - edge k+2, then edge j+4
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles in both grades and in ``skardu_sbd4``
     - ``cfg_ack`` from edge k+2
     - edge k+2, then a new request after release

A transfer at edge k, k+1 or k+2 may complete and belongs to the time before the
reset. No transfer completes from edge k+3 until the reset has ended. After
power-up the two resets can be asserted and released in any order. At power-up,
``cfg_rst_n`` must fall at least 20 ns (five ``cfg_clk`` cycles) before ``rst_n``
rises, so that the port is reset before the core runs.

A core reset of at least 16 ns meets both grades and ``skardu_sbd4``. The lengths
are derived in Skardu-SBD Specification, section Minimum reset length.

The testbench's reset sweeps hold ``rst_n`` low for 16 ``clk`` edges, which is
12.8 ns at 800 ps and below the minimum of that grade. They pass at 800 ps with
these 16-cycle resets: a core reset in mid-line, with results held, while results
drain and in every cycle of a kernel write, and a sample and an access in the
first cycle after the reset. ``reset_port`` holds ``cfg_rst_n`` low for 8
``cfg_clk`` edges.

The run ``reset_minimum`` holds ``rst_n`` low for exactly the minimum of the
``clk`` period, 19 cycles at 0.8 ns and 16 at 1.0 ns, alone and together with a
``cfg_rst_n`` of 8 ``cfg_clk`` cycles. Each reset starts from random streaming,
held results and random settings, and it is timed so that the core raises the
acknowledge of a settings write at one of edges k-2 to k+5, at edge k+2 five
times. With the core reset alone the host must see exactly one ``cfg_ack``, and
a read chained to the write must get its own answer. The written register must
read its reset value if the write was acknowledged before edge j+3 and the new
value otherwise, every other setting must read its reset value and the kernel
must keep its contents. The run then makes 84 kernel writes at 1.0 ns and 105
at 0.8 ns, each timed so that its write bubble is granted at one of edges k-2 to
k+4 of a minimum core reset. The writes are made with the sequencer idle, while
samples stream at full rate and just after a first core reset, and the first
``cfg_clk`` edge after the bubble is moved in steps of one ``clk`` cycle. For
each write the host must see exactly one ``cfg_ack``, without ``cfg_error``, and
read back the new word. The handshake and release checks of the other reset runs
apply, and the run ends with the count of 22 one-sample lines against held
results.

The two periods show both outcomes of a write whose acknowledge is raised at
edge k+2. At 1.0 ns the port sees the acknowledge during the reset, and the
register reads its reset value afterwards. At 0.8 ns, the period of the 1.25 GHz
grade, the one-cycle acknowledge falls between two ``cfg_clk`` edges and the port
never sees it, so the write is made again after the reset and acknowledged once.
Both outcomes are allowed (row Access completed just before edge k+3 below).

Core reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Situation
     - Outcome
   * - RF transfer
     - Samples taken at edges k to k+2 count as taken and are dropped with the
       input FIFO. ``rf_ready`` is low from edge k+2 and rises at edge j+3, so a
       sample offered from the first cycle after release is taken at edge j+4.
   * - Line open at the input, or a line whose words have not all left
     - The rest of a cut line is discarded up to the next ``rf_first``,
       including its ``rf_last``. A line whose last word was not taken by edge
       k+2 ends at the receiver without ``res_last``, and the next word after the
       reset carries ``res_first``.
   * - Result transfer
     - Words taken at edges k to k+2 count. ``res_valid`` is low from edge k+2.
       Queued words and results in flight are dropped, and ``res_valid`` next
       rises with the first word of a new line.
   * - Register access waiting, or arriving during the reset
     - Performed and acknowledged after the core leaves reset, from edge j+3.
   * - Access completed just before edge k+3
     - It may still be acknowledged. If the port has not seen the acknowledge,
       the access is performed again after the reset and then acknowledged. The
       host sees exactly one ``cfg_ack`` in either case.
   * - Kernel write between its read and its write bubble
     - Performed again in full after the reset, then acknowledged. No write
       bubble is granted after edge k+1, so once you have seen ``cfg_ack`` for a
       kernel write, the bank holds the new value.
   * - Register contents
     - ``CTRL``, ``WEIGHT``, ``GAIN`` and ``OFFSET`` return to their reset
       values, even after a write acknowledged just before the reset, so you
       must write them again after a core reset. The kernel keeps its contents.

Port reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Situation
     - Outcome
   * - No access in progress
     - ``cfg_ack`` stays low. Streaming is not affected.
   * - Access requested but not yet seen by the core
     - It may or may not be performed, and it gets no ``cfg_ack``.
   * - Access being performed by the core
     - The core completes it and returns to idle, and no ``cfg_ack`` reaches the
       host.
   * - Acknowledge on its way to the port
     - A ``cfg_ack`` high before edge k+2 is delivered. ``cfg_ack`` is low from
       edge k+2.
   * - First access after release
     - The port runs from edge j+3 and takes ``cfg_req`` once it has seen
       ``ack_level`` low. If the core was still completing an access that it had
       begun, the first ``cfg_ack`` comes later by that time, at most 70 ``clk``
       cycles for a kernel write, or 102 in ``skardu_sbd4``.

You must repeat every access that had no ``cfg_ack`` after the reset. No
register has a side effect on read and every write is a plain store, so
performing an access twice is harmless.

Both resets
-----------

Each domain follows its own edge numbering, and each side behaves as listed above.
A request in progress is dropped without ``cfg_ack`` and may or may not have been
performed. The registers, the input and output FIFOs and the open line are
cleared as by a core reset, and the kernel keeps its contents. Once both resets have ended, the first access is
performed and acknowledged as usual, whichever reset ended first.

Test mode
=========

``test_mode`` is 0 in function. Scan test raises it, and it then holds the chip
and write enables of every macro low, so that no memory is read or written while
the chains shift. The logic around the macros runs on if the clocks run with
``scan_en`` at 0, and the ports then behave as follows.

The output FIFO acts on ``test_mode`` one cycle late, because it takes a copy
registered on ``clk``. Its read decision feeds the credit counters and leaves no
time for the 400 ps input budget of ``test_mode``. In the first cycle in which
``test_mode`` is 1, an output bank read can still be issued and an output bank
write is still made. In the first cycle in which it is 0 again, neither is. Raise
``test_mode`` at least one cycle before ``scan_en`` so that the output banks are
idle from the first shift.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Situation
     - Outcome
   * - Memory contents
     - The kernel, the window banks and the words in the output FIFO keep their
       contents. A word that is still waiting in its bank when ``test_mode``
       falls leaves afterwards with its own results.
   * - Kernel write
     - Acknowledged without ``cfg_error``, and the stored coefficient keeps its
       value.
   * - Words while ``test_mode`` is 1
     - From the second cycle at 1, no word is read from an output bank. The words
       on ``res_data``, in the skid register or returning from their bank leave,
       and so does a word whose read is issued in the first cycle at 1, in order
       and with their own results. These are never more than two words, and
       exactly two when ``res_data`` and the skid register are full or while a
       long line streams out with ``res_ready`` high. After them ``res_valid``
       stays low until ``test_mode`` falls, however long ``res_ready`` is high.
   * - Kernel read, and results computed while ``test_mode`` is 1
     - Undefined, and so are the later results of a line that takes a sample in
       that time, because the sample is not written into the window. Their words
       keep their ``res_first``, ``res_last``, ``res_keep`` and their place.
   * - Lines taken while ``test_mode`` is 1
     - The output path fills as while ``res_ready`` is low, but ``res_data`` and
       the skid register receive no word, so they free no credit. With the output
       path empty and no line open when ``test_mode`` rises, lines of one sample
       each stop the input after exactly 20 samples (16 one-word lines with their
       records and 4 samples in the input FIFO), and ``rf_ready`` then stays low
       until ``test_mode`` falls. The two words then read into ``res_data`` and
       the skid register free their records, so two more one-sample lines are
       taken before a word is taken.

A word passes four steps inside the block before it reaches ``res_data``. With the
output path empty, if ``res_valid`` rises for a word in cycle ``v``, the word is
written to its output bank in cycle ``v - 3``, its read is issued in ``v - 2`` and
its data returns in ``v - 1``. For a one-sample line taken while the block is idle,
``v`` is 66 cycles after the cycle of the sample's ``rf`` handshake, or 58 in
``skardu_sbd4``. A word behind others in its bank is read later, and the rows on the
read then count from its own read. A word that arrives while ``res_data`` is held
waits in the skid register, and the words behind it wait in the banks. The table
gives the outcome when ``test_mode`` rises (its first cycle at 1) or falls (its
first cycle at 0) in each of these cycles.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - ``test_mode`` in the cycle of
     - Outcome
   * - The cycle before a word's bank write, rising then or earlier
     - The write is not made. The word leaves in its place with its own
       ``res_first``, ``res_last`` and ``res_keep``, but its ``res_data`` is
       undefined.
   * - The cycle before a word's bank write, falling then or earlier
     - The write is made, and the word leaves with its own results.
   * - A word's bank write, rising
     - The write is made. When the word's read would follow in the next cycle,
       the read is not issued and the word waits in its bank. It leaves after
       ``test_mode`` falls, with its own results.
   * - A word's bank write, falling
     - The write is not made, as in the first row.
   * - A word's read, rising
     - The read is issued. The word reaches ``res_data`` or the skid register
       as usual, with its own results, and can be taken while ``test_mode`` is 1.
   * - A word's read, falling, or later for a read held back by ``test_mode``
     - The read is issued in the cycle after the fall, so the word comes out one
       or more cycles late with its own results. When ``res_valid`` is low in the
       cycle in which ``test_mode`` falls, it rises three cycles later with the
       first waiting word, or four when a word is written to the same bank in the
       cycle after the fall.
   * - A word's data return, rising
     - No change. The read was issued before, and the word reaches ``res_data``
       or the skid register as usual.
   * - A word's data return, falling
     - Happens only after a one-cycle pulse that rose in the cycle of the word's
       read. The word reaches ``res_data`` or the skid register as usual, so
       ``res_valid`` can rise in the cycle after the fall.
   * - A word in the skid register, rising or falling
     - No change. The word moves to ``res_data`` when the word ahead is taken and
       leaves as usual.
   * - A word held on ``res_data`` by ``res_ready`` low, rising or falling
     - No change. The word stays on ``res_data`` and leaves when it is taken.

Release 1.1 issues bank reads while ``test_mode`` is 1, so a word whose read falls
in that time leaves with the data that its bank last returned, and its results
are lost. Releases 1.2 and 1.3 hold the read instead (Skardu-SBD Specification,
section Release 1.2 ECO).
