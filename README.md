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

![routed design of the second pass, RTL of commit fdba145](runs/route.png)

The specification is in doc/ (start with doc/specification.rst; the ports and
registers are in doc/interface.rst). Every figure below names the run that
made it, and the records are in runs/.

## Status

The figures below come from the runs that each row names: the CI run of
6340b96, the rtl check on the seventh pass's netlist (9760533, RTL of
25c2d47), the sixth pass routed (328b39f, RTL of 810e630) and the second
pass (fdba145). The README and the records are as of commit 8b685f7. The
sixth pass has no routed layout picture yet; its placement picture is in
runs/sixth_place.png.

Not signed off. The last whole `signoff run` was on the routed second pass
(RTL of fdba145): SIGNOFF OPEN, with rtl, routing, ir, drc, lvs, slack,
clocks and electrical open (runs/signoff.rst, runs/signoff.csv). Since then
the power grid, the synthesis, the floorplan, the clock gating and the scan
stitching have changed, and the RTL no longer stores 27 constant register
bits. None of these is yet through a whole sign-off run on a routed
database. signoff/pending lists every open item with its best figure.

The floorplan is frozen at a core of 302.13 x 201.42 um (die 306.45 x
205.74 um, 63,049 um2). The spreading banks stand as two facing pairs at the
west edge with their read data pins toward the strip between them, so that
no spreading bus crosses a macro, and the IFFT row stands along the south
edge (doc/physical.rst). The clock-tree stage clones any gate whose
registers spread wider than 80 um into one copy per region and moves every
gate to the middle of its registers, and the scan chains follow one clock
branch at a time. The sixth pass (floorplan of 328b39f, RTL of 810e630)
reached zero overflow in global route and routes with 47 router violations,
all on M6 and M5 beside the abutment of IFFT banks 4 and 1, where the
grid's M6 bridges cross. The seventh pass (IFFT row turned, floorplan
of 9760533, RTL of 25c2d47) halved the congestion estimate again and reached
zero overflow too, but reads worse setup on global-route parasitics.
runs/route.rst and runs/cts.rst record both.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput (busy cycles per symbol period) | at most 39,456 | 32,142 (bench FIGURE symbol_cycles) | CI run of 6340b96, workload run |
| Strobe to first sample | at most 8 cycles | 3 cycles on every symbol | bench, every run |
| Testbench | every run BENCH PASS | 15 of 15 items | CI run of 6340b96 |
| Coverage | 90% of lines and branches | 99.3% of lines, 99.1% of branches | CI run of 6340b96 |
| Mutants | 85%, 70% in control | 90%, 75% | CI run of 6340b96 |
| Constraints before routing | clean | lock, placement, exceptions, constrained, sdc pass | `signoff run --early`, CI run of 6340b96 |
| Outline | 1.5:1, 52%, die 62,900 to 63,100 um2 | 302.13 x 201.42 um core, 1.500, 52.02%; die 63,049 um2 | tools/check_floorplan.py, CI run of 6340b96 |
| RTL against netlist | every register proved | 7 of 7 items on the seventh pass's global-route netlist (RTL of 25c2d47, cloned gates); 380 of 48,773 points rest on random cycles | `signoff run --only rtl`, runs/signoff.rst |
| Structure, crossings | clean; every crossing listed | 6 of 6, 7 of 7 (same netlist) | runs/signoff.rst |
| Cells | planned 100,000, synthesis at most 1.5 times | 102,045 synthesized (810e630) | CI run of 6340b96 |
| Strap share | M6 at most 20%, M7 at most 30% | 17.9%, 28.1% (routed second pass) | tools/check_straps.py |
| Stack | nothing on M8, M9, V7, V8 | 0 shapes (routed second pass) | tools/check_stack.py |
| SLVT share | at most 25% | 0.2% (sixth pass, placed) | place stage report |
| Hold cells | no limit (review finding 11) | 2,488 (sixth pass) and 2,868 (seventh), against 5,983 on the fourth | runs/cts.rst |
| Setup at SS, 904 ps | met | -331.3 ps routed and extracted on the sixth pass, before any ECO (-467.7 ps at its global route, -940.8 ps at the seventh pass's); -727 ps in signoff on the second pass | runs/route.rst, runs/signoff.rst |
| Hold at FF | met | -49.1 ps routed and extracted on the sixth pass, before any ECO; -211 ps in signoff on the second pass | runs/route.rst, runs/signoff.rst |
| Global route | no overflow | 0 tracks on the sixth and seventh passes, with the layer adjustments of the settings | runs/route.rst |
| Clock tree | port registers within 45.2 ps of the mean, clock slew at most 60 ps at TT | 212 ps, 223 ps on 23 pins (routed second pass) | signoff clocks |
| Clock insertion | 420 ps at SS, derived in doc/physical.rst | 445.9 ps at the port registers (seventh pass, SS, before routing) | runs/cts.rst |
| Routing, DRC, LVS | clean | sixth pass: 47 router violations at the 4\|1 abutment's M6 bridges, signoff not run; second pass: 69 supply-to-signal shorts on M3, V6 spacing 14,059, V1 corner spacing 149, LVS 2 supply shorts | runs/route.rst, runs/signoff.rst |
| IR drop | 3% | 22.9% on VSS on the second pass; 3.5% in an own analysis of the grid of d5abdc8 | runs/signoff.rst, runs/power_grid.rst |
| Gate simulation, equivalence | every bench run; netlist equal to synthesis | 22 of 22; proved (second pass) | runs/signoff.rst |
| Crossings | every crossing listed with its scheme | 7 of 7 (second pass) | runs/signoff.rst |
| Scan shift | every chain | 9 chains intact (final netlist of the second pass) | tools/scan_sim.py |

Closed: the specification, the bit-exact reference model, the full RTL (all
14 macros), the self-checking testbench with coverage and mutants, the
technology set-up, the constraints by mode, the flow from synthesis to GDS
with its own checks, the hand-off views with their agreement check
(`make handoff`, doc/integration.rst), the rtl check on the synthesized
netlist, and the CI flow through global placement. The review of the
floorplan and clock-gating revision is answered in doc/design_review.rst
(items 16 to 21).

Open:
- No routed database has the current floorplan, RTL and grid, so routing,
  DRC, LVS, IR, slack, clocks and electrical have not been judged by
  signoff since the second pass. signoff/pending keeps their second-pass
  figures. The sixth pass routes with 47 violations, all M6 spacing and
  shorts (one on M5) against the grid's bridges at the abutment of IFFT
  banks 4 and 1, and none at the rail stacks. signoff's routing item names
  46 new M1 shorts there, cause not traced. The ECO stage stopped on it
  with RSZ-0089 (no RC settings read), now fixed but not yet rerun.
- Timing before routing: a repair on placement parasitics does not see the
  detours of the global route. The worst paths are the south spreading
  pair's read data into the engine (sixth pass) and the IFFT write data
  behind hold cells (seventh pass), with wires of 1 to 1.6 ns of slew.
  repair_timing inside the incremental route now runs without GRT-0229,
  but on placement parasitics it cannot see them; registering the SRAM read
  data beside the macros is the RTL change that remains if the ECO cannot
  close this class.
- Clock insertion: on the sixth pass the tree builder delayed the ungated
  registers by 15 buffers (376 ps) to match the short-sequence table's
  branch, two gates deep. With the table's gates on the ungated clock
  (25c2d47) the seventh pass reads 445.9 ps at the port registers before
  routing, against the 420 ps derived for the die; nothing routed has this
  tree yet.
- Setup after the tree misses on the scan_out ports in functional mode,
  whose chains end far from the north edge, and on the input stage's write
  data into the north spreading pair behind hold cells (sixth pass).
- IR drop: the grid's own analysis reads 3.5% on VSS at end caps beside the
  macros; signoff ir needs a routed database.
- signoff's routing rules item stops on the seven-metal technology
  (DRT-0233, V9 without vias), again on signoff 1.6d when tried once more
  on the second pass's database; the flow routes on a run-time copy without V9 and Pad, and its
  own marker report stands in. It is a tool row in signoff/pending.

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
the hand-off views.
