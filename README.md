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

![routed design of the seventeenth pass (commit af7a0c1)](runs/seventeenth_final.png)

The specification is in doc/ (start with doc/specification.rst; the ports and
registers are in doc/interface.rst). Every figure below names the run that
made it, and the records are in runs/.

## Status

Not signed off. The newest whole run is the seventeenth pass: one `make
signoff` of commit af7a0c1 in a clean clone, from an empty build folder,
on the flow's pinned 14 threads and 8 sign-off jobs (runs/route.rst and
runs/signoff.rst, sections on the seventeenth pass). It is the first
layout of the repaired RTL: ultx_pe at TWIDDLE_MULTS 3 and 4, SYM_INDEX
after a missed period and the continuous frequency term in ultx_out, the
register bridge's repeat of an access undone by a core reset, and the
shift-mode constraints, which now time every register behind a clock
gate. The run ends in SIGNOFF FAIL with 23 checks passed. clocks failed
on one port register 49.3 ps from the mean (no pending row at the time),
and the record on the changed figures; routing (its tool row), drc, slack
and electrical are open on their pending rows. Shift-mode setup is met
at SS and FF, and shift-mode hold misses on the same endpoint as func
mode. The pending list (row ultx:clocks added) and the record (renewed
on the same build) now follow this pass. A whole `signoff run` with them
on the same build (commit 709a8e3) was stopped unfinished after 31
minutes, when 19 checks had passed and clocks, slack, electrical and
routing read open; ir, drc, gatesim, mutants, rtl and record had not
ended. Release 1.1 (582a65b, SIGNOFF OPEN, runs/release.rst) and
release 1.0 (fe1ebb8) stand before it, on the earlier RTL.

Two later runs, the eighteenth and nineteenth passes, redid the stages
from the ECO on a copy of the seventeenth pass's build with an ECO that
keeps the route stage's wires (commits b04e056 and 66c3422). The
nineteenth pass's ECO read -176.7 ps on its own extraction against
-335.4 ps, but both passes ended worse than the seventeenth (-281.2 and
-284.3 ps, the nineteenth with hold -56.9 ps), so the flow is back at
the seventeenth pass's ECO (runs/route.rst, section Eighteenth and
nineteenth passes). The RTL and flow/ on main are those of af7a0c1. The
commits after it change documents, records, probe scripts and the
bench's test=errors, whose invalid symbol now lies past the end of the
grid.

The figures below come from the seventeenth pass unless a row names
another run. The flow's settings are the sixteenth pass's. Against that
pass (commit a50578d, the earlier RTL):

- setup reads -261.0 ps at SS on 274 endpoints against -214.3 ps on 343,
  and hold misses by 19.0 ps at FF on one SRAM write input (met before);
- the route again ends with no violation, no short and a clean LVS, and
  the VDD drop reads 2.87% against 2.995%;
- the ECO's repair nearly met setup on the route stage's wires (-11.4 ps),
  and its reroute of the whole design read -335.4 ps. A probe of that
  global route with M6 adjusted by 0.15 in place of 0.32 read -212.0 ps
  against -342.5 ps, with no overflow (runs/route.rst, section
  Seventeenth pass).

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
| Throughput (busy cycles per symbol period) | at most 39,456 | 32,142 (bench FIGURE symbol_cycles) | signoff bench, seventeenth pass |
| Strobe to first sample | at most 8 cycles | 3 cycles on every symbol | bench, every run |
| Testbench | every run BENCH PASS | 15 of 15 items on RTL, 22 of 22 on the final netlist | signoff bench and gatesim, seventeenth pass; the same with the current bench (7cbb378) in the nineteenth pass's sign-off run |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.9% of branches | signoff coverage, seventeenth pass, and with the current bench in the nineteenth pass's sign-off run |
| Mutants | 85%, 70% in control | 90% (27 of 30), 75% in control (15 of 20); none of the eight survivors changes a port within the specification (doc/verification.rst, Mutants) | signoff mutants, seventeenth pass, and with the current bench in the nineteenth pass's sign-off run |
| Constraints | clean | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3, in both modes, with every register behind a clock gate timed in shift mode | signoff, seventeenth pass |
| Outline | 1.5:1, 52%, die 62,900 to 63,100 um2 | 302.13 x 201.42 um core, 1.500, 52.16%; die 63,049 um2 | tools/check_outline.py and signoff goals, seventeenth pass |
| Equivalence, structure, crossings | proved; clean; every crossing listed | 6 of 6, 6 of 6, 7 of 7 | signoff, seventeenth pass |
| RTL against netlist | every register proved | 7 of 7 on the final netlist | signoff rtl, seventeenth pass |
| Cells | planned 100,000, synthesis at most 1.5 times | size 2 of 2; 102,560 synthesized, 105,442 at the end without taps and fill | signoff and finish stage, seventeenth pass |
| Strap share | M6 at most 20%, M7 at most 30% | 17.43%, 28.12% | tools/check_straps.py, seventeenth pass |
| Stack | nothing on M8, M9, V7, V8 | 0 shapes on each | tools/check_stack.py, seventeenth pass |
| Global route | no overflow | 0 tracks in the route stage and in the ECO's global route | runs/route.rst, seventeenth pass |
| Setup at SS, 904 ps | met | -261.0 ps in func mode (274 endpoints, -18.3 ns), -139.1 ps at TT (41), -73.4 ps at FF (6); met in shift mode; -102.0 ps routed before the ECO; fifteenth pass -114.5 ps on the earlier RTL | signoff slack, seventeenth pass |
| Hold at FF | met | -19.0 ps at FF on one endpoint in func and shift mode (u_pe.extra_re[0][15] into spreading bank 2's wd_in[15]); met at SS and TT | signoff slack, seventeenth pass |
| Slew, capacitance | Liberty's and the SDC's limits | 688 pins over the slew limit at SS, 452 at TT, 482 at FF; no capacitance miss | signoff electrical, seventeenth pass |
| Clock tree | port registers within 45.2 ps of the mean, clock slew at most 60 ps at TT | 15 of 16 items: one core_clk port register 49.3 ps from the mean at SS | signoff clocks, seventeenth pass |
| Clock insertion | 420 ps at SS, derived in doc/physical.rst | 294.0 to 450.6 ps at SS, 179.4 to 304.7 ps at FF (timing models, tenth pass); 525.0 ps to the latest register at SS, with a skew figure of 278.2 ps that counts the clock gates' inputs (seventeenth pass) | make handoff and tools/check_clock.py |
| Routing | clean | no router violation at the end; no open net, no short; the rules item stops in the tool (DRT-0233) | runs/route.rst and signoff routing, seventeenth pass |
| Power grid | every supply pin tied | 7 of 7 | signoff grid, seventeenth pass |
| DRC, LVS | clean | DRC 3 of 6: V1.S.3 123, M6.AUX.3 11, M6.S.1 2; LVS 7 of 7, no short, no open | signoff, seventeenth pass |
| IR drop | 3% at TT | VDD 2.87% (20.1 mV), VSS 2.61% (18.3 mV) | signoff ir, seventeenth pass |
| Hand-off views | every view, agreeing | 17 of 17 items of tools/check_views.py | make handoff, release 1.1 |
| Scan shift | every chain | 9 of 9 chains shift through (1,913, 1,914 and 85 flops) | tools/scan_sim.py, seventeenth pass |
| Power | no limit; an estimate on the typical-only SRAM views | 134.9 mW at TT on the workload run | signoff power, seventeenth pass |

Closed: the specification, the bit-exact reference model, the full RTL (all
14 macros), the self-checking testbench with coverage and mutants, the
technology set-up, the constraints by mode, the flow from synthesis to GDS
with its own checks, the hand-off views with their agreement check
(`make handoff`, doc/integration.rst), the CI flow through global
placement, LVS, and the power grid. The review of the floorplan and
clock-gating revision is answered in doc/design_review.rst.

Open:
- Timing. Setup misses by 261.0 ps at SS on 274 endpoints, the worst on
  the read data of spreading banks 2 and 3 into the engine's bank_word
  registers, and hold by 19.0 ps at FF on one SRAM write input. The
  ECO's repair nearly met setup on the route stage's wires, and its
  reroute of the whole design lost it again (runs/route.rst, sections
  Sixteenth and Seventeenth pass). Its global route leaves M6 and M7
  less used than the route stage's; with M6 adjusted by 0.15 in place
  of 0.32 a probe of that global route read 130 ps better, but the ECO's
  detailed route at 0.15 has not been run. An ECO that keeps the route
  stage's wires gains at its own stage and loses it again in the second
  round, because the spreading banks' read data conflict on the route
  stage's guides and detour on fresh ones (eighteenth and nineteenth
  passes). Registering the read data beside the macros (review finding
  10) remains open.
- Slew at SS on 688 pins (the remap stage's write data among the worst).
- signoff clocks: one core_clk port register (the first flop of scan
  chain 0) 49.3 ps from the mean at SS, against 45.2 ps.
- DRC: V1.S.3, M6.AUX.3 and M6.S.1 markers in the deck's sampled windows.
- tools/check_clock.py: skew and insertion, counting the clock gates'
  inputs (row clock_tree).
- signoff's routing rules item stops on the seven-metal technology
  (DRT-0233, V9 without vias), again on the seventeenth pass. The flow
  routes on a run-time copy without V9 and Pad, and its own marker report
  stands in. It is a tool row in signoff/pending.
- No whole `signoff run` with the renewed pending list and record has
  ended on the seventeenth pass's build; the one started there was
  stopped before ir, drc, gatesim, mutants, rtl and record had ended.
  The same pending list and record gave SIGNOFF FAIL on the nineteenth
  pass's build, with record alone failed on that pass's own setup and
  hold figures (runs/signoff.rst, section Nineteenth pass).
- flow/scripts/eco2.tcl repeats the ECO's record of each cell's place and
  footprint (about fifteen lines of eco.tcl).
- `make handoff` has not run on the fifteenth to seventeenth passes; the
  hand-off views of release 1.1 stand, and they come from the earlier
  RTL and the earlier shift-mode constraints.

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
48 min on 14 threads on the seventeenth pass: 53 min to the global
route, 49 min for the route stage, then the ECO, the last round, the
marker round, the finish stage and the GDS (2 h 7 min together).
The whole sign-off takes about forty minutes on 8 jobs.
