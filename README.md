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

![placed design of commit 62586ec](runs/place.png)

The specification is in doc/ (start with doc/specification.rst; the ports and
registers are in doc/interface.rst). Every figure below names the run that
made it, and the records are in runs/.

## Status

Not signed off, and not yet routed clean. The RTL is frozen at commit
f61c4d0, with two later changes for review findings (commit fdba145, listed
in the specification, section RTL freeze). The figures below come from the
CI run of commit c65739b for the bench, coverage and mutants, from the
second pass of the flow on the RTL of fdba145 (runs/route.rst,
runs/signoff.rst) and from earlier runs where named; runs/README.rst lists
every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput (busy cycles per symbol period) | at most 39,456 | 32,142 (bench FIGURE symbol_cycles) | `signoff run --only bench`, workload run |
| Strobe to first sample | at most 8 cycles | 3 cycles on every symbol | bench, every run |
| Testbench | every run BENCH PASS | 11 of 11 runs, 15 of 15 items | `signoff run --only lock,design,bench` |
| Coverage | 90% of lines and branches | 99.3% of lines, 99.1% of branches | `signoff run --only coverage` in CI |
| Mutants | 85%, 70% in control | 90% (27 of 30), 75% (15 of 20) | `signoff run --only mutants` in CI |
| Constraints before routing | clean | lock, placement, exceptions, constrained, sdc pass | `signoff run --early` on the CI placement |
| Outline | 1.5:1, 52% | 302.13 x 201.42 um core, 1.500, 52.02% | tools/check_floorplan.py in CI |
| Strap share | M6 at most 20%, M7 at most 30% | 11.9%, 27.5% | tools/check_floorplan.py in CI |
| Cells | about 50,000 placed (ceiling 100,000) | 101,342 placed, 107,935 after the clock tree and hold repair; 92,874 with buffers and ties aside (signoff size) | runs/route.rst, runs/signoff.rst |
| Setup at SS after placement, 904 ps | | +6.0 ps, TNS 0 (ideal clocks) | runs/route.rst |
| Setup and hold after the clock tree | | setup +12.1 ps at SS, hold -15.3 ps at FF (placement parasitics) | runs/route.rst |
| Setup at global route | | -768.4 ps before repair, -358.2 ps after repair_design (SS, global-route parasitics) | runs/route.rst |
| SLVT share | at most 25% | 0.2% after placement | runs/place.rst |
| Gate simulation, equivalence | every bench run; netlist equal to synthesis | 22 of 22; proved | runs/signoff.rst |
| Crossings | every crossing listed with its scheme | 7 of 7 | runs/signoff.rst |
| Scan shift | every chain | 9 chains, 15,278 flops, pattern intact (placed netlist of 62586ec) | tools/scan_sim.py |
| Setup and hold after routing, IR drop, DRC, LVS, stack | the specification's | not run on a routed database | runs/route.rst |

Closed: the specification, the bit-exact reference model, the full RTL
(20 modules, all 14 macros), the self-checking testbench with coverage and
mutants, the technology set-up, the constraints by mode, the flow through
the clock tree and global routing, and the CI flow through global placement
with its checks. Every case of the second review of the plan is answered
in doc/design_review.rst (items 12 to 15 and the closing paragraph).

Open:
- Detailed routing of the full design stalls. The first full route fell
  from 78,106 violations to 96 in 16 iterations, then rose again, and one
  iteration ran for over half an hour on a single worker, so the run was
  stopped without a routed database (runs/route.rst). The route stage now
  ends after 10 iterations and writes marker reports, so that what is left
  can be mended at its cause.
- Timing on global-route parasitics: setup reads -768.4 ps at SS before
  repair, from nets detoured around the horizontal congestion in the
  channels between the spreading block and the IFFT row, and SRAM clocks
  that arrive up to 131 ps after the flops that they feed. repair_design on
  global-route parasitics takes it to -358.2 ps in 18 minutes.
  repair_timing inside an incremental global route stops with a router
  fault (GRT-0229, a usage count of 65535).
- The rtl check does not prove the netlist equal to the RTL: 502 registers
  of the RTL and 422 of the netlist find no partner by name, so 7,756
  register next states stay unproved (runs/signoff.rst). Synthesis must keep
  every flop's name.
- The design is about twice the planned size: 107,935 cells after the clock
  tree and hold repair against the plan's 50,000 and the specification's
  ceiling of 100,000 placed cells (signoff's own size check, buffers and
  ties aside, passes at 92,874).
- IR drop is not analysed; signoff's power and ir checks need a routed
  database. A sheet estimate of the strap mesh gives about 17 mV at average
  current density against the 10 mV mesh share.
- Port-register skew, clock slew at TT and the own clock check are not yet
  measured on a routed design, and the scan shift has not run on the final
  netlist.
- signoff/pending lists these misses.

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
