Design review
=============

Before design work the architecture plan was checked against the
requirements by working concrete cases through it, in ordinary operation, at
limits, errors and mode changes, and against its budgets. Each fault that a
case showed is listed below with the fix that went into the plan and the
test or run that covers it. "Open" means that the covering test or run does
not exist yet or has not been run.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - At N = 3240 the word digits are 2, 3, 3, 3, 3 and 5. Leaving out a
       radix-3 digit gives 270 addresses per bank, more than a macro's 256
       words, and leaving out the radix-5 digit puts two words on one bank
       and address. The largest allocation had no address map.
     - serious
     - Two-segment map for 3240 only. Words whose radix-5 digit is 0 to 3
       take addresses 0 to 161, those whose digit is 4 take 162 to 215. The
       compare and select sit in the one-cycle address path or are formed a
       cycle earlier (microarchitecture chapter, section Memory layout).
     - python3 -m model.banking, tests/test_model.py, and testbench
       +test=workload at 270 resource blocks
   * - 2
     - The RE mapper took each spread sample from the input's
       read-modify-write, so a late or short symbol k + 2 delayed or cut
       short symbol k + 1. At one QAM beat per 12 cycles symbol k + 1 missed
       its strobe by about 8,300 cycles.
     - serious
     - ultx_remap reads the spreading buffer on its own schedule.
       ultx_qam_in writes only behind the read position and holds qam_ready
       low while a write would overtake it. The input window and the burst
       lead are specified (specification, section Symbol schedule).
     - testbench +test=throttle at 8.9 cycles per beat and
       +test=qam_length
   * - 3
     - The timing-advance offset delayed each symbol after its strobe. At an
       advance of 63 samples the first sample left 575 cycles after the
       strobe, against a limit of 8.
     - serious
     - The strobe carries the advance. A step lengthens or shortens one
       symbol's prefix by a sample, so the stream stays continuous.
       TA_APPLIED saturates at the ends of its range, a step past an end is
       refused with TA_ERR, and a strobe off the symbol boundary sets
       STROBE_ERR (interface chapter, section Timing advance).
     - testbench +test=ta and +test=ta_low, latency checked on every
       symbol, and +test=errors for early and late strobes
   * - 4
     - Every unit is idle after reset, so its clock gate stayed closed
       through the synchronous reset, and qam_ready, dfe_valid and the
       pipeline valid bits stayed unknown (and possibly 1 in silicon).
     - serious
     - Every clock-gate enable is forced on while its domain is in reset and
       for two cycles after, which covers the ICG latch (specification,
       section Resets).
     - tests/unit/run_wrappers.sh for the wrappers, and tools/xprop_sim.py
       on the full RTL from unknown registers with the gates closed: no
       control output is unknown after reset. Open: a scan shift followed
       by a reset has not been simulated
   * - 5
     - qam_ready and csr_ack are flops with a synchronous reset, so a beat
       that the neighbour counted on the first edge of a reset was then
       lost.
     - serious
     - The port handshake flops take their reset from the synchronizer's
       first stage and close one cycle before the rest of the domain
       (ultx_reset_sync, port_rst_n). The interface chapter, section Reset
       of one domain, gives when each port closes and reopens.
     - testbench +test=reset
   * - 6
     - Symbols 0 and 1 of slot s + 1 are taken in during the last two
       periods of slot s, so a bank switch at the slot's first strobe
       planned them with slot s's allocation.
     - moderate
     - Each symbol latches the bank that CTRL.BANK selects when its input or
       mapping starts. The interface chapter, section Descriptor banks,
       gives the window in which software may rewrite each bank.
     - testbench +test=slots, bank switch by late writes
   * - 7
     - Below length 36 the standard defines DMRS and SRS by phase tables
       (lengths 6, 12, 18 and 24) and a length-30 formula rather than by
       Zadoff-Chu, so small allocations and narrow SRS sent a wrong
       sequence.
     - serious
     - ultx_zc has the length-30 form and a 3,600-bit phase table
       (SHORT_SEQ) loaded through the register port at boot. Zadoff-Chu
       stays for lengths of 36 and above.
     - testbench +test=dmrs_short, table written by the testbench
   * - 8
     - At exactly 52% utilization and 6,000 um2 of cells the core is
       264.5 x 176.4 um. The west block with a gap between its macros was
       174 um tall, and the six-pair fallback for the south row needed
       280.6 um of width.
     - serious
     - The west columns stand without a gap (168 um), the south row has
       16 um channels (197.76 um), and the west channel takes the width
       left over. This fits every core from 4,500 to 8,000 um2 of cells
       (specification, section Floorplan).
     - flow floorplan at the synthesized area and tools/check_floorplan.py
       in CI
   * - 9
     - One feed point per 50 um tile gave 14 to 18 mV in the strap mesh
       alone at best, and up to 32 mV with the edge tiles unfed, against
       21 mV.
     - serious
     - Feed points on a 30 um pitch, part tiles included, and a budget of
       10 mV for the mesh, 5 mV for stacks and rails and 6 mV of margin
       (specification, section Power grid).
     - Open. Needs the routed grid and the signoff drop analysis with the
       30 um feed points as sources
   * - 10
     - Two single-port twiddle macros give two words a cycle, so a third and
       fourth multiplier would sit idle and raising TWIDDLE_MULTS would only
       add cells.
     - moderate
     - TWIDDLE_MULTS stays at 2 unless a twiddle supply for more is designed
       and the model shows the cycles gained. The size estimate is corrected
       rather than padded.
     - first synthesis cell count (runs/synth_cells.rst) and the model's
       cycle count, with TWIDDLE_MULTS at 2
   * - 11
     - The 1,804 SRAM inputs need about 35 ps of added delay each at FF,
       which is 5,400 to 9,000 BUFx2 cells with the HB delay cells barred.
     - moderate
     - The HB delay cells are released for hold repair, and the cell
       allowance is given item by item (specification, section Size plan).
     - Hold repair at FF after the clock tree of commit e220e56 put 128 hold
       buffers in front of 128 SRAM input pins (runs/cts.rst), with the SRAM
       clocks on the register tree and the HB cells allowed. Still to be
       read again on the routed design

The same cases found no fault in the port budgets (about 430 ps inside the
block for the QAM inputs and 289 ps for the DFE), the address and SRAM read
paths over the floorplan's distances, the cycle budget of the plan (about
19,300 of 39,456 cycles at two multipliers), the twiddle capacity (940 of
1,024 entries), the pins on each edge, the bridge across a reset of each
domain alone, the scan chains within one domain, and prefixes of 288 and
352 samples.
