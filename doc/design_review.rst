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
       second flop and close one cycle before the rest of the domain, which
       is reset from a third flop (ultx_reset_sync, port_rst_n). The interface chapter, section Reset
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
       left over. This fits every core from 4,500 to 8,000 um2 of cells.
       Superseded by the frozen outline and the stacked spreading pairs
       (items 16 and 17).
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
     - signoff ir with the 30 um feed points as sources, in the whole
       sign-off of the release run (tenth pass, fe1ebb8): 2.74% on VDD and
       2.66% on VSS (run record Sign-off)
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
       clocks on the register tree and the HB cells allowed; the second
       pass on the RTL of fdba145 put 17 there (runs/route.rst). Not yet
       read after a repair on the routed design
   * - 12
     - The reset synchronizer was cleared asynchronously, so port_rst_n fell
       at any phase of the clock and reached the D inputs of the port
       handshake flops (qam_ready, dfe_valid, csr_ack, the bridge) and every
       clock-gate enable without timing. A reset asserted near a clock edge
       could leave one of them metastable, and a port and the logic behind
       it could then disagree on a transfer.
     - serious
     - The reset pin is synchronized on assertion as well as on release,
       through ultx_sync and a third flop, and no flop has an asynchronous
       reset. The ports still close one edge before the logic, now at the
       third edge after the fall (interface chapter, section Reset of one
       domain).
     - tests/unit/run_reset.sh (two-edge pulses at 23 phases of each clock,
       a monitor on every change of the reset outputs between edges, every
       transfer taken by logic out of reset), which fails on the earlier
       synchronizer, and testbench +test=reset
   * - 13
     - A register reset withdrew the bridge request while the core side was
       still running an access. A request raised after the reset was seen
       before that access ended, so the old access acknowledged the new
       request with its own read data and the new access was never
       performed. Register accesses end within 6 core cycles, so the design
       did not reach the fault, but the interface only bounds the access
       time.
     - moderate
     - The core side marks an access whose request fell, finishes it
       without an acknowledge and starts the next request only after it.
       Address and data are copied into the core domain when an access
       starts.
     - tests/unit/run_bridge.sh (60-cycle accesses, a 10 ns register reset
       at offsets across the access, a new read or write as soon as the
       register side reopens), which fails on the earlier bridge
   * - 14
     - The symbol that carries the first timing-advance step after a
       TA_TARGET write was given only as decided "about 40 cycles" before
       its strobe, so the modem's timing unit could not know which strobe
       to move, and a refused step at the end of the range was as
       uncertain.
     - moderate
     - The decision point and a write window are given exactly: a write
       that starts after strobe k - 1 and is acknowledged at least 44
       cycles before strobe k is first seen by symbol k. A refused attempt
       keeps the nominal prefix and the strobe (interface chapter, section
       Timing advance).
     - ultx_out unit test advance_window (the window's boundary cycle),
       testbench +test=ta with writes ending just inside the window, and
       TA_ERR read in every symbol of every run
   * - 15
     - With dfe_ready low for 20 cycles in mid-symbol, a pipeline that
       stalls never recovers the delay, since a symbol fills the whole
       strobe period, and the outcome at the next strobe was not defined.
     - moderate
     - The sample tick does not depend on dfe_ready, and the four-sample
       skid buffer drains a sample every second cycle once ready returns.
       Up to 32 cycles is lossless, 33 cycles drops one defined sample and
       sets DFE_ERR, and the first-sample latency holds when dfe_ready was
       1 for the 8 cycles before the strobe (interface chapter, section DFE
       output and symbol strobe).
     - testbench +test=errors (stalls of 20, 32, 33 and 200 cycles, and 32
       cycles ending 8 cycles before a strobe) and the ultx_out unit test
       (32 cycles at every alignment, 33 with one drop)

The same cases found no fault in the port budgets (about 430 ps inside the
block for the QAM inputs and 289 ps for the DFE), the address and SRAM read
paths over the floorplan's distances, the cycle budget of the plan (about
19,300 of 39,456 cycles at two multipliers), the twiddle capacity (940 of
1,024 entries), the pins on each edge, the scan chains within one domain,
and prefixes of 288 and 352 samples. A second reading found no fault in the
descriptor banks at a slot boundary, because every symbol latches its own
descriptor when the mapping of the symbol before it starts: an SRS in symbol
13 and a data symbol 0 on another allocation latch one period apart, and
testbench +test=slots switches the bank between them.

Review of the floorplan and clock-gating revision
-------------------------------------------------

The routed second pass showed three faults in the plan: the west column of
the spreading block was walled in against the engine, M6 overflowed over
back-to-back abutments, and one engine gate over the whole die gave 961 ps
of routed insertion delay. The spreading block and the clock gating were
revised, and the revision was checked against the requirements and the
measured core in the same way as the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 16
     - The revision allowed a routing gap g between back-to-back macros to
       remove the M6 overflow at abutments. Three gaps widen the IFFT row
       by 3g and move its west end to 104.37 - 3g um from the core's west edge.
       Two spreading pairs side by side on the north edge, the arrangement
       that the revision named, are then 98.88 + g um wide and overhang the
       row for any g above 1.37 um. The 33.4 um strip above the row is left
       as the only east-west passage for the spreading buses and those of
       IFFT pair 0, about 1,536 wires through 2,042 tracks at the row's
       west end.
     - serious
     - No gap. The overflow is removed at its cause, with the M6 bridges of
       the power grid at every fourth bar across an abutment instead of
       every second. The spreading banks form two facing pairs stacked at
       the west edge with a strip between them, and the block ends
       54.93 um short of the IFFT row (physical chapter, section
       Floorplan).
     - Global route of the sixth to ninth passes on this floorplan with no
       overflow (Routing run record). The routed ninth pass keeps 22 router
       violations, on M6 beside the VSS via stacks over IFFT banks 0 and 1,
       none of them across an abutment
   * - 17
     - Two statements of the plan could not be built. A single column of
       four spreading banks is 4 * 84 = 336 um tall, against a core height
       of 201.42 um, and the plan still gave a core of 256 to 275 um for
       4,500 to 8,000 um2 of cells.
     - moderate
     - The single column is struck. The outline is frozen with the RTL at a
       core of 302.13 x 201.42 um and a die of 306.45 x 205.74 um, held in
       the settings (specification, section Floorplan, and physical
       chapter, section Floorplan).
     - tools/check_floorplan.py in CI (frozen outline, spreading block and
       clearance to the IFFT row) and the die area goal of the
       specification's limits, 62,900 to 63,100 um2, which signoff's goals
       check passed on the ninth pass (3 of 3)
   * - 18
     - A fully balanced clock tree was taken to use up the DFE budget of
       289 ps inside the block.
     - no fault
     - None needed. The port budgets count from the port registers' mean
       clock arrival, so the insertion delay does not reduce them. The
       port registers must lie within 5% of the period of that mean, and
       the chip's tree supplies the insertion, which the integration
       chapter is to give at SS and FF from the routed design.
     - signoff clocks on the ninth pass: the port registers lie within 5%
       of the period of the mean (the clock slew item stays open), and the
       integration chapter gives the timing models' insertion at SS and FF
   * - 19
     - With the engine gate split by region, an SRAM clock pin could end up
       behind a regional gate. The output stage reads an IFFT set for the
       whole symbol period, the input stage writes the spreading buffer
       while the engine idles, and the register port loads the twiddle
       store at boot, so a gated macro clock would lose those accesses.
     - serious
     - Every SRAM clock pin stays on an ungated leaf of the core_clk
       register tree, and a macro's ce stops it between accesses (physical
       chapter, section Clocking).
     - tools/check_macro_clocks.py in make own-checks on the final
       netlist, seen to fail on a netlist with one macro clock moved behind
       a gate, and passing on the synthesized netlist and on the fourth
       pass's clock-tree netlist. On the ninth pass's final netlist the
       check passes for all 14 macros and signoff gatesim passes 22 of 22
   * - 20
     - Text of the withdrawn layout was left in the plan: the registers and
       bridge in the north-west, the RE mapper against the west block, and
       one engine gate in the clock section.
     - minor
     - The registers and bridge stand under the register pins between the
       spreading block and the twiddle pair, the RE mapper beside the
       spreading block, and the clock-tree stage clones every gate whose
       registers spread wider than 80 um into one copy for each region
       (physical chapter, sections Floorplan and Clocking).
     - Open. Floorplan and placement of the fifth pass, with the placement
       picture in the Routing run record
   * - 21
     - The floorplan first chosen for the revision turned the north
       spreading pair R180 and MX, with its address pins toward the strip.
       Its read data pins then stood at the north edge. The engine joins the
       read data of spreading bank b with those of IFFT banks b and b + 4,
       whose read pins lie in the lowest 37 um of the south row, so the join
       of spreading bank 3 with IFFT bank 7 spanned up to 454 um, against
       154 um for the path that already limited setup on the routed second
       pass.
     - serious
     - The north pair stands in MY and R0 with its read pins toward the
       strip. The south pair was then first put in MY and R0 as well, level
       with the IFFT read pins, which sent the spreading buses east over the
       IFFT macros (8,169 overflow tracks in the placement's congestion
       estimate, 8,031 over the IFFT row). It stands in R180 and MX, so both
       pairs' read pins face the strip and the buses leave it into the band
       above the row (physical chapter, section Floorplan).
     - tools/check_floorplan.py (macro orientation and spreading block),
       seen to fail on the first floorplan. Open: setup on the ninth
       pass reads -453.1 ps routed before the ECO, with the spreading read
       data into the engine among the worst paths
   * - 22
     - The engine's joins sat inside and beside the IFFT row on the sixth
       pass's placement, pulled down by the IFFT read pins in the lowest
       37 um of the macros: 2,276 of 2,375 horizontal overflow tracks lay
       over the IFFT macros, and 1,544 nets crossed banks 4 and 1 below the
       row top against 1,116 M6 tracks there. The text also claimed that the
       south pair's read buses left into the band, while its read pins lie
       below the strip (y = 49.5 to 86.1 um).
     - serious
     - The text is corrected (physical chapter, section Floorplan). The
       seventh pass turned the IFFT row to R180 and MX, with its read pins
       at the channel mouths. That halved the congestion estimate, but the
       write data pins then lay deep in the channels and setup on
       global-route parasitics fell from -467.7 to -1,015.9 ps before
       repair. The row stands in MY and R0 again. Both orientations route
       globally with zero overflow.
     - tools/check_floorplan.py (macro orientation). Open: the ninth pass,
       on this floorplan, reads -427.1 ps at global route and -453.1 ps
       routed before the ECO
   * - 23
     - With the IFFT row on the south edge, M6 was the only horizontal
       layer for the nets joining one IFFT channel to the next. The supply
       leaves 597 of 1,312 M6 tracks free over IFFT banks 4 and 1, where
       955 nets of the placement cross, so the global route sent the rest
       round the row, and those detours were the worst setup paths of the
       tenth and eleventh passes. The engine's capture registers sat in
       the channels, which pulled the joins down there.
     - serious
     - The IFFT row stands 8.64 um above the south edge on a band without
       rows, open on every layer to the crossing nets, and the engine's
       672 capture registers are held in blocks above the row through
       global placement (physical chapter, sections Band under the IFFT
       row and Capture registers).
     - tools/check_floorplan.py (IFFT row and band under the IFFT row),
       seen to fail on a floorplan with a row added in the band and on
       settings that ask for a band of 17.28 um. The thirteenth pass
       reads -224.6 ps at global route before repair against -427.1 ps
       with zero overflow (Routing run record, section Thirteenth pass).
       Open: the routed and signed-off figures
