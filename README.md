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

![routed and ECO'd design of the tenth pass, release 1.0 (commit fe1ebb8)](runs/tenth_final.png)

The specification is in doc/ (start with doc/specification.rst; the ports and
registers are in doc/interface.rst). Every figure below names the run that
made it, and the records are in runs/.

## Status

Not signed off. Release 1.0 is commit fe1ebb8, released with its misses
listed (runs/release.rst). The figures below come from its release run,
the tenth pass: one `make signoff` in a clean clone on 14 threads, then
`signoff run --release` on the same build, unless a row names another run.
That clone was made at 4f1e525 and fast-forwarded to fe1ebb8 during its
detailed route; the two commits differ only in the ECO script and the
documents, so every stage before the ECO ran from the same inputs, but a
run of fe1ebb8 from its own clean clone has not been made
(runs/release.rst).

The whole sign-off of the tenth pass ends in SIGNOFF FAIL: 22 checks pass,
and routing, drc, lvs, slack, clocks and electrical are open, each with a
row in signoff/pending. The two other failures, parasitics and record, were
bookkeeping (a pending row with nothing left to cover, and figures that
moved) and are mended after the run. Grid, ir, rtl, gatesim, equiv,
crossings, mutants and goals pass.

The ECO stage now repairs setup by sizing and flavour swaps only, so its
estimate holds after routing (-278.8 ps estimated, -341.9 ps extracted,
against -453.1 ps before it), and it routes the whole design again from
guides, which leaves no open net. The whole reroute, however, ends with
1,982 router violations, most of them on M6 over the IFFT row at the
supply via stacks, against 22 after the route stage. They show in
sign-off as the shorts of routing and lvs (one joins VDD and VSS) and as
the M5 and M6 markers of drc at the same via stacks. Setup is limited by the spreading banks' read data into the
engine's capture registers. Causes and next steps are in runs/route.rst.

The floorplan is frozen at a core of 302.13 x 201.42 um (die 306.45 x
205.74 um, 63,049 um2). The spreading banks stand as two facing pairs at
the west edge with their read data pins toward the strip between them, and
the IFFT row stands along the south edge with its pins at the channel
mouths (doc/physical.rst). The clock-tree stage clones any gate whose
registers spread wider than 80 um into one copy per region, moves every
gate to the middle of its registers, and balances the branches against the
port registers. The scan chains follow one clock branch at a time.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput (busy cycles per symbol period) | at most 39,456 | 32,142 (bench FIGURE symbol_cycles) | signoff bench, tenth pass |
| Strobe to first sample | at most 8 cycles | 3 cycles on every symbol | bench, every run |
| Testbench | every run BENCH PASS | 15 of 15 items on RTL, 22 of 22 on the final netlist | signoff bench and gatesim, tenth pass |
| Coverage | 90% of lines and branches | 99.3% of lines, 99.1% of branches | signoff coverage, tenth pass |
| Mutants | 85%, 70% in control | 90% (27 of 30), 75% in control (15 of 20) | signoff mutants, tenth pass |
| Constraints | clean | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | signoff, tenth pass |
| Outline | 1.5:1, 52%, die 62,900 to 63,100 um2 | 302.13 x 201.42 um core, 1.500, 52.02%; die 63,049 um2 | tools/check_outline.py and signoff goals, tenth pass |
| Equivalence, structure, crossings | proved; clean; every crossing listed | 6 of 6, 6 of 6, 7 of 7 | signoff, tenth pass |
| RTL against netlist | every register proved | 7 of 7 on the final netlist | signoff rtl, tenth pass |
| Cells | planned 100,000, synthesis at most 1.5 times | size 2 of 2; 101,607 synthesized, 105,568 after the ECO without taps and fill | signoff and finish stage, tenth pass |
| Strap share | M6 at most 20%, M7 at most 30% | 17.52%, 28.12% | tools/check_straps.py, tenth pass |
| Stack | nothing on M8, M9, V7, V8 | 0 shapes on each | tools/check_stack.py, tenth pass |
| Global route | no overflow | 0 tracks after 19 extra iterations | runs/route.rst, tenth pass |
| Setup at SS, 904 ps | met | -388.8 ps in func mode (543 endpoints, -54.7 ns); -453.1 ps routed before the ECO, -341.9 ps after it in the flow's extraction | signoff slack and ECO and finish stages, tenth pass |
| Hold at FF | met | -8.1 ps (3 endpoints); -80.3 ps before the ECO | signoff slack and ECO stage, tenth pass |
| Slew, capacitance | Liberty's and the SDC's limits | 1,354 pins over the slew limit and 137 over their capacitance limit at SS | signoff electrical, tenth pass |
| Clock tree | port registers within 45.2 ps of the mean, clock slew at most 60 ps at TT | port registers pass; 27 of 15,266 clock pins over 60 ps, worst 98.5 ps | signoff clocks, tenth pass |
| Clock insertion | 420 ps at SS, derived in doc/physical.rst | 294.0 to 450.6 ps at SS, 179.4 to 304.7 ps at FF (timing models); 550.7 ps to the latest register at SS, with a skew figure of 256.3 ps that counts the clock gates' inputs | make handoff and tools/check_clock.py, tenth pass |
| Routing | clean | 22 router violations before the ECO, 1,982 after it; no open net, 553 shorts | runs/route.rst and signoff routing, tenth pass |
| Power grid | every supply pin tied | 7 of 7 | signoff grid, tenth pass |
| DRC, LVS | clean | DRC 3 of 13: V1.S.3 110, M6.S.1 88, M6.S.2 14 and 7 more rules; LVS 6 of 7: 96 shorts, one between VDD and VSS, no open | signoff, tenth pass |
| IR drop | 3% at TT | VDD 2.74% (19.2 mV), VSS 2.66% (18.6 mV) | signoff ir, tenth pass |
| Hand-off views | every view, agreeing | 17 of 17 items of tools/check_views.py | make handoff, tenth pass |
| Scan shift | every chain | 9 of 9 chains shift through (1,896, 1,897 and 83 flops) | tools/scan_sim.py, tenth pass |
| Power | no limit; an estimate on the typical-only SRAM views | 134.6 mW at TT on the workload run | signoff power, tenth pass |

Closed: the specification, the bit-exact reference model, the full RTL (all
14 macros), the self-checking testbench with coverage and mutants, the
technology set-up, the constraints by mode, the flow from synthesis to GDS
with its own checks, the hand-off views with their agreement check
(`make handoff`, doc/integration.rst), the CI flow through global
placement, and the power grid and drop. The review of the floorplan and
clock-gating revision is answered in doc/design_review.rst.

Open:
- Routing after the ECO. The whole reroute leaves 1,982 router violations,
  1,430 of them on M6 over the IFFT row, where the supply via stacks' pads
  on M5 and M6 and the read data crossing the row leave few tracks; the
  ECO's buffers and larger cells are the likely reason that the router no
  longer solves it there (runs/route.rst). They appear as signoff's
  shorts, the LVS shorts (one between VDD and VSS) and the drc markers.
- Timing. Setup misses by 388.8 ps at SS; the worst paths are the
  spreading banks' read data into the engine's capture registers, about
  150 um of wire after the macros' clock-to-output with the SRAM clock
  about 90 ps late. Registering the read data beside the macros (review
  finding 10) is the next step. Hold misses by 8.1 ps on 3 endpoints.
- Slew and capacitance on long nets (1,354 and 137 pins at SS), and clock
  slew at TT on 27 pins.
- tools/check_clock.py: skew and insertion, counting the clock gates'
  inputs (row clock_tree).
- signoff's routing rules item stops on the seven-metal technology
  (DRT-0233, V9 without vias), again on the tenth pass. The flow routes on
  a run-time copy without V9 and Pad, and its own marker report stands in.
  It is a tool row in signoff/pending.
- Release 1.0 came from a clone fast-forwarded before its ECO stage; a run
  of fe1ebb8 from its own clean clone is still to be made.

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
the hand-off views. One pass from a clean checkout to the GDS
takes about three and a half hours on 14 threads (ninth pass), or four
with the ECO's whole reroute (tenth pass), and the whole sign-off about
three quarters of an hour on 8 jobs (tenth pass).
