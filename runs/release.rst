Releases
========

Release 1.1
-----------

Release 1.1 is commit 582a65b, the flow of the eleventh pass with the
vias' resistance in the finish stage's extraction. It is not signed off:
the whole sign-off ends in SIGNOFF OPEN, every miss stands in
signoff/pending with its figure and cause, and the release bars fail
every open item.

The run
~~~~~~~

One `make signoff THREADS=8` in a clean clone of 582a65b made at 03:44,
with an empty environment apart from PATH, HOME and the tool locations
(FLOW_HOME, PDK_ROOT, PYTHON_EXE), and with build/ a folder of the clone.
The flow ran on its pinned 14 threads. Unlike release 1.0's, the clone
was not moved while it ran: every stage ran on 582a65b itself.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended at
     - Minutes
   * - technology set-up and synthesis
     - 03:46:30
     - 2
   * - floorplan and scan
     - 03:48:49
     - 2
   * - global placement
     - 04:11:44
     - 23
   * - detailed placement
     - 04:13:44
     - 2
   * - clock tree
     - 04:25:53
     - 12
   * - global route
     - 04:45:08
     - 19
   * - detailed route
     - 05:20:13
     - 35
   * - ECO
     - 06:30:34
     - 70
   * - finish and GDS
     - 06:33:58
     - 3
   * - signoff run (8 jobs)
     - 07:19:10
     - 45

Probes and placement trials on 1 to 4 threads ran beside it (routing run
record, section Twelfth pass). The whole run took 3 hours 35 minutes.

It repeats the eleventh pass figure for figure. The route stage's reports
are those of the tenth pass (-427.1 ps at global route, 22 router
violations), the ECO's report is line for line the eleventh pass's
(-453.1 ps before, 2,718 cells resized, a global route with no overflow),
and the finish stage reads -363.4 ps (-37,971.4 ps in all) and -27.4 ps of
hold, as the finish of a325544 did on the eleventh pass's ECO database.

Verdict
~~~~~~~

::

   SIGNOFF OPEN ultx (not signed off): 24 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults

Every failure is on the pending list, and record passes (16 of 16): the
figures are those that runs/signoff.csv holds from the eleventh pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure on the release run
   * - routing
     - 8 signal shorts (7 on M6 over the IFFT row); the rules item stops
       with DRT-0233 (a tool row)
   * - drc
     - V1.S.3 126, M6.S.1 16, M6.AUX.3 6, V5.S.1-2-3 1
   * - lvs
     - 8 shorts between signal nets, none on a supply
   * - slack
     - setup -363.4 ps at SS (511 endpoints, -37.97 ns), -222.5 ps at TT,
       -167.5 ps at FF; hold -27.4 ps at FF (41 endpoints), -18.4 ps at
       TT, -1.7 ps at SS
   * - clocks
     - 33 of 15,266 clock pins over 60 ps of slew at TT, worst 125.3 ps
   * - electrical
     - 1,225 pins over the slew limit (worst 1.142 ns) and 1 over its
       capacitance limit at SS

The figures line:

::

   figures: bench_symbol_cycles=32142 synth_cells=1.0161e+05 die_area_um2=63049 core_area_um2=60855 cell_area_um2=15530 wire_length_um=1.1878e+06 power_mw=134.87 period_ns=0.904 setup_slack_ns=-0.36342 hold_slack_ns=-0.027382 timed_endpoints=64882 exceptions=20 excepted_endpoints=11494 max_delays_ns=5.904

Own checks
~~~~~~~~~~

`make signoff` stops after the whole sign-off when an own check fails,
and tools/check_clock.py failed, so the own checks after it were started
by hand on the same build folder. The machine was shut down while they
and the release bars ran, and the build folder was lost with it.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result on the release run
   * - tools/check_stack.py
     - pass: nothing on M8, M9, V7 or V8
   * - tools/check_straps.py
     - pass: M6 17.52%, M7 28.12%
   * - tools/check_vt.py
     - pass: 1.90%
   * - tools/check_outline.py
     - pass
   * - tools/check_clock.py
     - fail: core_clk skew 262.5 ps at SS and 163.3 ps at FF against
       45.2 ps, counting the clock gates' inputs; insertion 542.8 ps at
       SS against 420 ps (FF 335.0 ps passes). The eleventh pass read
       257.8, 159.3 and 522.1 ps on an extraction without the vias'
       resistance.
   * - tools/check_macro_clocks.py, tools/scan_sim.py,
       tools/xprop_sim.py, make check-floorplan
     - not finished: started by hand after check_clock.py failed, and cut
       off when the machine was shut down. The tenth pass's figures stand
       in the README, named as the tenth pass's.

Hand-off
~~~~~~~~

`make handoff` on the release run's database ended with status 0, and
tools/check_views.py passed 17 of 17 items (07:26:41). The views are
written one corner a session and from a copy of the SDC without the port
driver.

Release bars
~~~~~~~~~~~~

`signoff run --release` did not complete on release 1.1. The first try,
with 8 jobs beside another sign-off run of 7, was killed when the machine
ran out of memory at 06:38; the second, alone on 8 jobs from 07:18, was
cut off when the machine was shut down. Its result is not known. Under
the release bars the pending list does not apply, so each of the six open
checks above is expected to fail there, but that is not a measured
result.

Against the README
~~~~~~~~~~~~~~~~~~

The README's target table takes its figures from this run where a row
names release 1.1; they are the eleventh pass's, which this run repeats.
The scan shift row and the clock insertion's model figures still name the
tenth pass, since the release run's scan simulation and views' latency
report were lost with the machine.

Release 1.0
-----------

Release 1.0 is commit fe1ebb8, made from the tenth pass. It is not signed
off: the whole sign-off ends in SIGNOFF FAIL, and every miss stands in
signoff/pending with its figure and cause.

The run
~~~~~~~

One `make signoff THREADS=8` in a clean clone, with an empty environment
apart from PATH, HOME and the tool locations (FLOW_HOME, PDK_ROOT,
PYTHON_EXE), and with build/ a folder of the clone. The flow ran on its
pinned 14 threads.

The clone was made at commit 4f1e525 at 17:15. While its detailed route
ran, the ECO stage was changed three times after trials on the ninth
pass's routed database (runs/route.rst, section Tenth pass), and the clone
was fast-forwarded to 6b1ea06, 0a13476 and then fe1ebb8 before its ECO
stage began at 19:47. Between 4f1e525 and fe1ebb8 only flow/scripts/eco.tcl
and the documents change, so every stage up to the detailed route ran
from inputs whose content is the same at fe1ebb8, and make redid nothing
when the clone moved; the ECO, finish, GDS and sign-off ran on fe1ebb8
itself. The run is therefore the one that a clean checkout of fe1ebb8
gives, since the flow repeats exactly at a pinned thread count: its clock
tree, global route and detailed route reports are byte for byte those of
the ninth pass. It is not, in the strict sense, a clean checkout of the
release commit, and a run of fe1ebb8 from its own clean clone has not been
made.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended at
     - Minutes
   * - technology set-up and synthesis
     - 17:17:44
     - 3
   * - floorplan and scan
     - 17:21:29
     - 4
   * - global placement
     - 17:56:13
     - 35
   * - detailed placement
     - 17:58:40
     - 2
   * - clock tree
     - 18:16:23
     - 18
   * - global route
     - 18:45:31
     - 29
   * - detailed route
     - 19:47:27
     - 62
   * - ECO
     - 21:09:38
     - 82
   * - finish and GDS
     - 21:13:21
     - 4
   * - signoff run (8 jobs)
     - 21:56:30
     - 43

Trials of the ECO ran beside the flow on 6 and 8 threads until 19:17, so
global placement and the detailed route took longer than on the ninth
pass (29 and 51 minutes). The whole run took 4 hours 41 minutes.

Verdict
~~~~~~~

::

   SIGNOFF FAIL ultx (not signed off): 22 passed; failed: parasitics, record; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults

make then stopped at the first failing own check (tools/check_clock.py).
The run's check-by-check results and the own checks are in the sign-off
run record, section Whole run on the tenth pass. Two failures are
bookkeeping and are mended after the run: the pending row of parasitics,
which had nothing left to cover (every net has its parasitics now), is
removed, and the record is renewed by

::

   signoff run signoff/ultx.toml --only slack,routing --record -j 4

whose figures runs/signoff.csv now holds.

The release bars
~~~~~~~~~~~~~~~~

`signoff run --release` ran on the same build in a second clone of the
same commit, on 7 jobs beside the whole run (44 minutes):

::

   signoff run signoff/ultx.toml --release -j 7
   SIGNOFF FAIL ultx (not signed off): 22 passed; failed: routing, drc, lvs, parasitics, slack, clocks, electrical, record; not applicable: frozen, antenna, levels, faults

Under the release bars every open item fails. What it reports as open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure on the release run
   * - routing
     - 553 signal shorts; the rules item stops with DRT-0233 (a tool row)
   * - drc
     - 10 rules with markers: V1.S.3 110, M6.S.1 88, M6.S.2 14,
       V5.S.1-2-3 13, M5.S.2 8, M6.AUX.3 7, M5.AUX.3 4, M4.S.2 2,
       V4.S.1-2-3 2, V6.S.1-2-3 1
   * - lvs
     - 96 shorts, one of them between VDD and VSS
   * - slack
     - setup -388.8 ps at SS (543 endpoints), hold -8.1 ps at FF (3)
   * - clocks
     - 27 clock pins over 60 ps of slew at TT, worst 98.5 ps
   * - electrical
     - 1,354 pins over the slew limit and 137 over their capacitance limit
       at SS
   * - parasitics, record
     - the two bookkeeping failures above

`signoff run --release` cannot also record (SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own), so the
record was renewed in the separate run above.

Against the README
~~~~~~~~~~~~~~~~~~

The README's target table takes its figures from this run, row by row, and
names it. Figures that other runs made (the CI run's throughput, coverage
and mutants; the hand-off views) name their own runs.
