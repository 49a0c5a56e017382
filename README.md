# ultx

ultx is the uplink SC-FDMA transmit assembler of one LTE/NR carrier. It takes
16-bit I/Q QAM symbols from the modulation mapper, spreads each data symbol
with a DFT of the allocation's length (12 to 3240 points), places the spread
samples and the DMRS/SRS reference sequences on a 4096-point grid, runs the
IFFT, inserts the cyclic prefix, rotates the phase and streams 122.88 Msps to
the TX front end. One memory-based mixed-radix engine with two twiddle
multipliers serves both transforms. The block runs at 1105.92 MHz (904 ps) and
is implemented flat on the seven-metal ASAP7 stack (M1 to M7) with 14 SRAM
macros.

![routed design of the fifteenth pass (commit d188c37)](runs/fifteenth_final.png)

The specification is in doc/ (start with doc/specification.rst; the ports and
registers are in doc/interface.rst). Every figure below names the run that
made it, and the records are in runs/.

## Status

Not signed off. The newest whole run is the fifteenth pass: one `make
signoff` of commit d188c37 in the working checkout, on the flow's pinned 14
threads and 8 sign-off jobs. It rebuilt the ECO and the stages after it on
the thirteenth pass's route stage (commit cc088b7, built from an empty
build folder), whose inputs have not changed since. It ends in SIGNOFF
FAIL, with 23 checks passed, every other miss on the pending list, and
the record failing on hold alone (runs/signoff.rst, section Whole run on
the fifteenth pass). With the record renewed on the same build, a whole
`signoff run` ends in SIGNOFF OPEN: 24 checks pass, and routing (its tool
row), ir, drc, slack, clocks and electrical are open on their pending
rows.
Release 1.1 (582a65b, SIGNOFF OPEN, runs/release.rst) and release 1.0
(fe1ebb8) stand before it.

The figures below come from the fifteenth pass unless a row names another
run. Since the thirteenth pass the ECO takes the clock-tree stage's hold
buffers off paths that miss setup where the extracted hold slack allows,
and keeps the clock nets' wires when it routes the design again. A last
round swaps flavours for setup and repairs hold, and a marker round routes
again every net on the last round's markers (doc/physical.rst, section
Flow; runs/route.rst, sections Fourteenth pass and Fifteenth pass).
Against the thirteenth pass:

- setup at SS reads -114.5 ps against -130.5 ps, with 36 endpoints and
  -0.90 ns in all against 456 and -11.7 ns;
- hold at FF reads -15.8 ps on 2 endpoints against -45.8 ps on 188, and
  hold at TT and SS is met;
- the route ends with no violation, and signoff finds no short and a
  clean LVS again;
- slew misses at SS fall from 671 to 545 pins, and clock slew at TT from
  21 to 15 pins;
- the VDD drop reads 3.04% against 3.39%.

The floorplan is frozen at a core of 302.13 x 201.42 um (die 306.45 x
205.74 um, 63,049 um2). The spreading banks stand as two facing pairs at
the west edge with their read data pins toward the strip between them, and
the IFFT row stands 8.64 um above the south edge, on a band without cells
that is open on every layer to the nets crossing the row, with its pins at
the channel mouths. The engine's capture registers are held in blocks above
the row through global placement (doc/physical.rst). The clock-tree stage clones any gate whose
registers spread wider than 80 um into one copy per region, moves every
gate to the middle of its registers, and balances the branches against the
port registers. The scan chains follow one clock branch at a time.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput (busy cycles per symbol period) | at most 39,456 | 32,142 (bench FIGURE symbol_cycles) | signoff bench, fifteenth pass |
| Strobe to first sample | at most 8 cycles | 3 cycles on every symbol | bench, every run |
| Testbench | every run BENCH PASS | 15 of 15 items on RTL, 22 of 22 on the final netlist | signoff bench and gatesim, fifteenth pass |
| Coverage | 90% of lines and branches | 99.3% of lines, 99.1% of branches | signoff coverage, fifteenth pass |
| Mutants | 85%, 70% in control | 90% (27 of 30), 75% in control (15 of 20) | signoff mutants, fifteenth pass |
| Constraints | clean | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | signoff, fifteenth pass |
| Outline | 1.5:1, 52%, die 62,900 to 63,100 um2 | 302.13 x 201.42 um core, 1.500, 52.02%; die 63,049 um2 | tools/check_outline.py and signoff goals, fifteenth pass |
| Equivalence, structure, crossings | proved; clean; every crossing listed | 6 of 6, 6 of 6, 7 of 7 | signoff, fifteenth pass |
| RTL against netlist | every register proved | 7 of 7 on the final netlist | signoff rtl, fifteenth pass |
| Cells | planned 100,000, synthesis at most 1.5 times | size 2 of 2; 101,607 synthesized, 105,830 at the end without taps and fill | signoff and finish stage, fifteenth pass |
| Strap share | M6 at most 20%, M7 at most 30% | 17.43%, 28.12% | tools/check_straps.py, fifteenth pass |
| Stack | nothing on M8, M9, V7, V8 | 0 shapes on each | tools/check_stack.py, fifteenth pass |
| Global route | no overflow | 0 tracks in the route stage (11 extra iterations, thirteenth pass) and in the ECO's global route | runs/route.rst |
| Setup at SS, 904 ps | met | -114.5 ps in func mode (36 endpoints, -0.90 ns), -9.1 ps at TT (1 endpoint); -261.1 ps routed before the ECO | signoff slack, fifteenth pass |
| Hold at FF | met | -15.8 ps (2 endpoints); met at TT and SS; -51.5 ps before the ECO | signoff slack, fifteenth pass |
| Slew, capacitance | Liberty's and the SDC's limits | 545 pins over the slew limit at SS, 339 at TT, 333 at FF; no capacitance miss | signoff electrical, fifteenth pass |
| Clock tree | port registers within 45.2 ps of the mean, clock slew at most 60 ps at TT | one port register 46.4 ps from the mean at SS (u_out.dfe_valid), within it at TT and FF; 15 of 15,266 clock pins over 60 ps, worst 67.8 ps | signoff clocks, fifteenth pass |
| Clock insertion | 420 ps at SS, derived in doc/physical.rst | 294.0 to 450.6 ps at SS, 179.4 to 304.7 ps at FF (timing models, tenth pass); 593.1 ps to the latest register at SS, with a skew figure of 274.2 ps that counts the clock gates' inputs (fifteenth pass) | make handoff and tools/check_clock.py |
| Routing | clean | no router violation at the end; no open net, no short; the rules item stops in the tool (DRT-0233) | runs/route.rst and signoff routing, fifteenth pass |
| Power grid | every supply pin tied | 7 of 7 | signoff grid, fifteenth pass |
| DRC, LVS | clean | DRC 3 of 6: V1.S.3 175, M6.AUX.3 10, M6.S.1 4; LVS 7 of 7, no short, no open | signoff, fifteenth pass |
| IR drop | 3% at TT | VDD 3.04% (21.3 mV), VSS 2.44% (17.1 mV) | signoff ir, fifteenth pass |
| Hand-off views | every view, agreeing | 17 of 17 items of tools/check_views.py | make handoff, release 1.1 |
| Scan shift | every chain | 9 of 9 chains shift through (1,896, 1,897 and 83 flops) | tools/scan_sim.py, fifteenth pass |
| Power | no limit; an estimate on the typical-only SRAM views | 134.8 mW at TT on the workload run | signoff power, fifteenth pass |

Closed: the specification, the bit-exact reference model, the full RTL (all
14 macros), the self-checking testbench with coverage and mutants, the
technology set-up, the constraints by mode, the flow from synthesis to GDS
with its own checks, the hand-off views with their agreement check
(`make handoff`, doc/integration.rst), the CI flow through global
placement, LVS, and the power grid. The review of the floorplan and
clock-gating revision is answered in doc/design_review.rst.

Open:
- Timing. Setup misses by 114.5 ps at SS on 36 endpoints, nearly all on
  the read data of spreading banks 2 and 3 into the engine's bank_word
  registers, which the placement holds above the IFFT row 100 to 150 um
  away, with the macros clocked about 80 ps after those registers.
  Registering the read data beside the macros (review finding 10) or
  holding bank_word nearer the spreading block needs a new placement.
  Hold misses by 15.8 ps at FF on 2 endpoints.
- Slew at SS on 545 pins (the remap stage's write data among the worst),
  clock slew at TT on 15 pins, and one core_clk port register 1.2 ps over
  its spread at SS.
- The VDD drop: 3.04% at the west end of a row's M1 rail beside twiddle
  bank 0, 4.6 um from the rail's first stack, under a BUFx12 of the clock
  tree (doc/physical.rst, section Rail ends beside macros). The remedy
  needs a new floorplan.
- DRC: V1.S.3, M6.AUX.3 and M6.S.1 markers in the deck's sampled windows.
- tools/check_clock.py: skew and insertion, counting the clock gates'
  inputs (row clock_tree).
- signoff's routing rules item stops on the seven-metal technology
  (DRT-0233, V9 without vias), again on the fifteenth pass. The flow
  routes on a run-time copy without V9 and Pad, and its own marker report
  stands in. It is a tool row in signoff/pending.
- flow/scripts/eco2.tcl repeats the ECO's record of each cell's place and
  footprint (about fifteen lines of eco.tcl).
- `make handoff` has not run on the fifteenth pass; the hand-off views
  of release 1.1 stand.

## Test command

    bash .ci/run

installs the Python packages that the model imports and runs `make ci`:
the model and own-check tests (`pytest tests`), the unit tests of the RTL,
`signoff run signoff/ultx.toml --only lock,design,bench,coverage,mutants`, the flow through
global placement with its constraint, macro and supply checks
(`make flow-ci`), `signoff run --early` on the placed database and the
floorplan and scan check (`make check-floorplan`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS counts as signed off. It also needs Yosys
(with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3 with numpy
and pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/ultx_pkg.sv is generated by tools/gen_pkg.py |
| model/ | bit-exact reference model; `python3 -m model.vectors tests/cases` writes the vectors |
| tb/ | top-level testbench |
| tests/ | model tests, own-check tests, unit tests of the RTL, generated vectors |
| flow/ | synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO, finishing and GDS scripts, SDC by mode |
| tools/ | technology set-up and the project's own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification (reStructuredText) |
| runs/ | run records and layout pictures |

`make place`, `make cts` and `make grt` build the flow stage by stage into
build/flow, and `make flow` runs it on to the GDS. `make signoff` rebuilds
everything from a clean checkout to GDS, runs the whole `signoff run` and
then the project's own checks (`make own-checks`). `make handoff` writes
the hand-off views. One pass from a clean checkout to the GDS takes about
three hours on 14 threads: two hours and twenty minutes to the ECO's
database (thirteenth pass), then the ECO, the last round and the marker
round (about 1 h 45 min together on the fourteenth and fifteenth passes).
The whole sign-off takes about forty minutes on 8 jobs.
