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

![routed design of the thirteenth pass (commit cc088b7) after its ECO](runs/thirteenth_final.png)

The specification is in doc/ (start with doc/specification.rst; the ports and
registers are in doc/interface.rst). Every figure below names the run that
made it, and the records are in runs/.

## Status

Not signed off. The newest whole run is the thirteenth pass: one `make
signoff` of commit cc088b7 from an empty build folder, on the flow's pinned
14 threads and 8 sign-off jobs, which ends in SIGNOFF FAIL (runs/signoff.rst,
section Whole run on the thirteenth pass). It fails on three items: the
VDD drop, which is new (3.39% against 3%); LVS, which now passes in every
item, so its pending row had nothing left to hold; and the record of the
eleventh pass's figures. The pending list has since dropped the LVS and
shorts rows and gained a row for the drop, and the record holds the
thirteenth pass's figures, so every miss of the thirteenth pass now has
its row; no whole run has yet been made with the new list. The flow of
the head commit builds the same database: since cc088b7 it adds only the
eco2 stage, which stands outside the path to the GDS, and a settings
section of its own. Release 1.1 (582a65b, SIGNOFF
OPEN, runs/release.rst) and release 1.0 (fe1ebb8) stand before it.

The figures below come from the thirteenth pass unless a row names
another run. The thirteenth pass raises the IFFT row 8.64 um over a band
without rows, and holds the engine's 672 capture registers above the row
through global placement (doc/physical.rst, sections Band under the IFFT
row and Capture registers). Against the eleventh pass:

- setup at global route before repair reads -224.6 ps against -427.1 ps,
  with no overflow;
- the route stage and the ECO's whole reroute both end with no router
  violation (22 and 82 before);
- signoff finds no short (8 before) and a clean LVS;
- setup at SS reads -130.5 ps against -363.4 ps, -11.7 ns in all against
  -38.0 ns;
- the slew misses at SS fall from 1,225 to 671, and the capacitance miss
  is gone.

Hold got worse, -45.8 ps at FF against -27.4 ps. The ECO repairs hold and
then routes every signal net again, the clock nets included, which moves
the clock arrivals: at the worst endpoint the capture clock comes 30.2 ps
later on the new wires. A second ECO round (stage eco2), which keeps every
wire that it does not touch, read setup -62.2 ps and hold -17.2 ps on
the thirteenth pass's ECO database, on partial parasitics, since its detailed route skipped 1,040
nets that it had taken up and left without a guide, and sign-off found
them open. The stage now gives every net a guide first; it has not run
since, and it stands outside the path to the GDS (runs/route.rst, section
Thirteenth pass).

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
| Throughput (busy cycles per symbol period) | at most 39,456 | 32,142 (bench FIGURE symbol_cycles) | signoff bench, thirteenth pass |
| Strobe to first sample | at most 8 cycles | 3 cycles on every symbol | bench, every run |
| Testbench | every run BENCH PASS | 15 of 15 items on RTL, 22 of 22 on the final netlist | signoff bench and gatesim, thirteenth pass |
| Coverage | 90% of lines and branches | 99.3% of lines, 99.1% of branches | signoff coverage, thirteenth pass |
| Mutants | 85%, 70% in control | 90% (27 of 30), 75% in control (15 of 20) | signoff mutants, thirteenth pass |
| Constraints | clean | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | signoff, thirteenth pass |
| Outline | 1.5:1, 52%, die 62,900 to 63,100 um2 | 302.13 x 201.42 um core, 1.500, 52.02%; die 63,049 um2 | tools/check_outline.py and signoff goals, thirteenth pass |
| Equivalence, structure, crossings | proved; clean; every crossing listed | 6 of 6, 6 of 6, 7 of 7 | signoff, thirteenth pass |
| RTL against netlist | every register proved | 7 of 7 on the final netlist | signoff rtl, thirteenth pass |
| Cells | planned 100,000, synthesis at most 1.5 times | size 2 of 2; 101,607 synthesized, 105,951 after the ECO without taps and fill | signoff and finish stage, thirteenth pass |
| Strap share | M6 at most 20%, M7 at most 30% | 17.43%, 28.12% | tools/check_straps.py, thirteenth pass |
| Stack | nothing on M8, M9, V7, V8 | 0 shapes on each | tools/check_stack.py, thirteenth pass |
| Global route | no overflow | 0 tracks in the route stage (11 extra iterations) and in the ECO's global route of the whole design | runs/route.rst, thirteenth pass |
| Setup at SS, 904 ps | met | -130.5 ps in func mode (456 endpoints, -11.7 ns), -12.3 ps at TT; -261.1 ps routed before the ECO | signoff slack and ECO stage, thirteenth pass |
| Hold at FF | met | -45.8 ps (188 endpoints), -23.6 ps at TT, -9.2 ps at SS; -51.5 ps before the ECO | signoff slack and ECO stage, thirteenth pass |
| Slew, capacitance | Liberty's and the SDC's limits | 671 pins over the slew limit at SS, 399 at TT, 358 at FF; no capacitance miss | signoff electrical, thirteenth pass |
| Clock tree | port registers within 45.2 ps of the mean, clock slew at most 60 ps at TT | port registers 51.9 ps from the mean at SS (51 of 103 over), within it at TT and FF; 21 of 15,266 clock pins over 60 ps, worst 79.1 ps | signoff clocks, thirteenth pass |
| Clock insertion | 420 ps at SS, derived in doc/physical.rst | 294.0 to 450.6 ps at SS, 179.4 to 304.7 ps at FF (timing models, tenth pass); 624.2 ps to the latest register at SS, with a skew figure of 276.2 ps that counts the clock gates' inputs (thirteenth pass) | make handoff and tools/check_clock.py |
| Routing | clean | no router violation before or after the ECO; no open net, no short | runs/route.rst and signoff routing, thirteenth pass |
| Power grid | every supply pin tied | 7 of 7 | signoff grid, thirteenth pass |
| DRC, LVS | clean | DRC 3 of 6: V1.S.3 169, M6.AUX.3 10, M6.S.1 4; LVS every item passes, no short, no open | signoff, thirteenth pass |
| IR drop | 3% at TT | VDD 3.39% (23.7 mV), VSS 2.45% (17.1 mV) | signoff ir, thirteenth pass |
| Hand-off views | every view, agreeing | 17 of 17 items of tools/check_views.py | make handoff, release 1.1 |
| Scan shift | every chain | 9 of 9 chains shift through (1,896, 1,897 and 83 flops) | tools/scan_sim.py, thirteenth pass |
| Power | no limit; an estimate on the typical-only SRAM views | 134.9 mW at TT on the workload run | signoff power, thirteenth pass |

Closed: the specification, the bit-exact reference model, the full RTL (all
14 macros), the self-checking testbench with coverage and mutants, the
technology set-up, the constraints by mode, the flow from synthesis to GDS
with its own checks, the hand-off views with their agreement check
(`make handoff`, doc/integration.rst), the CI flow through global
placement, and the power grid and drop. The review of the floorplan and
clock-gating revision is answered in doc/design_review.rst.

Open:
- Timing. Setup misses by 130.5 ps at SS. The worst path runs from IFFT
  bank 7's read data to the output sample register u_out.sample_q[6],
  which the placement holds at the middle of the IFFT row, 80 um west of
  bank 7's channel. Hold misses by 45.8 ps at FF on 188 endpoints, since
  the ECO's whole reroute replaces the clock wires after its hold repair;
  the second ECO round that keeps them (stage eco2) left 1,040 nets open
  on its first run and stands outside the path to the GDS until a run of
  it passes sign-off's routing and lvs checks. Registering the read data beside the macros (review
  finding 10) is not yet tried.
- Slew at SS on 671 pins, clock slew at TT on 21 pins, and the core_clk
  port registers' spread at SS (51.9 ps against 45.2 ps).
- The VDD drop: 3.39% at the west end of a row's M1 rail in the twiddle
  channel, under a clock-tree buffer; the cause is not traced (row ultx:ir).
- DRC: V1.S.3, M6.AUX.3 and M6.S.1 markers in the deck's sampled windows.
- tools/check_clock.py: skew and insertion, counting the clock gates'
  inputs (row clock_tree).
- signoff's routing rules item stops on the seven-metal technology
  (DRT-0233, V9 without vias), again on the thirteenth pass. The flow
  routes on a run-time copy without V9 and Pad, and its own marker report
  stands in. It is a tool row in signoff/pending.
- `make handoff` has not run on the thirteenth pass; the hand-off views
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
two hours and twenty minutes on 14 threads, the ECO with its whole
reroute included, and the whole sign-off about forty minutes on 8 jobs
(thirteenth pass, with a CI run beside the route stage).
