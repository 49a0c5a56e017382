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

![routed design of the sixteenth pass (commit a50578d)](runs/sixteenth_final.png)

The specification is in doc/ (start with doc/specification.rst; the ports and
registers are in doc/interface.rst). Every figure below names the run that
made it, and the records are in runs/.

## Status

Not signed off. The newest whole run is the sixteenth pass: one `make
signoff` of commit a50578d in a clean clone, from an empty build folder,
on the flow's pinned 14 threads and 8 sign-off jobs (runs/route.rst and
runs/signoff.rst, sections on the sixteenth pass). It ends in SIGNOFF
FAIL with 22 checks passed: ir and clocks now pass and failed only
because their pending rows no longer hold anything, and the record
differs from the fifteenth pass's; routing (its tool row), drc, slack
and electrical are open on their pending rows. The pending list and the
record now follow the sixteenth pass; a whole `signoff run` with them
has not run yet.
Release 1.1 (582a65b, SIGNOFF OPEN, runs/release.rst) and release 1.0
(fe1ebb8) stand before it.

The figures below come from the sixteenth pass unless a row names another
run. The first global route and the ECO's weigh layers by resistance;
the ECO gives M6 more adjustment and routes the clock nets again. Against
the fifteenth pass (commit d188c37, the ECO and later stages rebuilt on
the thirteenth pass's route stage):

- hold is met at every corner (FF -15.8 ps before), the VDD drop reads
  2.995% against 3.04%, and the clock slew and port spread pass;
- the route again ends with no violation, no short and a clean LVS;
- setup reads -214.3 ps at SS on 343 endpoints against -114.5 ps on 36,
  and slew misses at SS 650 against 545. The route stage's wires read
  -80.0 ps (-261.1 ps before), the ECO's repair met setup on them, and
  its reroute of the whole design lost it (-317.0 ps): it lays the IFFT
  write decode and the spreading banks' read data on M2 and M3 with
  detours where the route stage had them on M6 and M7.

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
| Throughput (busy cycles per symbol period) | at most 39,456 | 32,142 (bench FIGURE symbol_cycles) | signoff bench, sixteenth pass |
| Strobe to first sample | at most 8 cycles | 3 cycles on every symbol | bench, every run |
| Testbench | every run BENCH PASS | 15 of 15 items on RTL, 22 of 22 on the final netlist | signoff bench and gatesim, sixteenth pass |
| Coverage | 90% of lines and branches | 99.3% of lines, 99.1% of branches | signoff coverage, sixteenth pass |
| Mutants | 85%, 70% in control | 90% (27 of 30), 75% in control (15 of 20) | signoff mutants, sixteenth pass |
| Constraints | clean | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | signoff, sixteenth pass |
| Outline | 1.5:1, 52%, die 62,900 to 63,100 um2 | 302.13 x 201.42 um core, 1.500, 52.02%; die 63,049 um2 | tools/check_outline.py and signoff goals, sixteenth pass |
| Equivalence, structure, crossings | proved; clean; every crossing listed | 6 of 6, 6 of 6, 7 of 7 | signoff, sixteenth pass |
| RTL against netlist | every register proved | 7 of 7 on the final netlist | signoff rtl, sixteenth pass |
| Cells | planned 100,000, synthesis at most 1.5 times | size 2 of 2; 101,607 synthesized, 105,616 at the end without taps and fill | signoff and finish stage, sixteenth pass |
| Strap share | M6 at most 20%, M7 at most 30% | 17.43%, 28.12% | tools/check_straps.py, sixteenth pass |
| Stack | nothing on M8, M9, V7, V8 | 0 shapes on each | tools/check_stack.py, sixteenth pass |
| Global route | no overflow | 0 tracks in the route stage (12 extra iterations) and in the ECO's global route, sixteenth pass | runs/route.rst |
| Setup at SS, 904 ps | met | -214.3 ps in func mode (343 endpoints, -13.9 ns), -85.9 ps at TT (17), -15.0 ps at FF (2); -80.0 ps routed before the ECO; fifteenth pass -114.5 ps | signoff slack, sixteenth pass |
| Hold at FF | met | met at every corner (+3.4 ps at FF); -28.9 ps before the ECO | signoff slack and finish stage, sixteenth pass |
| Slew, capacitance | Liberty's and the SDC's limits | 650 pins over the slew limit at SS, 391 at TT, 384 at FF; no capacitance miss | signoff electrical, sixteenth pass |
| Clock tree | port registers within 45.2 ps of the mean, clock slew at most 60 ps at TT | met (17 of 17 items) | signoff clocks, sixteenth pass |
| Clock insertion | 420 ps at SS, derived in doc/physical.rst | 294.0 to 450.6 ps at SS, 179.4 to 304.7 ps at FF (timing models, tenth pass); 516.7 ps to the latest register at SS, with a skew figure of 257.0 ps that counts the clock gates' inputs (sixteenth pass) | make handoff and tools/check_clock.py |
| Routing | clean | no router violation at the end; no open net, no short; the rules item stops in the tool (DRT-0233) | runs/route.rst and signoff routing, sixteenth pass |
| Power grid | every supply pin tied | 7 of 7 | signoff grid, sixteenth pass |
| DRC, LVS | clean | DRC 3 of 6: V1.S.3 162, M6.AUX.3 10, M6.S.1 4; LVS 7 of 7, no short, no open | signoff, sixteenth pass |
| IR drop | 3% at TT | VDD 2.995% (21.0 mV), VSS 2.44% (17.1 mV) | signoff ir, sixteenth pass |
| Hand-off views | every view, agreeing | 17 of 17 items of tools/check_views.py | make handoff, release 1.1 |
| Scan shift | every chain | 9 of 9 chains shift through (1,896, 1,897 and 83 flops) | tools/scan_sim.py, sixteenth pass |
| Power | no limit; an estimate on the typical-only SRAM views | 134.9 mW at TT on the workload run | signoff power, sixteenth pass |

Closed: the specification, the bit-exact reference model, the full RTL (all
14 macros), the self-checking testbench with coverage and mutants, the
technology set-up, the constraints by mode, the flow from synthesis to GDS
with its own checks, the hand-off views with their agreement check
(`make handoff`, doc/integration.rst), the CI flow through global
placement, LVS, and the power grid. The review of the floorplan and
clock-gating revision is answered in doc/design_review.rst.

Open:
- Timing. Setup misses by 214.3 ps at SS on 343 endpoints, the worst on
  the read data of spreading banks 2 and 3 into the engine's bank_word
  registers. The ECO's repair met setup on the route stage's wires, and
  its reroute of the whole design lost it (runs/route.rst, section
  Sixteenth pass); an ECO that keeps the untouched wires read -196.4 ps
  with 671 router violations in a single probe. The fifteenth pass's
  -114.5 ps is the best figure so far. Registering the read data beside
  the macros (review finding 10) remains open.
- Slew at SS on 650 pins (the remap stage's write data among the worst).
- The VDD drop passes at 2.995% with 0.005 points to spare, at the rail
  end beside twiddle bank 0 (doc/physical.rst, section Rail ends beside
  macros).
- DRC: V1.S.3, M6.AUX.3 and M6.S.1 markers in the deck's sampled windows.
- tools/check_clock.py: skew and insertion, counting the clock gates'
  inputs (row clock_tree).
- signoff's routing rules item stops on the seven-metal technology
  (DRT-0233, V9 without vias), again on the sixteenth pass. The flow
  routes on a run-time copy without V9 and Pad, and its own marker report
  stands in. It is a tool row in signoff/pending.
- No whole `signoff run` has run with the renewed pending list and
  record; the sixteenth pass's own run read SIGNOFF FAIL before them.
- flow/scripts/eco2.tcl repeats the ECO's record of each cell's place and
  footprint (about fifteen lines of eco.tcl).
- `make handoff` has not run on the fifteenth or sixteenth pass; the
  hand-off views of release 1.1 stand.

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
the hand-off views. One pass from a clean checkout to the GDS took 3 h
49 min on 14 threads on the sixteenth pass: 1 h 3 min to the global
route, 54 min for the route stage, then the ECO, the last round, the
marker round and the finish stage (1 h 52 min together).
The whole sign-off takes about forty minutes on 8 jobs.
