Sign-off on the second pass before routing
==========================================

The checks of `signoff run` that need no routed wires were run on the global
route of the second pass (RTL of commit fdba145), with that database and its
synthesized netlist standing in for the final ones, in a clone of commit
cf2e825, on 4 jobs:

::

   signoff run signoff/ultx.toml --only lock,size,structure,crossings,equiv,rtl,gatesim,macros,grid,power,ir -j 4

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - grid
     - pass, 7 of 7 (both supplies fed, nothing cut off)
     - 51 s
   * - size
     - pass, 92,874 cells with buffers and ties aside (at most 150,000)
     - 58 s
   * - macros
     - pass, 11 of 11
     - 65 s
   * - structure
     - pass, 6 of 6
     - 67 s
   * - equiv
     - pass, every register, output and macro input of the netlist proved
       equal to the synthesized netlist
     - 171 s
   * - crossings
     - fail, 85 crossings without an entry
     - 176 s
   * - gatesim
     - pass, 22 of 22 (every bench run on the netlist from four start states)
     - 2,454 s
   * - rtl
     - fail, 7,756 of 15,210 registers and 1,676 of 1,818 macro inputs not
       proved equal to the RTL
     - 2,390 s
   * - power, ir
     - error, no routed net to extract (expected before routing)
     - 1,184 s

The crossings were the two reset pins into their synchronizers, the
bridge's request and acknowledge, and the bridge's held access and read
data. signoff/ultx.toml lists them since commit a8f2c57, and the check then
passes 7 of 7 items on the same netlist.

The rtl check matched no partner for 502 registers of the RTL and 422 of the
netlist:

::

   note: 502 registers of the RTL have no partner: tab_addr[5], tab_addr[4], tab_addr[3], tab_addr[2], tab_addr[1] and 497 more
   note: 422 registers of the final netlist have no partner: _147948_, _147949_, _157240_, _157241_, _157242_ and 417 more

Synthesis leaves some flops with generated names (_147948_ is a
DFFHQNx1 on the input stage's gated clock), so those registers enter the
comparison as free inputs and every next state that reads them differs.
Since equiv proves the netlist equal to the synthesized netlist, and
gatesim passes every bench run on it, the misses point at register names
rather than at the logic. The fix is in synthesis (keep each flop's name
from its output wire before mapping), which reruns the whole flow.

Not run here: the checks that need routing (routing, antenna, drc, lvs,
parasitics, slack, clocks, electrical, corners, power, ir), and those that
CI runs (design, bench, coverage, mutants).

Sign-off on the routed second pass
==================================

The routed second pass (route settings of a622e7c, ECO stage skipped, see
runs/route.rst) was checked in a clone of commit df6269c, with its final
database, GDS, synthesized netlist and feed-point file, in two runs side by
side:

::

   signoff run signoff/ultx.toml --only placement,routing,antenna,parasitics,slack,clocks,electrical,corners,power,ir,sdc,constrained,exceptions -j 6
   signoff run signoff/ultx.toml --only drc,lvs,rebuilt -j 3

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement
     - pass, 4 of 4
   * - antenna
     - not applicable, the kit has no antenna rules
   * - parasitics
     - pass, 3 of 3
   * - corners
     - pass, 11 of 11
   * - rebuilt
     - pass, the feed points written by the flow equal the committed ones
   * - routing
     - fail, 4 of 6: 69 shorts between VSS or VDD and signal wires on M3,
       and the rules item could not run (below)
   * - ir
     - fail, 0 of 2: static drop 22.9% on VSS (160 mV at spreading bank 1)
       and 10.2% on VDD (71.4 mV at IFFT bank 1), against 3%
   * - lvs
     - fail, 6 of 7: two supply-to-signal shorts
   * - drc
     - fail, 3 of 5: V6.S.1-2-3 (14,059 markers) and V1.S.3 (149), on 131
       of the die's 651 windows
   * - slack
     - fail, 27 of 36: setup -727 ps at SS, -566 ps at TT, -491 ps at FF;
       hold -204 ps at SS, -208 ps at TT, -211 ps at FF
   * - electrical
     - fail, 1 of 13: 2,510 pins over the slew limit at SS, 19 over their
       capacitance limit
   * - power
     - pass, 4 of 4 (estimate: the SRAM power is what their views state)
   * - sdc, constrained, exceptions
     - pass, 21 of 21, 19 of 19, 3 of 3
   * - clocks
     - fail, 11 of 16: port registers up to 212 ps from the mean arrival
       at SS against 45.2 ps, and 23 clock pins over the 60 ps slew limit
       at TT (223 ps)

The worst setup path is the one of the flow's own report, from the read
data of spreading bank 2 to the engine:

::

   fail setup/func/SS: -0.72709 ns (at least 0), u_spread_bank2.u_macro/rd_out[107] to u_pe.bank_word[3][11]$_DFFE_PP_/D; 1976 of 32394 endpoints miss, by 216.4 ns in all
   fail hold/func/FF: -0.2112 ns (at least 0), u_seq.u_transform.pe_radix[2]$_SDFFE_PN0P_/QN to u_pe.pair_s1[1]$_DFF_P_/D; 1681 of 32388 endpoints miss, by 96.43 ns in all
   fail slew/func/SS: 2510 pins over; worst _123984_/C2 1.834 ns (at most 0.32), _150556_/A2 1.659 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.21188 ns (at most 0.0452), u_pe.bank_word[1][104]$_DFFE_PP_/CLK at 0.8817, mean 0.6699; 18 of 103 port registers over
   fail slew/func/TT: 223.27 ps (at most 60), u_seq.u_transform.u_agu_spread.part_i2[5]$_DFF_P_/CLK; 23 of 15289 pins over

The shorts are the router's violations at the rail stacks (runs/route.rst),
and the timing and electrical misses are those of a design with no repair
after the clock tree, so both are expected of this database.

The port-register spread and the clock slew come from the routed clock
nets, which the clock-tree stage balanced on placement parasitics only.

The project's own checks ran on the same database: the stack check (no
shape on M8, M9, V7 or V8), the strap shares (M6 17.9%, M7 28.1%), the Vt
mix (0.6% SLVT), the outline, the floorplan and scan check, the scan shift
through all nine chains of the final netlist and the four-state reset
simulation pass. The clock check fails: core_clk has 961 ps of insertion
delay at SS against 350 ps.

The routing check's rules item runs the detailed router's checker on the
technology of the database, and stopped:

::

   rules error openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.

This is the fault that stopped the flow's own first detailed route
(runs/route.rst). The specification keeps V9 and Pad when M8 and M9 are
removed, so the command cannot check the rules on this technology. The item
stays open as a tool row in the pending list, and the flow's detailed route
on the run-time copy without V9 and Pad, with its marker report, stands in.

The drop analysis fed both supplies at the chip grid's 30 um points
(signoff/ultx.power.toml, 77 VDD and 70 VSS points). The worst drop lies at
two SRAM macros in the lower half of the core, where the macros' supply
bars join the M7 straps through V4 to V6 only:

::

   fail drop/VDD: 10.204 % (at most 3), 71.4 mV at u_ifft_bank1.u_macro (164.33, 44.064)
   fail drop/VSS: 22.875 % (at most 3), 160 mV at u_spread_bank1.u_macro (98.17, 44.064)

The power figure is 134.8 mW, an estimate since the SRAMs' power is only
what their views state.

The DRC deck ran on 131 windows in 37 minutes. The GDS holds every wire,
via and cell of the database. Two rules fail that stock blocks keep:

::

   fail rule/V6.S.1-2-3: 14059 of 'Min. spacing between V6 : 45nm' at (177.31, 93.30) in ultx, (175.07, 96.24) in ultx, (177.71, 97.33) in ultx and 14056 more
   fail rule/V1.S.3: 149 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' at (175.24, 91.28) in ultx, (172.18, 96.37) in ultx, (215.70, 89.66) in ultx and 146 more

The V6 markers are single cuts of the grid's M6-to-M7 arrays. The M6
straps run as pairs of thin wires on neighbouring tracks, and each wire
gets its own row of V6 cuts, so the rows of a pair stand 64 nm apart
centre to centre with 32 nm cuts: 32 nm of spacing against 45 nm. One row
of cuts for each pair, or a wider cut pitch across the pair, removes them.
The V1 markers lie in the congested area north of the IFFT row.

Whole run on the routed second pass
===================================

The whole command then ran once on the same routed database, GDS, netlist
and feed-point file, in a clone of commit 7901c11, on 6 jobs, in 68
minutes:

::

   signoff run signoff/ultx.toml -j 6 --record

Both modes were judged at every corner. The verdict was:

::

   SIGNOFF OPEN ultx (not signed off): 21 passed; open: rtl, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt, size, placement, structure, grid, design, crossings,
       equiv, bench, macros, coverage, parasitics, corners, exceptions,
       constrained, sdc, power, gatesim, mutants, goals
     - pass
   * - frozen, antenna, levels, faults, record
     - not applicable
   * - routing
     - open, 4 of 6: 69 supply shorts on M3; the rules item stopped again
       with DRT-0233 (V9 does not have any vias) on signoff 1.6d
   * - lvs
     - open, 6 of 7: two supply-to-signal shorts
   * - electrical
     - open, 1 of 13: 2,510 pins over the slew limit and 19 over their
       capacitance limit at SS, in both modes
   * - slack
     - open, 27 of 36: setup -727 ps (SS), hold -211 ps (FF)
   * - clocks
     - open, 11 of 16: port registers 212 ps from the mean arrival at SS,
       23 clock pins at 223 ps of slew at TT
   * - ir
     - open, 0 of 2: VSS 22.9% (160 mV), VDD 10.2% (71.4 mV)
   * - rtl
     - open, 4 of 6: 7,757 of 15,210 registers and 1,676 of 1,818 macro
       inputs not proved
   * - drc
     - open, 3 of 5: V6.S.1-2-3 (14,059) and V1.S.3 (149)

Every miss matched its row in the pending list, and the figures are the
same as those of the runs in parts above. The run's figures are in
runs/signoff.csv, which `--record` writes.

The rtl check with the synthesis of commit 2c90921
==================================================

Synthesis widened nine memories before mapping them to flops (so that
u_pe.out_re, four words of 64 bits, came out as two of 128), folded read
addresses into the memory ports and left unnamed copies of them (such as
_147948_), recoded three state machines, and let assign aliases take
registers' net names. With those steps changed, the rtl check ran in a
clone with a floorplan database of the new netlist as files.odb:

::

   signoff run signoff/ultx.toml --only rtl -j 4

.. list-table::
   :header-rows: 1

   * - Item
     - Second pass
     - Synthesis of 2c90921 (floorplan)
   * - RTL registers without a partner
     - 502
     - 27
   * - netlist registers without a partner
     - 422
     - 0
   * - registers unproved
     - 7,756 of 15,210
     - 400 of 16,026
   * - macro inputs unproved
     - 1,676 of 1,818
     - 0 of 1,818

The 27 RTL bits are constants that synthesis removes (for example
u_out.ctx_first[7], u_zc.stride_mask[0] to [6] and the saved least
significant bits of both twiddle multipliers), and the check traces every
one of the 400 unproved next states through them. Listing them as retimed
registers does not serve, since they never change in the random cycles.
The netlist has 64 cells fewer. The new synthesis has not been through
the rest of the flow.

rtl check with the RTL of 810e630
---------------------------------

Commit 810e630 stops storing the 27 register bits that synthesis removed as
constants. The rtl item was run in a clean clone of that commit, with the
floorplan database of its synthesis (102,045 cells) standing in as the final
database, on 3 threads:

::

   FAIL  rtl          7 of 8 items passed, 1783 s
           fail pending/*: nothing fails under the pending row ultx:rtl: remove the row
           note: compared only with scan_en = 0, test_mode = 0
           note: not a full proof: 378 of 48772 compare points rest on 20000 random cycles
                 (u_qam_in.u_index_map.terms[14], u_qam_in.u_index_map.terms[15],
                 u_qam_in.u_index_map.terms[91] and 375 more)

Every register, output and macro input now compares equal to the RTL, and
the only failure is the pending row, which is removed. The check has not run
on a routed netlist of this RTL. The 378 registers that rest on random
cycles are listed in the check's points.txt as undecided, most of them in
the address generators' weight tables (weight_a and weight_b, 194) and the
sequence generator's phase products.

structure, crossings and rtl on the seventh pass's global-route netlist
-----------------------------------------------------------------------

The seventh pass's global-route database (floorplan of 9760533, RTL of
25c2d47, gates cloned by region in the clock-tree stage) stood in as the
final database in a clean clone, on 4 threads:

::

   PASS  structure    6 of 6 items passed, 66 s
   PASS  crossings    7 of 7 items passed, 128 s
           note: mode shift only shifts scan chains, and was not searched

   PASS  rtl          7 of 7 items passed, 1878 s
           note: not a full proof: 380 of 48773 compare points rest on 20000 random cycles

The cloned gates and the table gates on the ungated clock leave the clock
domains and crossings as listed, and the netlist compares equal to the RTL
with the gates proved as enables.

routing on the sixth pass's routed database
-------------------------------------------

signoff's routing item ran on the sixth pass's route stage database (before
any ECO) in a clean clone, on 4 threads:

::

   OPEN  routing      4 of 6 items passed, 190 s
           error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
           fail shorts: 46 shorts: VSS to _051479_ on M1 at 94.148 99.360 um, VSS to _046979_ on M1
                at 94.311 99.240 um, VDD to _046973_ on M1 at 94.365 99.510 um, VDD to _023768_ on M1
                at 104.078 88.830 um, _029174_ to net19424 on M1 at 104.517 88.698 um and 41 more

The rules item stops on DRT-0233 once more, so its tool row stays. The 69 M3
shorts at the rail stacks of the second pass are gone. The five of the 46
new shorts that the check names lie on M1, between supply rails and signal
nets and between two signal nets, at x = 94 to 105 um west of the IFFT row.
Their cause has not been traced.

Whole run on the ninth pass
===========================

The ninth pass (commit af83fa6, a clean clone, `make flow` on 14 threads)
was judged by the whole command on its finished database, GDS, netlist and
feed-point file, on 8 jobs, with the figures recorded:

::

   signoff run signoff/ultx.toml -j 8 --record

It took 61 minutes. The verdict was:

::

   SIGNOFF FAIL ultx (not signed off): 20 passed; failed: grid, routing, parasitics; open: ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt, placement, size, structure, design, macros, crossings,
       equiv, bench, coverage, corners, exceptions, constrained, sdc,
       power, gatesim, mutants
     - pass (gatesim 22 of 22 on the final netlist)
   * - frozen, antenna
     - not applicable (nothing frozen, no antenna rules in the kit)
   * - grid
     - fail, 6 of 7: 343,296 supply pins on no net, the fillers and cells
       that the ECO placed
   * - routing
     - fail, 3 of 6: 2,271 open nets and 42 signal shorts on M2; the
       rules item stopped again with DRT-0233
   * - parasitics
     - fail, 0 of 3: the same 2,271 nets
   * - lvs
     - open, 5 of 7: the same shorts and opens, no supply short
   * - slack
     - open, 27 of 36: setup -737.5 ps at SS (880 endpoints, -205.5 ns),
       hold -37.2 ps at FF (215 endpoints)
   * - electrical
     - open, 1 of 13: 1,458 pins over the slew limit and 141 over their
       capacitance limit at SS
   * - clocks
     - open, 14 of 16: 47 clock pins over 60 ps of slew at TT (worst
       140.2 ps); the port registers pass
   * - ir
     - error: 675 cells whose supply pins are on no net cannot be counted
   * - drc
     - open, 3 of 6: V1.S.3 121, M6.S.1 8, M6.AUX.3 4
   * - rtl
     - pass, 7 of 7 on the final netlist; 379 of 48,773 compare points
       rest on 20,000 random cycles
   * - levels, faults, record
     - not applicable; record wrote its 14 figures to runs/signoff.csv

The grid, routing, parasitics and lvs failures come from the ECO stage. Its
read-back of the routed DEF lost the global connection rules, so its
fillers and new cells were not tied to VDD and VSS, and its incremental
global route left 2,247 of the nets it had taken up without a guide, so
they stayed open (runs/route.rst). The read-back is fixed in commit
6e02c6d. With it, the ECO's routed DEF read back and finished again in a
clone gives:

::

   signoff run signoff/ultx.toml --only lock,grid
   PASS  grid         7 of 7 items passed, 66 s

The drop analysis then ran on that database, with the committed feed
points:

::

   signoff run signoff/ultx.toml --only lock,power,ir -j 2
   pass drop/VDD: 2.7414 % (at most 3), 19.2 mV at clkbuf_leaf_91_core_clk_regs (198.882, 180.09)
   pass drop/VSS: 2.6584 % (at most 3), 18.6 mV at wire32 (124.497, 50.76)

Both rails are under 3% on the grid of 4e9f4dd, against 10.2% and 22.9%
on the second pass. The same run failed only on the pending row of ir,
which it found with nothing left to cover, and that row is gone.

The DRC deck ran on 131 of the die's 651 windows. The V6 spacing class of
the second pass (14,059 markers) is gone with the grid of 4e9f4dd. The 8
M6.S.1 markers lie at x = 121.2 and 169.9 um, on the VSS via stacks over
IFFT banks 0 and 1 where the router's M6 markers are too. The V1 corner
spacing markers lie in the congested area, as on the second pass.

The own checks of `make own-checks` then ran on the same database. make
stops at the first failing check, so the ones after the clock check were
run one by one:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - tools/check_stack.py
     - pass, no shape on M8, M9, V7 or V8
   * - tools/check_straps.py
     - pass, M6 17.52%, M7 28.12%, nothing above M7
   * - tools/check_vt.py
     - pass, SLVT 1.37% of 105,593 cells
   * - tools/check_outline.py
     - pass
   * - tools/check_clock.py
     - fail, core_clk skew 257.9 ps at SS and 160.1 ps at FF (counting the
       clock gates' inputs) against 45.2 ps, insertion 543.5 ps at SS
       against 420 ps
   * - tools/check_macro_clocks.py
     - pass, all 14 macro clocks on the ungated tree
   * - tools/scan_sim.py
     - pass, all 9 chains shift through
   * - tools/xprop_sim.py
     - pass, no control output unknown after reset
   * - make check-floorplan on final.odb
     - pass

Whole run on the tenth pass, the release run
============================================

The tenth pass is the release run (runs/release.rst). `make signoff` ran
the whole command on its finished database, GDS, netlist and feed-point
file, on 8 jobs, as the Makefile gives it:

::

   signoff run signoff/ultx.toml -j 8

It took 43 minutes, beside the `--release` run of the next section. The
verdict was:

::

   SIGNOFF FAIL ultx (not signed off): 22 passed; failed: parasitics, record; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt, size, grid, placement, structure, design, macros,
       bench, crossings, coverage, corners, equiv, constrained, exceptions,
       sdc, power, ir, rtl, gatesim, mutants, goals
     - pass (grid 7 of 7, ir 2 of 2, rtl 7 of 7, gatesim 22 of 22)
   * - frozen, antenna, levels, faults
     - not applicable
   * - parasitics
     - fail, 3 of 4: every net has its parasitics now, and the pending
       row of the ninth pass's 2,271 nets had nothing left to cover; the
       row is removed
   * - record
     - fail, 13 of 16: setup -0.38878 ns against -0.73746 recorded, hold
       -0.00808 against -0.037203, wire length 1.1513e+06 um against
       1.1092e+06; renewed afterwards by a run with --record
   * - routing
     - open, 4 of 6: no open net (2,271 on the ninth pass); 553 signal
       shorts; the rules item stopped again with DRT-0233
   * - lvs
     - open, 6 of 7: 96 shorts, one of them joining VDD and VSS through
       nets _015444_ and _015448_; no open
   * - slack
     - open, 31 of 36: setup -388.8 ps at SS in func mode (543 endpoints,
       -54.7 ns), -113.7 ps at TT (32 endpoints), -4.6 ps at FF (2); hold
       -8.1 ps at FF (3 endpoints)
   * - electrical
     - open, 1 of 13: 1,354 pins over the slew limit (worst 1.03 ns) and
       137 over their capacitance limit (worst 46.7 fF) at SS
   * - clocks
     - open, 14 of 16: 27 clock pins over 60 ps of slew at TT (worst
       98.5 ps, 47 and 140.2 ps on the ninth pass); the port registers pass
   * - drc
     - open, 3 of 13: V1.S.3 110, M6.S.1 88, M6.S.2 14, V5.S.1-2-3 13,
       M5.S.2 8, M6.AUX.3 7, M5.AUX.3 4, M4.S.2 2, V4.S.1-2-3 2,
       V6.S.1-2-3 1

::

   fail setup/func/SS: -0.38878 ns (at least 0), u_spread_bank2.u_macro/rd_out[62] to u_pe.bank_word[1][30]$_DFFE_PP_/D; 543 of 32365 endpoints miss, by 54.67 ns in all
   fail hold/func/FF: -0.00808 ns (at least 0), u_pe.extra_im[3][11]$_DFFE_PP_/QN to u_spread_bank3.u_macro/wd_in[123]; 3 of 32359 endpoints miss, by 0.02223 ns in all
   pass opens: 0 of 106910 signal nets open
   fail shorts: 553 shorts: net13361 to net362 on M2 at 168.993 0.387 um, _030857_ to net440 on M2 at 168.777 1.845 um, _031048_ to _031432_ on M2 at 168.813 0.351 um, _031226_ to net12142 on M2 at 168.849 0.495 um, _031032_ to net360 on M2 at 168.993 1.233 um and 548 more
   figures: bench_symbol_cycles=32142 synth_cells=1.0161e+05 die_area_um2=63049 core_area_um2=60855 cell_area_um2=15443 wire_length_um=1.1513e+06 power_mw=134.61 period_ns=0.904 setup_slack_ns=-0.38878 hold_slack_ns=-0.00808 timed_endpoints=64882 exceptions=20 excepted_endpoints=11494 max_delays_ns=5.904

Against the ninth pass, the ECO no longer leaves open nets or unfed
supply pins, and setup and hold are both much nearer: -388.8 ps and
-8.1 ps against -737.5 ps and -37.2 ps. ir passes in the whole run for
the first time. The whole reroute of the ECO, however, left 1,982 router
violations, and they appear as 553 shorts, 96 LVS shorts (one between the
supplies) and the M5, M6 and via markers of drc at the via stacks over
the IFFT row (runs/route.rst, section Tenth pass).

The own checks of `make own-checks` then ran on the same database. make
stopped at the clock check, and the checks after it were run one by one:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - tools/check_stack.py
     - pass, no shape on M8, M9, V7 or V8
   * - tools/check_straps.py
     - pass, M6 17.52%, M7 28.12%, nothing above M7
   * - tools/check_vt.py
     - pass, SLVT 1.74% of 105,568 cells (L 103,551, R 185, SL 1,832)
   * - tools/check_outline.py
     - pass, core 302.130 x 201.420 um (1.500), utilization 52.02%
   * - tools/check_clock.py
     - fail, core_clk skew 256.3 ps at SS and 162.2 ps at FF (counting the
       clock gates' inputs) against 45.2 ps, insertion 550.7 ps at SS
       against 420 ps; 345.4 ps at FF passes
   * - tools/check_macro_clocks.py
     - pass, all 14 macro clocks on the ungated tree
   * - tools/scan_sim.py
     - pass, all 9 chains shift through (1,896, 1,897 and 83 flops)
   * - tools/xprop_sim.py
     - pass, no control output unknown after reset
   * - make check-floorplan on final.odb
     - pass

The record was then renewed on the same build, in a run of its own since
`--release` cannot record:

::

   signoff run signoff/ultx.toml --only slack,routing --record -j 4
   SIGNOFF PARTIAL ultx (not signed off): 0 passed; open: routing, slack; not applicable: record; not run: ...

It wrote setup_slack_ns -0.388779, hold_slack_ns -0.00808 and
wire_length_um 1.15128e+06 to runs/signoff.csv.

Whole run on the eleventh pass
------------------------------

The eleventh pass (runs/route.rst, section Eleventh pass) ran the ECO of
commit bfa00bd on the tenth pass's routed database, in a clone of bfa00bd
with the tenth pass's build copied in; `make signoff` redid the ECO,
finish and GDS stages and then ran:

::

   signoff run signoff/ultx.toml -j 8

It took about 40 minutes. The verdict was:

::

   SIGNOFF FAIL ultx (not signed off): 23 passed; failed: record; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt, size, grid, placement, structure, design, macros,
       bench, crossings, coverage, corners, parasitics, equiv,
       constrained, exceptions, sdc, power, ir, rtl, gatesim, mutants,
       goals
     - pass (grid 7 of 7; ir VDD 2.67%, 18.7 mV, and VSS 2.77%, 19.4 mV;
       rtl 7 of 7; gatesim 22 of 22; power 134.9 mW)
   * - frozen, antenna, levels, faults
     - not applicable
   * - record
     - fail, 13 of 16: setup -0.36342 ns against -0.38878 recorded, hold
       -0.027382 against -0.00808, wire length 1.1878e+06 um against
       1.1513e+06; renewed afterwards by a run with --record
   * - routing
     - open, 4 of 6: no open net; 8 signal shorts (553 on the tenth
       pass), 7 of them on M6 over the IFFT row; the rules item stopped
       again with DRT-0233
   * - lvs
     - open, 6 of 7: 8 shorts, all between signal nets and the same as
       the router's 8 short markers (96 on the tenth pass, one of them
       between the supplies); no open
   * - slack
     - open, 27 of 36: setup -363.4 ps at SS in func mode (511 endpoints,
       -38.0 ns), -222.5 ps at TT (54 endpoints), -167.5 ps at FF (31);
       hold -27.4 ps at FF (41 endpoints), -18.4 ps at TT (10), -1.7 ps
       at SS (2), the same in shift mode
   * - electrical
     - open, 1 of 13: 1,225 pins over the slew limit (worst 1.14 ns) and
       1 over its capacitance limit (24.0 fF, a hold buffer) at SS
   * - clocks
     - open, 14 of 16: 33 clock pins over 60 ps of slew at TT (worst
       125.3 ps); the port registers pass
   * - drc
     - open, 3 of 7: V1.S.3 126, M6.S.1 16, M6.AUX.3 6, V5.S.1-2-3 1, in
       the deck's 131 sampled windows of 651

::

   fail setup/func/SS: -0.36342 ns (at least 0), u_seq.u_transform.pe_rotation[0]$_DFF_P_/QN to u_pe.bank_word[0][2]$_DFFE_PP_/D; 511 of 32365 endpoints miss, by 37.97 ns in all
   fail hold/func/FF: -0.027382 ns (at least 0), u_pe.b0_im[12]$_DFF_P_/QN to u_pe.b0_im_next[12]$_DFF_P_/D; 41 of 32359 endpoints miss, by 0.3635 ns in all
   fail shorts: 8 shorts: _029830_ to _029832_ on M2 at 137.196 90.027 um, _030626_ to u_ifft_bank0.rdata[65] on M6 at 141.264 18.384 um, u_ifft_bank0.rdata[125] to u_ifft_bank5.rdata[26] on M6 at 169.692 41.168 um, u_ifft_bank0.rdata[104] to u_ifft_bank5.rdata[110] on M6 at 169.488 21.776 um, _030672_ to net344 on M6 at 169.524 10.768 um and 3 more
   fail slew/func/SS: 1225 pins over; worst _098944_/A1 1.142 ns (at most 0.32), _097703_/A1 1.142 ns (at most 0.32)
   figures: bench_symbol_cycles=32142 synth_cells=1.0161e+05 die_area_um2=63049 core_area_um2=60855 cell_area_um2=15530 wire_length_um=1.1878e+06 power_mw=134.87 period_ns=0.904 setup_slack_ns=-0.36342 hold_slack_ns=-0.027382 timed_endpoints=64882 exceptions=20 excepted_endpoints=11494 max_delays_ns=5.904

The worst setup path leaves u_seq.u_transform.pe_rotation[0] and reaches
u_pe.bank_word[0][2] through two nets of about 70 fF, place12378/Y
(BUFx5) and place10276/Y (BUFx6f), whose wire adds about 0.4 ns each;
both cross the IFFT row. The flow's finish stage read -218.9 ps on the
same database, 144.5 ps better than signoff (46.9 ps on the tenth pass).
The cause is the vias: the finish stage's extraction gave the cut layers
no resistance (the ECO's had it), while signoff sets each via's
resistance from the kit's RC script before it extracts, so net12378 reads 8,754 ohm in the flow's SPEF
against 11,542 ohm in signoff's, with the same 69.7 fF. With the vias'
resistance set, the flow's own extraction of the same database reads
-363.4 ps, -37,971.4 ps in all and -27.4 ps of hold, signoff's figures to
the tenth of a picosecond (routing run record, section Eleventh pass).

Against the tenth pass the shorts, the LVS shorts and the capacitance
misses are nearly gone and no supply short is left, and setup is 25.4 ps
nearer. Hold is worse, -27.4 ps on 41 endpoints against -8.1 ps on 3,
and so is clock slew at TT, 33 pins against 27; both follow the whole
reroute, which moves the clock wires too, and neither is traced yet.

The own checks of `make own-checks` then ran on the same database. make
stopped at the clock check, and the checks after it were run one by one:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - tools/check_stack.py
     - pass, no shape on M8, M9, V7 or V8
   * - tools/check_straps.py
     - pass, M6 17.52%, M7 28.12%, nothing above M7
   * - tools/check_vt.py
     - pass, SLVT 1.90% of 105,546 cells (L 103,352, R 185, SL 2,009)
   * - tools/check_outline.py
     - pass, core 302.130 x 201.420 um (1.500), utilization 52.02%
   * - tools/check_clock.py
     - fail, core_clk skew 257.8 ps at SS and 159.3 ps at FF (counting the
       clock gates' inputs) against 45.2 ps, insertion 522.1 ps at SS
       against 420 ps; 314.9 ps at FF passes
   * - tools/check_macro_clocks.py
     - pass, all 14 macro clocks on the ungated tree
   * - tools/scan_sim.py
     - pass, all 9 chains shift through (1,896, 1,897 and 83 flops)
   * - tools/xprop_sim.py
     - pass, no control output unknown after reset
   * - make check-floorplan on final.odb
     - pass

The record was then renewed on the same build:

::

   signoff run signoff/ultx.toml --only slack,routing --record --out FOLDER -j 6
   SIGNOFF PARTIAL ultx (not signed off): 0 passed; open: routing, slack; not applicable: record; not run: ...

It wrote setup_slack_ns -0.363424, hold_slack_ns -0.027382 and
wire_length_um 1.18784e+06 to runs/signoff.csv.

The release bars
----------------

`signoff run --release` on the same build (runs/release.rst) failed every
open item as well, and nothing else:

::

   SIGNOFF FAIL ultx (not signed off): 22 passed; failed: routing, drc, lvs, parasitics, slack, clocks, electrical, record; not applicable: frozen, antenna, levels, faults

Whole run on the thirteenth pass
--------------------------------

The thirteenth pass (runs/route.rst, section Thirteenth pass) is one
`make signoff` of commit cc088b7 from an empty build folder in the
working checkout, with no uncommitted change to a flow input, on the
flow's 14 threads and 8 sign-off jobs. The flow took 2 h 20 min to the
GDS and the sign-off about 40 minutes. The verdict was:

::

   SIGNOFF FAIL ultx (not signed off): 22 passed; failed: ir, lvs, record; open: routing, drc, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt, size, grid, placement, structure, design, macros,
       bench, crossings, coverage, corners, parasitics, equiv,
       constrained, exceptions, sdc, power, rtl, gatesim, mutants, goals
     - pass (rtl 7 of 7, gatesim 22 of 22, power 134.9 mW)
   * - frozen, antenna, levels, faults
     - not applicable
   * - lvs
     - fail, 7 of 8: every item of the layout passes, no short and no
       open; the pending row ultx:lvs had nothing left to hold, and the
       command fails a row that holds nothing
   * - routing
     - open, 5 of 6: no open net and no short (8 on the eleventh pass);
       the rules item stopped again with DRT-0233
   * - ir
     - fail, 1 of 2: VDD 3.39% (23.7 mV) at clkbuf_4_15__f_core_clk_regs
       (198.99, 178.47 um), in the twiddle channel, against 3%; VSS
       2.45% (17.1 mV). The eleventh pass read 2.67% and 2.77%
   * - slack
     - open, 28 of 36: setup -130.5 ps at SS in func mode (456
       endpoints, -11.69 ns), -12.3 ps at TT (1 endpoint), met at FF;
       hold -45.8 ps at FF (188 endpoints, -2.09 ns), -23.6 ps at TT
       (17), -9.2 ps at SS (1), the same in shift mode
   * - electrical
     - open, 7 of 13: 671 pins over the slew limit at SS (worst 0.795 ns
       at place13519/A), 399 at TT, 358 at FF; no capacitance miss
   * - clocks
     - open, 13 of 16: 21 clock pins over 60 ps of slew at TT (worst
       79.1 ps; 33 and 125.3 ps on the eleventh pass), and the port
       registers of core_clk at SS spread 51.9 ps from their mean
       against 45.2 ps (51 of 103 over; u_out.dfe_valid at 418.5 ps
       against a mean of 470.3 ps); at TT and FF they pass
   * - drc
     - open, 3 of 6: V1.S.3 169, M6.AUX.3 10, M6.S.1 4, in the deck's 131
       sampled windows of 651; V5.S.1-2-3 is gone
   * - record
     - fail, 13 of 16: setup, hold and excepted endpoints moved away from
       the eleventh pass's figures

::

   fail setup/func/SS: -0.13051 ns (at least 0), u_ifft_bank7.u_macro/rd_out[54] to u_out.sample_q[6]$_DFFE_PP_/D; 456 of 32358 endpoints miss, by 11.69 ns in all
   fail hold/func/FF: -0.045838 ns (at least 0), u_zc.fifo[109]$_DFFE_PP_/QN to u_remap.arrival_sample[13]$_DFF_P_/D; 188 of 32352 endpoints miss, by 2.09 ns in all
   fail drop/VDD: 3.3893 % (at most 3), 23.7 mV at clkbuf_4_15__f_core_clk_regs (198.99, 178.47)
   fail slew/func/SS: 671 pins over; worst place13519/A 0.795 ns (at most 0.32), place13599/A 0.7522 ns (at most 0.32)
   figures: bench_symbol_cycles=32142 synth_cells=1.0161e+05 die_area_um2=63049 core_area_um2=60855 cell_area_um2=15499 wire_length_um=1.2101e+06 power_mw=134.9 period_ns=0.904 setup_slack_ns=-0.13051 hold_slack_ns=-0.045838 timed_endpoints=64868 exceptions=20 excepted_endpoints=11480 max_delays_ns=5.904

Against the eleventh pass, setup is 232.9 ps nearer (-130.5 against
-363.4 ps) with a third of the total negative slack, the routing and the
layout are free of shorts, and the slew misses at SS fall from 1,225 to
671. The flow's finish stage read the same setup and hold figures to the
tenth of a picosecond. The worst setup path now runs from IFFT bank 7's
read data to the output stage's sample register u_out.sample_q[6],
which the placement holds at the middle of the row, 80 um west of bank
7's channel. Hold is worse: the ECO repaired it to +1.2 ps on the route
stage's wires and then routed every signal net again, the clock nets
included, which moved the clock arrivals; at the worst endpoint the
capture clock arrives 30.2 ps later than on the route stage's wires
(389.9 against 359.7 ps at FF) while the launch clock stays at 230 ps
(runs/route.rst, section Thirteenth pass). The worst VDD node is the
west end of a row's M1 rail in the twiddle channel (x = 198.50 um, 1.09 um
east of twiddle bank 0, y = 178.47 um), under the clock-tree buffer
clkbuf_4_15__f_core_clk_regs; the nodes a cell further east read 1 to
2 mV less drop. Why the rail's feed there is weak is not traced yet.

The own checks of `make own-checks` ran on the same database. make
stopped at the clock check; the checks after it were run by hand: the
macro clock check and the floorplan check on a copy of the final
database, and scan_sim on the final netlist once the finish stage had
written it again from the ECO's database (the same figures as the first
finish stage, -130.5 ps and -45.8 ps).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - tools/check_stack.py
     - pass, no shape on M8, M9, V7 or V8
   * - tools/check_straps.py
     - pass, M6 17.43%, M7 28.12%, nothing above M7
   * - tools/check_vt.py
     - pass, SLVT 1.94% of 105,951 cells (L 103,769, R 126, SL 2,056)
   * - tools/check_outline.py
     - pass, core 302.130 x 201.420 um (1.500), utilization 52.02%
   * - tools/check_clock.py
     - fail, core_clk skew 276.2 ps at SS and 189.5 ps at FF (counting the
       clock gates' inputs) against 45.2 ps, insertion 624.2 ps at SS
       against 420 ps; 390.1 ps at FF passes
   * - tools/check_macro_clocks.py
     - pass, all 14 macro clocks on the ungated tree
   * - make check-floorplan on final.odb
     - pass, the band under the IFFT row included
   * - tools/scan_sim.py
     - pass, all 9 chains shift through (1,896, 1,897 and 83 flops)
   * - tools/xprop_sim.py
     - pass, no control output unknown after reset (RTL)

The record (runs/signoff.csv) was then renewed on the same build:

::

   signoff run signoff/ultx.toml --only slack,routing --record --out FOLDER -j 8
   signoff run signoff/ultx.toml --only exceptions --record --out FOLDER -j 8

Whole run on the fourteenth pass
--------------------------------

The fourteenth pass (runs/route.rst, section Fourteenth pass) is one
`make signoff` of commit 736ff82 in the working checkout. It rebuilt the
ECO, the finish stage and the GDS on the thirteenth pass's route stage,
whose inputs had not changed, on the flow's 14 threads and 8 sign-off
jobs (1 h 47 min with the sign-off). The verdict was:

::

   SIGNOFF FAIL ultx (not signed off): 22 passed; failed: routing, lvs, record; open: ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Thirteenth pass
     - Fourteenth pass
   * - setup at SS, func mode
     - -130.5 ps, 456 endpoints, -11.69 ns
     - -141.8 ps, 302 endpoints, -9.04 ns
   * - setup at TT
     - -12.3 ps, 1 endpoint
     - -11.1 ps, 3 endpoints
   * - hold at FF
     - -45.8 ps, 188 endpoints, -2.09 ns
     - -12.9 ps, 13 endpoints, -0.07 ns
   * - hold at TT and SS
     - -23.6 and -9.2 ps
     - met
   * - routing, lvs
     - no short, no open
     - 1 short (_060808_ to clknet_leaf_4_remap_clk on M2)
   * - slew pins at SS, TT, FF
     - 671, 399, 358
     - 565, 333, 329 (worst 0.823 ns at place13525/A)
   * - clock slew at TT
     - 21 pins, worst 79.1 ps
     - 15 pins, worst 67.8 ps
   * - core_clk port registers at SS
     - 51.9 ps from the mean (limit 45.2 ps)
     - 43.4 ps, pass
   * - drop, VDD and VSS
     - 3.39%, 2.45%
     - 3.04% (21.3 mV, same node), 2.44%
   * - DRC
     - V1.S.3 169, M6.AUX.3 10, M6.S.1 4
     - V1.S.3 178, M6.AUX.3 8, M6.S.1 4

The record fails on hold alone (-12.9 ps against the recorded -45.8 ps).
The routing rules item stopped again with DRT-0233 (also retried alone on
the thirteenth pass's database: `signoff run --only routing`, 86 s).

Own checks. tools/check_stack.py, check_straps.py (M6 17.43%, M7
28.12%), check_vt.py (SLVT 1.76% of 105,793 cells) and check_outline.py
pass. tools/check_clock.py fails (core_clk skew 274.1 ps at SS and
166.8 ps at FF, counting the clock gates' inputs; insertion 592.7 ps at
SS against 420 ps), and `make own-checks` stops there, so the macro clock
check, the scan shift, the X-propagation run and the floorplan check on
the final database did not run on this pass.

Whole run on the fifteenth pass
-------------------------------

The fifteenth pass (runs/route.rst, section Fifteenth pass) is one `make
signoff` of commit d188c37 in the working checkout, with the Makefile's
own-checks target changed to run every check and fail at the end. It
rebuilt the last round, the marker round, the finish stage and the GDS
on the fourteenth pass's ECO database, on the flow's 14 threads and 8
sign-off jobs (1 h 10 min with the sign-off and the own checks). The
verdict was:

::

   SIGNOFF FAIL ultx (not signed off): 23 passed; failed: record; open: routing, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt, placement, grid, size, structure, design, macros,
       bench, crossings, coverage, equiv, parasitics, corners, lvs,
       constrained, exceptions, sdc, power, gatesim, rtl, mutants, goals
     - pass (lvs 7 of 7 with no short and no open, gatesim 22 of 22, rtl
       7 of 7, coverage 99.3% of lines and 99.1% of branches, mutants 90%
       and 75% in control, power 134.8 mW)
   * - frozen, antenna, levels, faults
     - not applicable
   * - routing
     - open, 5 of 6: no open net and no short; the rules item stopped
       again with DRT-0233
   * - slack
     - open, 32 of 36: setup -114.5 ps at SS in func mode (36 endpoints,
       -0.90 ns), -9.1 ps at TT (1 endpoint), met at FF; hold -15.8 ps at
       FF (2 endpoints, -0.017 ns), met at TT and SS; the same in shift
       mode
   * - electrical
     - open, 7 of 13: 545 pins over the slew limit at SS (worst 0.800 ns
       at place13504/A), 339 at TT, 333 at FF; no capacitance miss
   * - clocks
     - open, 13 of 16: 15 clock pins over 60 ps of slew at TT (worst
       67.8 ps), and one core_clk port register at SS 46.4 ps from the
       mean against 45.2 ps (u_out.dfe_valid); the fourteenth pass met
       the spread with 43.4 ps
   * - ir
     - open, 1 of 2: VDD 3.04% (21.3 mV) at the same rail end as on the
       thirteenth pass; VSS 2.44%
   * - drc
     - open, 3 of 6: V1.S.3 175, M6.AUX.3 10, M6.S.1 4
   * - record
     - fail, 15 of 16: hold moved from the recorded -45.8 ps

::

   fail setup/func/SS: -0.1145 ns (at least 0), u_spread_bank2.u_macro/rd_out[1] to u_pe.bank_word[0][1]$_DFFE_PP_/D; 36 of 32358 endpoints miss, by 0.8976 ns in all
   fail hold/func/FF: -0.015821 ns (at least 0), u_qam_in.slot_word[158]$_DFFE_PP_/QN to u_spread_bank3.u_macro/wd_in[30]; 2 of 32352 endpoints miss, by 0.01667 ns in all
   fail drop/VDD: 3.041 % (at most 3), 21.3 mV at clkbuf_4_15__f_core_clk_regs (198.99, 178.47)

Own checks. Every check passes except tools/check_clock.py (core_clk
skew 274.2 ps at SS and 166.9 ps at FF, counting the clock gates' inputs,
against 45.2 ps; insertion 593.1 ps at SS against 420 ps):
check_stack.py, check_straps.py (M6 17.43%, M7 28.12%), check_vt.py
(SLVT 2.08% of 105,830 cells), check_outline.py, check_macro_clocks.py
(14 macro clocks from the port through 10 buffers and inverters),
scan_sim.py (all 9 chains shift through), xprop_sim.py and the
floorplan check on the final database.

The record (runs/signoff.csv) was then renewed on the same build with
`signoff run signoff/ultx.toml --only slack,routing --record --out FOLDER
-j 8` (setup -114.5 ps, hold -15.8 ps, 1,201,200 um of wire).

A whole `signoff run signoff/ultx.toml -j 8` on the same build, with the
renewed record and the pending list of commit 77af13a, then ended:

::

   SIGNOFF OPEN ultx (not signed off): 24 passed; open: routing, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults

Whole run on the sixteenth pass
-------------------------------

The sixteenth pass is one `make signoff` of commit a50578d in a clean
clone, from an empty build folder (flow on 14 threads, sign-off on 8
jobs; runs/route.rst, section Sixteenth pass). Its whole `signoff run`
ended:

::

   SIGNOFF FAIL ultx (not signed off): 22 passed; failed: ir, clocks, record; open: routing, drc, slack, electrical; not applicable: lock, frozen, antenna, levels, faults

The clone stood outside the project's folder, where the shared lock is
not found, so lock was not applicable in this run. ir and clocks failed
only because nothing failed under their pending rows any longer: both
checks now pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Sixteenth pass
   * - ir
     - VDD 2.995% (21.0 mV) at FILLER_652_3637 (198.83, 178.47 um), the
       rail end beside twiddle bank 0 where a BUFx12 of the clock tree
       stood on the fifteenth pass (3.04%); VSS 2.44% (17.1 mV). The margin
       is 0.005 points.
   * - clocks
     - 17 of 17 items, with the clock nets routed again by the ECO
       (fifteenth pass: 15 clock pins over 60 ps at TT, one port register
       46.4 ps from the mean at SS)
   * - slack
     - setup -214.3 ps at SS (343 endpoints, -13.9 ns), -85.9 ps at TT
       (17), -15.0 ps at FF (2), worst u_spread_bank2.u_macro/rd_out[102]
       into u_pe.bank_word[3][6]; hold met at every corner
   * - electrical
     - slew 650 pins at SS, 391 at TT, 384 at FF, worst 0.829 ns at
       place13523/A; no capacitance miss
   * - routing
     - 5 of 6; the rules item stops with DRT-0233 on signoff 1.6d, again
   * - drc
     - 3 of 6: V1.S.3 162, M6.AUX.3 10, M6.S.1 4 (131 sampled windows)
   * - lvs, gatesim, rtl, mutants
     - 7 of 7; 22 of 22; 7 of 7; 2 of 2
   * - record
     - 13 of 16: hold +3.4 ps against the recorded -15.8 ps, setup
       -214.3 ps against -114.5 ps, 1,225,700 um of wire against 1,201,200

Own checks. Every check passes except tools/check_clock.py (core_clk
skew 257.0 ps at SS and 156.7 ps at FF, counting the clock gates'
inputs, against 45.2 ps; insertion 516.7 ps at SS against 420 ps):
check_stack.py, check_straps.py (M6 17.43%, M7 28.12%), check_vt.py
(SLVT 2.59% of 105,616 cells), check_outline.py, check_macro_clocks.py,
scan_sim.py (all 9 chains shift through), xprop_sim.py and the
floorplan check on the final database.

The pending list then lost the rows ultx:ir and ultx:clocks, and its
other rows took the sixteenth pass's figures. The record was renewed on
the same build with `signoff run signoff/ultx.toml --only slack,routing
--record --out FOLDER -j 8`. A whole `signoff run` with the renewed
pending list and record has not run: this session ended its runs here.

Whole run on the seventeenth pass
---------------------------------

The seventeenth pass is one `make signoff` of commit af7a0c1 in a clean
clone, from an empty build folder (flow on 14 threads, sign-off on 8
jobs; runs/route.rst, section Seventeenth pass). It is the first layout
of the repaired ultx_pe, ultx_out and ultx_csr_bridge, and the first run
of the shift-mode constraints that leave test_mode free, so that every
register behind a clock gate is timed in shift mode. Its whole `signoff
run` ended:

::

   SIGNOFF FAIL ultx (not signed off): 23 passed; failed: clocks, record; open: routing, drc, slack, electrical; not applicable: lock, frozen, antenna, levels, faults

As on the sixteenth pass the clone stood outside the project's folder, so
lock was not applicable.

.. list-table::
   :header-rows: 1

   * - Check
     - Seventeenth pass
     - Sixteenth pass
   * - slack, func
     - setup -261.0 ps at SS (274 endpoints, -18.3 ns), -139.1 ps at TT
       (41), -73.4 ps at FF (6), worst u_spread_bank3.u_macro/rd_out[107]
       into u_pe.bank_word[3][11]; hold -19.0 ps at FF on
       u_pe.extra_re[0][15] into u_spread_bank2.u_macro/wd_in[15]
     - setup -214.3 ps at SS (343), hold met
   * - slack, shift
     - setup met at SS and FF with every gated register timed; hold
       -19.0 ps at FF on the same endpoint as in func mode, met at SS
     - equal to func mode, since no register behind a clock gate was
       timed
   * - clocks
     - 15 of 16: u_seq.u_transform.u_agu_ifft.pending_addr[5][22], the
       first flop of scan chain 0 and a port register, is clocked 49.3 ps
       from the mean of 103 port registers at SS (limit 45.2 ps)
     - 17 of 17
   * - electrical
     - slew 688 pins at SS, 452 at TT, 482 at FF in both modes, worst
       0.811 ns at place12971/A; no capacitance miss
     - 650, 391, 384, worst 0.829 ns
   * - ir
     - VDD 2.87% (20.1 mV), VSS 2.61% (18.3 mV)
     - 2.995%, 2.44%
   * - drc
     - 3 of 6: V1.S.3 123, M6.AUX.3 11, M6.S.1 2 (131 sampled windows)
     - 162, 10, 4
   * - routing
     - 5 of 6; the rules item stops with DRT-0233 on signoff 1.6d, again
     - the same
   * - constrained, exceptions, sdc
     - 19 of 19, 3 of 3, 21 of 21; core_rst_n, reg_rst_n and test_mode
       are timed by set_max_delay alone
     - 19 of 19, 3 of 3, 21 of 21
   * - lvs, gatesim, rtl, equiv, crossings
     - 7 of 7; 22 of 22; 7 of 7; 6 of 6; 7 of 7 (redo listed with the
       bridge's handshake)
     - the same
   * - bench, coverage, mutants
     - 15 of 15; 99.1% of lines, 98.9% of branches; 90% (27 of 30),
       75% in control (15 of 20)
     - 15 of 15; 99.3%, 99.1%; 90%, 75%
   * - record
     - 12 of 16: setup -261.0 ps against -214.3 ps, hold -19.0 ps against
       +3.4 ps, 21 exceptions against 20 and 22,918 excepted endpoints
       against 11,480 (the shift constraints now time test_mode)
     - 13 of 16

Own checks. Every check passes except tools/check_clock.py (core_clk
skew 278.2 ps at SS and 173.7 ps at FF, counting the clock gates'
inputs, against 45.2 ps; insertion 525.0 ps at SS against 420 ps):
check_stack.py, check_straps.py (M6 17.43%, M7 28.12%), check_vt.py
(SLVT 2.08% of 105,442 cells), check_outline.py (utilization 52.16%),
check_macro_clocks.py, scan_sim.py, xprop_sim.py and the floorplan check
on the final database.

The pending list then took the seventeenth pass's figures and a row
ultx:clocks for the port register, and the record was renewed on the
same build with `signoff run signoff/ultx.toml --only
slack,routing,exceptions,constrained,sdc --record --out FOLDER -j 6`. A
whole `signoff run` with them, from the project's folder on the same
build at commit 709a8e3 (8 jobs), was stopped unfinished after 31 minutes
to end the session's runs. By then lock, rebuilt, size, placement, grid,
structure, design, crossings, macros, equiv, bench, coverage, parasitics,
corners, lvs, exceptions, constrained, sdc and power had passed, and
clocks (the port register above), slack, electrical and routing read
open on their pending rows. ir, drc, gatesim, mutants, rtl and record
had not ended, so the run gave no verdict.
