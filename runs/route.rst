Routing
=======

Global routing ran on the third clock-tree database (runs/cts.rst) in a
clean clone, first with the repair on global-route parasitics inside the
stage and then, from commit 84c2a3a on, with routing and reports only.

Global route
------------

Every switching port got a BUFx4 beside it, and global routing used M2 to
M7 for signals and M4 to M7 for clocks with the adjustments of the settings
(0.15 on the horizontal M4 and M6, 0.3 on M2 and 0.25 on the vertical
layers), chosen from the horizontal congestion of the placement estimate
(runs/place.rst). With 30 rip-up passes it took 27 minutes on 8 threads.
The log of that session was lost when the stage was stopped, so its
overflow figure is not known. No congestion report was written, which the
router does only when overflow is left.

repair_design on global-route parasitics then ran for over 20 minutes on
one thread inside the incremental global route without finishing a pass,
and the stage was stopped. The timing of the routed guides without repair,
read in a session of its own:

::

   worst setup slack -995.2 ps, total -648969.4 ps (SS and FF, global-route parasitics)
   worst hold slack -288.0 ps, total -137854.7 ps
   cells 109000

The worst path runs from spreading bank 2 to the engine. Its buffer
place14430 (BUFx10) drives 114.8 fF, with 2,138 ps of slew at the far
load:

::

     3  114.8   29.5   54.6 1287.4 v place14430/Y (BUFx10_ASAP7_75t_L)
              2137.9  710.3 1997.7 v _125132_/C2 (AO222x2_ASAP7_75t_L)

The net's pins lie 154 um apart (x = 78.9 to 232.5 um), and its guides
cover M2 to M7. At about 0.2 fF/um the capacitance stands for some 500 um
of wire, so the router detoured the net around the crowded channels. The
placement estimate, which assumes Steiner trees, had buffered the net for
its direct length. The SRAM clocks read up to 186 ps after the engine flops
here, since their feed nets run 26 to 37 um to the buffer beside each SRAM
pin.

Detailed route
--------------

Decap and filler cells of all three flavours were placed (171,553
instances) and detailed routing started on 8 threads. After pin access and
guide reading, 25 minutes in, it stopped at the start of track assignment:

::

   [INFO DRT-0181] Start track assignment.
   Signal 11 received
   Stack trace:
    3# drt::FlexTAWorker::initFixedObjs() in /usr/local/bin/openroad.bin
    4# drt::FlexTAWorker::main_mt() in /usr/local/bin/openroad.bin

The same stop repeats within two minutes on a crop of the database: every
cell outside a 40 by 40 um window of the engine is deleted, the nets are
routed globally again and detailed routing runs on 4 threads. On that crop
it repeats on one thread too, with the supply layout as it is, with the
decap and filler cells left out and with the clock-layer setting left out.
It goes away only when the supply wires are deleted, or when the supply
wires on M5 and on M7 are both deleted. Streamed to DEF and read with the
kit's nine-metal technology LEF, the same crop routes. It also routes with
the seven-metal LEF of build/tech from which either the V9 or the Pad layer
is deleted.

The cause is thus the derived seven-metal technology. It keeps V9 and Pad
as they are, so a cut layer without any via of its own stands directly on
M7 and under Pad, and the router's track assignment stops on the supply
wires of the vertical layers. The specification asks for a technology
with only M8, M9, V7 and V8 removed and no other rule touched, so V9 and Pad
stay in the technology set-up. The fix that keeps it is a detailed route in
a session of its own on a run-time copy of the technology without V9 and
Pad, with the design passed through DEF and the routed DEF read back into
the database of the full set-up. No shape of the block lies on V9 or Pad, so
the GDS and signoff see the same layout. The route stage of commit
78f52aa and later does this (tools/route_tech.py writes the copy). On the
crop it ran through track assignment and 64 iterations with no violation
left, and the routed DEF read back into a database of the full technology.
It has not yet run on the full design.

Failed or unchecked:

- No routed database, so no GDS, final netlist, SPEF or whole signoff run.
- The global route's overflow was not recorded.

Detailed route of the full design
---------------------------------

The route stage of commit 575ccd1 ran on the global route of the third
clock-tree database, in the clean clone of that run, on 8 threads. Track
assignment passed, so the technology copy without V9 and Pad serves the
full design too. Pin access took 25 minutes and the first iteration 25
more. The first iteration left 78,106 violations, almost all on M2 and M3:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Corner Spacing     826    850      0  12237      0   2669      0    720
   EOL                  0   2293      0    838      0    176      0    139
   Metal Spacing        0   1304      0   2499      0    285      0    757
   Short                0   3896    236  11335     63    517     61    445
   eolKeepOut           0  14340      0   1999      0   1171      0    384

The count then fell quickly and stalled:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 10
     - 13
     - 16
     - 17
   * - Violations
     - 78,106
     - 24,561
     - 23,374
     - 2,448
     - 696
     - 380
     - 147
     - 122
     - 96
     - 297

Iterations 5 to 16 took one to three minutes each. Iteration 18 then ran
for half an hour on a single worker and had reached 40%, and the run was
stopped after 2 hours 50 minutes. The router writes its routed DEF and
marker report only at the end, so this run left no routed database and no
marker positions.

The route stage now ends after 10 iterations and writes a marker report
every fifth iteration (commits 297b75d and a622e7c), so that what is left
is read from the markers and mended at its cause. The ECO stage ends its
own reroute after 16 iterations (f620531).

Failed or unchecked:

- No routed database from this run, and no marker positions.
- The places of the M2 and M3 violations of the first iterations are not
  known.

Second pass, RTL of commit fdba145
----------------------------------

The RTL changes of commit fdba145 (reset synchronizer and register bridge)
were taken through the same flow in a clean clone, on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 102,165 cells, 15,412 flops (10 of them plain synchronizer flops)
   * - placement
     - +6.0 ps, TNS 0 (SS, ideal clocks); 101,342 cells; a capped global
       route left 4,067 tracks of overflow in 3,503 gcells
   * - clock tree and repair
     - setup +12.1 ps, hold -15.3 ps (placement parasitics); 5,423 hold
       cells, 17 of them in front of SRAM inputs
   * - global route, no repair
     - setup -768.4 ps, TNS -179,811 ps, hold -216.3 ps (global-route
       parasitics); 108,050 cells

The worst path on global-route parasitics has the shape of the first pass:
the read data of spreading bank 2 reach the engine through a buffer that
drives 113 fF, with 1,848 ps of slew at its far load, and the SRAM's clock
arrives 131 ps after the capturing flop's:

::

     830.9  830.9   clock network delay (propagated)
              64.8    0.0  830.9 ^ u_spread_bank2.u_macro/clk (fakeram_256x128)
     2  113.2   36.8   49.7 1191.6 v place14227/Y (BUFx6f_ASAP7_75t_L)
              1847.9  615.9 1807.5 v _123984_/C2 (AO222x2_ASAP7_75t_L)
                      700.0 1604.0   clock network delay (propagated)

Repair on global-route parasitics
---------------------------------

The global route of the second pass was repeated in a session of its own on
4 threads (the same figures, -768.4 ps) and repaired there. repair_design
inside an incremental global route took 18 minutes:

::

   [INFO RSZ-0034] Found 612 slew violations.
   [INFO RSZ-0036] Found 14 capacitance violations.
   [INFO RSZ-0038] Inserted 1037 buffers in 613 nets.

.. list-table::
   :header-rows: 1

   * - Global-route parasitics
     - Setup (ps)
     - TNS (ps)
     - Slew violations
   * - before repair
     - -768.4
     - -179,854
     - 1,934
   * - after repair_design
     - -358.2
     - -85,597
     - 25

repair_timing inside the incremental global route then stopped on its first
pass:

::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (154, 18) usage=65535 limit=3400

A usage of 65535 is a count that went below zero in the router's
incremental update, so it is a fault of the tool rather than of the design.
Run again from the start, with repair_design as before and repair_timing on
the global-route parasitics alone (no incremental route around it), the
repair took 53 minutes on one thread:

.. list-table::
   :header-rows: 1

   * - Global-route parasitics
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
   * - before repair
     - -768.4
     - -179,854
     - -216.3
     - 115,550
   * - after repair_design
     - -358.2
     - -85,597
     - -216.3
     - 116,587
   * - after repair_timing
     - -147.7
     - -1,414
     - -221.1
     - 116,810

(The cell counts here include taps.) The figures after repair_timing rest
on the global route from before it, since the repaired nets were not routed
again. A full global route after the repair (16 minutes) undid most of it:

::

   after reroute 2: setup -898.2 tns -53348 hold -223.6 slew 631 cap 2 cells 116810

The router detours the long nets again, so a repair on global-route
parasitics holds only inside an incremental global route, which stops with
GRT-0229. The detours themselves, and the M3 blockage by the rail stacks
that may cause them, are therefore the cause to remove first.

Detailed route of the second pass
---------------------------------

The route stage with the settings of commit a622e7c (10 iterations, a
marker report every fifth) ran on the global route of the second pass, on
8 threads, in 95 minutes:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 7
     - 9
   * - Violations
     - 78,277
     - 23,922
     - 22,057
     - 2,251
     - 331
     - 244
     - 158
     - 107

The 107 violations left are 72 shorts and 34 spacing violations on M3 and
one on M2, and 106 of them are between a signal wire and a supply shape:

::

   violation type: Short
           srcs: net:VSS net:_039877_
           bbox = (154.5480, 89.0830) - (154.5660, 89.1170) on Layer M3

They gather in 40 um just north of the IFFT row between x = 140 and 180 um,
over the back-to-back pair of banks 4 and 1, where the macros' top-end
pins meet the engine. The supply shapes on M3 are the pads of the stacks
that join every M1 rail to the M7 strap above it: 14,960 stacks a net,
each seven cuts and 0.544 um wide on M2 to M5. Under each M7 strap they
form a column of pads that blocks four to five of the 17.8 M3 tracks in
each 2.56 um, so about a quarter of M3. The 331 markers of iteration 5
gather in the same place and are also mostly M3 shorts (199) and spacing.
Narrower stacks (fewer cut columns) or fewer of them would free M3, at some
cost in drop, and are the next change to judge at global route.

The routed database went through the finishing stage with the ECO stage
skipped (its database is a copy of the routed one), to measure the routed
design. On extracted parasitics, without any repair after the clock tree:

::

   worst setup slack -587.2 ps, total -126110.2 ps (SS and FF, extracted)
   worst hold slack -184.8 ps, total -75953.5 ps
   cells 108050 without taps and fill, utilization 55.96% with macros and taps

The worst path is the one of the global route, now 1,528 ps of slew at the
far load of the 111 fF read-data net. The picture of the routed design is
runs/route.png.

Third pass, grid of commit e352072
----------------------------------

The grid changes of commits 4e9f4dd and e352072 (runs/power_grid.rst) and
the global-route repair of commit cd6369c were taken from the floorplan in a
clean clone, on 8 threads, with the synthesis of the second pass:

.. list-table::
   :header-rows: 1

   * - Stage
     - Second pass
     - Third pass
   * - placement, setup at SS (ideal clocks)
     - +6.0 ps
     - +5.2 ps
   * - placement, capped congestion estimate
     - 3,503 gcells, 4,067 tracks over
     - 6,303 gcells, 9,194 tracks over
   * - clock tree, setup and hold (placement parasitics)
     - +12.1 ps, -15.3 ps
     - +8.7 ps, -12.6 ps
   * - hold buffers in front of SRAM inputs
     - 17
     - 20
   * - global route
     - no overflow, 15 minutes
     - stopped after 30 extra iterations with 81 tracks over (GRT-0116), 69 minutes

The router's final usage:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1219975        428317           35.11%             1 /  0 /  2
   M3             1528070        663238           43.40%             0 /  0 /  0
   M4             1324129        419377           31.67%             1 /  0 /  6
   M5             1300056        374689           28.82%             1 /  1 / 13
   M6             1148260        248447           21.64%             1 /  1 / 54
   M7              898697        104052           11.58%             1 /  1 /  6

Every overflowing gcell lies over the abutment of spreading bank 1 with IFFT
bank 0 (x 100 to 110 um) or of IFFT banks 4 and 1 (x 150 to 160 um), below
y = 80 um. There the M6 bridges, at every second bar of each supply, took 60%
of M6, which is the only free horizontal layer over a macro. The capped
estimate at placement had already doubled over the same macros. The bridges
now stand at every fourth bar (commit d5abdc8). M3, where the second
pass's detailed route left its violations at the rail stacks, has no
overflow here at 43% usage, but that says nothing yet of the detailed route.
The pass stopped here, so no timing on global-route parasitics was read.

Fourth pass, grid of commit d5abdc8 and the new synthesis
---------------------------------------------------------

The grid with the bridges at every fourth bar and the wire extensions, and
the synthesis that keeps register names (commit 2c90921), were taken from
synthesis in a clean clone of d5abdc8, on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Third pass
     - Fourth pass
   * - synthesis
     - 102,165 cells
     - 102,101 cells
   * - placement, setup at SS (ideal clocks)
     - +5.2 ps
     - -0.6 ps
   * - placement, capped congestion estimate
     - 6,303 gcells, 9,194 tracks over
     - 5,240 gcells, 7,021 tracks over
   * - clock tree, setup and hold (placement parasitics)
     - +8.7 ps, -12.6 ps
     - -2.7 ps, -8.9 ps
   * - hold buffers in front of SRAM inputs
     - 20
     - 102

The capped estimate still lies over the macros, most of all over spreading
bank 3 and the abutted IFFT pairs, where the bridges and the extended wires
take M6. The hold buffers in front of SRAM inputs rose from 20 to 102; the
cause lies in the tree (Clock tree run record, section Hold cells by class
on the second and fourth passes).

The global route again ended with overflow, but far less of it, after 30
extra iterations and 53 minutes:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1219211        404723           33.20%             0 /  0 /  0
   M3             1523674        615121           40.37%             0 /  0 /  0
   M4             1322394        392086           29.65%             1 /  1 /  4
   M5             1295500        373409           28.82%             0 /  1 /  1
   M6             1148720        283706           24.70%             1 /  1 /  4
   M7              898690        135162           15.04%             1 /  1 /  3
   Total          7408189       2204207           29.75%             3 /  4 / 12
   [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 0%
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report names three horizontal gcells, at (120.8, 62.1),
(120.8, 66.7) and (139.1, 59.9) um, on both sides of the channel between
IFFT banks 0 and 4. The overflow fell from 81 to 12 tracks with the
bridges halved over the abutments, so the next change is a smaller layer
adjustment on the horizontal layers there, as the router suggests, judged
again at global route. No timing on global-route parasitics was read.

Fifth pass, floorplan of commit 50abb61
---------------------------------------

The outline is frozen at 302.13 x 201.42 um, and the spreading banks stand
as two facing pairs at the west edge, both in MY and R0 (address pins at the
top), banks 2 and 3 on the south edge. Synthesis, RTL and grid are the
fourth pass's. Scan chains follow one clock branch at a time, and the
clock-tree stage clones gates by region. The pass ran from the floorplan in
a clean clone on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Fourth pass
     - Fifth pass
   * - scan hops between clock branches
     - not counted (3,285 with a hold cell)
     - 20 over nine chains
   * - placement, setup at SS (ideal clocks)
     - -0.6 ps
     - -118.6 ps (one endpoint, scan_out[3])
   * - placement, capped congestion estimate
     - 5,240 gcells, 7,021 tracks over
     - 5,560 gcells, 8,169 tracks over

The only setup miss at placement is the functional-mode output delay of
scan_out[3], whose wire from the chain's last flop in the input stage reaches
the north edge with 1,415 ps of slew, which the port buffers of the
global-route stage shorten. The
congestion estimate is almost all horizontal over the IFFT row (8,031 of
8,169 tracks), on the read data of IFFT banks 4 and 0 and of spreading
banks 3 and 2:

::

   violation type: Horizontal congestion
     srcs: net:_019036_ net:_031178_ net:u_ifft_bank1.rdata\[1\] net:u_ifft_bank4.rdata\[0\]
           net:u_ifft_bank4.rdata\[11\] net:u_ifft_bank4.rdata\[34\] net:u_spread_bank3.rdata\[15\]
           net:u_spread_bank3.rdata\[40\]
     comment: capacity:6 usage:8 overflow:2
     bbox = (152.7600, 10.8300) - (153.3300, 11.4000) on Layer -

The south pair's read pins lie in the lowest 37 um of the macros, level
with the IFFT read pins, so its buses run east over the IFFT macros, where
M6 is the only horizontal layer. Commit 328b39f turns the south pair R180
and MX, so that both pairs' read pins face the strip (sixth pass).

.. image:: fifth_place.png

The clock tree of this pass cloned the engine gate into five regions and
the input stage's into two, and hold repair added 2,010 cells against 5,983
on the fourth pass (519 on scan inputs, 1,417 on data inputs, 74 in front of
SRAM inputs). The port registers' mean arrival fell to 498 ps at SS, from
619 ps. Setup read -142.2 ps at the clock tree, on the same scan_out[3]
path. The pass was then used to try repair_timing inside the incremental
global route, with the router allowed to end with congestion. The global
route itself needed no such allowance: it reached zero overflow after 19
extra iterations and 31 minutes.

::

   Total          7410999       2085279           28.14%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1464880 um
   [INFO GRT-0303] Global routing runtime = 00:30:37

repair_design inside the incremental route, on global-route parasitics,
then ran for 20 minutes on one thread without finishing its first pass,
because every change reroutes its nets, and the trial was stopped before
repair_timing began. Since commit de6d0e5 the repair inside the incremental
route judges on placement parasitics.

Sixth pass, floorplan of commit 328b39f and the RTL of 810e630
--------------------------------------------------------------

Both spreading pairs turn their read pins toward the strip, and the RTL no
longer stores the 27 constant register bits. The pass ran from the
floorplan in a clean clone on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Fifth pass
     - Sixth pass
   * - placement, setup at SS (ideal clocks)
     - -118.6 ps
     - -99.2 ps, TNS -103.2 ps (scan_out[3] and scan_out[2])
   * - placement, capped congestion estimate
     - 5,560 gcells, 8,169 tracks over
     - 2,240 gcells, 3,209 tracks over
   * - over the IFFT row, horizontal
     - 8,031 tracks
     - 2,277 tracks
   * - over the IFFT row, vertical
     - 81 tracks
     - 828 tracks

The estimate is the lowest of all passes (the second pass read 4,067). What
is left lies over the IFFT row, on the read data of spreading banks 3 and 2,
which join the two farther IFFT channels, and of IFFT banks 0, 4, 1 and 5.

.. image:: sixth_place.png

The clock tree cloned the engine gate into four regions (runs/cts.rst), and
the global route reached zero overflow with the layer adjustments of the
settings after about 21 extra iterations and 35 minutes:

::

   M2             1219795        431195           35.35%             0 /  0 /  0
   M3             1525105        576352           37.79%             0 /  0 /  0
   M4             1322371        379177           28.67%             0 /  0 /  0
   M5             1298555        302571           23.30%             0 /  0 /  0
   M6             1146600        264902           23.10%             0 /  0 /  0
   M7              898732         89086            9.91%             0 /  0 /  0
   Total          7411158       2043283           27.57%             0 /  0 /  0

On global-route parasitics setup reads -467.7 ps (TNS -101.8 ns, SS and
FF) and hold -63.6 ps, with 1,921 slew violations. repair_design inside the
incremental route, judging on placement parasitics, left the worst path as
it was. The worst paths all run from the read data of the south spreading
pair to the engine's capture registers:

::

   u_spread_bank3.u_macro  u_pe.bank_word[1][2]   -467.7
   u_spread_bank3.u_macro  u_pe.extra_word[34]    -460.6
   u_spread_bank2.u_macro  u_pe.bank_word[0][13]  -425.0
   u_spread_bank2.u_macro  u_pe.extra_word[13]    -415.8
   u_spread_bank0.u_macro  u_remap.arrival_sample[19]  -320.4

On the worst one a BUFx2 drives 64 fF over a detour, with 943 ps of slew and
314 ps of wire delay, and the macro's clock arrives 137 ps after the capture
register's. The detailed route started from this database with the stage as
committed, so that the ECO stage runs on extracted parasitics.

Seventh pass, floorplan of commit 9760533 and the RTL of 25c2d47
----------------------------------------------------------------

The IFFT row turns its read pins up to the channel mouths (R180 and MX), and
the short-sequence table's gates take the ungated clock. The global-route
stage of this pass also runs repair_timing inside the incremental route, as a
trial that is not in the committed script. The pass ran from the floorplan
in a clean clone on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Sixth pass
     - Seventh pass
   * - placement, setup at SS (ideal clocks)
     - -99.2 ps
     - -35.5 ps, TNS -76.6 ps (scan_out[3] and two table words)
   * - placement, capped congestion estimate
     - 2,240 gcells, 3,209 tracks over
     - 1,229 gcells, 1,534 tracks over
   * - over the IFFT row, horizontal
     - 2,277 tracks
     - 1,015 tracks
   * - over the IFFT row, vertical
     - 828 tracks
     - 506 tracks

.. image:: seventh_place.png

The global route reached zero overflow after 23 extra iterations and 42
minutes, with less demand than the sixth pass (1,993,121 against 2,043,283):

::

   M4             1322370        374234           28.30%             0 /  0 /  0
   M6             1146476        263144           22.95%             0 /  0 /  0
   Total          7410774       1993121           26.89%             0 /  0 /  0

repair_timing inside the incremental route, on placement parasitics, ran
without the router fault GRT-0229 that stopped it on an earlier pass, and
the incremental route after it finished:

::

   repair_timing inside the incremental route: worst setup before -22.577051429780777 ps,
   after 10.044409788524197 ps (placement parasitics)

On global-route parasitics the same netlist reads far worse:

.. list-table::
   :header-rows: 1

   * - Figure (SS and FF, global-route parasitics)
     - Sixth pass
     - Seventh pass
   * - setup before the repair
     - -467.7 ps, 1,921 slew violations
     - -1,015.9 ps, 1,611 slew violations
   * - setup after the repair
     - -467.7 ps, TNS -101.8 ns
     - -940.8 ps, TNS -261.6 ns
   * - hold
     - -63.6 ps
     - -226.4 ps

The worst paths now run from the IFFT address generator's mem_extra register
to the write data of IFFT banks 1 and 5, through long detoured wires (a BUFx2
driving 79 fF with 1,570 ps of slew and 522 ps of wire delay) and two hold
cells that the clock-tree stage put in front of the SRAM inputs. With the
read pins at the mouths, the write data pins lie 8 to 45 um above the south
edge, further from the logic in the band. A repair that judges on placement
parasitics sees none of these detours: the placement estimate does not
predict the route, so the repair belongs on global-route or extracted
parasitics, and the seventh pass's trade of less congestion for longer write
paths is not yet decided.

Detailed route of the sixth pass
--------------------------------

The sixth pass's global-route database went on to detailed routing with the
stage as committed (10 iterations, 8 threads). The first three iterations
took about 25 minutes each with the seventh pass running beside it, the next
ones a few minutes, and the tenth 18 minutes. The route took 2 hours and 3
minutes and left 47 violations, against 107 on the second pass:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - violations
     - 63,962
     - 16,383
     - 14,577
     - 1,022
     - 196
     - 98
     - 87
     - 85
     - 85
     - 47

The final marker report has 47 violations, every one of them at x = 160 to
180 um: 42 M6 spacing, 4 M6 shorts and 1 M5 spacing, 43 of them against VDD
or VSS. The grid's M6 bridges across the abutment of IFFT banks 4 and 1 are
their cause, and the other two abutments show none. None lies at the rail
stacks, where the second pass's 106 M3 violations stood. The router checks
its own rules, not the deck, so V6 spacing is left to signoff drc:

::

   violation type: Metal Spacing
     srcs: net:VSS net:_030124_
     bbox = (169.6050, 31.4190) - (170.1390, 31.4880) on Layer M6
   violation type: Metal Spacing
     srcs: net:VSS net:net15066
     bbox = (169.6050, 31.3280) - (170.1390, 31.3650) on Layer M6

The M6 markers stand at x = 169.605 to 170.139 um, a width of 0.534 um,
which is the M6 pad of the bridges' V6 cut rows.

The ECO stage then extracted the routed database and stopped at
repair_design:

::

   [ERROR RSZ-0089] Could not find a resistance value for any corner. Cannot evaluate max
   wire length for buffer. Check over your `set_wire_rc` configuration
   Error: eco.tcl, 37 RSZ-0089

Its extraction of the routed database, read in a session of its own at SS
and FF with the functional constraints, gives the routed figures before any
ECO:

::

   RESULT setup -331.2624632292832 tns -52007.23428264631
   RESULT hold -49.0621434330091 tns -900.1056602726205
   RESULT slew 1714 cap 3
   u_pe.bank_word[0][13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1520.0 1851.2 -331.3 (VIOLATED)

The second pass read -587.2 ps and -184.8 ps at the same point. The worst
path ends at the engine's capture register of the spreading read data, the
class that global route showed. Unlike the earlier stages, eco.tcl read no
RC settings. Commit 1f959a7 adds
them; the stage has not run again, so no ECO, GDS or whole sign-off run has
the sixth pass.

ECO of the sixth pass
---------------------

With the RC settings read, the ECO stage ran on the sixth pass's routed
database (8 threads). It repairs on the extracted parasitics of the routed
database, with the estimate only for the wires of new cells:

::

   [INFO RSZ-0034] Found 642 slew violations.
   [INFO RSZ-0038] Inserted 383 buffers in 642 nets.
      0* | ... | -293.811 |    -5717.3 |   -40434.1 |    954 | u_pe.bank_word\[0\]\[13\]$_DFFE_PP_/D
   final | ... |   -7.587 |        0.0 |       -7.8 |      3 | u_pe.bank_word\[3\]\[8\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 761 instances: 252 up, 0 up match, 0 down, 509 VT
   [INFO RSZ-0046] Found 131 endpoints with hold violations.
        0 | ... | -49.062 | -953.775 | u_pe.bank_word[3][27]$_DFFE_PP_/SI
    final | ... |  -6.634 |   -6.634 | u_out.ready_q$_DFF_P_/D
   [INFO RSZ-0032] Inserted 127 hold buffers.

The worst path before the repair shows why the read data of the spreading
banks missed. Of its 1,086 ps from the macro's clock pin to the capture
register, the macro takes 240 ps and two buffers driving 39.5 and 62.5 fF
of detoured wire take 403 ps, with 608 ps of slew at the far end. The
macro's clock also arrives 765 ps after the clock pin, behind 15 delay
buffers that the tree builder added for the short-sequence table's nested
gates (runs/cts.rst, section Seventh pass). Upsizing and buffering on the
extracted wires recover almost all of it, so the read data need no register
of their own on this evidence. A version of the RTL that registers them beside each macro
was built and simulated for comparison (1,548 flops, 12 clock gates, 3,463
more cells, 12 more cycles for each IFFT, bench 15 of 15 with 32,154 busy
cycles per symbol period). It is not taken.

The detailed route of the ECO then stopped in its first iteration:

::

   [ERROR DRT-1231] Pin u_pe.extra_word\[116\]$_DFFE_PP_/SE does not have access point
   Error: route_drt.tcl, 21 DRT-1231

The pin's net (net16632, a scan enable branch) was not touched by the ECO,
and pin access had reported no pin without an access point. Commit 0964324
takes up the wires of such a net, routes it globally again and repeats the
detailed route, up to four times.

With the access-point retry the route went through: attempt 1 stopped on
the same pin, attempt 2 ran with net16632 routed again and ended after 16
iterations with 90 violations, which stood from the sixth iteration on. The
finishing stage then stopped in its placement check:

::

   [WARNING DPL-0006] Site aligned check failed (5).
    wire19431
    ...
    wire19435
   [ERROR DPL-0033] detailed placement checks failed.

The five BUFx6f and BUFx8 cells were inserted by repair_design inside the
incremental global route, which had no legalization before the route ended,
and they stand off the rows in the routed database too. Two of them, at
(94.1, 99.2) and (104.1, 88.7) um, sit exactly on the M1 shorts that
signoff's routing item named on the sixth pass (VSS and VDD to the nets of
their neighbours at x = 94.1 to 104.5 um). The named shorts therefore come
from cells that overlap their neighbours, not from the router. Whether all
46 do is left to the routing item on the repaired database. Commit 6ca3a9c adds the
legalization to the global-route stage and has the ECO stage legalize any
cell that it finds off the site grid; the ECO of the sixth pass runs again
with it.

Eighth pass, floorplan of commit 002845b and the RTL of 25c2d47
---------------------------------------------------------------

The eighth pass puts the IFFT row back in MY and R0 and keeps the table
gates on the ungated clock. It ran from the floorplan in a clean clone of
5dc244e with the orientation change applied (8 threads), and took the ECO
stage of 6ca3a9c.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth pass
     - Eighth pass
   * - placement, setup at SS (ideal clocks)
     - -99.2 ps
     - -58.9 ps
   * - placement, capped congestion estimate
     - 3,209 tracks
     - 2,816 tracks
   * - global route
     - 0 overflow
     - 0 overflow after 19 extra iterations, 28.7 minutes
   * - setup on global-route parasitics
     - -467.7 ps
     - -427.1 ps, TNS -122.8 ns, 1,806 slew violations
   * - hold on global-route parasitics
     - -63.6 ps
     - -75.1 ps

The repair inside the incremental route, which judges on placement
parasitics, left the worst slack where it was (-427.1 ps before and after).
The worst path is an AO21x1 in the engine's lane select driving 60.8 fF of
detoured wire with 802 ps of slew, the class that the ECO's repair on
extracted parasitics takes up.

The detailed route of the eighth pass fell from 62,962 violations in its
first iteration to 34 after the tenth. Its ECO, with the renaming of the
balance nets (91eefc9), was running when the machine was restarted, so no
ECO figures of this pass exist.

Ninth pass, commit af83fa6 on 14 threads
----------------------------------------

The ninth pass runs the flow of the eighth pass, with the balance nets
renamed at their source and the legalization inside the global route, on 14
threads from a clean clone. Placement, clock tree and global route repeat
the eighth pass's figures (0 overflow after 19 extra iterations, -427.1 ps
and -75.1 ps on global-route parasitics, 104,918 cells). Synthesis to
global route took 80 minutes.

The detailed route differs from the eighth pass's, since its work is split
over 14 workers. It took 45 minutes (51 for the whole stage) and ended with 22
violations after ten iterations, against 34 on the eighth pass and 47 on the
sixth:

::

   [INFO DRT-0199]   Number of violations = 63090.
   [INFO DRT-0199]   Number of violations = 996.
   [INFO DRT-0199]   Number of violations = 61.
   [INFO DRT-0199]   Number of violations = 22.

Every one of the 22 is on M6 at x = 169.5 to 170.2 um, between y = 11 and
74 um, over IFFT bank 1 (x = 155.97 to 172.69 um) and 2.6 um inside its
east edge, which faces the channel to bank 5: 21 metal spacing markers and
one short (net14752 against u_spread_bank2.rdata[76]). The sixth pass left
its markers over the same macro, at x = 160 to 180 um, most of them against
the grid's M6 bridges. Here they form one line, and each marker is
exactly one landing pad of a VSS via stack: at x = 169.6 to 170.1 um the grid
has pads of 0.53 x 0.05 um on M5 and M6, one every 0.768 um from y = 11 to
74 um, all of them VSS. The
horizontal M6 signal wires between those pads keep too little spacing to
them. The next pass has to give the router room there, with fewer and
larger pads in that stack or a routing blockage beside it. The route has 1,182,054
um of wire and 1,469,776 vias.

ECO of the ninth pass
---------------------

The ECO stage ran on the routed database of the ninth pass. Its detailed
route stopped once on a pin without an access point and went through on the
second attempt, after net _059062_ was routed again. The stage took 60
minutes and the finish stage 3.

::

   before: worst setup -453.1 ps, worst hold -80.3 ps (extracted, SS and FF)
   [INFO RSZ-0038] Inserted 481 buffers in 799 nets.
          0* | ... | -380.090 |    -8737.1 |   -80146.1 |   1387 | u_pe.bank_word\[1\]\[13\]$_DFFE_PP_/D
       final | ... |  -83.693 |        0.0 |     -482.3 |     15 | u_remap.arrival_sample\[24\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 171 hold buffers.
   nets rerouted 3925

The finish stage then extracts the ECO'd database:

::

   worst setup slack -671.7 ps, total -138117.2 ps (SS and FF, extracted)
   worst hold slack -35.4 ps, total -1389.4 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, before the ECO
     - The repair's own estimate
     - After the ECO, extracted
   * - setup (TNS)
     - -453.1 ps
     - -83.7 ps (-0.5 ns)
     - -671.7 ps (-138.1 ns)
   * - hold
     - -80.3 ps
     - +5.0 ps
     - -35.4 ps
   * - router violations
     - 22
     -
     - 80 (56 on M6, 23 on M2)

The ECO made setup worse. The repair reads the extracted parasitics, but a
net that it changes loses them, and the log shows what it times such a net
with:

::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [WARNING RSZ-0075] makeBufferedNet failed for driver place14748/Y

Every new or changed net is therefore timed without its wire. The worst
path after the ECO shows the result. repair_design put an HB1xp67 delay
cell (load_slew349) on a read-data net of spreading bank 1, where it drives
76.5 fF of wire with 1,489 ps of slew. The 3,925 rerouted nets are longer
than the repair assumed too. An estimate source set before the parasitics
are read does not help, because repair_design then refuses to run:

::

   [ERROR EST-0104] inconsistent parasitics state

The ECO therefore has to repair on parasitics that cover the nets it
changes. Options are global-route parasitics of an incremental route over
the routed database, or resizing only with the delay cells kept for hold.
The next pass takes this up.

Of the 80 router violations, 27 lie on M6 at x = 169 um (the via stack over
IFFT bank 1 above) and 23 on M6 at x = 120 to 121 um, in the same position
over IFFT bank 0. The other 30 are spread over M2, M5 and M6 at new cells.

Sign-off then found 2,271 open nets after the ECO (runs/signoff.rst). The
ECO takes up the wires of every net on a new, moved or resized cell (3,925
nets) and routes them globally again inside the incremental session, but
the guide file that the detailed route reads held 1,680 nets. Net _012140_,
one of the opens, is in the DEF without wires and in no guide. Counted on a
rerun of the ECO up to the guides, 2,247 of the 3,925 nets have no guide,
and handing each of them to the router with grt::add_net_to_route before
the incremental route ends leaves the same 2,247. Commit d5738c4 counts
them in the ECO's report. Comparing the databases before and after the ECO
shows why. On _012140_ only u_out.read_select[0] changed, from the L to
the SL flavour of SDFHx1 in place, and on u_pe.product_re[23], another
open net, only _136298_ changed, from INVx1 to INVx2 in place. The
incremental route appears to reroute a net only when one of its pins moves, so a cell
swapped in place leaves its nets without a new guide after the ECO has
taken up their wires. A flavour swap keeps the footprint and pins (all 424
cells of the kit have the same size and pin shapes in L, SL and R), so
the ECO now counts it as no change, and those nets keep
their wires. Run again up to the guides on the same routed database, the
ECO then takes up the wires of 2,418 nets instead of 3,925, and 774 of
them have no guide instead of 2,247. A resized cell's nets still need a
guide of their own. The next pass takes this up.

The database read back after each detailed route also had no global
connection rules, which the DEF does not carry, so the ECO's fillers and
cells kept their supply pins on no net (sign-off grid: 343,296 pins).
Commit 6e02c6d sets the rules again on read-back. Reading the ECO's routed
DEF back with it and finishing again gives grid 7 of 7.

Tenth pass: ECO trials on the ninth pass's routed database
----------------------------------------------------------

The ECO stage of commit 4f1e525 repairs setup by sizing and flavour swaps
only, so that every net it times keeps its extracted parasitics, and gives
each net that the incremental route leaves without a guide a box over its
pins on M1 to M4. It ran as a trial on the routed database of the ninth
pass (route.odb of af83fa6) on 6 threads, then the finish stage, then
`signoff run --only routing` on the result.

::

   before: worst setup -453.1 ps, worst hold -80.3 ps (extracted, SS and FF)
   [INFO RSZ-0038] Inserted 481 buffers in 799 nets.
       final |       0 |    2293 |        0 |      0 |     0 |    +0.1% | -278.824 |     -854.4 |    -7955.3 |     88 | u_pe.bank_word\[1\]\[13\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 2293 instances: 858 up, 0 up match, 0 down, 1435 VT
   [INFO RSZ-0032] Inserted 169 hold buffers.
   nets rerouted 2588
   rerouted nets without a route guide, given one over their pins: 895
   [INFO DRT-0199]   Number of violations = 1248.

and after the finish stage's extraction:

::

   worst setup slack -314.5 ps, total -17028.2 ps (SS and FF, extracted)
   worst hold slack -18.7 ps, total -313.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, before the ECO
     - Ninth pass ECO (buffering repair)
     - Trial (sizing only, box guides)
   * - setup (TNS), extracted
     - -453.1 ps
     - -671.7 ps (-138.1 ns)
     - -314.5 ps (-17.0 ns)
   * - hold, extracted
     - -80.3 ps
     - -35.4 ps
     - -18.7 ps
   * - router violations
     - 22
     - 80
     - 1,248
   * - open nets (signoff routing)
     - not run
     - 2,271
     - 1,983

Sizing only gave the repair figures that the route keeps: the estimate of
-278.8 ps came out at -314.5 ps extracted. The worst paths are still the
spreading banks' read data into the engine's capture registers (bank 2 to
u_pe.bank_word[1][30], -314.5 ps; bank 1 to u_pe.bank_word[3][24],
-263.6 ps).

The route, however, was much worse. Of the marker report's violations after
five iterations, 1,016 are shorts and spacing on M6 over the IFFT row
(x = 100 to 175 um, y = 10 to 75 um). The 895 box guides include 126 nets
whose box covers more than 400 um2, among them the read data of IFFT and
spreading banks (u_spread_bank3.rdata[17], 148 um across), and on M1 to M4
such a net has no guide over the macros, where only M5 and M6 pass. Each
unguided net now takes the guide that the global route gave it before the
detailed route, with the pin box added (commit 6b1ea06).

The trial's ECO input was then routed again with those guides for its 895
unguided nets, each taking its earlier guide and its pin box, on 8 threads.
The count fell more slowly than the ninth pass's ECO route, and the run was
stopped after the seventh iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 6
     - 7
   * - ninth pass ECO (2,247 nets unrouted)
     - 31,352
     - 1,503
     - 772
     - 154
     -
     -
   * - trial, box guides
     - 68,220
     - 6,579
     - 3,323
     - 1,928
     - 1,457
     - 1,401
   * - trial, earlier guides
     - 59,174
     - 5,326
     - 2,783
     - 1,171
     - 978
     - 942

The guides were therefore not the main cause. The ninth pass's ECO route
had fewer violations because 2,247 of its nets were not routed at all. The
nets that the stage reroutes are, among others, long read data whose
loads were resized, and they must find free M6 tracks over the IFFT row
between wires that stay in place. Commit fe1ebb8 therefore takes up every
signal wire after the incremental route and routes the whole design again,
as the route stage does: each net takes the incremental route's guide, or
its earlier guide, with the pin box where its cells changed. The route
stage on the same guides ended with 22 violations.

The 1,983 open nets are mostly not nets that the stage took up. Net
_012167_ joins u_out.read_select[19], u_out.read_select[27] and _111739_;
the routed DEF of the ninth pass has its wires, and the ECO's DEF before
the detailed route has neither wire nor guide. The only change on it is
u_out.read_select[19], swapped from the L to the SL flavour of SDFHx1 in
place. A flavour swap inside the incremental session therefore loses the
net's wires as well, even though the stage keeps such nets out of those it
takes up. Commit 0a13476 scans every signal net before the detailed route
and gives each one with neither wire nor guide its earlier guide. On the
trial's ECO input that scan finds 4,571 nets (the input's DEF carries no
guides, so the 2,588 rerouted nets count too), and 3,921 of them have an
earlier guide.

Tenth pass, the release run of commit fe1ebb8
---------------------------------------------

The tenth pass is the release run (runs/release.rst): one `make signoff`
from a clean clone, on 14 threads. Its reports of the clock tree, the
global route and the detailed route are byte for byte those of the ninth
pass (0 overflow, -427.1 ps and -75.1 ps on global-route parasitics, 22
router violations), so the flow repeats exactly at a pinned thread count.

Its ECO stage repaired by sizing and flavour swaps, gave the nets without
a guide their earlier ones, took up every signal wire and routed the whole
design again:

::

   before: worst setup -453.1 ps, worst hold -80.3 ps (extracted, SS and FF)
   [INFO RSZ-0038] Inserted 481 buffers in 799 nets.
   [INFO RSZ-0051] Resized 2293 instances: 858 up, 0 up match, 0 down, 1435 VT
   [INFO RSZ-0032] Inserted 169 hold buffers.
   nets rerouted 2588
   signal wires taken up for the whole route: 102339
   signal nets without a guide of the incremental route: 105217, 104322 of them on no new, moved or resized cell; 104322 given their earlier guide, 895 their earlier guide and their pins' box, 0 their pins' box on M1 to M4, 0 their pins' box up to M7
   [INFO DRT-0267] cpu time = 11:31:05, elapsed time = 01:02:11, memory = 14170.65 (MB), peak = 16181.89 (MB)

and the finish stage's extraction gives:

::

   worst setup slack -341.9 ps, total -34249.6 ps (SS and FF, extracted)
   worst hold slack -7.7 ps, total -21.0 ps

The whole route fell more slowly than the route stage's on nearly the same
guides:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 5
     - 10
   * - route stage (ninth and tenth pass)
     - 52,218
     - 15,444
     - 14,258
     - 972
     -
     - 22
   * - tenth pass ECO, whole route
     - 77,578
     - 20,462
     - 17,326
     - 4,001
     - 2,470
     - 1,982

Of the 1,982 violations left, 1,524 lie on M6, and 1,430 of those on M6
over the IFFT row (x = 100 to 200 um, y below 80 um), against the VDD and
VSS via stacks there as on every pass, but now under most of the row.
Only 288 of those 1,430 involve a net that the ECO made; the rest lie
between nets that the route stage had routed on the same guides with 22
violations. The ECO adds 481 slew buffers on long nets, 169 hold buffers
and 858 larger cells, and moves the pins of 895 nets. The likely cause is
that the M6 tracks over the IFFT row were already nearly full on the route
stage's result, and the ECO's changes leave the router a harder problem
there that it does not solve in 10 iterations, whether the unchanged wires
stay or not. The ECO's changes gather there: comparing the DEF before and
after it, the band of x = 100 to 200 um and y below 80 um holds 8,708 of
the 105,568 cells (8.2%), but 248 of the ECO's 650 new cells (436 wire,
169 hold and 45 load_slew buffers in all) and 315 of its 914 cells of
another size (34%). This is not proved to be the cause; a whole reroute
of the unchanged routed database, and an ECO that keeps its buffers out of
that band, would separate the two.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, before the ECO
     - Ninth pass ECO
     - Tenth pass ECO
   * - setup (TNS), extracted
     - -453.1 ps
     - -671.7 ps (-138.1 ns)
     - -341.9 ps (-34.2 ns)
   * - hold (TNS), extracted
     - -80.3 ps
     - -35.4 ps (-1.4 ns)
     - -7.7 ps (-0.02 ns)
   * - router violations
     - 22
     - 80, and 2,247 nets unrouted
     - 1,982
   * - worst path
     - spreading bank read data
     - an HB1xp67 on 76.5 fF of read data
     - spreading bank 2 to u_pe.bank_word[1][30]

The repair is now right about what it does: its estimate of -278.8 ps came
out at -341.9 ps. The route is not. Next steps, in the order of their
cause: free M6 over the IFFT row before the ECO (the via-stack pads are on
M5 and M6 every 0.768 um there), keep the ECO's slew buffers off nets that
cross the row, and register the read data beside the macros (review
finding 10), which takes the worst class off the long wires.
