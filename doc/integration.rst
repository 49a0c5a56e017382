Integration
===========

ultx is delivered as a hard block that serves one uplink carrier, and a modem
with two carriers places two instances. The block uses every routing layer of
the seven-metal stack, so no chip signal is routed across it. Its ports, the
register map and the behaviour at each port are given in the interface
chapter. This chapter gives what the chip must provide, the views that the
block is delivered with and the order in which software brings the block up.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Connects to
     - Edge
   * - Clocks
     - core_clk, reg_clk
     - chip clock generation
     - north
   * - Resets
     - core_rst_n, reg_rst_n
     - chip reset controller
     - north
   * - QAM input
     - qam_valid, qam_last, qam_i, qam_q, qam_ready
     - PUSCH modulation mapper
     - west
   * - DFE output
     - dfe_valid, dfe_first, dfe_i, dfe_q, dfe_ready
     - TX digital front end
     - east
   * - Symbol strobe
     - sym_strobe
     - modem timing unit
     - north
   * - Register port
     - csr_req, csr_we, csr_addr, csr_wdata, csr_rdata, csr_ack
     - register host on reg_clk
     - north
   * - Test
     - scan_en, test_mode, scan_in, scan_out
     - chip test controller
     - north

Every port except the clocks, resets and test ports is synchronous to one
clock and is timed against the budget that the interface chapter gives for
it. The inputs must be driven at least as strongly as by a
BUFx2_ASAP7_75t_R, and no output may see more than 10 fF.

Pins
----

Every signal pin is a stub of 0.4 um at the die edge, on M6 at the west edge,
M4 at the east edge and M5 at the north edge, and no pin stands on the south
edge. The pins of a group stand on every fourth free track of their layer,
centred on the floorplan feature that the physical design chapter gives in
section Pins. Those features move with the outline, so the position of each
pin is read from the abstract, or from ultx_pins.csv, which make handoff
writes from the abstract of the routed database.

The table gives the groups as the floorplan of the sixth pass places them
(commit 328b39f, the current pin script and outline). The range is the span
of the pin centres along the edge, in x for the north edge and in y for the
others, from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Layer
     - Range in the sixth pass (um)
   * - qam_*
     - 35
     - west
     - M6
     - 98.000 to 107.856
   * - dfe_*
     - 35
     - east
     - M4
     - 141.612 to 148.140
   * - reg_clk, reg_rst_n, csr_*
     - 85
     - north
     - M5
     - 108.060 to 124.188
   * - core_clk, core_rst_n, scan_en, test_mode
     - 4
     - north
     - M5
     - 205.116 to 205.692
   * - sym_strobe, scan_in, scan_out
     - 19
     - north
     - M5
     - 265.500 to 268.956

VDD and VSS are pins on every M7 strap of their net, whose widths and pitch
the physical design chapter gives in section Power grid.

Clocks
------

core_clk runs at 1105.92 MHz and clocks everything except the register side
of the register bridge. reg_clk runs at 200 MHz with no phase relation to
core_clk. The only crossing between them is inside the register bridge, so
the chip needs no constraint between the two clocks. Both clocks enter at the
north edge.

The block gates the clocks of its own units, so core_clk must not be stopped
by the chip while RUN is set. Both clocks must also run while their reset is
applied, because every flip-flop has a synchronous reset or none.

Each clock reaches the block's registers through the block's own tree, and
the chip tree must balance that insertion delay against the registers outside
that exchange data with the block. The delay is read from the timing model of
each corner (ultx_ss.lib and ultx_ff.lib), where the clock pin carries a
min_clock_tree_path and a max_clock_tree_path arc, the shortest and the
longest delay to its registers, with the block's on-chip variation applied.
The port budgets below count from the mean arrival at the port registers,
which lies between the two. The models of the release run (tenth pass,
commit fe1ebb8, routed and ECO'd) give these arcs for core_clk, rising
edge:

.. list-table::
   :header-rows: 1

   * - Corner
     - min_clock_tree_path
     - max_clock_tree_path
   * - SS
     - 294.0 ps
     - 450.6 ps
   * - FF
     - 179.4 ps
     - 304.7 ps

The ninth pass's models gave 363.7 to 517.6 ps at SS and 207.2 to 323.4 ps
at FF on the same clock tree: they still counted the SDC's driving cell on
the clock port into the arcs, which the release's models leave to the chip.

The physical chapter derives 420 ps at SS for the die. The figures change
with the tree of each run, so the models of the release are the ones to
balance against.

Port budgets
------------

The interface chapter gives each port's budget, the share of its clock
period that is used outside the block. Every budget counts from the mean
clock arrival at the block's port registers. The SDC of each mode states the
budgets against the one register of the block whose arrival is nearest that
mean, named in the constraint, so they hold when the chip's clock reaches
its own registers at that same time. They also assume the driver and load
given under Connections.

The DFE budget is the largest, 65% or 588 ps, because the DFE sits across
the die to the east. That time must cover the chip wire to the DFE for
dfe_valid, dfe_first and the samples, and back from it for dfe_ready. The
modulation mapper sits to the west, where the QAM pins are. The budgets are
timed at SS and FF by the block's sign-off, and the timing models give the
same paths as setup and hold arcs at the inputs and clock-to-output arcs at
the outputs.

Resets
------

core_rst_n and reg_rst_n are active low. Each is synchronized inside the
block on assertion as well as on release, so the chip may assert and release
them at any time and in either order. A reset must stay low for at least two
rising edges of its own clock. The two domains can be reset independently,
and the port behaviour around each reset is given in the interface chapter,
section Reset of one domain.

A core reset returns every register, descriptor and reference configuration
and the short-sequence table to its reset value, ends any burst and empties
the output. The twiddle store is an SRAM and keeps its contents. A reset of
the register domain alone changes nothing in the core domain.

Test mode
---------

test_mode is static. It is 0 in functional operation and 1 during scan test.
With test_mode at 1 the reset synchronizers are bypassed, so each domain's
reset follows its pin, and every clock gate is open. scan_en selects the
shift path and is 0 in functional operation. Chains 0 to 7 are clocked by
core_clk and chain 8 by reg_clk, with both clocks at 200 MHz in shift. The
chip ties test_mode and scan_en to 0 outside test. ultx_shift.sdc holds
scan_en at 1 but leaves test_mode free, bounded by one 5 ns period from its
pin and without a hold check, because a timer passes no clock through a
clock gate whose test enable is held at 1.

Chain n runs from scan_in[n] to scan_out[n], and the data invert at every
flop. The flow cuts the flops of each clock into chains of equal length after
placement and writes them, in shift order, to scan_chains.txt in its output
folder. The scan stage of the release run (commit fe1ebb8, the same as on
the ninth pass) gives these lengths, which depend
on the placement and are read again from scan_chains.txt for each release:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - 0, 2, 5
     - core_clk
     - 1,896
   * - 1, 3, 4, 6, 7
     - core_clk
     - 1,897
   * - 8
     - reg_clk
     - 83

A full load of the longest chain therefore takes 1,897 shift cycles.

The SRAMs are not part of any chain, and their contents are undefined after a
scan test. The twiddle store must be loaded again before the block is used.

Bring-up
--------

After power-up software brings the block up in this order:

#. Start core_clk and reg_clk, hold core_rst_n and reg_rst_n low for at least
   two rising edges of each clock, and release them in either order.
#. Read ID, which returns 0x554C5458 once the register port is out of reset.
#. Load the twiddle store by writing TWIDDLE[i] for i from 0 to 939 with the
   values given in the interface chapter, section Twiddle store. Entries 940
   to 1023 are unused. The store has to be loaded after power-up and after a
   scan test, but not after a reset.
#. If reference symbols shorter than 36 subcarriers are sent, load the
   short-sequence table by writing SHORT_SEQ[w] for w from 0 to 112. The table
   takes its reset value in a core reset, so it is loaded again after one.
#. Write FREQ_WORD, TA_TARGET, TA_RATE and REF_AMPL, and the fourteen
   descriptors and two reference configurations of the bank that will be in
   force.
#. Write CTRL with BANK selecting that bank, HALF_SC as the carrier needs,
   and RUN set.
#. Deliver the QAM beats of symbol 0 and issue the first sym_strobe no
   earlier than the burst lead after RUN was set and the last beat of symbol
   0 was accepted.

The twiddle store is loaded while RUN is 0, when neither the engine nor the
sequence generator uses it, so the load never sets TW_ERR.

During a burst software rewrites the bank that is not in force and switches
CTRL.BANK within the window that the interface chapter gives in section
Descriptor banks. It reads STATUS to collect the error flags and writes the
bits it has handled back as ones to clear them. Clearing RUN ends the burst at
once.

Power
-----

VDD and VSS are fed by the chip grid at points on the block's M7 straps, on a
30 um pitch in both directions, with VSS half a pitch from VDD and the part
tiles at the edges fed too. tools/feed_points.py reads the straps from the
routed database and moves each point onto the nearest M7 strap of its net.
The finish stage writes the points to power.toml in the flow's output folder,
and signoff/ultx.power.toml is the committed copy, written by the same
script, that the sign-off's drop analysis takes as its sources and compares
with the built one. The chip grid must land on those straps at those points,
or on a finer pitch.

The specification limits the block's own static drop to 3% of the supply per
rail at the typical corner (21 mV of 0.7 V), measured from the feed points,
and its section Power grid shares that out inside the block. The drop of the
chip grid up to the feed points adds to the block's, so the chip's budget has
to leave the block its 3%. The release run (tenth pass, commit fe1ebb8)
reads 2.74% (19.2 mV) on VDD and 2.66% (18.6 mV) on VSS in signoff's drop
analysis, within that share. The
routed second pass had missed it with 10.2% and 22.9%, before the grid was
changed (run record Power grid after the second pass).

The drop analysis takes 5 mW for each fakeram_256x128 and 3 mW for each
fakeram_256x64 (the power table of signoff/ultx.limits.toml), 66 mW for the
fourteen macros.

Estimates
~~~~~~~~~

The SRAM views are typical only, with a 10% derate at every corner in place
of SS and FF views. Every figure that rests on them is an estimate: the
timing of each path that starts or ends at an SRAM, in sign-off and in the
timing models, the block's power figure and its drop. On the release run
the power figure was 134.6 mW at TT on the workload run.

Requirements on the chip
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - core_clk
     - 1105.92 MHz in functional mode, 200 MHz in shift, running during
       reset and while RUN is set
   * - reg_clk
     - 200 MHz, asynchronous to core_clk
   * - core_rst_n, reg_rst_n
     - asynchronous, free of glitches, low for at least two rising edges of
       the domain's clock
   * - sym_strobe
     - one-cycle pulse on core_clk at the start of every symbol period, moved
       by the timing unit with each timing-advance step that the block
       applies
   * - QAM source
     - delivers each data symbol within the input window that the
       specification gives for its allocation
   * - DFE
     - takes one sample every 9 cycles and holds dfe_ready low for at most
       27 cycles at a time
   * - test_mode, scan_en
     - 0 in functional operation
   * - Power
     - VDD and VSS fed at points on the block's M7 straps on a 30 um pitch
       in both directions, VDD and VSS offset by half a pitch. The block's
       own static drop is held to 3% of the supply from those points, and
       the chip grid's drop adds to it.

Hand-off views
--------------

``make handoff`` builds the views from the routed and ECO'd database of
``make flow`` (final.odb, final.gds, final.v, final_ss.spef and final_ff.spef
in build/flow) into build/flow/handoff, with no manual step, and then checks
them. None of them is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Written by
   * - ultx.gds
     - the layout on M1 to M7 with every cell, filler and decap; the SRAMs
       are empty cells, because the kit has no SRAM layout
     - the flow's GDS stage (flow/scripts/gds.py)
   * - ultx_gds.map
     - the layer map of that stream-out, LEF/DEF layer to GDS layer and
       datatype
     - flow/scripts/views.tcl, from the KLayout technology of the set-up
   * - ultx.lef
     - the abstract: size, signal pins, VDD and VSS on their M7 straps, and
       obstructions over the whole outline on M1 to M7 less the pin shapes
     - write_abstract_lef, then flow/scripts/abstract.py
   * - ultx_pins.csv
     - every signal pin with its edge, layer and centre
     - flow/scripts/abstract.py
   * - ultx_ss.lib, ultx_ff.lib
     - timing models of the functional mode at SS and FF
     - write_timing_model, in flow/scripts/views.tcl
   * - ultx.v
     - the final netlist with the scan flops and chains, without tap,
       filler and decap cells
     - the finish stage
   * - ultx_ss.spef, ultx_ff.spef
     - extracted parasitics
     - the finish stage
   * - ultx_func.sdc, ultx_shift.sdc
     - the constraints of each mode
     - flow/scripts/views.tcl, from flow/sdc

The kit has one set of extraction rules, so both SPEF files hold the same
extraction, and the corners differ in their cell libraries only.

Each timing model is written in an OpenROAD session of its own, because with
both corners loaded the FF model would get the SS delays. The model is
extracted from the routed netlist and parasitics with the functional
constraints, read from a copy of the functional SDC without its
set_driving_cell line: a driving cell counts into every input arc even under
set_drive 0, and the chip's own driver would then count twice. The input arcs
start at the pins, and the output arcs are tables over the load. scan_en and test_mode
are constant in that mode and have no arcs, so shift is timed on the netlist
with ultx_shift.sdc. The arcs include the block's on-chip variation derate
(5%, and 10% on the SRAMs), so a chip derate on the ultx cell would count it
twice. VDD and VSS are pg_pin groups at the corner's nominal voltage.

The SDC files in flow/sdc take their port reference from a helper that
signoff provides (at_mean_arrival), which finds the register nearest the mean
clock arrival in the loaded design. The chip has no such helper, so make
handoff reads each file in a session with both corners and the parasitics
loaded, as sign-off does, and writes it out with that register named in place
of the call. Everything else in the file is unchanged. The files fit the
netlist and SPEF of the hand-off, for timing the block flat in the chip.

tools/check_views.py then reads the folder and the routed DEF and prints a
PASS or FAIL line for each item. It fails when a view is missing or empty, a
line that it parses is not understood, the LEF's size is not the die of the
DEF, a supply pin has a shape off M7, the obstructions are on any layers but
M1 to M7, the signal ports of the LEF, the two timing models and the netlist
differ, a model lacks a supply pin of the LEF or the latency arcs of a clock
pin, a net of either SPEF is not a net of the netlist, an SDC file still
calls the helper, or the GDS top cell is not ultx with the die as its box.

On the release run (tenth pass, commit fe1ebb8) ``make handoff`` built
every view in 6 minutes and the check passed all 17 of its items. The SPEF
files hold all 106,910 nets of the netlist (the ninth pass's held 2,271
fewer, the nets that its ECO left open). The views carry the release's
misses, listed in the README and signoff/pending: timing misses and the
shorts of its ECO route, one of them between VDD and VSS.

Technology set-up and layer checks
----------------------------------

The seven-metal technology is derived from the installed kit by
tools/techsetup.py, and two checks hold the layout to it. The physical design
chapter gives what the set-up removes and why, and the checks chapter gives
the rules of the two checks.

.. list-table::
   :header-rows: 1

   * - Script
     - Run by
     - Reads
     - Writes
   * - tools/techsetup.py
     - ``make tech``, or ``python3 tools/techsetup.py --out build/tech``;
       ``--check`` checks an existing folder only
     - the kit's platform in $FLOW_HOME/platforms/asap7: technology and
       cell LEF, SRAM LEF and Liberty, the NLDM Liberty at SS, TT and FF,
       setRC.tcl, make_tracks.tcl and the KLayout technology
     - build/tech: lef/, lib/, setRC.tcl, tracks.tcl,
       klayout/asap7_7m.lyt, platform.tcl for the flow scripts and
       platform.json with the digests of the kit files
   * - tools/check_stack.py
     - the GDS stage after every stream-out, and ``make own-checks``, under
       $PYTHON_EXE
     - the GDS, and the kit's own KLayout technology for the layer numbers
       of M8, M9, V7 and V8
     - a PASS or FAIL line for each layer; the GDS stage deletes a GDS that
       fails
   * - tools/check_straps.py
     - ``make own-checks``, under ``openroad -python``, with
       ``--limit M6=0.20 --limit M7=0.30``
     - final.odb
     - a PASS or FAIL line for each layer's strap share and for shapes
       above M7

The set-up writes the technology LEF without M8, M9, V7 and V8 and the vias
that use them, and fails if a removed layer is still named, if any other
statement differs from the kit's, if OpenROAD does not read back M1 to M7 and
Pad as the routing layers, if a copied LEF is not the kit's or draws on a
removed layer, if the RC or track settings still name one, if a Liberty file
is missing or empty, or if the KLayout layer map still holds a removed layer
or lacks a kept one. The stack check counts the shapes on M8, M9, V7 and V8,
of every datatype, in every cell of the GDS, and fails on one. The strap
check measures the share of the M6 and M7 tracks over the core that the
supply straps block, against 20% and 30%, and fails on any shape above M7.

On the release run (tenth pass, commit fe1ebb8) the stack check found no
shape on M8, M9, V7 or V8 in the final GDS, and the strap shares were
17.52% of 3,147 M6 tracks and 28.12% of 4,720 M7 tracks over the core,
with no shape above M7.
