Placement of the full design
============================

The full design was taken through detailed placement with `make place` on
commit 2d77e69 in a clean clone, on 8 threads: synthesis, floorplan and power
grid, scan swap, timing- and routability-driven global placement with the
chains stitched by location, repair_design, repair_timing with SLVT allowed,
detailed placement and mirroring. Global placement took about 45 minutes and
the placement repair about 15. Timing was then read from place.odb in a
session of its own at SS with ideal clocks, 5% OCV and 27 ps of setup
uncertainty, with scan flops and clock gates in.

::

   worst slack max 3.8
   tns max 0.0
   cells 101506 slvt 218

The placement repair started from -90.6 ps and closed it with 270 resized
cells and no new buffers:

::

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -90.644 |     -628.2 |    -2296.0 |    314 | u_seq.current\[15\]$_DFFE_PP_/D
       final |       0 |     270 |        0 |      0 |     0 |    +0.0% |    3.557 |        0.0 |        0.0 |      1 | scan_out[0]

The worst endpoint is the port scan_out[0] in the functional mode, reached
from the last flop of chain 0 in the processing element across the core to
the north edge (338.5 ps of wire and buffers against 452 ps of output
budget). The worst register-to-register path has 4.9 ps of slack, from the
sequence generator's sine register to its output queue.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - After placement repair
   * - WNS at SS (ps)
     - -90.6
     - +3.8
   * - TNS at SS (ps)
     - -628.2
     - 0.0
   * - placed cells
     - 101,487
     - 101,506
   * - SLVT share
     - 0
     - 0.2% (218 cells)
   * - utilization at the floorplan
     - 52.03%
     -

The layout picture is runs/place.png (macros in blue with their pin edges in
yellow, cell density in grey).

Failed or unchecked:

- 52 max-slew violations, up to 1,182 ps against 320 ps, all on the nets of
  tie cells: synthesis drives every constant load of a kind from one
  TIELOx1 or TIEHIx1 (net _002483_ has 45 loads), and repair_design does not
  buffer such a net. The fix is a tie cell beside each load
  (repair_tie_fanout) before the repair.
- The congestion estimate by global route had not finished when the record
  was written, so no overflow figure is given.
- Hold is not meaningful before the clock tree and was not judged.
