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

Not signed off. The full design is routed (second pass, RTL of commit
fdba145, route settings of a622e7c), with 107 router violations left and
no repair after the clock tree, and streamed to GDS. The whole `signoff
run` on that database, both modes and every corner, ends in SIGNOFF OPEN:
21 checks pass, and rtl, routing, ir, drc, lvs, slack, clocks and
electrical are open, each miss with its row in signoff/pending
(runs/signoff.rst, runs/signoff.csv). The RTL is frozen at
commit f61c4d0, with two later changes for review findings (fdba145,
listed in the specification, section RTL freeze). The figures below come
from the CI run of commit c65739b for the bench, coverage and mutants, and
from the second pass for the layout (runs/route.rst, runs/signoff.rst);
runs/README.rst lists every run.

Since the second pass, the power grid and synthesis have changed, and
neither change has been routed: the grid of commit d5abdc8 has split M6
strap pairs, narrower rail stacks, M6 bridges at the SRAM macros and M6
wires run on over them (runs/power_grid.rst), and synthesis keeps the RTL's
register names (2c90921). A third pass with an earlier version of the grid
stopped at global route with M6 overflow over two macro abutments (81
tracks), and the fourth pass, with the grid of d5abdc8 and the new
synthesis, stopped there with 12 tracks over in three gcells beside the
channel between IFFT banks 0 and 4 (runs/route.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput (busy cycles per symbol period) | at most 39,456 | 32,142 (bench FIGURE symbol_cycles) | `signoff run --only bench`, workload run |
| Strobe to first sample | at most 8 cycles | 3 cycles on every symbol | bench, every run |
| Testbench | every run BENCH PASS | 11 of 11 runs, 15 of 15 items | `signoff run --only lock,design,bench` |
| Coverage | 90% of lines and branches | 99.3% of lines, 99.1% of branches | `signoff run --only coverage` in CI |
| Mutants | 85%, 70% in control | 90% (27 of 30), 75% (15 of 20) | `signoff run --only mutants` in CI |
| Constraints before routing | clean | lock, placement, exceptions, constrained, sdc pass | `signoff run --early` on the CI placement |
| Outline | 1.5:1, 52% | 302.13 x 201.42 um core, 1.500, 52.02% | tools/check_outline.py, CI |
| Strap share | M6 at most 20%, M7 at most 30% | 17.9%, 28.1% (routed) | tools/check_straps.py |
| Stack | nothing on M8, M9, V7, V8 | 0 shapes | tools/check_stack.py on the GDS |
| SLVT share | at most 25% | 0.6% (routed) | tools/check_vt.py |
| Cells | about 50,000 placed (ceiling 100,000) | 108,050 routed; 92,874 with buffers and ties aside (signoff size) | runs/route.rst, runs/signoff.rst |
| Setup at SS, 904 ps | met | -587.2 ps, TNS -126 ns (routed, extracted, no repair after the tree); signoff reads -727 ps | runs/route.rst, runs/signoff.rst |
| Hold at FF | met | -184.8 ps (routed, no repair after the tree) | runs/route.rst |
| Clock tree | port registers within 45.2 ps of the mean, clock slew at most 60 ps at TT, insertion at most 350 ps | 212 ps, 223 ps on 23 pins, 961 ps at SS | signoff clocks, tools/check_clock.py |
| Routing, DRC, LVS | clean | 69 supply-to-signal shorts on M3 (routing; its rules item cannot run on the seven-metal technology); DRC V6 spacing 14,059 and V1 corner spacing 149; LVS 6 of 7 items (2 supply shorts) | runs/signoff.rst |
| Gate simulation, equivalence | every bench run; netlist equal to synthesis | 22 of 22; proved | runs/signoff.rst |
| Crossings | every crossing listed with its scheme | 7 of 7 | runs/signoff.rst |
| Scan shift | every chain | 9 chains, 15,279 flops, pattern intact (final netlist of the routed second pass) | tools/scan_sim.py |
| IR drop | 3% | 22.9% on VSS (160 mV), 10.2% on VDD (71 mV), both at SRAM macros | signoff ir, runs/signoff.rst |

Closed: the specification, the bit-exact reference model, the full RTL
(20 modules, all 14 macros), the self-checking testbench with coverage and
mutants, the technology set-up, the constraints by mode, the flow from
synthesis to GDS with its own checks, and the CI flow through global
placement. Every case of the second review of the plan is answered in
doc/design_review.rst (items 12 to 15 and the closing paragraph).

Open:
- The routed design is not clean. The router leaves about a hundred
  violations after 10 iterations, almost all M3 shorts and spacing between
  signal wires and the pads of the stacks that join every M1 rail to the
  M7 strap above it. These stacks were seven cuts wide and blocked about a
  quarter of M3 under the straps, and the misses gather north of the IFFT
  row (runs/route.rst). Since commit 4e9f4dd the stacks have two cuts a
  level, which is not yet routed.
- Timing: the routed design reads -587 ps of setup and -185 ps of hold,
  because nothing was repaired after the clock tree. The long nets between
  the spreading block and the engine are detoured around the congested
  channels, and SRAM clocks arrive up to 131 ps after the flops that they
  feed. Repair at global route (repair_design, then repair_timing on the
  global-route parasitics) read -147.7 ps and a TNS of -1.4 ns, but a new
  global route after it detoured the nets again (-898 ps), and
  repair_timing inside an incremental global route stops with a router
  fault (GRT-0229). The congestion behind the detours comes first.
- The ECO stage has not run on a routed database: the second pass went
  from the route straight to finishing.
- The clock tree misses its limits on the routed design: port registers
  up to 212 ps from the mean arrival (45.2 ps allowed), 23 clock pins at
  223 ps of slew at TT (60 ps allowed) and 961 ps of insertion at SS
  (350 ps allowed). The tree was balanced on placement parasitics only.
- DRC: the grid's M6-to-M7 cut rows of each pair of thin M6 straps stand
  64 nm apart and break V6 spacing 14,059 times; 149 V1 corner-spacing
  markers lie in the congested area. Since commit 4e9f4dd each pair holds
  one VDD and one VSS wire, whose cuts sit under different straps; this is
  not yet routed.
- IR drop is 22.9% on VSS and 10.2% on VDD against 3% on the second
  pass, worst at SRAM macros, whose M7 straps were fed only from their
  ends unless a feed point lay on one of them, and in the IFFT channels.
  With the grid of d5abdc8 rebuilt on the second pass's placement, a drop
  analysis with OpenROAD's solver and the sign-off ir check's power and
  feed points reads 24.6 mV (3.5%) on VSS and 21.0 mV (3.0%) on VDD, at
  end caps beside the macros (runs/power_grid.rst). signoff ir has not run
  on it.
- signoff's routing rules item stops on the seven-metal technology
  (DRT-0233, V9 without vias, again on signoff 1.6d), the same fault that the flow avoids by
  routing on a run-time copy without V9 and Pad; it is a tool row in
  signoff/pending, and the flow's own marker report stands in.
- The rtl check does not prove the netlist equal to the RTL, because 502
  registers of the RTL and 422 of the netlist find no partner by name
  (runs/signoff.rst). Synthesis keeps every flop's name since commit
  2c90921: on a floorplan database of that netlist, 400 registers are left
  unproved, all through 27 RTL register bits that synthesis removes as
  constants, and every macro input is proved.
- The design is about twice the planned size: 108,050 cells against the
  plan's 50,000 and the specification's ceiling of 100,000 placed cells
  (signoff's own size check, buffers and ties aside, passes at 92,874).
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
