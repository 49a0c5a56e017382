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

The marker report after the sixth iteration names 98 violations: 45 M6
spacing and 23 M6 shorts, 47 of them against VDD or VSS, almost all at
x = 160 to 180 um over IFFT bank 1 and channel 1, beside the abutment of
banks 4 and 1, where the grid's M6 bridges cross. The rest are 3 M2 and 2 M3
shorts, corner spacing on M5 and M2, and end-of-line rules on M2, M5 and
M6. None lies at the rail stacks, where the second pass's 106 M3 violations
stood, and no V6 spacing marker is among them (the router checks its own
rules, not the deck):

::

   violation type: Short
     srcs: net:_034799_ net:u_spread_bank3.rdata\[108\]
   violation type: Corner Spacing
     srcs: net:u_ifft_bank0.rdata\[65\] net:u_ifft_bank1.rdata\[49\]
     bbox = (169.2240, 16.2990) - (169.2480, 16.3090) on Layer M5

The route was stopped in its last iteration, so no routed database, ECO,
extraction, GDS or sign-off run has the sixth or seventh pass. The M6
markers at the 4|1 abutment point at the bridges there once more.
