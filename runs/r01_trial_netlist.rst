Trial netlist, first RTL
========================

The first complete RTL (SLOTS = 3) was synthesized in LVT with Booth
multipliers and the default adder map, and taken through global placement. It
gave 45,390 instances against the planned 47,500, so SLOTS stays at 3: four
slots would add a whole slot of four lanes (about 10,000 instances) and land
further from the plan.

.. list-table:: Instances per unit, first synthesis
   :header-rows: 1

   * - Unit
     - Synthesized
     - Estimate
   * - Lanes
     - 29,792
     - 31,000
   * - Detection through compounding
     - 10,315
     - 9,500
   * - Memory staging
     - 2,422
     - 3,000
   * - Sequencer
     - 731
     - 2,000
   * - Register port
     - 2,109
     - 2,000
   * - Total
     - 45,390
     - 47,500

Two faults came out of this run.

The band sum added the three slot accumulators in one cycle, straight into its
capture register. A trial placement of the whole design timed this path at
-84 ps (TNS -994 ps) at SS, all endpoints in ``u_band_sum``. The accumulators
hold their final sums for one cycle only and sit in three columns across the
block, so the add could not simply move later. The band sum now reduces the
three sums to carry-save form (one full-adder level) in the capture cycle and
adds the pair one cycle later.

The mutant check reads the RTL through Yosys, and every bench run failed there
while all runs passed in Verilator: the last byte of each closing word came out
zero (``seen 008a8383, expected 8d8a8383``). The packer wrote the byte with a
variable part-select (``placed_word[8*byte_position +: 8]``), which the Yosys
front end mapped with the top byte lost. The synthesized netlist of this run
therefore carried the same fault. The packer now decodes the byte position
into four selects, after which the mutant check drew and ran its mutants.

Not checked in this run: timing after repair, hold, routing.
