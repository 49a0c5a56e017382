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

![routed and ECO'd design of the eleventh pass (ECO of commit bfa00bd), which release 1.1 repeats](runs/eleventh_final.png)

The specification is in doc/ (start with doc/specification.rst; the ports and
registers are in doc/interface.rst). Every figure below names the run that
made it, and the records are in runs/.

## Status

Not signed off. Release 1.1 is commit 582a65b, released with its misses
listed: one `make signoff` from its own clean clone, on the flow's pinned
14 threads and 8 sign-off jobs, ends in SIGNOFF OPEN (runs/release.rst).
Release 1.0 (fe1ebb8, the tenth pass) stands before it.

The figures below come from release 1.1's run unless a row names another
run. That run repeats the eleventh pass figure for figure: the eleventh
pass was the ECO of commit bfa00bd on the tenth pass's routed database,
and 582a65b changes no input of the stages before the ECO, no input of
the ECO since bfa00bd, and in the finish stage only the vias' resistance
(runs/route.rst, section Eleventh pass).

The whole sign-off of release 1.1 ends in SIGNOFF OPEN: 24 checks pass,
and routing, drc, lvs, slack, clocks and electrical are open, each with a
row in signoff/pending. Grid, ir, rtl, gatesim, equiv, crossings, mutants,
power, goals and record pass.

The eleventh pass mends two causes in the ECO stage. Its repeaters were
timed without wire, so repair_design had made 149 of them HB1xp67 delay
cells, which drove up to 46.7 fF at 897.7 ps of slew on the worst path and
behind all 137 capacitance misses; the stage now repairs slew, capacitance
and hold with a placement estimate for new nets and keeps the HB cells for
hold. Its reroute took the changed nets' guides from an incremental route
without the layer adjustments, which put a quarter more M6 over the IFFT
row; the stage now routes the whole design from a global route of its own.
The detailed route after the ECO ends with 82 violations instead of 1,982,
signoff's shorts fall from 553 to 8 and the LVS shorts from 96 to 8 (none
on a supply), the drc rules with markers from 10 to 4, and the capacitance
misses from 137 to 1. Setup at SS reads -363.4 ps against -388.8 ps, and
hold got worse (-27.4 ps on 41 endpoints against -8.1 ps on 3).

The flow's finish stage read setup 144.5 ps better than signoff (-218.9
ps), because its extraction gave the vias no resistance; with the kit's
via resistances, as signoff sets them, the same database reads signoff's
-363.4 ps. The ECO's own extraction already had them. Commit fa86fab sets
them in the finish stage's extraction too; that stage, run by itself at
a325544 on the eleventh pass's ECO database, now reads -363.4 ps (-37,971.4
ps in all) and -27.4 ps of hold, as signoff does.

What limits setup and slew now is wire across the IFFT row: nets whose
pins lie about 90 um apart in the channels on either side of a macro run
about 400 um. The global route itself sends them round the row. Over the
macros M6 is the only horizontal layer, and the supply's stacks and
bridges leave 597 of its 1,312 tracks free over IFFT banks 4 and 1, where
955 nets of the placement must cross (runs/route.rst, section Twelfth
pass). The grid cannot give tracks back: without its M6 bridges a global
route probe gains 147 ps, but the drop reaches 5.91% on VDD, and with half
the stacks 3.40%. A placement trial that kept the channels sparse moved
the crossings west, with 2 tracks of overflow and 8.7% more wire, and is
not taken. What is left is the demand side: the structure of the read
multiplexers and of the engine's gather, or rows under the IFFT row.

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
| Throughput (busy cycles per symbol period) | at most 39,456 | 32,142 (bench FIGURE symbol_cycles) | signoff bench, release 1.1 |
| Strobe to first sample | at most 8 cycles | 3 cycles on every symbol | bench, every run |
| Testbench | every run BENCH PASS | 15 of 15 items on RTL, 22 of 22 on the final netlist | signoff bench and gatesim, release 1.1 |
| Coverage | 90% of lines and branches | 99.3% of lines, 99.1% of branches | signoff coverage, release 1.1 |
| Mutants | 85%, 70% in control | 90% (27 of 30), 75% in control (15 of 20) | signoff mutants, release 1.1 |
| Constraints | clean | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | signoff, release 1.1 |
| Outline | 1.5:1, 52%, die 62,900 to 63,100 um2 | 302.13 x 201.42 um core, 1.500, 52.02%; die 63,049 um2 | tools/check_outline.py and signoff goals, release 1.1 |
| Equivalence, structure, crossings | proved; clean; every crossing listed | 6 of 6, 6 of 6, 7 of 7 | signoff, release 1.1 |
| RTL against netlist | every register proved | 7 of 7 on the final netlist | signoff rtl, release 1.1 |
| Cells | planned 100,000, synthesis at most 1.5 times | size 2 of 2; 101,607 synthesized, 105,546 after the ECO without taps and fill | signoff and finish stage, release 1.1 |
| Strap share | M6 at most 20%, M7 at most 30% | 17.52%, 28.12% | tools/check_straps.py, release 1.1 |
| Stack | nothing on M8, M9, V7, V8 | 0 shapes on each | tools/check_stack.py, release 1.1 |
| Global route | no overflow | 0 tracks in the route stage (19 extra iterations, tenth pass) and in the ECO's global route of the whole design (release 1.1) | runs/route.rst |
| Setup at SS, 904 ps | met | -363.4 ps in func mode (511 endpoints, -38.0 ns); -453.1 ps routed before the ECO, -363.4 ps after it in the finish stage's extraction | signoff slack and ECO and finish stages, release 1.1 |
| Hold at FF | met | -27.4 ps (41 endpoints); -80.3 ps before the ECO, -27.4 ps after it in the finish stage's extraction | signoff slack and ECO and finish stages, release 1.1 |
| Slew, capacitance | Liberty's and the SDC's limits | 1,225 pins over the slew limit and 1 over its capacitance limit at SS | signoff electrical, release 1.1 |
| Clock tree | port registers within 45.2 ps of the mean, clock slew at most 60 ps at TT | port registers pass (31.0 ps at SS); 33 of 15,266 clock pins over 60 ps, worst 125.3 ps | signoff clocks, release 1.1 |
| Clock insertion | 420 ps at SS, derived in doc/physical.rst | 294.0 to 450.6 ps at SS, 179.4 to 304.7 ps at FF (timing models, tenth pass); 542.8 ps to the latest register at SS, with a skew figure of 262.5 ps that counts the clock gates' inputs (release 1.1) | make handoff and tools/check_clock.py |
| Routing | clean | 22 router violations before the ECO, 82 after it; no open net, 8 shorts | runs/route.rst and signoff routing, release 1.1 |
| Power grid | every supply pin tied | 7 of 7 | signoff grid, release 1.1 |
| DRC, LVS | clean | DRC 3 of 7: V1.S.3 126, M6.S.1 16, M6.AUX.3 6, V5.S.1-2-3 1; LVS 6 of 7: 8 shorts between signal nets, no open | signoff, release 1.1 |
| IR drop | 3% at TT | VDD 2.67% (18.7 mV), VSS 2.77% (19.4 mV) | signoff ir, release 1.1 |
| Hand-off views | every view, agreeing | 17 of 17 items of tools/check_views.py | make handoff, release 1.1 |
| Scan shift | every chain | 9 of 9 chains shift through (1,896, 1,897 and 83 flops) | tools/scan_sim.py, tenth pass |
| Power | no limit; an estimate on the typical-only SRAM views | 134.9 mW at TT on the workload run | signoff power, release 1.1 |

Closed: the specification, the bit-exact reference model, the full RTL (all
14 macros), the self-checking testbench with coverage and mutants, the
technology set-up, the constraints by mode, the flow from synthesis to GDS
with its own checks, the hand-off views with their agreement check
(`make handoff`, doc/integration.rst), the CI flow through global
placement, and the power grid and drop. The review of the floorplan and
clock-gating revision is answered in doc/design_review.rst.

Open:
- Routing after the ECO. Its detailed route leaves 82 violations, 70 on
  M6 and 81 over the IFFT row at the supply via stacks near x = 169 to
  172 um; 8 of them are the shorts of signoff routing and lvs, and the M6
  markers of drc lie there too (runs/route.rst).
- Timing. Setup misses by 363.4 ps at SS. The worst paths run through
  nets that the global route itself sends round the IFFT row: the supply
  leaves 597 of 1,312 M6 tracks free over IFFT banks 4 and 1, 955 nets of
  the placement must cross there, most of them SRAM read data, and the
  engine's capture registers and the output stage's sample registers all
  stand in the channels instead of at their mouths (runs/route.rst,
  section Twelfth pass). The grid has no M6 to give back within the drop
  limit, and neither sparse channels nor per-channel joins kept in the
  netlist cut the crossings. At the first global route, before repair
  (runs/route.rst, section Twelfth pass), holding the capture registers
  above the row gains 84 ps (-343.0 ps) and a band without rows under the
  row 27 ps (-399.8 ps, 65% less total negative slack); neither is
  routed yet, and registering the read data beside the macros (review
  finding 10) comes after them. Hold misses by 27.4 ps on 41
  endpoints at FF; the ECO's whole reroute moves the clock wires by 0.5%
  only, so what moves hold is not yet traced.
- Slew on the same detoured nets (1,225 pins at SS), and clock slew at TT
  on 33 pins.
- tools/check_clock.py: skew and insertion, counting the clock gates'
  inputs (row clock_tree).
- signoff's routing rules item stops on the seven-metal technology
  (DRT-0233, V9 without vias), again on the eleventh pass. The flow routes
  on a run-time copy without V9 and Pad, and its own marker report stands
  in. It is a tool row in signoff/pending.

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
takes about three and a half hours on 14 threads (ninth pass) before the
ECO; the ECO with its global and detailed route of the whole design takes
about 66 minutes (eleventh pass), and the whole sign-off about three
quarters of an hour on 8 jobs (eleventh pass).
