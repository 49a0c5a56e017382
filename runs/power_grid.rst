Power grid after the second pass
================================

The routed second pass failed three checks in its power grid: 14,059 V6
spacing markers, 106 router violations on M3 against the rail stacks, and a
static drop of 160 mV on VSS and 71 mV on VDD against 21 mV (3%). Four
changes to flow/scripts/pdn.tcl answer them. None of them has been routed
yet, so the figures below are from the floorplan and from drop analyses in
sessions of their own, not from signoff.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Cause
   * - 4e9f4dd
     - each M6 strap pair holds one VDD and one VSS wire
     - two rows of V6 cuts 64 nm apart under one M7 strap (32 nm of
       spacing against 45 nm)
   * - 4e9f4dd
     - the M1-to-M7 rail stacks have two cuts a level
     - seven-cut stacks blocked 15 M3 tracks under every M7 strap
   * - e352072
     - each macro has its own grid, M6 bridges over its bars join its
       outermost stacked strap to the abutted macro's and to a strap in the
       halo of a free side
     - the M7 straps over a macro were fed only from their ends, up to
       170 um away, unless a feed point lay on one of them
   * - 66a0d5b
     - core M6 wires that end within 6 um of a macro run on over it to its
       first strap of their net; free-side halo 1.2 um
     - the logic in the IFFT channels was fed only down its M7 straps
   * - d5abdc8
     - bridges at every fourth bar across abutments, not every second
     - the third pass's global route overflowed M6 over two abutments
       (runs/route.rst)

The rail stacks' pads on M2 to M5 fall from 0.544 um to about 0.11 um wide,
and the M5 length of the stacks from 9,610 um to 3,761 um on VDD. The M6
share of the straps falls from 17.9% to 14.3% with the narrower stacks and
rises to 17.2% with the bridges and wire extensions of d5abdc8 (limit 20%). The M7
share stays at 28.1%.

Drop
----

The drops were computed with OpenROAD's analyze_power_grid, with the
resistances, feed points (the chip grid's 30 um points on M7) and
per-instance power of the sign-off ir check of the routed second pass. The
grid was rebuilt from each version of the script, first on the floorplan
with only the macros' power (8.2 mW for a 256x128 macro and 6.1 mW for a
256x64 one), then on the second pass's placement with every instance's
power (134.8 mW).

.. list-table::
   :header-rows: 1

   * - Grid
     - Macros alone, VSS / VDD (mV)
     - Every instance, VSS / VDD (mV)
     - Pins over 21 mV, VSS / VDD
   * - second pass (every instance: signoff ir on the routed database)
     - 160 / not run
     - 160 / 71.4
     - 28,562 / 20,438
   * - narrower stacks (4e9f4dd)
     - 163 / 67.2
     - not run
     - not run
   * - with the bridges (e352072)
     - 19.7 / 17.9
     - 48.0 / 39.0
     - 19,807 / 15,970
   * - with the wire extensions (66a0d5b)
     - not run
     - 24.4 / 21.0
     - 30 / 4
   * - bridges at every fourth bar across abutments (d5abdc8)
     - not run
     - 24.6 / 21.0
     - 30 / 4

With the bridges alone, the macros came within 21 mV, but the logic in the
IFFT channels between the macro pairs still dropped up to 48 mV, since its
straps were fed only from above the macro row. The extensions join the
channels' M6 wires to the fed straps over the macros. What is left above
21 mV lies in the end caps and fillers within 2 um of a macro's side, at
(124.3, 51.3) on VSS and (88.7, 86.1) on VDD. A first version with a 2.5 um
free-side halo read 24.3 and 27.0 mV there, since the rails in the halo lost
their stacks.

The bridges were also tried at every own-net bar (abutted sides) with a
free-side step of two bars: the worst macro improved by 0.6 mV only, and the
M6 share reached 20.3%.

Checks on the new grid
----------------------

The script draws a bridge or an extension only where it keeps the spacing
table's distance to the other supply's M6 shapes and 45 nm between V6 cuts.
A scan of every M6 shape and V6 cut of both supplies on the floorplan found
no shape of the other supply within 72 nm of a bridge, no V6 cuts closer
than 45 nm, and no more pairs of M6 shapes closer than the spacing table
than the grid had before the extensions. check_power_grid passes on both
supplies, and tools/check_straps.py passes (M6 17.2%, M7 28.1%).

Open
----

- The grid has not been routed. The bridges take M6 tracks over the macros,
  where M6 is the only free horizontal layer, and the capped congestion
  estimate at placement rose from 4,067 to 9,194 overflow tracks with the
  first version (e352072), mostly over the abutted macro pairs
  (runs/route.rst).
- signoff's ir check has not run on the new grid.
- The 5 mW per 256x128 macro that the specification assumes for drop is
  added by the sign-off configuration to each macro's own power, so the
  analysis counts 8.2 mW.
