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

Not signed off, and not routed. The figures below come from commit
b058f37 and later for the RTL, bench and CI, from the placement run of
commit 62586ec (runs/place.rst) and from the clock-tree run of commit
e220e56 (runs/cts.rst); runs/README.rst lists every run. The RTL is frozen
at commit f61c4d0. The flow reaches global routing. Detailed routing stops
with a crash of the router, so the GDS, the final netlist, SPEF and the
whole `signoff run` are not made.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput (busy cycles per symbol period) | at most 39,456 | 32,142 (bench FIGURE symbol_cycles) | `signoff run --only bench`, workload run |
| Strobe to first sample | at most 8 cycles | 3 cycles on every symbol | bench, every run |
| Testbench | every run BENCH PASS | 11 of 11 runs | `signoff run --only lock,design,bench` |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.2% of branches | `signoff run --only coverage` in CI |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 15 of 20 | `signoff run --only mutants` in CI |
| Constraints before routing | clean | lock, placement, exceptions, constrained, sdc pass | `signoff run --early` on the CI placement |
| Outline | 1.5:1, 52% | 302.13 x 201.42 um core, 1.500, 52.02% | tools/check_floorplan.py in CI |
| Strap share | M6 at most 20%, M7 at most 30% | 11.9%, 27.5% | tools/check_floorplan.py in CI |
| Cells | about 50,000 placed (ceiling 100,000) | 101,614 placed, 108,892 after the clock tree and hold repair | runs/place.rst, runs/cts.rst |
| Setup at SS after placement, 904 ps | | +3.9 ps, TNS 0 (ideal clocks) | runs/place.rst |
| Setup and hold after the clock tree | | setup +0.7 ps at SS, hold -4.4 ps at FF (placement parasitics) | runs/cts.rst |
| SLVT share | at most 25% | 0.2% after placement | runs/place.rst |
| Scan shift | every chain | 9 chains, 15,278 flops, pattern intact (placed netlist) | tools/scan_sim.py |
| Setup and hold after routing, IR drop, DRC, LVS, stack | the specification's | not run: no routed database | runs/route.rst |

Closed: the specification, the bit-exact reference model, the full RTL
(20 modules, all 14 macros, frozen), the self-checking testbench with
coverage and mutants, the technology set-up, the constraints by mode, the
flow through the clock tree and global routing, the GDS stage (tested on
the placed design) and the CI flow through global placement with its checks.

Open:
- Detailed routing crashes (signal 11 in track assignment) on the globally
  routed database, so nothing after global routing exists yet
  (runs/route.rst). A crop of the design shows the cause: the derived
  seven-metal technology keeps the V9 cut, which has no via of its own,
  between M7 and the Pad layer. Without V9 or Pad the crop routes. The
  specification asks for a technology with only M8, M9, V7 and V8 removed,
  so the route and ECO stages now run the router in a session of its own
  on a run-time copy of the technology without V9 and Pad (written by
  tools/route_tech.py), through DEF, and read the routed DEF back with the
  full technology. On the crop this routes with no violation left; it has
  not yet run on the full design. The ECO, finishing, GDS and hand-off
  stages are written but have not run on a routed design.
- On global-route parasitics, before repair, setup reads -995 ps at SS,
  from nets detoured around the horizontal congestion in the channels
  between the spreading block and the IFFT row. The congestion comes from
  the floorplan (runs/place.rst).
- The design is 2.2 times the planned size: 108,892 cells after the clock
  tree and hold repair against the plan's 50,000 and the specification's
  ceiling of 100,000 placed cells.
- IR drop is not analysed. The drop analysis is configured with the chip
  grid's feed points on a 30 um pitch (signoff/ultx.power.toml, written by
  tools/feed_points.py). A sheet estimate of the strap mesh gives about
  17 mV at average current density against the 10 mV mesh share.
- The port registers lie within 45 ps of the mean clock arrival before
  routing only through the branch balancing of the clock-tree stage; this
  is not yet measured on a routed design.
- The eleven bench runs take about 43 s under signoff, over the 40 s that
  keeps gate simulation and mutants quick.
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
