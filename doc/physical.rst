Physical design
===============

ultx is laid out flat on the seven-metal ASAP7 stack. The flow is the
project's own Yosys and OpenROAD Tcl in flow/scripts, one script for each
stage, driven by make through flow/flow.mk. The outline is frozen in the
settings (flow/settings.tcl). Every figure that the scripts derive from it
(macro and pin positions, strap offsets) is computed from the outline, the
macros' LEF and the settings, so a new synthesis leaves the floorplan as
it is.

Technology
----------

tools/techsetup.py derives the platform from the installed kit into
build/tech. The technology LEF is the kit's with the layers M8, M9, V7 and
V8 removed, together with the vias and via rules that use them (VIA78,
VIA89, VIA9Pad, M8_M7, M9_M8 and Pad_M9). Every other statement of the file
is kept byte for byte, and the script checks this after writing and fails
if a removed layer is still named or any other rule differs. It also reads
the result back in OpenROAD and requires the routing layers M1 to M7 and
Pad. V9 and Pad stay as they are. With M8 and M9 gone they sit directly on
M7, where the bump layer of a seven-metal product sits, and no shape of the
block uses them. Note that the detailed router stops in track assignment on
this technology, because V9 then has no via of its own between M7 and Pad.
A technology without V9 and Pad routes (see the routing run record). The
set-up keeps them, as the specification asks, so the route and ECO stages
run the router in a session of its own on a run-time copy of the
technology without them (tools/route_tech.py), pass the design and its
guides through DEF, and read the routed DEF back with the full technology.

The same script writes the RC settings without the V7 and V8 lines, the
track definitions for M1 to M7, a KLayout technology whose layer map and
connectivity have no M8, M9, V7 or V8 (its LEF paths count from build/flow,
where the flow writes its DEF files), and unpacked copies of the Liberty
files. Synthesis maps to LVT, which is also the flavour of the flops and of
the clock tree. The placement repair may use SLVT on critical paths, and the
RVT buffers and sequential cells are read only because the port driver of
the constraints and the clock gate cell of the RTL are RVT.

Signals route on M2 to M7 and clocks on M4 to M7. Nothing, supply included,
is drawn above M7.

Floorplan
---------

The outline is frozen with the RTL. The settings give the core as
core_width and core_height in their floorplan section, and the floorplan
script only checks that the width is a whole number of sites and the height
a whole number of rows. The outline was derived from the synthesized netlist
at 52% utilization, counting standard cells and macros over the core, with a
width of 1.5 times the height. The die is the core with a margin of 2.16 um
on every side, where the pins stand.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cell area of the synthesized netlist, by LEF sizes
     - 13,402.7 um2
   * - macro area, 12 * 1,404.48 + 2 * 702.24
     - 18,258.2 um2
   * - core area at 52%, 31,660.9 / 0.52
     - 60,886 um2
   * - height, the square root of 60,886 / 1.5
     - 201.47 um, rounded to 746 rows of 0.27 um: 201.42 um
   * - width, 1.5 * 201.42
     - 302.13 um, exactly 5,595 sites of 0.054 um
   * - core
     - 302.13 x 201.42 um, 60,855 um2, 52.03% utilization
   * - die
     - 306.45 x 205.74 um, 63,049 um2

The specification's limits hold the die area between 62,900 and
63,100 um2. A later synthesis changes the utilization but not the outline.
The floorplan stage reports the utilization in
build/flow/reports/floorplan.txt, and the floorplan check fails when it is
more than a point away from 52% or when the core differs from the settings.

Positions below are die coordinates, with the origin at the die's lower
left corner.

Macros
~~~~~~

All fourteen macros keep their signal pins on one vertical edge, on M4,
with the clock, enable and address pins at one end. The floorplan script
finds them by master and by the bank number in the instance path
(spread_bank, ifft_bank and twiddle followed by a digit) and fails if any is
missing or left over. Each macro is moved by less than one M4 pitch
(0.048 um) so that its pins lie on M4 tracks.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
     - Pins toward
   * - ifft_bank 0 to 3 (ping)
     - 8.64 um above the south edge, west macro of pair j
     - MY
     - east, address at the top
   * - ifft_bank 4 to 7 (pong)
     - 8.64 um above the south edge, east macro of pair j
     - R0
     - west, address at the top
   * - spread_bank 0 and 1
     - west edge, north pair
     - MY and R0
     - the channel between them, address at the top
   * - spread_bank 2 and 3
     - west edge, south pair
     - R180 and MX
     - the channel between them, address at the bottom
   * - twiddle 0 and 1
     - north edge over the middle of the IFFT row
     - R180 and MX
     - the channel between them, address at the bottom

The IFFT row holds four pairs, bank j of ping facing bank j of pong across a
16 um channel. A pair is 2 * 16.72 + 16 = 49.44 um wide, and the row of
4 * 49.44 = 197.76 um ends at the east edge of the core, so its west end is
at x = 106.53 um. It is 84 um tall and stands on a band of 8.64 um
(32 rows) without cells, from y = 10.80 to 94.80 um (section Band under the
IFFT row). Each pair is the same distance from the
engine whichever set the engine is computing. The macros stand in MY and
R0, so their address, enable, clock and write data pins lie at the
channel's mouth and their read data pins fill the lowest 37 um of the pin
edge.

The spreading banks form two facing pairs stacked at the west edge, each
49.44 um wide with a 16 um channel. Banks 2 and 3 stand on the south edge
in R180 and MX, and banks 0 and 1 on the north edge in MY and R0, so both
pairs turn their read data pins (37 um of each macro's pin edge) toward the
strip between them and their address, enable and clock pins to the die
edge. The strip runs from y = 86.18 to 119.57 um. It is 33.38 um high, the
core height less two macros and the track alignment of both pairs. It
holds the input stage and the QAM pins, and it opens east into the
full-height region between the block's east edge at x = 51.60 um and the
IFFT row, 54.93 um wide. The spreading buses therefore reach the engine
without crossing a macro. The floorplan script fails if the strip is below
30 um or the block comes within 20 um of the IFFT row.

The read data decide the orientation of every wide macro. The engine joins
the read data of spreading bank b with those of IFFT banks b and b + 4, and
the join belongs in the band above the IFFT row near the mouth of channel
b, where M2, M4 and M6 are all free. Read pins low in a macro pull the joins
and the engine's capture registers down into and beside the row, whose only
horizontal layer is M6. So the south spreading pair puts its read pins at
the top (y = 49.5 to 86.1 um) and the north pair at the bottom (y = 119.6
to 156.2 um), on either side of the strip. The IFFT macros cannot do the
same without moving their write data pins to the bottom of the channels,
and the write paths then cost more than the read joins gain, so the IFFT
row keeps its read pins low. Four orientations were rejected:

* North pair in R180 and MX (address pins toward the strip). Its read pins
  stood at the north edge, 160 um above the IFFT read pins, and the join of
  spreading bank 3 with IFFT bank 7 spanned up to 454 um.
* South pair in MY and R0 (read pins at the south edge, level with the IFFT
  read pins). The spreading buses then ran east over the IFFT macros, where
  M6 is the only horizontal layer. The capped congestion estimate at
  placement came to 8,169 overflow tracks, 8,031 of them horizontal over
  the IFFT row, on the read data of spreading banks 3 and 2 and of IFFT
  banks 4 and 0 (Routing run record, section Fifth pass).
* IFFT row in R180 and MX (read pins at the mouths, address and write data
  pins at the south edge). It halved the congestion estimate at placement
  (1,534 overflow tracks against 3,209) and also reached zero overflow, but
  the write data pins then lay 8 to 45 um above the south edge. On
  global-route parasitics setup read -1,015.9 ps before repair, against
  -467.7 ps in MY and R0, with the worst paths from the address
  generator's registers into the write data of IFFT banks 1 and 5 through
  detoured wires and hold cells (Routing run record, section Seventh pass).

The address pins of the spreading pairs stand at the south and north edges,
86 to 95 um from the address generator in the strip. At placement the
spreading address paths had 230 ps of slack or more, against about 75 ps
for 95 um of buffered wire.

Other arrangements of the spreading banks do not serve:

* The first floorplan had a west block of two columns, each two macros high,
  facing each other across a vertical channel, with the east column against
  the IFFT row. The engine lies east of it, so every bus of the west column
  had to cross the east column on M6, the only horizontal layer over a macro,
  which also carries supply straps, or go round it. On
  the routed second pass the read data of bank 2 ran about 500 um for a
  distance of 154 um. This arrangement is withdrawn.
* Two facing pairs side by side along the north edge, with their channels
  opening south, take 98.88 um of the edge and reach down as far as the
  north pair of this floorplan. The IFFT row begins 104.37 um from the
  core's west edge, so the pairs end only 5.49 um short of it. A routing
  gap g between back-to-back macros would widen the row by 3g and
  move its west end to 104.37 - 3g, while the pairs with the same gap grow
  to 98.88 + g. For any g above 1.37 um they overhang the row. The 33.4 um
  strip above the row is then the only east-west passage for the spreading
  buses and those of IFFT pair 0, about 1,536 wires through 2,042 tracks at
  the row's west end.
* A single column of four banks with its pins facing east is
  4 * 84 = 336 um tall, against a core height of 201.42 um.

The twiddle pair stands at the north edge with a 16 um channel between its
macros, centred over the IFFT row (x = 180.69 to 230.13 um), address pins
down. The band between the IFFT row and the twiddle pair, 66.74 um high,
holds the engine, with the mouths of the IFFT channels below it and the
twiddle channel above.

The placer is given no regions. The macros and pins are arranged so that the
engine lies in the centre of the band, the RE mapper beside the spreading
block between it and the engine, the output stage against the east edge
beside the DFE pins, and the registers and bridge (ultx_csr,
ultx_csr_bridge) under the register pins on the north edge between the
spreading block and the twiddle pair.

Rows stop 1 um short of every macro edge, which leaves 14 um of rows in a
16 um channel. The tap cells (TAPCELL_ASAP7_75t_L, at most 25 um apart in a
row, with one at each row end) are inserted after the rows are cut, so every
row segment, the short ones in the channels included, has its own.

Abutments
~~~~~~~~~

The IFFT pairs stand back to back, so each pong bank abuts the ping bank of
the next pair (banks 4 and 1, 5 and 2, 6 and 3). These are the only
abutments. The spreading block stands clear of the row, and the abutment of
spreading bank 1 with IFFT bank 0 of the withdrawn west block no longer
exists.

The M7 straps over a macro are fed only from their ends unless a feed point
lies on one of them, so the grid joins them sideways with M6 bridges over
the macro's supply bars. Across an abutment a bridge runs from the macro's
outermost stacked strap to the first stacked strap of its neighbour. On a
free side it runs to a strap within the 1.2 um halo. Bridges stand at every
fourth bar on both kinds of side (macro_bridge_step in the settings). M6 is
the only free horizontal layer over a macro, so the bridges compete with
signals there. With bridges at every second bar the third pass overflowed by
81 tracks in global routing, all of it over the abutments of spreading bank
1 with IFFT bank 0 and of IFFT banks 4 and 1. With every fourth bar the
fourth pass, still on the west block, overflowed by 12 tracks in three
gcells beside the channel between IFFT banks 0 and 4, none of them over an
abutment (Routing run record, section Fourth pass). The power grid run
record gives the drop with the bridges.

What the supply leaves of M6 over the row is the row's horizontal
capacity. Of the 1,312 M6 tracks across the row's height, 597 cross IFFT
banks 4 and 1 free of supply shapes on the tenth pass, and 580 to 707
cross the other runs of banks: the stacks' pads, one row to each supply
bar every 0.384 um, take two tracks in six, and the bridges about 200
more. Against them, 955 nets of the global placement join channel 1 to
channel 2, and 650 join channel 2 to channel 3; the rest go round the row
in the global route, and those detours are the worst setup paths. The
grid cannot give tracks back within the drop limit: without the bridges
the drop reaches 5.91% on VDD, and with stacks on every other bar 3.40%
(Routing run record, section Twelfth pass).

Band under the IFFT row
~~~~~~~~~~~~~~~~~~~~~~~

The IFFT row stands 8.64 um (ifft_band in the settings) above the south
edge, and the 32 rows under it end one keep-out (1 um) short of the row's
west end, at x = 105.53 um. No cell stands in the band, so its tracks on
every layer, M2 to M7, are open to the nets that join one IFFT channel to
the next, where over the macros M6 is the only horizontal layer. The band
takes 1,717 um2 of rows, 2.8% of the core. In the trial of the twelfth pass
(band alone, judged at the first global route before repair) setup read
-399.8 ps against -427.1 ps, the total negative slack fell from -122,939 to
-43,108 ps, the wire from 1,419,919 to 1,352,794 um, the placement's
congestion estimate from 2,816 to 336 overflow tracks and the SRAM hold
buffers from 70 to 21 (Routing run record, section Twelfth pass). The
floorplan script fails if it cuts another number of rows than the band
holds, and the floorplan check fails on any row or placed cell in the band.

Capture registers
~~~~~~~~~~~~~~~~~

The engine's capture registers for the read words (u_pe.bank_word, 128
for each of banks 0 to 3), the extra word (u_pe.extra_word, 128) and the
output samples (u_out.sample_i and sample_q, 32) are set before global
placement in blocks 2 um above the IFFT row: 12 columns 2 um apart, rows
1.08 um apart, bank b's words centred on IFFT channel b, the extra word and
the samples centred between pairs 1 and 2, where the engine's gather
starts. Global placement holds them (FIRM) and releases them after, so that
legalization and repair may move them. Left free, the placer pulled them
toward the read data pins low in the channels, and each word that then
left for the engine crossed the row on M6. In the trial of the twelfth pass
(registers held, without the band) setup at the first global route read
-343.0 ps against -427.1 ps and the total negative slack -52,760 ps
against -122,939 ps (Routing run record, section Twelfth pass). The
band and the blocks act on different nets and are taken together.

Pins
~~~~

Every pin is a rectangle on a routing track at the die edge, placed by a
script that finds the ports by name pattern and fails if a port is left
without a place.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Centred on
   * - qam_valid, qam_last, qam_i, qam_q, qam_ready
     - west
     - M6
     - the middle of the strip between the spreading pairs (y = 102.88 um)
   * - dfe_valid, dfe_first, dfe_i, dfe_q, dfe_ready
     - east
     - M4
     - half-way between the north edge and one macro height above the
       south edge (y = 144.87 um), 4.32 um below the middle of the band
       above the IFFT row
   * - reg_clk, reg_rst_n, csr_*
     - north
     - M5
     - the middle between the spreading block and the twiddle pair
       (x = 116.15 um)
   * - core_clk, core_rst_n, scan_en, test_mode
     - north
     - M5
     - the twiddle channel (x = 205.41 um)
   * - sym_strobe, scan_in, scan_out
     - north
     - M5
     - the middle between the twiddle pair and the east edge

Pins stand on every fourth free track of their layer (0.192 um apart on M4
and M5). On M6 the tracks that carry supply straps are skipped, so the QAM
pins stand between the straps.

Power grid
----------

The grid has M1 followpins on the rows, vertical M7 straps and horizontal M6
straps. The M7 straps carry block pins, where the chip grid lands. The chip
feeds them at points on a 30 um pitch, VSS half a pitch from VDD in both
directions, and tools/feed_points.py prints those points, each moved onto
the nearest M7 strap of its net, as the sources of the signoff drop
analysis.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Share of the tracks
   * - M7
     - 0.544 um, VDD and VSS 2.56 um apart, 5.12 um pitch for each net,
       centred on tracks
     - 27.5% (limit 30%)
   * - M6
     - pairs of 0.032 um wires on neighbouring tracks, 8 pairs in every
       8.64 um, VDD and VSS pairs alternating
     - 11.9% by tracks, 18.0% by blocked width (limit 20%)
   * - M1
     - 0.018 um followpins
     -

A strap of 0.544 um keeps wires of minimum width 0.072 um away (the
spacing for wide metal), so it takes 11 tracks of 0.064 um, and a pair in
every 5.12 um takes 22 of 80 tracks. The M7 straps connect to every rail of
their net by a stack from M1 to M7, and to the macros' M4 supply bars
through V4 to V6. Where an M6 strap crosses an M7 strap of its net, V6 cuts
join them. The V6 cuts of every connection stand 0.08 um apart, because the
deck's V6 spacing of 0.045 um is wider than the via rule's.

The M6 straps are minimum-width wires because of the rails. A rail stack
places a pad on M6 at the rail, and a wide strap between two rails, 0.27 um
apart, breaks the wide-metal spacing to those pads. A strap over a rail
hides the rail from pdngen, which then stacks to no rail under or right
beside a strap. Each M6 wire therefore runs on a track whose centre is at
least 0.08 um from every rail centre. Between two rails this leaves one
track or two neighbouring ones, and the straps use the neighbouring pairs,
both wires of a pair on one net. Rails repeat every 0.27 um and tracks every
0.064 um, so the pattern repeats every 8.64 um, and the script spreads 8 of
the 24 pairs of each period evenly. The two measures of share differ for
minimum-width wires. A wire takes its own track only, since a wire on the
next track is exactly at the minimum spacing, while the width that it
blocks, its own width plus a spacing and half a wire on each side, is two
pitches. A pair blocks three pitches by the second measure, which is why
the wires go in pairs.

Drop estimate
~~~~~~~~~~~~~

The specification's sheet model gives about 8 mV for the strap mesh at the
average current density and 11 mV over the IFFT row, with VDD as 10% of M6
and 15% of M7. This grid has less metal for each net: 0.544 / 5.12 = 10.6%
of M7 and 8 * 0.032 / 8.64 = 3.0% of M6. The sheet resistances for VDD are
then 0.40 / 0.106 = 3.8 ohm per square across the rows and 0.38 / 0.030 =
12.8 ohm per square along them, against 2.7 and 3.8 in the model. The mesh
drop scales with the geometric mean of the two, 2.2 times the model's, which
gives about 17 mV at the average density and 24 mV over the IFFT row,
against the 10 mV that the budget allows the mesh. This estimate rests on a
power figure from the plan and a typical-only SRAM view, and the signoff
drop analysis with the chip's feed points as sources decides it.

Rail ends beside macros
~~~~~~~~~~~~~~~~~~~~~~~

A row that starts at a macro's keep-out is fed only from the first stack
along it. On the thirteenth pass the worst VDD node (23.7 mV, 3.39%) is the
west end of a row in the channel east of twiddle bank 0, at x = 198.50 um.
The VDD strap nearest to it (x = 197.76 to 198.30 um) stands over the
keep-out with no rail under it, so the rail runs 4.6 um of M1 to its first
stack at x = 203.1 um, and a BUFx12 of the register tree
(clkbuf_4_15__f_core_clk_regs) stands at its end. The eight nodes that
drop more than 3% all lie on that rail within 1.5 um of its end; the next
rail end in the channel drops 2.87%. Either remedy needs a new floorplan
and has not been built: rows beside a macro that start under a strap of
each net, or clock buffers held within half a strap pitch (2.56 um) of a
stack of each net.

Clocking
--------

core_clk and reg_clk enter at the north edge, core_clk over the twiddle
channel, which lies above the middle of the IFFT row and of the engine, and
reg_clk over the register port. Clock gates are ICG cells behind
ultx_clock_gate. Their test enable is test_mode, so shift mode opens every
gate. The RTL has one gate for each unit that idles (u_engine_gate,
u_remap_gate, u_zc_gate, u_in_gate and u_out_gate) and, in ultx_zc, one for
each group of eight words of the short-sequence table. The table's gates
take the ungated clock, so no register is more than one gate deep. Two gates
in series made the latest branch of the tree, and the builder delayed every
other branch to match it: on the fifth pass the ungated registers carried
eight delay buffers, about 190 ps at SS, ahead of their tree.

Every gate must drive registers of one region only. The clock-tree stage
first clones each gate with at least 200 registers whose registers spread
over more than 80 um along either axis, counting the middle 80% of them so
that a few strays do not split a compact group. The registers are cut at the
median across the longer side until every part fits, and each part gets a
copy of the gate (named after it with _region and a number) on the same
clock, enable and test enable. Each gate, copy or not, then moves to the
median of its registers, where its branch begins, because the placer gives
the gated net's thousands of pins little weight. On the fourth pass's
placement the engine gate's 3,659 registers came out in five regions, the
input stage's in two, and the engine gate had stood 90 um and the input
stage's 134 um from the median of their registers.

One engine gate drove 3,677 registers spread over most of the die, with an
average sink wire of 148 um and five levels of buffers, and the tree
builder delayed every other branch to match it with 41 delay buffers. The
registers' clock then arrived about 660 ps after the port at SS on the third
pass's placement and 961 ps on the routed second pass (Clock tree run
record, section Clock latency on the third pass). signoff proves clock gates
as enables, so the cloned copies need no change to the RTL.

The insertion that the die needs follows from its distances and the
fan-out. The core_clk pin stands at the north edge over the twiddle channel,
and the registers reach the south corners about 250 um away. With the stage
delays that the fifth pass's tree gave at SS, the pin and two repeaters to
the middle of the sinks take about 90 ps, a root tree of three levels of
BUFx12 to every gate and to the root of the ungated registers about 105 ps,
and a gate about 30 ps. Below a gate, up to 4,000 registers in clusters of
20 need about 200 leaf buffers, four levels of a four-way tree and the
leaf, about 185 ps. The sum is 410 ps, so the target is 420 ps at SS for
core_clk, and make own-checks holds the final design to it. The tree
builder meets the latest branch by delaying all the others, so a branch
deeper than this sets the insertion of the whole tree.

Every SRAM clock pin is on an ungated leaf of the core_clk register tree,
and the macros have no tree of their own. The output stage reads an IFFT
set for the whole symbol period, the input stage writes the spreading
buffer while the engine idles, and the register port loads the twiddle
store at boot, so a macro's clock must run while the engine's gates are
closed. A macro's ce input already stops it between accesses.

Before the clock tree, timing uses ideal clocks, and the port delays count
from the clock edge. The clock-tree stage builds the tree on M4 to M7 and
must keep the registers of each port within 5% of the period or 30 ps of
their mean arrival, as signoff requires. It reads the constraints again
once the tree is built, so that the port delays count from the mean
arrival at the registers.

Scan
----

Synthesis maps every flop to a plain cell (DFFHQx4, which has no scan twin,
is not used). The scan stage swaps each plain flop for its scan twin in
place, DFFHQNx1 for SDFHx1 and so on. Both have only QN, so the data path is
unchanged, and SE joins scan_en. Until the chains are stitched, SI takes
the flop's own D net. The flops of ultx_sync and ultx_reset_sync stay plain
and on no chain. No flop has an asynchronous reset.

The chains are stitched after global placement, one clock branch at a time.
Each clock's scan flops are grouped by the net at their clock pin, which is
the clock itself or the output of one gate. Each group is ordered along a
serpentine of 10 um bands, from south to north, the groups follow one
another in a fixed order, and the whole sequence is cut into equal chains,
eight on core_clk (scan_in and scan_out bits 0 to 7) and one on reg_clk
(bit 8). A hop from one branch to another needs hold cells for the skew
between the branches. With the chains ordered by location alone, hold
repair added about 6,000 cells, most of them on such hops (Clock tree run
record). A chain now hops only where one group ends and the next begins,
and the stage reports the hops of every chain. Every stage feeds QN to the
next SI, so the data invert at each flop. The flow writes the chains, in
shift order, to scan_chains.txt in its output folder, in the form that
tools/scan_sim.py reads.

Flow
----

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Writes
   * - tech
     - tools/techsetup.py
     - build/tech
   * - synth
     - flow/scripts/synth.tcl (Yosys)
     - synth.v, cells per unit
   * - floorplan
     - floorplan.tcl, with pdn.tcl and pins.tcl
     - floorplan.odb
   * - scan
     - scan.tcl
     - scan.odb
   * - global_place
     - global_place.tcl
     - global_place.odb, scan_chains.txt
   * - place
     - place.tcl
     - place.odb, reports of timing and congestion, a picture (place.png)
   * - cts
     - cts.tcl
     - cts.odb, clock and repair reports
   * - grt
     - grt.tcl
     - grt.odb, congestion report
   * - route
     - route.tcl, with route_drt.tcl and route_back.tcl
     - route.odb, router violations
   * - eco
     - eco.tcl, with hold_trim.tcl, extract.tcl and route_retry.tcl
     - eco.odb; hold buffers off paths that miss setup, setup sizing, slew
       and hold repair, and a route of every signal net again, the clock
       nets' wires kept
   * - eco2
     - eco2.tcl, with extract.tcl and route_retry.tcl
     - eco2.odb; a last round of flavour swaps for setup and hold repair
       that routes again only the nets of new or moved cells and the nets
       on the ECO route's markers
   * - eco3
     - eco3.tcl, with route_retry.tcl
     - eco3.odb; every net on the last round's markers, clock nets
       included, routed again
   * - finish
     - finish.tcl
     - final.odb, final.def, final.v, final_ss.spef, final_ff.spef, power.toml, a picture (final.png)
   * - gds, flow
     - gds.py (KLayout)
     - final.gds, reports/gds.txt
   * - handoff
     - views.tcl, one session for each corner
     - handoff/ with the abstract, the timing models, netlist, parasitics, constraints and GDS
   * - flow-ci
     - ci_checks.tcl in both modes
     - reports/ci_checks_*.txt
   * - check-floorplan
     - tools/check_floorplan.py
     - its own report on the terminal

Each stage writes to build/flow (FLOW_OUT) and is rerun only when the
content of its inputs changes. A stamp holds a hash of its scripts, of the
sections of the settings that it reads, of the previous stage's output and
of the tool version, and is rewritten only when that hash changes. Every run uses 14 of the machine's 15 cores, set in the settings, so
that results repeat.

Synthesis reads the RTL with read_slang and keeps the unit hierarchy
through mapping, so the cell count of each unit is exact, and flattens it
before writing the netlist. Flops keep their RTL names. The adders use the
Kogge-Stone map and the multipliers Booth encoding, and ABC maps for a
delay of 700 ps. The macros are black boxes from their Liberty views.

Global placement is timing- and routability-driven at a target density of
0.62, with the capture registers held above the IFFT row (section Capture
registers). Synthesis drives every constant from one tie cell of each kind, so the
stage then gives each constant load a tie cell of its own beside it.

The place stage repairs slew and capacitance in LVT, repairs setup at the
slow corner with SLVT allowed, legalizes, and reports timing at SS with
ideal clocks, the SLVT share, the utilization and, as the congestion
estimate, a global route with five rip-up passes that is not kept. The
functional constraints hold scan_en and test_mode constant, and the repair
leaves a constant net alone, so their case analysis is lifted while repair_design
runs. scan_en then gets a buffer tree to its 16,000 loads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time on the ninth pass, 14 threads
   * - synth
     - 2 to 4 minutes
   * - floorplan, with the grid and pins
     - 2 minutes
   * - scan
     - under 1 minute
   * - global_place
     - 29 minutes (45 to 50 on eight threads), 3 without the timing- and
       routability-driven passes
   * - place
     - 6 minutes
   * - cts
     - 14 minutes
   * - grt
     - 26 minutes
   * - route
     - 51 minutes
   * - eco
     - 60 minutes, with one retry of the detailed route
   * - finish and gds
     - 4 minutes

The clock-tree stage and every later one load SS and FF together, so that
setup is repaired at SS and hold at FF in one pass. The SRAM views are
typical only, and a second read of one library is skipped, so the FF corner
reads a copy of each SRAM view under another library name. Clock wires are
estimated on M5, where the tree is routed, since the kit's default clock
resistance is several times that layer's. The SRAM clock pins are taken off
their net before the tree is built, because the builder would put them on a
macro tree of their own that it clocks well ahead of the flops. Each pin then
gets a BUFx4 of its own beside the pin, fed from the net that drives the
leaf buffer of the nearest flop of its old net. The SRAM clock then arrives
with that leaf and loads no leaf net, since a 25 fF clock pin at the end of a
leaf's wire slowed the leaf's own flops.

The builder balances the branches behind the unit clock gates coarsely. The
port registers lie in the branches of the input and output units, and the
port budgets count from the mean arrival over all registers, which must lie
within 5% of the period of every port register. Every branch without port
registers whose registers arrive more than 15 ps ahead of the port
registers' mean therefore gets BUFx2 cells in front of its gate, or in front
of its first cell where it has no gate, until it is within 5 ps. Once the tree is built
the constraints are read again, so that the port delays count from the mean
arrival at the registers. Setup and then hold are repaired with scan_en and
test_mode released, so that the shift paths get hold repair too, and the HB
delay cells are allowed for hold. The stage reports the hold buffers in front
of the SRAM inputs, counted back from each input pin through the cells that
the hold repair added.

Every switching port gets a BUFx4 beside it before global routing, as
signoff requires. Global routing uses M2 to M7 for signals and M4 to M7 for clocks, with the
layer adjustments of the settings. The 10% of nets that miss setup by most
are routed first and laid on the layers of least resistance
(`global_route -critical_nets_percentage 10 -resistance_aware`). M2 and M3
have three to four times the resistance of M6 and M7 a micron, and on the
fifteenth pass the worst read net of spreading bank 2 ran 348 of its
385 um on M2 and M3. On the thirteenth pass's clock-tree database this
took the worst setup slack before repair from -224.6 to -23.7 ps and the
slew misses from 1,146 to 630 on global-route parasitics, with M6 and M7
taking a quarter and a half more demand and no overflow (routing run
record, section Sixteenth pass). The ECO's global routes do the same.
Inside an incremental route the stage
buffers long nets with repair_design, judged on placement parasitics, and
legalizes the new buffers before the route ends. Left unlegalized, five such
buffers overlapped their neighbours on the sixth pass and shorted them on
M1. The timing that the stage reports is on global-route parasitics. The kit's technology LEF has no antenna rules, so
the antenna check has nothing to find. Decap and filler cells are placed
before detailed routing, since decap added later can break spacing to
wires. Detailed routing ends after 10 iterations and writes a marker report
every fifth, because on the full design the count stalls at about a hundred
violations after that and single iterations then run for over an hour.

The ECO stage works on the routed database. Extraction runs in a session of
its own, because it drops the router's patches. Net names with a backslash
before an underscore are renamed first, since the parasitics reader rejects
them. The repair runs inside an incremental global route, since sizing a
cell outside one stops in the router's database callback.

Before any repair, a hold buffer of the clock-tree stage leaves when the
worst setup slack through its output is negative and the worst hold slack
through it, less the buffer's fastest delay, stays above 10 ps. The
clock-tree stage repairs hold on placement parasitics, where setup still
shows a few picoseconds of slack, so its buffers can sit on paths that miss
setup by over 100 ps once routed. The removal runs before the incremental
global route, since a buffer removed inside one stops the router
(GRT-0703), and the extraction is read again after it.

Setup is repaired first, by sizing and flavour swaps only, on the extracted
parasitics alone. A resized cell keeps its nets and their extracted
parasitics, so the estimate holds after the route (tenth pass: -278.8 ps
estimated, -341.9 ps extracted). A buffer or a clone makes new nets, which
the extraction does not cover; the ninth pass's buffering repair read
-83.7 ps, and the routed result was -671.7 ps.

Slew, capacitance and hold are then repaired with a placement estimate for
each net that the repair makes or changes, and the extraction read over it
for the rest. Without that estimate the tenth pass timed its new repeaters
without wire and chose the kit's weakest delay cell, HB1xp67, for 149 of
them; routed, they drove up to 46.7 fF with 897.7 ps of slew (routing run
record, section Eleventh pass). The HB delay cells are released for the
hold repair only. The estimate is not used under the setup repair, because
there every resized cell's nets would fall back to it.

The stage legalizes with every unchanged cell locked (a cell that an
earlier stage left off the site grid is legalized too), places the fillers
again, takes up every signal wire except those of clock nets whose cells
did not change, and routes the design from a global route of its own, with the route stage's layer adjustments and rip-up
passes, then detailed-routes it from those guides. A flavour swap (L, SL or
R of one cell) counts as no change in the legalization, since the kit draws
the three alike. Earlier passes kept the route stage's guides for unchanged
nets and took an incremental route's guides for the changed ones; that
route ran without the layer adjustments, put 2.7 times the changed nets'
earlier M6 guide length over the IFFT row, and the detailed route ended
with 1,982 violations there (routing run record, sections Tenth pass and
Eleventh pass). The clock wires stay because the hold repair is judged on
them: routed again, they moved the capture clock of the thirteenth pass's
worst hold endpoint 30.2 ps later. The global route skips a net that has a
wire, so the stage checks that every signal net has a wire or a guide. A
detailed route that stops with DRT-1231, a pin without an access point, is
run again with the nets of that pin's cell taken up. The stage report gives
the nets on changed cells, the hold buffers removed, the wires taken up and
kept, and the global route's overflow.

A route that keeps most wires can leave markers against a wire that stays.
The last round (eco2) therefore routes again the signal nets on the ECO
route's markers, and the marker round (eco3) takes up every net on the last
round's markers, clock nets included, and routes them once more. On the
fifteenth pass the last round left a short against a kept clock wire and
seven corner spacings, and the marker round cleared all of them (routing
run record, section Fifteenth pass).

Reading a routed DEF back drops the global connection rules, so the
read-back sets them again and ties the supply pins of every cell and
filler before it writes the database.

The finishing stage writes the final database, DEF and
netlist, then extracts. The kit has one set of extraction rules, so the SS
and FF parasitics are one extraction written twice. The technology LEF
gives the cut layers no resistance, so the ECO's and the finish stage's
extractions first set each via's resistance from the kit's RC script
(flow/scripts/via_resistance.tcl). The ECO's start database had it
already, from reading that script; the finish stage's did not, and on the
eleventh pass it read setup 144.5 ps better than signoff, which sets the
same resistances (routing run record, section Eleventh pass). It also writes the feed
points of the chip grid, which signoff compares with the committed copy.

The gds target streams final.def to final.gds with flow/scripts/gds.py, run
in the Python that has the klayout module ($PYTHON_EXE). The DEF is read
with the seven-metal KLayout technology of build/tech, whose LEF paths count
from build/flow. The reader drops every via of a DEF whose LEF files it
cannot find and only warns, so the script resolves each path from the DEF's
folder and stops if a file is missing. Each standard cell takes its layout
from the kit's GDS of its flavour (L, SL or R). The kit has no layout for
fakeram_256x128 and fakeram_256x64, so they are written as empty cells at
their places, which signoff treats as black boxes with the pins of their
LEF. The file carries no time stamps, so an unchanged DEF gives an identical
GDS.

The stage fails on a missing input, on any warning of the DEF reader other
than the unit mismatch (the DEF counts 1000 units a micron and the kit's
grid is 0.25 nm), on a DEF layer that the seven-metal map lacks, on a cell
without a layout and on a component that is not placed. An unmapped layer
would be written under a free layer number, where the stack check cannot
see it, and the reader drops unplaced components without a warning. After
writing, the script runs tools/check_stack.py on the file and deletes it if
any shape lies on M8, M9, V7 or V8. reports/gds.txt gives the instances of
each flavour and of each SRAM and the flat shape count of every layer. On
the placed design of 109,000 cells the stage takes about 6 seconds.

The timing models of the hand-off are written in one session for each
corner, because with several corners loaded every view gets the slow
clock-to-output. The port driver of the constraints is taken out of them,
since write_timing_model would count it into every arc.

The channels between facing macros carry no partial placement blockage. A
partial blockage makes the global placer fill its area with dummy cells of
one site each, hundreds of thousands over the six channels, and the detailed
placer then does not finish.

flow-ci runs the flow through a global placement without the timing- and
routability-driven passes, which take most of that stage's time and change
nothing that the CI checks hold, in about 12 minutes from a clean build
folder. It then fails, in either mode, on a constraint that names nothing,
an unconstrained endpoint, a register without a clock, a loop, a macro that is not fixed, leaves the core, is rotated or overlaps
another, a supply pin that is not on its net, and a grid shape that is cut
off from the rest.

check-floorplan holds the floorplan and the placed design to the targets
above: the frozen outline, utilization and aspect at the floorplan, the
macro places, orientations and pin directions, the keep-outs, the pin
edges, layers and tracks, the scan flops and every chain from its scan_in
to its scan_out within one clock, the routing layers and the strap shares.
