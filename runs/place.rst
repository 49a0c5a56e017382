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


Placement of commit 62586ec
---------------------------

The placement was made again in a clean clone of commit 62586ec, which adds
a tie cell beside every constant load after global placement (65 tie
cells) and pairs the M6 straps. Global placement took 40 minutes and the
placement stage 3.

::

   worst setup slack 3.9 ps, total negative slack 0.0 ps (SS, ideal clocks, 5% OCV, 27 ps uncertainty)
   placed cells 101614, SLVT 0.2% (limit 25.0%)
   cell area 15045.2 um2 with taps, macro area 18258.2 um2
   utilization 54.73% of 60855.0 um2
   global route after 5 rip-up passes: 2911 congested gcells, total overflow 3163 tracks, worst 4

The congestion estimate, a global route with a flat adjustment of 0.25 and
five rip-up passes, is horizontal. Summed in tiles of 30 by 25 um, the
overflow lies between x = 90 and 180 um and y = 0 and 125 um, that is in
the channels beside the spreading block's east column and the first IFFT
pairs, where M4 is blocked over the macros and only M2 and M6 run east to
west. The vertical overflow is 38 tracks in all. runs/place.png is the
picture of this placement.

report_check_types after this placement lists no max-slew, max-capacitance
or max-fanout violation, so the tie-cell slew misses of the earlier
placement are gone.

Scan shift on the placed netlist
--------------------------------

The netlist of this placement (write_verilog of place.odb, tap cells left
out) was shifted through every chain with tools/scan_sim.py and
scan_chains.txt of the same run, in Icarus with the kit's cell models. It
took about 12 minutes.

::

   PASS scan flops: 15278 in 9 chains, 0 in no chain, 0 listed twice
   PASS chain scan_in[0] -> scan_out[0]: 1899 flops, inverting, 1915 bits shifted through
   PASS chain scan_in[2] -> scan_out[2]: 1900 flops, not inverting, 1916 bits shifted through
   PASS chain scan_in[8] -> scan_out[8]: 83 flops, inverting, 99 bits shifted through

The other six chains passed alike. The final netlist, after the clock tree
and hold repair, has not been simulated, since there is no routed design.
