Runs
====

Every run that decided something, newest last. Figures are those of the
named run only; the records beside this table give the tool's own lines.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis
     - working tree before 566f6ae
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 14,008
     - synth_cells.rst
   * - CI placement
     - a532ff9 (FLOW_CI=1)
     - global placement, not legalized
     - not timed
     - not timed
     - not timed
     - not measured
     - none
     - 13,405 (synthesis)
     - ci_global_place.rst
   * - placement
     - 2d77e69
     - detailed placement
     - +3.8 (SS, ideal clocks)
     - 0.0
     - not judged before the tree
     - not measured
     - none
     - 13,405 (synthesis), 101,506 cells placed
     - place.rst
   * - placement
     - 62586ec
     - detailed placement
     - +3.9 (SS, ideal clocks)
     - 0.0
     - not judged before the tree
     - 3,163 tracks in a capped estimate (5 passes)
     - none
     - 15,045 with taps, 101,614 cells placed
     - place.rst
   * - clock tree, first
     - 77b8ed9
     - clock tree and repair
     - +1.2 (SS, placement parasitics)
     - 0.0
     - -18.4 ps (FF)
     - not routed
     - none
     - 109,802 cells
     - cts.rst
   * - clock tree, second
     - 50eb8c5
     - clock tree and repair
     - +1.7
     - 0.0
     - -10.7 ps
     - not routed
     - none
     - 109,927 cells
     - cts.rst
   * - clock tree, third
     - e220e56
     - clock tree and repair
     - +0.7
     - 0.0
     - -4.4 ps
     - not routed
     - none
     - 108,892 cells
     - cts.rst
   * - global route
     - 84c2a3a
     - global route; detailed route stops in track assignment
     - -995.2 (SS, global-route parasitics, no repair)
     - -648,969
     - -288.0 ps (FF)
     - not recorded
     - not routed
     - 109,000 cells
     - route.rst
   * - detailed route, first
     - 575ccd1
     - detailed route, stopped in iteration 18
     - not timed
     - not timed
     - not timed
     - none left by global route
     - 96 after iteration 16 (router's count); stopped, nothing written
     - 108,892 cells before fill
     - route.rst
   * - placement, second pass
     - fdba145
     - detailed placement
     - +6.0 (SS, ideal clocks)
     - 0.0
     - not judged before the tree
     - 4,067 tracks in a capped estimate (5 passes)
     - none
     - 15,021 with taps, 101,342 cells placed
     - route.rst
   * - clock tree, second pass
     - fdba145
     - clock tree and repair
     - +12.1 (SS, placement parasitics)
     - 0.0
     - -15.3 ps (FF)
     - not routed
     - none
     - 107,935 cells
     - route.rst
   * - global route, second pass
     - fdba145
     - global route
     - -768.4 (SS, global-route parasitics, no repair)
     - -179,811
     - -216.3 ps (FF)
     - not recorded
     - not routed
     - 108,050 cells
     - route.rst
   * - global-route repair, second pass
     - fdba145, repair in a session of its own
     - global route with repair_design and repair_timing, then routed again
     - -147.7 before the new global route, -898.2 after it (SS, global-route parasitics)
     - -1,414 before, -53,348 after
     - -221.1 ps (FF, not repaired)
     - not recorded
     - not routed
     - 116,810 cells with taps
     - route.rst
   * - detailed route, second pass
     - fdba145, route settings of a622e7c
     - detailed route (10 iterations) and finish, ECO skipped
     - -587.2 (SS, extracted, no repair after the tree)
     - -126,110
     - -184.8 ps (FF)
     - none left by global route
     - 107 router violations (106 on M3 at rail stacks); signoff drc V6.S 14,059, V1.S.3 149
     - 108,050 cells before taps and fill
     - route.rst, signoff.rst
   * - whole sign-off run, second pass
     - routed database of the second pass, configuration of 7901c11
     - signoff run, both modes, every corner
     - -727 (SS, signoff)
     - -216,400 (SS, func)
     - -211 ps (FF)
     - none left by global route
     - V6.S 14,059, V1.S.3 149; open: rtl, routing, ir, drc, lvs, slack, clocks, electrical
     - 15,575 (signoff)
     - signoff.rst, signoff.csv
   * - third pass
     - synthesis of the second pass, flow of cd6369c (grid of e352072)
     - global route, stopped with overflow
     - +8.7 (SS, placement parasitics, after the tree)
     - 0.0
     - -12.6 ps (FF)
     - 81 tracks (54 on M6, over two macro abutments)
     - not routed
     - 15,018 with taps, 101,335 cells placed
     - route.rst, power_grid.rst
   * - fourth pass
     - d5abdc8 (grid with bridges at every fourth bar and wire extensions, synthesis of 2c90921)
     - global route, stopped with overflow
     - -2.7 (SS, placement parasitics, after the tree)
     - -4.9
     - -8.9 ps (FF)
     - 12 tracks (3 gcells beside the channel between IFFT banks 0 and 4)
     - not routed
     - 14,990 with taps, 100,735 cells placed
     - route.rst, power_grid.rst
   * - fifth pass
     - 50abb61 (frozen outline, south spreading pair in MY and R0, scan chains by branch, gates cloned by region)
     - clock tree; the global route was used for a repair trial and stopped
     - -142.2 (SS, placement parasitics, after the tree)
     - -869.6
     - +8.4 ps (FF)
     - capped estimate at placement 8,169 tracks; the global route reached none after 19 extra iterations
     - not routed
     - 15,037 with taps, 100,721 cells placed
     - route.rst, cts.rst
   * - sixth pass
     - 328b39f (both spreading pairs' read pins toward the strip), RTL of 810e630
     - detailed route, 10 iterations; the ECO stage did not finish
     - -331.3 (routed, extracted, before the ECO); -467.7 at global route
     - -52,007 (SS and FF, extracted)
     - -49.1 ps (extracted); -63.6 ps at global route
     - none (global route); capped estimate at placement 3,209 tracks
     - 47 router violations, all at the abutment of IFFT banks 4 and 1 (46 on M6)
     - 15,042 with taps, 100,790 cells placed
     - route.rst, cts.rst
   * - seventh pass
     - 9760533 (IFFT row's read pins at the channel mouths), RTL of 25c2d47 (table gates on the ungated clock); repair_timing inside the incremental global route as a trial
     - global route
     - -940.8 (SS, global-route parasitics); -21.6 after the tree
     - -261,629 (SS and FF)
     - -226.4 ps (global-route parasitics); +6.5 ps after the tree
     - none (global route); capped estimate at placement 1,534 tracks
     - not routed
     - 14,994 with taps, 100,262 cells placed
     - route.rst
   * - ECO of the sixth pass
     - routed database of the sixth pass, ECO of 0964324
     - ECO (repair on extracted parasitics, route of 2,540 nets); the finish stage stopped on five buffers off the site grid (DPL-0033)
     - -293.8 before the repair, -7.6 in the repair's own estimate
     - -40,434 before, -7.8 in the estimate
     - -49.1 before, -6.6 ps in the estimate (127 hold buffers)
     - none (global route)
     - 90 router violations after the ECO route, standing from its sixth iteration
     - 383 buffers and 761 resized cells added to the sixth pass
     - route.rst
   * - eighth pass
     - 5dc244e with the IFFT row in MY and R0 (002845b), RTL of 25c2d47
     - detailed route, 10 iterations; the ECO was stopped by a machine restart
     - -427.1 (SS and FF, global-route parasitics); -37.6 after the tree
     - -122,816 (global-route parasitics)
     - -75.1 ps (global-route parasitics); +8.6 ps after the tree
     - none (global route, 19 extra iterations); capped estimate at placement 2,816 tracks
     - 34 router violations after 10 iterations
     - 15,027 with taps, 100,673 cells placed, 104,918 after global route
     - route.rst, cts.rst
   * - ninth pass
     - af83fa6 (14 threads), clean clone; trials of SRAM clocks moved up the tree and a clock spacing rule on its placement
     - finish and the whole sign-off (SIGNOFF FAIL: grid, routing and parasitics failed, ir, drc, lvs, slack, clocks and electrical open)
     - -453.1 routed before the ECO, -671.7 after it (extracted); -737.5 in signoff (SS, func); -427.1 at global route
     - -138,117 after the ECO (SS and FF, extracted); -205,500 in signoff (SS, func)
     - -80.3 ps before the ECO, -35.4 ps after it; -37.2 ps in signoff (FF)
     - none (global route, 19 extra iterations)
     - 22 router violations before the ECO, 80 after; signoff drc V1.S.3 121, M6.S.1 8, M6.AUX.3 4; 42 shorts and 2,271 opens
     - 105,593 cells after the ECO without taps and fill, utilization 55.76% with macros and taps
     - route.rst, cts.rst, signoff.rst
   * - ECO trials on the ninth pass
     - routed database of af83fa6, ECO of 4f1e525 (sizing-only setup repair, box guides), 6 threads; its ECO input routed again with earlier guides (6b1ea06), 8 threads
     - ECO and finish, then signoff routing; the second trial's route was stopped after 7 iterations
     - -453.1 before, -278.8 in the repair's estimate, -314.5 after (extracted)
     - -17,028 after (SS and FF, extracted)
     - -80.3 ps before, -18.7 ps after (169 hold buffers)
     - none (global route)
     - 1,248 router violations (box guides), 942 after 7 iterations (earlier guides); 1,983 open nets in signoff routing
     - 105,568 cells after the ECO without taps and fill
     - route.rst
   * - tenth pass, release run
     - fe1ebb8 (14 threads), clean clone of 4f1e525 fast-forwarded before its ECO stage (release.rst); ECO with a whole reroute from guides
     - finish, the whole sign-off and the release bars (SIGNOFF FAIL: parasitics and record failed, routing, drc, lvs, slack, clocks and electrical open)
     - -453.1 routed before the ECO, -341.9 after it (extracted); -388.8 in signoff (SS, func); -427.1 at global route
     - -34,250 after the ECO (SS and FF, extracted); -54,670 in signoff (SS, func)
     - -80.3 ps before the ECO, -7.7 ps after it; -8.1 ps in signoff (FF)
     - none (global route, 19 extra iterations)
     - 22 router violations before the ECO, 1,982 after; 553 shorts and no open in signoff routing; LVS 96 shorts; drc 10 rules with markers (V1.S.3 110, M6.S.1 88)
     - 105,568 cells after the ECO without taps and fill, utilization 55.78% with macros and taps
     - release.rst, route.rst, signoff.rst
   * - eleventh pass
     - ECO of bfa00bd (14 threads) on the tenth pass's routed database, in a clone of bfa00bd with the tenth pass's build copied in; ECO with a placement estimate for new nets, no HB repeaters and a global route of the whole design
     - ECO, finish and the whole sign-off (SIGNOFF FAIL: record failed, routing, drc, lvs, slack, clocks and electrical open)
     - -453.1 routed before the ECO, -254.4 in the repair's estimate, -218.9 after it (extracted); -363.4 in signoff (SS, func)
     - -12,356 after the ECO (SS and FF, extracted); -37,970 in signoff (SS, func)
     - -80.3 ps before the ECO, -21.0 ps after it; -27.4 ps in signoff (FF, 41 endpoints)
     - none (route stage and the ECO's global route)
     - 22 router violations before the ECO, 82 after; 8 shorts and no open in signoff routing; LVS 8 shorts; drc 4 rules with markers (V1.S.3 126, M6.S.1 16)
     - 105,546 cells after the ECO without taps and fill, utilization 55.92% with macros and taps
     - route.rst, signoff.rst
   * - global route probe, no M6 bridges
     - the tenth pass's clock-tree database with the supply's M6 bridges taken out (runs/probes/grt_probe.tcl, 1 thread); the same probe with them reads the route stage's figures
     - first global route, before any repair
     - -280.3 (SS and FF, global-route parasitics), against -427.1 with the bridges
     - -122,739, against -122,939
     - not judged
     - none (1,392,586 um, against 1,419,919 um)
     - not routed; the grid then misses the drop limit (VDD 5.91%, VSS 4.48% in signoff ir on the eleventh pass's final database)
     - the tenth pass's
     - route.rst
   * - sparse IFFT channels trial
     - 582a65b with a partial placement blockage of 30% over each IFFT channel for the global placement, 4 threads, from the floorplan (not committed)
     - clock tree, then the global route probe
     - -58.5 at the clock tree (placement parasitics); not timed at global route
     - -1,538 at the clock tree
     - -9.7 ps at the clock tree
     - 2 tracks on M6 over spreading bank 3 after 30 extra iterations (GRT-0116), 1,543,916 um; capped estimate at placement 9,355 tracks
     - not routed
     - 15,055 with taps at placement
     - route.rst
   * - per-channel joins kept trial
     - 582a65b with (* keep *) on channel_sample and source_word, 4 threads, from synthesis (not committed)
     - clock tree, then the global route probe
     - -428.9 (SS and FF, global-route parasitics, before repair)
     - -90,270
     - not judged
     - none after 18 extra iterations, 1,395,533 um; 382 of 2,055 crossing nets detoured
     - not routed
     - 102,161 cells after synthesis (+554)
     - route.rst
   * - anchored capture registers trial
     - a416011 with 672 capture and sample registers held above the IFFT row during global placement, 7 threads (not committed)
     - clock tree, then the global route probe
     - -343.0 (SS and FF, global-route parasitics, before repair)
     - -52,760
     - 3.6 ps at the clock tree
     - none, 1,432,641 um; 285 of 1,811 crossing nets detoured
     - not routed
     - 101,639 cells before the clock tree's repair
     - route.rst
   * - band under the IFFT row trial
     - a416011 with the IFFT row raised 8.64 um over a band without rows, 7 threads (not committed)
     - clock tree, then the global route probe
     - -399.8 (SS and FF, global-route parasitics, before repair)
     - -43,108
     - 7.0 ps at the clock tree
     - none, 1,352,794 um; 221 of 2,033 crossing nets detoured
     - not routed
     - 101,783 cells before the clock tree's repair
     - route.rst, band_trial_cts.png
   * - thirteenth pass
     - cc088b7, 14 threads, from an empty build folder: IFFT row over a band without rows, capture registers held above the row
     - whole sign-off (SIGNOFF FAIL: ir, and the stale lvs and record rows)
     - -130.5 (SS, signoff); -224.6 at global route before repair; -261.1 routed before the ECO
     - -11,690
     - -45.8 ps at FF (188 endpoints)
     - none (11 extra iterations), 1,414,514 um; none in the ECO's global route
     - router 0 before and after the ECO; signoff no short, LVS clean; drc V1.S.3 169, M6.AUX.3 10, M6.S.1 4
     - 15,499 (signoff)
     - route.rst, signoff.rst, thirteenth_place.png, thirteenth_final.png
   * - second ECO round on the thirteenth pass
     - 0be9703 (stage eco2 on the thirteenth pass's ECO database), 14 threads
     - eco2, finish and the first checks of the whole sign-off, then stopped
     - -62.2 (SS, finish stage and signoff, on partial parasitics); not valid
     - -816
     - -17.2 ps at FF (20 endpoints), on partial parasitics
     - not measured
     - router 26 (13 shorts); signoff 1,040 open nets, 7 shorts (routing) and 10 (lvs)
     - not recorded
     - route.rst
   * - second ECO round, guided, on the thirteenth pass
     - 945900c (stage eco2 with a global route of the whole design first), 14 threads
     - eco2 (36 minutes), not signed off
     - -91.4 on its extraction after sizing, before its reroute
     - -183 (same)
     - +1.5 ps at the end of its repair
     - not measured
     - router 30 (15 shorts, 11 corner spacing, 3 end-of-line keep-out, 1 metal spacing)
     - not recorded
     - route.rst, section Fourteenth pass
   * - fourteenth pass
     - 736ff82, 14 threads, on the thirteenth pass's route stage: hold buffers off failing setup paths, clock wires kept through the ECO's reroute
     - whole sign-off (SIGNOFF FAIL: routing, lvs, record)
     - -141.8 (SS, signoff)
     - -9,037
     - -12.9 ps at FF (13 endpoints)
     - none in the ECO's global route
     - router 1 after the ECO (a short against a kept clock wire); drc V1.S.3 178, M6.AUX.3 8, M6.S.1 4
     - 15,483 (signoff)
     - route.rst, signoff.rst
   * - fifteenth pass
     - d188c37, 14 threads, on the fourteenth pass's ECO database: a last round of flavour swaps and hold repair, then a marker round
     - whole sign-off (SIGNOFF FAIL: record on hold alone; every other miss pending)
     - -114.5 (SS, signoff); -115.3 on the last round's extraction
     - -898
     - -15.8 ps at FF (2 endpoints); met at TT and SS
     - none in the ECO's global route
     - router 8 after the last round, 0 after the marker round; signoff no short, LVS clean; drc V1.S.3 175, M6.AUX.3 10, M6.S.1 4
     - 15,487 (signoff)
     - route.rst, signoff.rst, fifteenth_final.png
   * - sixteenth pass
     - a50578d, 14 threads, one make signoff in a clean clone from an empty build folder: first global route and the ECO's with layers weighed by resistance, M6 adjusted by 0.32 in the ECO, clock wires routed again
     - whole sign-off (SIGNOFF FAIL: ir and clocks pass under pending rows, record; open routing, drc, slack, electrical)
     - -214.3 (SS, signoff); -80.0 on the route stage's extraction, -317.0 after the ECO's reroute
     - -13,899
     - met at every corner (+3.4 ps at FF)
     - none in the ECO's global route
     - router 701 at the route stage, 0 after the ECO, 21 after the last round, 0 after the marker round; signoff no short, LVS clean; drc V1.S.3 162, M6.AUX.3 10, M6.S.1 4
     - 15,452 (signoff)
     - route.rst, signoff.rst, sixteenth_final.png
   * - seventeenth pass
     - af7a0c1, 14 threads, one make signoff in a clean clone from an empty build folder: repaired RTL (ultx_pe, ultx_out, ultx_csr_bridge) and shift-mode constraints that time every register behind a clock gate; flow settings of the sixteenth pass
     - whole sign-off (SIGNOFF FAIL: clocks with no pending row, record; open routing, drc, slack, electrical)
     - -261.0 (SS, signoff); -102.0 on the route stage's extraction, -335.4 after the ECO's reroute
     - -18,260
     - -19.0 ps at FF (1 endpoint, func and shift)
     - none in the route stage's or the ECO's global route
     - router 943 at the route stage, 0 after the ECO, 27 after the last round, 0 after the marker round; signoff no short, LVS clean; drc V1.S.3 123, M6.AUX.3 11, M6.S.1 2
     - 15,490 (signoff)
     - route.rst, signoff.rst, seventeenth_final.png
   * - eighteenth pass
     - b04e056, 14 threads, make flow on a copy of the seventeenth pass's build (stages from the ECO on): the ECO keeps the route stage's wires on untouched nets and gives its guides back to the nets of changed cells
     - finish stage; signoff slack, clocks and electrical only
     - -281.2 (SS, signoff); -296.7 on the ECO's extraction
     - -28,830
     - met at every corner (+2.5 ps at FF in the finish stage)
     - none in the ECO's global route
     - router 20 after the ECO, 28 after the last round, 1 after the marker round
     - not measured
     - route.rst
   * - nineteenth pass
     - fb43fe0 (ECO) and 66c3422 (later stages), 14 threads, make flow on a copy of the seventeenth pass's build: the nets on the route stage's markers take its guides again too, marker rounds repeat
     - whole sign-off (SIGNOFF FAIL: record; open routing, drc, slack, clocks, electrical)
     - -284.3 (finish stage); -176.7 on the ECO's extraction
     - -29,242
     - -56.9 ps at FF (a shift path behind a clock leaf routed again on a plain guide)
     - none in the ECO's global route
     - router 565 after the ECO, 6 after the last round, 0 after the marker round; signoff no short, LVS clean; drc V1.S.3 128, M6.AUX.3 11, M6.S.1 2
     - 15,469 (signoff)
     - route.rst, signoff.rst, nineteenth_final.png (written by the flow's finish stage, tools/layout_image.py)
