Specification
=============

ultx assembles the uplink SC-FDMA waveform of one carrier. It takes 16-bit
I/Q QAM symbols from the PUSCH modulation mapper, spreads each data symbol
with a DFT of the allocation's length, places the spread samples and the
reference sequences on the 4096-point grid, runs the IFFT, inserts the cyclic
prefix, rotates the phase and sends 122.88 Msps to the TX digital front-end
(DFE). The modem carries one instance for each of its two uplink carriers.
The modulation mapper sits to the west of the block and the DFE across the
die to the east.

Everything except the register port runs on core_clk at 1105.92 MHz (904 ps).
One output sample leaves every ninth cycle, so a normal symbol of 4384
samples (4096 plus a prefix of 288) lasts 39,456 cycles. The block is
implemented flat, as one level named ultx, on the seven-metal ASAP7 stack
(M1 to M7). Its synthesis has about 102,000 cells (section Size plan), and
it holds 14 SRAM macros.

One memory-based mixed-radix engine serves both the DFT spreading and the
IFFT. Its structure follows "A Generator of Memory-Based,
Runtime-Reconfigurable 2^N 3^M 5^K FFT Engines" (Wang, Bachrach and Nikolić):
the prime-factor algorithm between the factors 2^p, 3^q and 5^s with
Cooley-Tukey inside each factor (section 2.2), DIF and DIT alternation so
that the input and the readout of consecutive symbols share one buffer
(section 2.3), conflict-free banking modulo the radix (section 3.3) and a
WFTA butterfly for radix 2, 3, 4 and 5 (section 3.5). The exact transform,
the memory layout and the units are defined in the microarchitecture
chapter. Ports, registers, the descriptor and every behaviour seen at the
ports are defined in the interface chapter.

Data flow
---------

A data symbol passes four steps. The input stage (ultx_qam_in) writes its
QAM samples into the spreading buffer. The engine computes the DFT of
N = 12 * N_RB points in place. The RE mapper (ultx_remap) reads the spread
samples and writes them, with zeros outside the allocation, into the free
IFFT buffer. The engine then computes the 4096-point IFFT in place, and the
output stage (ultx_out) reads that buffer during the whole symbol period
while the next symbol is prepared in the other buffer.

The spreading buffer holds 4096 samples, and the input of one symbol and
the readout of the one before overlap in it. A symbol computed as DIF leaves
its output in digit-reversed order. The mapper reads it in that order, and
each location that it has read receives the next symbol's input sample,
which is then computed as DIT. The input stage writes a location only after
the mapper has read it, and holds qam_ready low while a write would overtake
the mapper. The mapper never waits for input. When the allocation length
changes, the new input waits until the readout of the old length has
finished, and the first symbol of the new length is computed as DIF.

A reference symbol (DMRS or SRS) skips the input and the DFT. The sequence
generator (ultx_zc) produces the low-PAPR sequence on the fly and feeds the
RE mapper directly. Lengths of 36 and above use the Zadoff-Chu phase
recurrence, length 30 its own formula, and lengths 6, 12, 18 and 24 a phase
table of 3,600 bits that is loaded through the register port at boot,
because the standard defines those sequences by tables. A blank symbol maps
zeros.

The output stage sends the prefix and the 4096 samples and rotates every
sample by the sum of two phases. The half-subcarrier term restarts at every
symbol and the frequency pre-compensation term runs continuously. The first
samples of the next symbol wait, already rotated, in a short FIFO, so the
strobe only starts the sample tick and the first sample leaves a fixed few
cycles after sym_strobe, inside the limit of 8 cycles. The tick keeps running
while the DFE holds dfe_ready low. The samples then wait in a skid buffer of
four and follow every second cycle once the DFE is ready again, so a short
stall loses no sample and moves no strobe. Timing advance moves
one sample at a time at a programmed rate. The timing unit moves each strobe
by the steps applied, and the symbol in which a step falls gets one prefix
sample more or less, so the stream stays continuous. Each symbol's step is
decided at a fixed point before its strobe, from the registers as they stand
then, so the symbol that carries the first step after a register write
follows from the time of the write. The interface chapter gives the stall
limit and the write windows.

Each symbol latches its descriptor and reference words when the mapping of
the symbol before it starts, and carries them through the engine, the
mapper and the output stage. Symbols 0 and 1 of a slot are therefore latched
at the ends of periods 11 and 12 of the slot before, and symbol 13 one period
earlier, so a sounding symbol that ends a slot and a data symbol that starts
the next can take their descriptors from different banks. The interface
chapter, section Descriptor banks, gives the window in which software may
rewrite each bank.

Symbol schedule
---------------

In the period that starts at the strobe of symbol k, the RE mapper maps
symbol k + 1 into the IFFT buffer that symbol k - 1 has just released, the
engine computes the IFFT of symbol k + 1, and then the DFT of symbol k + 2
once its input is complete. Every step must end within the period, which is
39,456 cycles for a normal prefix. A timing-advance step that shortens the
prefix makes the shortest period 4383 * 9 = 39,447 cycles.

The engine and the mapper take the work strictly in order (the DFT of data
symbol j, the mapping of symbol j, its IFFT, then the DFT of symbol j + 1), as
the microarchitecture chapter, section Schedule, defines. The table gives the
cycles at the largest allocation (3240 subcarriers) with two twiddle
multipliers. The first column is the architecture plan's estimate (section
Data flow). The second is the reference model's count of the RTL's schedule
(python3 -m model.schedule, reference model chapter, section Schedule and
cycle counts), which is an upper bound on the core's own count.

.. list-table::
   :header-rows: 1

   * - Step
     - Unit
     - Plan's estimate
     - Reference model
   * - RE mapping of symbol k + 1, with the input of k + 2 behind it
     - RE mapper, input stage
     - 3,400
     - 3,262
   * - IFFT of symbol k + 1
     - engine
     - 8,900
     - 14,418
   * - DFT of symbol k + 2 (N = 3240, the longer of DIF and DIT)
     - engine
     - 7,000
     - 10,592
   * - Busy cycles of a data period, against 39,456
     -
     - about 19,300
     - 28,274
   * - Busy cycles of a period that maps a Zadoff-Chu DMRS of 3240 elements
     -
     -
     - 32,149 (81%)
   * - Input window for symbol k + 2
     - modulation mapper
     - about 32,000
     - 28,852
   * - Burst lead, to the first strobe
     - engine, RE mapper
     - about 26,300, from symbol 0's last beat
     - up to 34,755, from RUN

The plan counted one butterfly per cycle. The RTL starts a group of four
butterflies every 4 or 8 cycles and waits for the stage tail between stages,
so the IFFT takes 14,418 cycles rather than 8,900. The busiest period of a
slot maps a DMRS, because the sequence generator delivers 8 elements every
10 cycles, and takes 7,139 + 14,418 + 10,592 = 32,149 cycles.

Over the input window of 28,852 cycles the modulation mapper delivers 3240
samples, so it must average about 8.9 cycles per beat at the largest
allocation. The burst lead is largest at 3240 subcarriers. The reference
model gives both figures for every allocation, and the testbench drives a
modulation mapper throttled to the window's average rate as well as one at
full rate.

The workload run of the testbench reads the busy cycles of each symbol
period from CYC_LAST and CYC_MAX and prints ``FIGURE symbol_cycles N``, where
N is the largest number over a slot at the largest allocation with a DMRS in
symbol 3. The run under the signoff command prints
``FIGURE symbol_cycles 32142``, 7 cycles below the model's 32,149. The
specification's limit for it is 39,456.

Memories
--------

Every macro is the kit's single-port fakeram_256x128 (16.72 x 84 um) or
fakeram_256x64 (16.72 x 42 um). They have no write mask, so every write
stores a whole word. Each macro is instantiated only inside its wrapper
(ultx_sram_256x128, ultx_sram_256x64).

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Organization
   * - Spreading buffer
     - 4 x fakeram_256x128
     - four banks of 256 words, four 32-bit samples per word, 4096 samples
   * - IFFT buffers
     - 8 x fakeram_256x128
     - two sets (ping and pong) of four banks, 4096 samples each
   * - Twiddle store
     - 2 x fakeram_256x64
     - two 32-bit entries per word, 1024 entries, loaded through the register
       port before RUN

The first radix-4 digit of a location selects the lane inside a word. The
bank of a word is the sum of its other digits modulo 4, and its address is
those digits with one left out. This is a bijection onto at most 256
addresses for 52 of the 53 allocation sizes. The exception is N = 3240,
whose word digits are 2, 3, 3, 3, 3 and 5. Leaving out a radix-3 digit there
gives 270 addresses, and leaving out the radix-5 digit puts two words on one
bank and address. The words whose radix-5 digit is 0 to 3 therefore take
addresses 0 to 161, and those whose radix-5 digit is 4 take 162 to 215. The
compare and select belong to the one-cycle address path or are formed a
cycle earlier in the counters. The microarchitecture chapter, section Memory
layout, gives the exact map.

Outside the lane stage a group is r words that differ in one digit. For r
up to 4 they lie in r different banks and are read in one cycle. A radix-5
group puts two words in one bank and takes two cycles to read and two to
write. Under the
alternation consecutive input samples fall into different words, so the
input stage performs a read-modify-write on the spreading buffer. Samples
that share a word arrive at least three beats apart. When the input and the
mapper meet on one bank in one cycle the mapper wins, and the reference
model counts those cycles.

The twiddle store holds the first octant of W4096 (512 entries, with the
constant at index 512 built in), half of W729 (365 entries) and half of
W125 (63 entries), 940 of its 1024 entries. The W4096 octant lies in the
first macro and the other two tables in the second. The sequence generator
reads the octant too, and a register access to the store while the engine or
the generator uses it is refused and flagged (TW_ERR). The output stage's
rotator has its own copy of the octant table in logic.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source port
     - func
     - shift
     - Uncertainty (setup, hold)
   * - core_clk
     - core_clk
     - 904 ps (1105.92 MHz)
     - 5 ns
     - 27 ps, 8 ps
   * - reg_clk
     - reg_clk
     - 5 ns (200 MHz), asynchronous to core_clk
     - 5 ns
     - 27 ps, 8 ps

The only crossing between the clocks is the register bridge
(ultx_csr_bridge). Its request and acknowledge, and the core side's request
to repeat an access, pass through two-flop synchronizers (ultx_sync), and the address and data that it carries are held
stable by the four-phase handshake while they are sampled. The core side
copies them when it starts an access, so they stay fixed until the access
ends even if the register side is reset meanwhile.

Clock gates are ICG cells behind ultx_clock_gate, with their test enable
on test_mode. The RTL has one gate for each unit that idles. A gate must
drive the registers of one region of the floorplan only, so that no gated
branch spans the die. The clock-tree stage therefore clones a gate whose
registers spread wider than 80 um (the middle 80% of them, along either
axis), cutting them at the median across the longer side until each part
fits, and every copy shares the gate's clock, enable and test enable. The
engine's gate, whose registers stand beside the spreading banks, the IFFT
row and the twiddle pair, is the one that this splits.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Enable
     - Registers
   * - u_engine_gate
     - engine_clk
     - engine_clock_enable
     - ultx_pe, cloned by region
   * - u_remap_gate
     - remap_clk
     - remap_clock_enable
     - ultx_remap
   * - u_zc_gate
     - zc_clk
     - zc_clock_enable or a register access to the short-sequence table
     - ultx_zc; its table has a gate of its own for each group of eight
       words, on the ungated clock
   * - u_in_gate
     - in_clk
     - in_clock_enable
     - ultx_qam_in
   * - u_out_gate
     - out_clk
     - out_clock_enable
     - ultx_out

The sequencer, the registers, the bridge and the memory paths run on
core_clk or reg_clk without a gate. Every SRAM clock pin is an ungated
leaf of the core_clk register tree and has no tree of its own. The output
stage, the input stage and the register port use the macros while the
engine idles, and ce already stops a macro. The common part of the launch
and capture clocks is then also as long as possible, and the on-chip
variation on the address and read paths stays small.
tools/check_macro_clocks.py checks on the gate-level netlist that every
macro clock pin is driven from core_clk or reg_clk through buffers and
inverters only.

Resets
------

Each domain has its own active-low reset input (core_rst_n, reg_rst_n),
which is asynchronous to the domain's clock. The reset synchronizer
(ultx_reset_sync) passes it through a two-flop synchronizer (ultx_sync) and
one further flop, on assertion as well as on release. No flop in the design
has an asynchronous reset. Every flop uses a synchronized reset as a
synchronous reset, or none for pure data path registers. An asynchronous
clear in the synchronizer would let the pin reach the D inputs of the port
handshake flops and the clock-gate enables at any phase of the clock, and
those flops and ICG latches could then go metastable when a reset is
asserted.

The port handshake flops (qam_ready, dfe_valid, csr_ack and the core side of
the bridge) take their reset (port_rst_n) from the second flop, and the rest
of the domain (rst_n) from the third. The ports therefore close one cycle
before the rest of the domain is reset, and a transfer on the edge at which
they close is taken by logic that is not yet in reset. No port accepts a
transfer while the logic behind it is in reset. The ports reopen only after
the domain has left reset. A reset must be held low for at least two rising
edges of its clock, so that the second edge captures it even when the first
one falls within the synchronizer's setup and hold window. The interface
chapter, section Reset of one domain, gives the edges at which each port
closes and reopens and the outcome for an access in flight.

A core reset returns every register to its reset value, ends any burst and
empties the output. The register side is not reset with it, and an access
that is in flight when the core domain is reset is performed once the reset
ends. If the core side had already performed it, the core side keeps its
acknowledge up through the reset and raises redo, and the register side
requests the access again from its held copy, without an acknowledge,
before it takes the next request. Every register and load-window location must therefore be safe to
write twice, and every core-side access must finish within a bounded number
of cycles. A register reset alone changes nothing in the core domain. While
the register domain is in reset csr_ack is low, and the bridge raises a new
request only after it has seen the acknowledge low. A low acknowledge does
not show that the core side is idle, because an access withdrawn by the
reset may still be running there. The core side notes that the request fell
during the access, finishes the access without an acknowledge, and starts
the next request only after it. An acknowledge therefore always belongs to
the request that it completes, whatever the length of the access.

Every clock-gate enable is forced on while its domain is in reset and for
two cycles after, so that the gated units see their synchronous reset and
the ICG latch has captured the units' own enables before the force is
released. Without this, an idle unit after reset would keep qam_ready,
dfe_valid and its valid bits unknown. In test mode the reset synchronizers
are bypassed and the reset comes straight from its pin, so the ports then
close at the same edge as the rest of the domain.

Modes
-----

The block has two modes. In func both clocks run at their functional
periods, and scan_en and test_mode are 0. In shift scan_en and test_mode are
1 and both clocks run at 200 MHz. The design has full scan with eight
chains on core_clk and one on reg_clk (scan_in and scan_out bits 0 to 7 and
8), each chain within one domain and none ending on a synchronizer's first
stage. test_mode opens every clock gate through its test enable. Scan flops
are swapped in and the chains stitched after placement, so the RTL declares
the scan ports with scan_out tied low.

Size plan
---------

The block is planned at 100,000 cells, the cells setting of the
specification's limits. The first synthesis with two twiddle multipliers
came to about that figure, twice the early estimate of 50,000, and the
planned size was corrected to it. Signoff's size check allows synthesized
cells up to 1.5 times the planned figure, 150,000 cells.

The current synthesis has 102,101 cells. The table gives it unit by unit,
as the flow's synth stage maps it (flow/scripts/synth.tcl, LVT cells) and
tools/synth_cells.py reports it. The RTL and the synthesis script are those
of commit 2c90921 and have not changed since. A nested unit is counted
inside the unit above it. The area is the Liberty area of the cells, and
the floorplan counts 13,402.7 um2 by their LEF sizes. The first synthesis,
on an earlier RTL, is kept in the run record First full synthesis.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Area (um2)
     - Flops
   * - ultx_pe (TWIDDLE_MULTS = 2)
     - 1
     - 30,312
     - 3,932.6
     - 3,659
   * - ultx_twiddle_multiplier, in ultx_pe
     - 2
     - 9,694
     - 1,253.9
     - 448
   * - ultx_zc
     - 1
     - 20,243
     - 3,177.5
     - 4,689
   * - ultx_seq
     - 1
     - 16,429
     - 2,150.8
     - 2,733
   * - ultx_transform, in ultx_seq
     - 1
     - 13,430
     - 1,773.7
     - 2,197
   * - ultx_out
     - 1
     - 10,762
     - 1,358.7
     - 1,399
   * - ultx_csr
     - 1
     - 8,215
     - 999.8
     - 1,189
   * - ultx_remap
     - 1
     - 5,603
     - 693.2
     - 756
   * - ultx_qam_in
     - 1
     - 5,482
     - 676.5
     - 782
   * - ultx_csr_bridge
     - 1
     - 770
     - 95.7
     - 171
   * - ultx_reset_sync
     - 2
     - 20
     - 2.9
     - 6
   * - ultx_clock_gate, unit gates at the top level
     - 5
     - 5
     - 1.3
     - 0
   * - ultx (top level: memory paths and wiring)
     - 1
     - 4,260
     - 376.1
     - 5
   * - total
     -
     - 102,101
     - 13,465.1
     - 15,389

Three parts account for most of the size. The short-sequence table is
3,600 flops in ultx_zc, and every word needs a hold multiplexer behind its
group clock gate. ASAP7 has no flop with an enable, so the descriptor banks
and the other registers that hold their value also take a multiplexer per
flop. The engine's operand and result buffers for a group of four
butterflies take most of the 3,659 flops of ultx_pe. The two twiddle
multipliers are 9,694 cells of ultx_pe.

The clock tree and repair add cells to the placed design, which the size
check does not count. On the passes so far hold repair after the clock tree
added 5,000 to 7,000 cells, most of them on scan hops between clock
branches. SLVT cells may be at most 25% of the cells, and LVT is free.

TWIDDLE_MULTS may be 2 to 4 and stays at 2. With two single-port twiddle
macros a third and fourth multiplier could only be fed through a twiddle
register that holds a group's twiddles, or by running the first stages as
dual radix-2, and the parameter is raised only once that supply exists and
the model shows the cycles it saves.

Floorplan
---------

The outline is frozen with the RTL. The core is 302.13 x 201.42 um, 1.5
times as wide as it is tall, and the die is 306.45 x 205.74 um (63,049 um2)
with a margin of 2.16 um on every side. The core was sized once, for 52%
utilization (cells and macros over the core) with the synthesized netlist
(physical chapter, section Floorplan). The macros take
12 * 1,404.48 + 2 * 702.24 = 18,258.2 um2, 30.0% of the core, and the
13,402.7 um2 of synthesized cells stand at 31.5% density outside them, which
leaves the routing over the macro buses room. Taps, the clock tree and
repair raise the figure after placement. A later synthesis does not move
the outline.

The macros keep their pins on one vertical edge, on M4, with the clock,
enable and address pins at the top end and the read data at the bottom in
R0 and MY. Every wide macro is turned so that its read data pins face the
engine's joins where the write data allow: the south spreading pair stands
in R180 and MX, the north spreading pair and the IFFT row in MY and R0.

* The eight IFFT macros stand in a row 8.64 um above the south edge, in
  four pairs, over a band without cells that is open on every layer to the
  nets crossing the row. Bank j of
  ping faces bank j of pong across a 16 um channel, and the pairs stand back
  to back. A pair is 2 * 16.72 + 16 = 49.44 um wide and the row
  4 * 49.44 = 197.76 um. It is 84 um tall and ends at the east edge of the
  core. Each pair is the same distance from the engine whichever set the
  engine is computing. The macros stand in MY and R0, with their address and
  write data pins at the channel mouths and their read data pins low in the
  channels.
* The four spreading macros form two facing pairs stacked at the west edge,
  each 49.44 um wide with a 16 um channel, banks 2 and 3 on the south edge
  and banks 0 and 1 on the north edge. Both pairs turn their read data pins
  toward the 33.4 um strip between them, where the input stage sits, and
  their address pins to the die edge. The strip opens east into the region between the pairs
  and the IFFT row, 54.9 um wide and the full height of the core, so no
  spreading bus crosses a macro on its way to the engine.
* The twiddle pair stands at the centre of the north edge, address pins
  down, facing the engine across a channel of at least 14 um. Between it and
  the south row the engine has a band of 201.42 - 8.64 - 84 - 42 = 66.7 um.
* The engine sits in the centre, the RE mapper beside the spreading block
  between it and the engine, the output stage against the east edge and the
  registers and bridge under the register pins on the north edge, between
  the spreading block and the twiddle pair.

Every channel is at least 14 um wide, because rows shorter than that get no
tap cell. Macros stand flush with the core edge for the same reason.

The west edge takes the 35 QAM pins, which land in the strip between the
spreading pairs, and the east edge takes the 35 DFE pins above the south
row. The north edge takes the other 108 (register port 83, strobe 1, clocks
and resets 4, test 20), an average of 2.8 um each along the core.

The physical chapter gives the floorplan, pin and grid scripts that build
this arrangement, and why the other arrangements of the spreading banks do
not fit.

Power grid
~~~~~~~~~~

The grid uses M1 followpins, horizontal straps on M6 and vertical straps on
M7. The specification allows the straps at most 20% of the M6 tracks and 30%
of the M7 tracks over the core, and the grid uses those shares, because the
mesh resistance is inversely proportional to its metal. Each net takes half,
so VDD has at most 10% of M6 and 15% of M7. Over the plan's smallest core
(256.2 x 170.8 um) that is about 530 of the 2,670 M6 tracks and 1,200 of the
4,000 M7 tracks at the 0.064 um pitch. M7 straps connect to the rails by via
stacks and to the macros' M4 supply pins through V4 to V6.

The static drop is limited to 3% per rail at the typical corner, which is
21 mV of 0.7 V. The macros draw 12 * 5 + 2 * 3 = 66 mW and the logic about
50 mW by the architecture plan's estimate. That is 116 mW in all, or 166 mA,
which is 3.6 uA/um2 on average over the plan's core of 46,650 um2. Each
macro draws 5 mW over 1404 um2, which is 5.1 uA/um2, so the density over
the IFFT row is 1.43 times the average. The budget is split as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Share
   * - strap mesh from the feed points to the via stacks
     - 10 mV
   * - via stacks and M1 rails
     - 5 mV
   * - margin for the power estimate
     - 6 mV
   * - total, 3% of 0.7 V
     - 21 mV

The drop is linear in the current, so the 6 mV margin lets the power grow by
21 / 15 = 1.4 times, to about 162 mW, before the limit. With the macros
fixed that allows the logic about 96 mW.

The chip feeds VDD and VSS at points on the block's M7 straps on a 30 um
pitch in both directions, VDD and VSS offset by half a pitch, with part
tiles at the edges fed too. The IR analysis uses those points as its
sources. The mesh drop falls with the square of the feed pitch, a little
faster because the spreading near each feed shrinks too. The design review
estimated 14 to 18 mV for the mesh alone at a 50 um pitch (finding 9), which
scales to 5.0 to 6.5 mV at 30 um and 9.0 to 11.5 mV at 40 um. A sheet model
of the straps (VDD as 10% of M6 and 15% of M7, at 0.38 and 0.40 ohm per
square from the platform's layer RC table) gives about 8 mV at the average
density and 11 mV over the IFFT row. Over the IFFT row the mesh therefore
takes about 1 mV of the margin, and a 40 um pitch would miss the budget.
The signoff drop analysis with the feed points as sources is the check.

The 5 mV for stacks and rails bounds the distance between via stacks along
a rail. A VDD followpin (18 nm wide, 70.4 ohm/um) serves two half rows,
0.54 um of height, which at the logic's 2.5 uA/um2 is 1.36 uA per um. Midway
between stacks d apart the rail drops i * r * d^2 / 8, which is 2.7 mV at
d = 15 um, and a single-cut stack from M1 to M7 (83 ohm) carrying i * d adds
1.7 mV. Stacks must therefore stand at most 15 um apart along every rail,
which is also half the feed pitch. Multi-cut vias above V1 relax this bound.

Signals route on M2 to M7 and clocks on M4 to M7. The GDS has no shape on
M8, M9, V7 or V8.

Timing
------

Setup is signed off at SS (0.63 V, 100 C) and hold at FF, in every mode,
with 5% on-chip variation, 27 ps setup and 8 ps hold uncertainty and
extracted parasitics. The macros have a typical view only, which applies at
every corner with a 10% derate, so every figure that rests on them is an
estimate. Cell figures below are from the kit's Liberty for
DFFHQNx1_ASAP7_75t_L at SS with a 40 ps clock slew.

Ports
~~~~~

Every input is driven by BUFx2_ASAP7_75t_R and every output drives 10 fF.
The budget outside the block is a share of the period, counted from the mean
clock arrival at the port registers. What remains inside is the period less
that share and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Outside
     - Inside
   * - QAM stream (qam_*)
     - west
     - 45% of 904 ps, 407 ps
     - 470 ps
   * - DFE stream (dfe_*)
     - east
     - 65% of 904 ps, 588 ps
     - 289 ps
   * - sym_strobe
     - north
     - 50% of 904 ps, 452 ps
     - 425 ps
   * - register port (csr_*)
     - north
     - 40% of 5 ns, 2,000 ps
     - 2,973 ps

The DFE budget is the tight one. A flop at SS takes about 123 ps into 11.5 fF
(129 ps with the derate), which leaves about 160 ps from each DFE output flop
to its pin, so those flops stand at the east edge. dfe_ready is captured in
one flop at the east edge, which drives only the read side of the output
skid buffer. The sample tick and the rest of the output pipeline do not
depend on it, and fanning the raw input out to the pipeline would not fit in
289 ps. The QAM inputs have about
430 ps after the capturing flop's setup and the derate.

Inside the block
~~~~~~~~~~~~~~~~

The address path runs from the digit counters through the base-r digit add,
the mod-r bank reduction and the 3240 select to the farthest macro's address
and bank-select pins, in one cycle. Each memory group has its own copy of
ultx_agu next to it, so the farthest pin of the south row is about half its
197.76 um width away. The budget is made up as follows:

* 904 ps period,
* less 27 ps uncertainty,
* less 55 ps SRAM setup (50 ps with the 10% derate),
* less 97 ps clock-to-output of the counter flop (92.6 ps into 5.8 fF, with
  the 5% derate),

which leaves about 725 ps of derated delay, or about 690 ps of library delay
for the logic and the wire. Non-common clock latency between the counter
flops and the macro clock pins costs 10% of itself on top.

The SRAM read path runs from the macro clock to the engine's input register.
The macro takes 218 ps, 240 ps with the derate. After 27 ps of uncertainty
and about 15 ps of setup, about 620 ps of derated delay remain for the wire
and the bank to lane select.

Every SRAM input needs 50 ps of hold, 55 ps with the derate, plus 8 ps of
uncertainty, so 63 ps at every corner. There are 1,804 such inputs (12 * 138
plus 2 * 74). The design review estimated about 35 ps to add on each at FF,
which would take 5,400 to 9,000 BUFx2 cells. Hold repair may therefore use
the HB delay cells, which the platform's default dont-use list bars, so that
one or two cells serve each input.

Verification
------------

The reference model (model/) is written from the interface and
microarchitecture chapters before the RTL and is bit-exact to the transform
definition. It produces the expected output of every testbench case, checks
the bijection and the bank conflicts of every stage of all 53 sizes in DIF
and DIT order, and reproduces the RTL's schedule as an upper bound, which
gives the cycle counts, the input windows and the burst leads of this
chapter.

The self-checking testbench (tb/ultx_tb.sv) is written from the interface
chapter. Each run is chosen with +test=NAME, and the signoff command runs
each of them on the RTL, on the synthesized netlist and on the final
netlist. The workload run is a
sustained slot at the largest allocation. It prints the symbol_cycles figure
and gives the activity for the power and drop analysis. The other runs
follow the findings of the design review and the interface chapter's tables
of cases, and the verification chapter lists them.

Mutants are drawn by the signoff command and must be caught by the runs, and
line and branch coverage is held from RTL freeze. The project's own scripts
cover what the command does not measure: a scan shift simulation through
every chain, a four-state simulation in which no control output is unknown
after reset, the floorplan and scan targets in CI, the stack check for
shapes on M8, M9, V7 and V8, and the strap track shares. The design is
signed off when one run of the signoff command gives SIGNOFF PASS and those
scripts pass.

RTL freeze
----------

The RTL is frozen at commit f61c4d0, the last change to rtl/ before the
first pass from placement to GDS. From then on, a change to the RTL needs a
reason from a report, a review finding or a failing test, and its commit
gives that reason. Line and branch coverage runs in CI from the freeze.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change after the freeze
     - Reason
   * - fdba145
     - ultx_reset_sync synchronizes the reset pin on assertion as well as on
       release, and no flop has an asynchronous reset
     - design review item 12; tests/unit/run_reset.sh failed on the earlier
       synchronizer
   * - fdba145
     - ultx_csr_bridge finishes an access whose request was withdrawn
       without an acknowledge, and starts the next request only after it
     - design review item 13; tests/unit/run_bridge.sh failed on the earlier
       bridge
   * - 810e630
     - 27 register bits that never change are no longer stored (in
       ultx_out, ultx_zc, ultx_transform, ultx_remap and
       ultx_twiddle_multiplier), with the constant restored where the value
       is used
     - signoff's rtl check left 400 registers unproved through these bits,
       which synthesis removes
   * - 25c2d47
     - the short-sequence table's group gates in ultx_zc take the ungated
       core clock (new input table_clk) instead of the unit's gated clock
     - the clock-tree report: two gates in series made the latest branch,
       and the tree delayed every other branch to match it
   * - 2a3f4e4
     - ultx_pe limits the hold registers and the product selects to the two
       multipliers that the pass schedule feeds, and gives a third and
       fourth multiplier zero operands and twiddles
     - a report: with TWIDDLE_MULTS 3 or 4 the extra multipliers wrote over
       the phase-B hold slots, so every DIT symbol was wrong;
       tests/unit/run_engine.sh failed at TWIDDLE_MULTS 3 and 4 on the
       earlier ultx_pe
   * - b566a13
     - ultx_out loads SYM_INDEX only at the first sample of a symbol sent,
       so a missed period leaves it unchanged
     - a report: a missed first strobe loaded SYM_INDEX from a register
       without a reset; tests/unit/run_out.sh failed on the earlier output
       stage
   * - b566a13
     - ultx_out holds one frequency word per symbol period, taken with the
       period's timing-advance step, and uses it for the period's samples
       and for its advance of the term
     - a report: after a FREQ_WORD write during a symbol the next symbol's
       base had been advanced with the old word, so the term jumped at the
       boundary; tests/unit/run_out.sh failed on the earlier output stage
   * - d2d6c66
     - ultx_csr_bridge keeps done through a core reset for an access whose
       request was still up, and the register side requests that access
       again from its held copy (new crossing redo), without an
       acknowledge, before the next request
     - a report: a write acknowledged after core_rst_n fell was undone by
       the reset and not performed again; tests/unit/run_bridge.sh failed on
       the earlier bridge
