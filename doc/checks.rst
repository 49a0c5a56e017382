Checks
======

The signoff command covers timing, the power grid, physical verification and
the testbench. The stack, the strap shares, the Vt mix, the outline, the
clock tree figures, the macro clock sources, scan shift and the state after
reset are held by the project's own scripts in tools/.

Own checks
----------

Every script prints a line for each item it holds, starting with PASS or
FAIL, and exits non-zero if any item fails. An input that cannot be read, a missing
tool, model or report section, a line of a report that is not understood and
a simulation that stops early are failures. The tests in tests/checks run
each script on a small input that passes and on inputs built to fail.

.. list-table::
   :header-rows: 1

   * - Script
     - Input
     - Holds
     - Limit
     - Source of the limit
   * - tools/check_stack.py
     - GDS
     - shapes on M8, M9, V7 and V8
     - none
     - specification, Power grid
   * - tools/check_straps.py
     - odb with the power grid
     - share of the tracks taken by the supply straps, and shapes above M7
     - 20% of M6, 30% of M7, none above M7
     - specification, Power grid
   * - tools/check_vt.py
     - odb or Verilog netlist
     - share of SLVT cells
     - 25%
     - specification, Size plan
   * - tools/check_outline.py
     - floorplan odb
     - width over height of the core and the die, and utilization
     - 1.5 within 2%, 52% within 2 points
     - specification, Floorplan
   * - tools/check_clock.py
     - clock report
     - skew and insertion delay per clock and scene
     - 5% of the period, 420 ps for core_clk
     - command line
   * - tools/check_macro_clocks.py
     - synthesized or final netlist
     - source of every macro clock pin
     - core_clk or reg_clk through buffers and inverters
     - specification, Clocks
   * - tools/scan_sim.py
     - final netlist and chain description
     - a pattern shifted intact through every chain
     - every bit
     - specification, Modes
   * - tools/xprop_sim.py
     - RTL
     - control outputs after reset
     - never unknown
     - specification, Resets

The scripts that read an odb run under ``openroad -python``, and start
themselves there when the Python that runs them has no odb module.
check_stack.py needs the klayout module, which ``$PYTHON_EXE`` has.

Stack
~~~~~

.. code-block:: sh

   python3 tools/check_stack.py GDS

The layer numbers come from the layer map of the kit's own KLayout
technology (platforms/asap7/KLayout/asap7.lyt), because the seven-metal map
written by the technology set-up no longer has the removed layers. They are
M8 80, M9 90, V7 75 and V8 85, and every datatype counts (drawing, pin and
label). Every cell of the file is counted once, placed or not, so a shape
in a macro or an unused cell fails too.

Strap shares
~~~~~~~~~~~~

.. code-block:: sh

   python3 tools/check_straps.py ODB --limit M6=0.20 --limit M7=0.30

A strap is a special wire of a POWER or GROUND net on the layer. It blocks
the tracks whose minimum-width wire would come closer to it than the
layer's spacing for the strap's width, so its blocked band is the strap
widened on each side by s(w) + w_min / 2, where w is the strap width, s(w)
the spacing from the layer's spacing table and w_min the minimum width.
The share is the area of the union of the blocked bands inside the core over
the core area. A strap that spans the core blocks (w + 2 s(w) + w_min) / p
of the H / p tracks of horizontal M6, where H is the core height and p the
track pitch, and of the W / p tracks of vertical M7, where W is the core
width. A strap of 0.544 um blocks 0.544 + 2 * 0.072 + 0.032 = 0.720 um, or
11.25 tracks at the 0.064 um pitch, so a VDD and VSS pair every 7.68 um
takes 18.75% of M6 and a pair every 5.376 um takes 26.79% of M7. Via shapes
are not counted. A layer with no strap fails, because the grid has straps on
both.

The same run counts every shape above M7 on any net: special wires and
their vias, signal wires and their vias, pins and fill. A shape fails if its
layer comes after M7 in the technology (V7, M8 and above, and Pad).

Vt mix
~~~~~~

.. code-block:: sh

   python3 tools/check_vt.py ODB
   python3 tools/check_vt.py NETLIST.v --top ultx

The standard cells are the instances of ASAP7 cells without the tap, fill
and decap cells (in an odb, the masters of class CORE SPACER, CORE WELLTAP
and ENDCAP). Macros are not cells. An SLVT cell is one whose master name
contains _SL. In a hierarchical netlist each module counts as often as it is
instantiated.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   python3 tools/check_outline.py ODB

Width over height must be within 2% of 1.5 (1.47 to 1.53) for the core and
for the die. Utilization is the area of the standard cells, without tap,
fill and decap cells, plus the area of the macros, over the core area, and
must be within 2 points of 52% (50% to 54%). It is measured on the
floorplan, before placement adds buffers.

Clock tree
~~~~~~~~~~

.. code-block:: sh

   python3 tools/check_clock.py REPORT --skew-percent 5 --insertion core_clk=420

The report is written by tools/check_clock.tcl, sourced in OpenROAD or
OpenSTA after the design, its scenes and parasitics are loaded and the
clocks are propagated. For every scene it holds the period of each clock,
whether the clock is propagated, its register count, the setup and hold
reports of report_clock_skew and the arrival of every register clock pin.
The report may sit inside a longer log, and only the lines from "start of
clock report" to "end of clock report" are read.

The skew of a clock is the larger of its setup and hold skew, and must not
exceed the given share of its period. The insertion delay is the latest
arrival of the rising source edge at a register clock pin, source latency
included. Both are held at every scene. An ideal clock fails. A clock
without registers and without an insertion limit is listed as skipped.

The specification sets no limit on skew or insertion delay, so the script
takes them on the command line. The defaults are 5% of each clock's period
and 350 ps for core_clk, and make own-checks gives 420 ps, the insertion
that the physical chapter derives for the die.

Macro clocks
~~~~~~~~~~~~

.. code-block:: sh

   python3 tools/check_macro_clocks.py NETLIST.v --platform build/tech/platform.json

The netlist must be flat. The cell and macro LEF files and the macro
Liberty files are those that build/tech/platform.json lists, or are given
with --lef and --liberty. A macro is a cell of class BLOCK in the LEF, and
its clock pins are the pins that its Liberty marks as clocks. Each clock
pin is followed back through BUF, HB, INV and CKINV cells to its source,
which must be the core_clk or reg_clk port (--clock replaces the list). An
ICG output, any other cell or port, a constant and an undriven net fail,
and so does an odd number of inverters on the way. A netlist without a
macro fails.

Scan shift
~~~~~~~~~~

.. code-block:: sh

   python3 tools/scan_sim.py NETLIST.v --chains CHAINS --top ultx

The chain description has one line per chain. Its fields, separated by
spaces, are the scan-in port bit, the scan-out port bit and the flop
instances in shift order, from the one next to scan-in to the one next to
scan-out. Instance names are written as in the netlist, without the
backslash of an escaped identifier. Text after # is a comment, and blank
lines are ignored.

.. code-block:: text

   # scan_in scan_out flops
   scan_in[0] scan_out[0] u_pe/acc_reg_0_ u_pe/acc_reg_1_ u_pe/acc_reg_2_
   scan_in[8] scan_out[8] u_csr/ack_reg u_csr/data_reg_0_

The netlist must be flat, and every cell with an SI pin must stand in
exactly one chain. The script first follows each chain through the netlist. The SI pin of every flop must be driven from the Q or QN pin of the
flop before it, or from the scan-in port for the first one, and the scan-out
port from the last flop, through buffers and inverters only (BUF, HB, INV
and CKINV cells). The polarity of the chain is the number of QN outputs and
inverters on that path, modulo 2. Every SDFH flop has only QN, so it
inverts.

Icarus then simulates the netlist with scan_en and test_mode at 1, every
input ending in rst_n at 1, every other input at 0, and every input ending
in clk at 200 MHz, all in phase. Each chain of L flops receives a
pseudo-random pattern of L + 16 bits followed by zeros, for 2 L + 16
cycles. Every bit of the pattern must leave the scan-out port exactly L
cycles after it entered, inverted if the chain inverts, and never unknown.

The cell models are the kit's RVT models, copied at run time into the work
folder under the R, L and SL names. The sequential cells get 10 ps from
clock to output, so that the zero-delay clock tree cannot race the scan
path. The ICG cells use the model in tests/checks/models/icg_cell.v and the
SRAMs the model in tests/checks/models/fakeram.v.

Four-state reset
~~~~~~~~~~~~~~~~

.. code-block:: sh

   python3 tools/xprop_sim.py --design design.json

Icarus simulates the RTL listed in design.json with every register unknown
and every clock gate closed. Both resets are held low for 8 cycles of
reg_clk and released together between clock edges, every other input is 0
and the clocks run at their functional periods. The control outputs
(qam_ready, dfe_valid, dfe_first and csr_ack) are sampled every half period
of core_clk from the release for 64 cycles of reg_clk, and any unknown or
floating value fails.

The ICG model starts closed and opens only on an enable that is a known 1.
The kit's model passes a clock on an unknown enable, and the first rising
edge from 0 to X then resets the gated registers, which would hide a gate
that is not forced open during reset. The SRAM model returns X when it
reads a word that was never written and in a cycle without ce_in, and an
unknown ce_in, we_in or address on a write makes the whole array unknown.
