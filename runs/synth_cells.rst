First full synthesis
====================

The first synthesis of the complete RTL ran through the flow's synth stage
(flow/scripts/synth.tcl: LVT, Booth multipliers, Kogge-Stone adders, ABC at
700 ps, the unit hierarchy kept through mapping). The RTL was the working
tree just before commit 566f6ae, which later changed ultx.sv and
ultx_twiddle_multiplier.sv. The table gives every unit below the top with
the units that it contains, as reported by tools/synth_cells.py from the
stage's reports/synth_stat.json. A nested unit's figures are inside those
of the unit above it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Area (um2)
     - Flops
     - Clock gates
   * - ultx_pe
     - 1
     - 43,986
     - 5,425.0
     - 5,057
     - 0
   * - ultx_twiddle_multiplier (in ultx_pe)
     - 2
     - 10,088
     - 1,326.4
     - 572
     - 0
   * - ultx_seq
     - 1
     - 16,198
     - 2,095.7
     - 2,686
     - 0
   * - ultx_transform (in ultx_seq)
     - 1
     - 13,205
     - 1,719.3
     - 2,157
     - 0
   * - ultx_zc
     - 1
     - 15,547
     - 2,597.6
     - 4,689
     - 113
   * - ultx_out
     - 1
     - 8,757
     - 1,102.9
     - 1,105
     - 0
   * - ultx_csr
     - 1
     - 7,703
     - 938.7
     - 1,194
     - 0
   * - ultx_remap
     - 1
     - 5,634
     - 694.7
     - 756
     - 0
   * - ultx_qam_in
     - 1
     - 5,490
     - 678.2
     - 784
     - 0
   * - ultx_csr_bridge
     - 1
     - 764
     - 94.9
     - 170
     - 0
   * - ultx_reset_sync
     - 2
     - 16
     - 3.0
     - 6
     - 0
   * - ultx_clock_gate (top level)
     - 5
     - 5
     - 1.3
     - 0
     - 5
   * - ultx (top level logic)
     - 1
     - 4,259
     - 375.9
     - 5
     - 0
   * - total
     -
     - 108,359
     - 14,008.0
     - 16,452
     - 118

Synthesis of commit 566f6ae itself gives 109,459 cells and 14,191 um2
(ultx_pe 45,355 cells, ultx_twiddle_multiplier 11,368 for both copies), the
other units within 1.1% of the table.

The flattened netlist of the first synthesis has 107,606 standard cells of 13,898 um2 (by their
LEF sizes, as the floorplan counts them), 16,269 of them DFFHQNx1 and 4
DFFASRHQNx1 (the reset synchronizers' first stages), and the 14 macros of
18,258 um2.

Against the plan
----------------

.. list-table::
   :header-rows: 1

   * - Group
     - Plan (cells)
     - First synthesis (cells)
   * - engine, address generators, sequencer, memory paths (ultx_pe, ultx_seq, top level)
     - 26,000
     - 64,443
   * - RE mapper and sequence generator (ultx_remap, ultx_zc)
     - 9,000
     - 21,181
   * - output stage, input stage, registers and bridge
     - 9,000
     - 22,714
   * - after synthesis
     - 44,000
     - 108,359

The netlist is 2.5 times the plan's estimate and above the specification's
ceiling of 100,000 placed cells before any clock tree, repair or hold
buffer is added. The cell area of 14,008 um2 is also outside the range of
4,500 to 8,000 um2 for which the floorplan was worked out. The arrangement
still fits (core 304.56 x 203.04 um at 52%), but the size estimate and the
ceiling need a decision. The synthesized netlist stays within the 150,000
cells (1.5 times the limits file's figure) that the signoff size check
allows. The largest contributors are the 4,689 flops of ultx_zc, mostly the
short-sequence table held in flops behind 113 clock gates, and the 2,686
flops of ultx_seq.
