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

![routed and ECO'd design of the ninth pass, commit af83fa6](runs/ninth_final.png)

The specification is in doc/ (start with doc/specification.rst; the ports and
registers are in doc/interface.rst). Every figure below names the run that
made it, and the records are in runs/.

## Status

Not signed off. The figures below come from the ninth pass, one `make
flow` from a clean clone of commit af83fa6 on 14 threads, and from its whole
`signoff run` (runs/signoff.rst), unless a row names another run.

The ninth pass is the first routed, ECO'd and finished database with the
frozen outline, the current floorplan, RTL and grid, and it went through
the whole sign-off: SIGNOFF FAIL, with grid, routing and parasitics
failed and ir, drc, lvs, slack, clocks and electrical open. Its detailed
route ends with 22 router violations and its clock tree now holds the port registers within the 5%
of the period around the mean arrival. Its ECO stage, however, made the
result worse. The repair times every net that it changes without wire, so
setup went from -453.1 ps routed to -671.7 ps after the ECO. The ECO's
incremental global route also left 2,247 of the nets that it took up
without a guide, and sign-off finds 2,271 open nets. Both faults and the
next steps are in runs/route.rst, and signoff/pending lists every open
item with its figure.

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
| Throughput (busy cycles per symbol period) | at most 39,456 | 32,142 (bench FIGURE symbol_cycles) | CI run of 2677f5c, workload run |
| Strobe to first sample | at most 8 cycles | 3 cycles on every symbol | bench, every run |
| Testbench | every run BENCH PASS | 15 of 15 items on RTL, 22 of 22 on the final netlist | CI run of 2677f5c; gatesim, ninth pass |
| Coverage | 90% of lines and branches | 99.3% of lines, 99.1% of branches | CI run of 2677f5c |
| Mutants | 85%, 70% in control | 90%, 75% | CI run of 2677f5c |
| Constraints | clean | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | signoff, ninth pass |
| Outline | 1.5:1, 52%, die 62,900 to 63,100 um2 | 302.13 x 201.42 um core, 1.500, 52.02%; die 63,049 um2 | tools/check_floorplan.py, CI run of 2677f5c |
| Equivalence, structure, crossings | proved; clean; every crossing listed | 6 of 6, 6 of 6, 7 of 7 | signoff, ninth pass |
| RTL against netlist | every register proved | 7 of 7 on the final netlist; 379 of 48,773 compare points rest on random cycles | signoff, ninth pass |
| Cells | planned 100,000, synthesis at most 1.5 times | size 2 of 2; 105,593 cells after the ECO without taps and fill | signoff and finish stage, ninth pass |
| Strap share | M6 at most 20%, M7 at most 30% | 17.5%, 28.1% | tools/check_straps.py, ninth pass |
| Stack | nothing on M8, M9, V7, V8 | 0 shapes on each | tools/check_stack.py, GDS stage of the ninth pass |
| Global route | no overflow | 0 tracks after 19 extra iterations | runs/route.rst, ninth pass |
| Setup at SS, 904 ps | met | -737.5 ps in func mode (880 endpoints) after the ECO; -453.1 ps routed before it | signoff and ECO stage, ninth pass |
| Hold at FF | met | -37.2 ps (215 endpoints) after the ECO; -80.3 ps before it | signoff and ECO stage, ninth pass |
| Slew, capacitance | Liberty's and the SDC's limits | 1,458 pins over the slew limit and 141 over their capacitance limit at SS | signoff electrical, ninth pass |
| Clock tree | port registers within 45.2 ps of the mean, clock slew at most 60 ps at TT | port registers pass; 47 of 15,266 clock pins over 60 ps, worst 140.2 ps | signoff clocks, ninth pass |
| Clock insertion | 420 ps at SS, derived in doc/physical.rst | 363.7 to 517.6 ps at SS, 207.2 to 323.4 ps at FF (timing models); 543.5 ps to the latest register at SS, with a skew figure of 257.9 ps that counts the clock gates' inputs | make handoff and tools/check_clock.py, ninth pass |
| Routing | clean | 22 router violations before the ECO, 80 after it; 42 shorts and 2,271 opens in signoff after the ECO | runs/route.rst, signoff |
| Power grid | every supply pin tied | 343,296 filler and cell pins on no net after the ECO; 7 of 7 with the read-back fix of 6e02c6d | signoff grid, ninth pass |
| DRC, LVS | clean | DRC 3 of 6: V1.S.3 121 markers, M6.S.1 8 at the via stacks over IFFT banks 0 and 1, M6.AUX.3 4; the V6 spacing class of the paired straps is gone; LVS 5 of 7, the same shorts and opens | signoff, ninth pass |
| IR drop | 3% at TT | VDD 2.74% (19.2 mV), VSS 2.66% (18.6 mV) on the ECO'd routing read back with the fix of 6e02c6d; the ninth pass itself could not be counted (675 cells on no supply net) | signoff ir, ninth pass |
| Hand-off views | every view, agreeing | 17 of 17 items of tools/check_views.py | make handoff, ninth pass |
| Scan shift | every chain | 9 of 9 chains shift through (1,896, 1,897 and 83 flops) | tools/scan_sim.py, ninth pass |

Closed: the specification, the bit-exact reference model, the full RTL (all
14 macros), the self-checking testbench with coverage and mutants, the
technology set-up, the constraints by mode, the flow from synthesis to GDS
with its own checks, the hand-off views with their agreement check
(`make handoff`, doc/integration.rst), and the CI flow through global
placement. The review of the floorplan and clock-gating revision is
answered in doc/design_review.rst.

Open:
- The ECO stage. Its repair needs parasitics for the nets that it changes,
  and its route needs a guide for every net whose wires it takes up. A
  flavour swap now keeps its nets' wires, which leaves 774 nets without a
  guide instead of 2,247 on a rerun of the ninth pass's ECO to the guides.
  Until both faults are fixed the ECO worsens setup and leaves open nets.
- Routing. The 22 violations of the detailed route sit on M6 beside the
  pads of a VSS via stack over IFFT bank 1, and after the ECO the same
  class appears over IFFT bank 0 too.
- Timing. The worst paths are the spreading banks' read data into the
  engine's capture registers, where the SRAM clock arrives about 90 ps
  after the capture registers' clock. Moving the SRAM clocks up the tree
  was tried and made global-route timing worse (runs/cts.rst). A spacing
  rule on the clock nets, tried with it, writes a DEF that the router's
  reader cannot take.
- Clock slew at TT on 47 pins.
- DRC (row above). IR drop passes only on the database read back with the
  supply fix, and has not yet passed in a whole run.
- Release 1.0 has not been made. It needs one `make signoff` from a clean
  checkout of the release commit that passes, which the ECO's faults
  prevent today.
- signoff's routing rules item stops on the seven-metal technology
  (DRT-0233, V9 without vias), again on the ninth pass. The flow routes on
  a run-time copy without V9 and Pad, and its own marker report stands in.
  It is a tool row in signoff/pending.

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
takes about three and a half hours on 14 threads, and the whole sign-off
another hour on 8 jobs (ninth pass).
