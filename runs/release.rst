Release 1.0
===========

Release 1.0 is commit fe1ebb8, made from the tenth pass. It is not signed
off: the whole sign-off ends in SIGNOFF FAIL, and every miss stands in
signoff/pending with its figure and cause.

The run
-------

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
-------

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
----------------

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
------------------

The README's target table takes its figures from this run, row by row, and
names it. Figures that other runs made (the CI run's throughput, coverage
and mutants; the hand-off views) name their own runs.
