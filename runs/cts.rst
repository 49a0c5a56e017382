Clock tree
==========

Three clock-tree runs were made on the placement of commit 62586ec (runs/place.rst),
in a clean clone, on 8 threads. Each builds the tree with the SRAM clock pins
taken off the net, rejoins them, reads the constraints again with the tree
built and repairs setup at SS and hold at FF with scan_en and test_mode
released. Timing is estimated from the placement, with clock wires on M5.

First run (77b8ed9)
-------------------

Each SRAM clock pin joined the leaf net of the nearest flop of its old net.
Setup closed after 1,013 resizes and 26 buffers, from -102.9 ps and 439
failing endpoints. Hold repair added 7,020 cells, and 104 of them sit in
front of SRAM inputs.

::

   worst setup slack 1.2 ps, total 0.0 ps (SS and FF, propagated clocks, placement parasitics)
   worst hold slack -18.4 ps, total -87.4 ps
   cells 102765 before repair, 17 added by setup repair, 7020 by hold repair, 104 hold buffers in front of 104 SRAM input pins

Two faults showed up in the clock arrivals at SS:

- The branches behind the unit clock gates arrived 634 to 712 ps after the
  edge, against a mean of 648 ps over all registers. The input unit's branch
  holds most of the port registers and came 40 ps late, so its port
  registers were up to 45.1 ps from the mean that the port budgets count from.
  signoff allows 5% of the period (45.2 ps).
- Spreading banks 0 and 2 joined one leaf net 36 um from its flops, so the
  leaf buffer drove two 25 fF clock pins over 72 um of wire. The SRAM clock
  slew at SS reached 175 ps, and bank 0's clock came 120 ps after the
  engine flop that writes it at FF.

Second run (50eb8c5)
--------------------

Every branch without port registers that arrives more than 15 ps ahead of
the port registers' mean now gets BUFx2 cells in front of its gate, or in
front of its first cell where it has no gate:

::

   87 port registers in 2 branches, mean arrival 672.3 ps at SS
   delaybuf_31_core_clk/A: 3914 registers at 645.7 ps, 2 buffers, now 671.0 ps (SS)
   u_engine_gate.u_icg/CLK: 3659 registers at 650.1 ps, 1 buffers, now 667.9 ps (SS)
   u_zc_gate.u_icg/CLK: 4689 registers at 637.5 ps, 2 buffers, now 678.6 ps (SS)

::

   worst setup slack 1.7 ps, total 0.0 ps
   worst hold slack -10.7 ps, total -59.2 ps
   cells 102770 before repair, 21 added by setup repair, 7136 by hold repair, 142 hold buffers in front of 142 SRAM input pins

Third run (e220e56, the database that was routed)
-------------------------------------------------

Each SRAM clock pin now gets a BUFx4 of its own beside the pin, fed from the
net that drives the nearest flop's leaf buffer, so that it arrives with that
leaf and loads no leaf. On the second run's database this gave SRAM clock
slews of 63 to 65 ps at SS.

::

   worst setup slack 0.7 ps, total 0.0 ps (SS and FF, propagated clocks, placement parasitics)
   worst hold slack -4.4 ps, total -4.4 ps
   cells 102784 before repair, 22 added by setup repair, 6086 by hold repair, 128 hold buffers in front of 128 SRAM input pins

The one hold miss left is the port dfe_ready into u_out.ready_q at FF. The
128 hold buffers in front of SRAM inputs answer review finding 11, which
had estimated 5,400 to 9,000 buffers with the HB cells barred. The hold
repair as a whole added 6,086 cells, most of them on scan paths between
neighbouring flops of different clock branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Third run
   * - worst setup slack (ps)
     - +1.2
     - +1.7
     - +0.7
   * - worst hold slack (ps)
     - -18.4
     - -10.7
     - -4.4
   * - cells added by hold repair
     - 7,020
     - 7,136
     - 6,086
   * - hold buffers in front of SRAM inputs
     - 104
     - 142
     - 128

Unchecked: the clock skew between registers and the slew at the register
clock pins at TT were not measured before routing.

Clock latency on the third pass
-------------------------------

On the third pass's tree the registers' clock arrives about 660 ps after
the port at SS with placement parasitics, and 961 ps on the routed second
pass, against the 350 ps that doc/checks.rst sets. The latest branch is the
engine's gated clock: 3,677 registers spread over most of the die below one
gate, an average sink wire of 148 um and five levels of buffers. The tree
builder then balances every other branch to it with a chain of BUFx12 delay
buffers (41 in all, up to 12 in one branch, about 300 ps):

::

   [INFO CTS-0098] Clock net "engine_clk"
   [INFO CTS-0099]  Sinks 3677
   [INFO CTS-0101]  Average sink wire length 147.85 um
   [INFO CTS-0102]  Path depth 4 - 5
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 41 delay buffers

The clock-tree stage was repeated on the third pass's placement in a session
of its own, with clock_tree_synthesis -no_insertion_delay:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage as committed
     - -no_insertion_delay
   * - mean arrival at the port registers (SS)
     - 661 ps
     - 525 ps
   * - latest register (SS)
     - 699 ps
     - 838 ps (a table register of the reference generator, behind two gates)
   * - worst setup, hold (ps)
     - +8.7, -12.6
     - -1.2, -19.4
   * - cells added by hold repair
     - 5,214
     - 5,665
   * - hold buffers in front of SRAM inputs
     - 20
     - 39

Without the delay chains the ungated registers came 200 ps early, and the
stage's own balancing added 12 buffers to bring them back to the port
registers' mean. The latency is set by the size and spread of the gated
branches, so the option is not taken. Gates placed nearer their registers,
or one gate per region for the engine, are the next things to try.

Hold cells by class on the second and fourth passes
---------------------------------------------------

The hold cells of the second and fourth passes' clock-tree databases were
classed by the pin that each finally delays, following its output through
other hold cells (new cells named hold and a number). A scan hop counts as
between branches when the first gate above the two flops' clock pins, or the
root, differs.

.. list-table::
   :header-rows: 1

   * - Class
     - Second pass
     - Fourth pass
   * - hold cells
     - 5,423
     - 5,983
   * - scan inputs only
     - 4,022
     - 4,030
   * - scan and data inputs of logic
     - 384
     - 334
   * - inputs of logic (INV, NOR2, AND2, AO21 and so on)
     - 868
     - 1,410
   * - flop D only, or D mixed
     - 132
     - 107
   * - SRAM inputs
     - 17
     - 102
   * - scan hops with a hold cell
     - 3,803
     - 3,858
   * - of which between clock branches
     - 3,147
     - 3,285
   * - of which between the table gates of the sequence generator
     - 1,950
     - 1,826

Most hold cells sit on scan hops between branches, because the chains
followed a serpentine over the whole die and crossed from one gate's
registers to another's at almost every step. Since commit e9ce32d the chains
take one clock branch at a time, and the clock-tree stage reports the hold
cells by class.

The SRAM count rose for a reason in the tree, not in the data paths. The
SRAM clock pins hang one level above a leaf behind a BUFx4 (35 to 39 ps at
FF), so they arrive about 18 ps after the ungated flops. On the fourth pass
the builder put one to three fewer delay buffers ahead of each unit gate
than ahead of the ungated root, and the stage's own balancing added none
ahead of the engine and sequence generator gates, which were within its
15 ps tolerance. The registers behind the unit gates then launched 11 to
16 ps earlier against the SRAM clocks at FF (engine 348.6 ps against
373.6 ps on the second pass, SRAM clock pins 364.4 ps against 377.5 ps).
With every hold cell taken out, 916 SRAM inputs missed hold at FF on the
fourth pass and 304 on the second. Repair puts most of the delay upstream,
where one cell serves several pins, and a cell lands at the pin only where
a pin needs more. Of the 102 pins, 54 are wd_in of IFFT bank 1, fed by the
RE mapper's write data, and 27 wd_in of spreading bank 1, fed by the input
stage. The count at the pin is a side effect that swings from run to run
(104, 142 and 128 in the three clock-tree runs at the top of this record).

Clock trees of the fifth and sixth passes
-----------------------------------------

Both passes cloned the gates by region, moved every gate to the median of
its registers and stitched the scan chains one branch at a time (commits
e9ce32d, 044e370 and 1ec2c16). The sixth pass has the final floorplan; the
fifth had the south spreading pair turned the other way.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Fourth pass
     - Fifth pass
     - Sixth pass
   * - engine gate copies (registers)
     - 1 (3,659)
     - 5 (1,829, 457, 458, 457, 458)
     - 4 (1,829, 915, 457, 458)
   * - scan hops between branches
     - not counted
     - 20
     - 20
   * - cells added by hold repair
     - 5,983
     - 2,010
     - 2,488
   * - of which on scan inputs
     - 4,364 (with the mixed class)
     - 519
     - 419
   * - in front of SRAM inputs
     - 102
     - 74
     - 74
   * - port registers' mean arrival
     - 619.1 ps
     - 498.0 ps
     - 725.4 ps
   * - setup, hold (placement parasitics)
     - -2.7, -8.9 ps
     - -142.2, +8.4 ps
     - -116.7, +4.6 ps

Hold repair now adds less than half the cells, because the scan hops between
branches fell from about 3,300 to 20. The worst setup miss at both passes is
the functional-mode output delay of scan_out[3], whose chain ends far from
the north edge. On the sixth pass the next nine are the input stage's write
data into spreading banks 0 and 1 (-57 to -79 ps), which pass two hold cells
of up to 171 ps each that hold repair put in against the later SRAM clock
at FF.

The insertion delay rose on the sixth pass. Its ungated registers' clock
passes 15 delay buffers that the builder put in to balance them against the
latest branch, 376 ps of the 750 ps at u_csr.cfg_run:

::

   92.4   92.4 ^ core_clk (in)
   58.4  150.8 ^ delaybuf_41_core_clk/Y (BUFx12_ASAP7_75t_L)
   ...
   24.6  500.5 ^ delaybuf_55_core_clk/Y (BUFx12_ASAP7_75t_L)
   24.0  524.5 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_L)
   30.5  555.0 ^ clkbuf_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
   ...
   45.5  749.2 ^ clkbuf_leaf_113_core_clk_regs/Y (BUFx8_ASAP7_75t_L)

The fifth pass had eight such buffers (190 ps). The latest branch is the
short-sequence table's, two gates deep behind the sequence generator's gate,
and on the sixth pass its group gates were cloned too, which deepened it.
Commit 25c2d47 gives the group gates the ungated clock, so that no register
is more than one gate deep; its first pass is the seventh.

Seventh pass: the table gates on the ungated clock
--------------------------------------------------

With the short-sequence table's gates on the ungated clock (commit 25c2d47)
and the IFFT row turned, no register is more than one gate deep:

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Fifth pass
     - Sixth pass
     - Seventh pass
   * - port registers' mean arrival
     - 498.0 ps
     - 725.4 ps
     - 445.9 ps
   * - engine gate copies
     - 5
     - 4
     - 3 (1,829, 915, 915)
   * - cells added by hold repair
     - 2,010
     - 2,488
     - 2,868
   * - on scan inputs, on data inputs
     - 519, 1,417
     - 419, 1,995
     - 584, 2,082
   * - in front of SRAM inputs
     - 74
     - 74
     - 202
   * - setup, hold (placement parasitics)
     - -142.2, +8.4 ps
     - -116.7, +4.6 ps
     - -21.6, +6.5 ps

The port registers' mean arrival is within 26 ps of the 420 ps that the
physical chapter derives for the die. The ungated registers' tree is the
deepest left (path depth 5 to 6, average sink wire 160 um), since its 3,960
registers lie all over the die. The hold buffers in front of SRAM inputs rose
again, with the gated branches now arriving close to the ungated ones; the
cause has not been traced on this pass.

Eighth pass: the IFFT row back in MY and R0
-------------------------------------------

The eighth pass has the floorplan of commit 002845b (the sixth pass's
orientations) with the RTL of 25c2d47, so the tree has the table gates on
the ungated clock of the seventh pass.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Sixth pass
     - Seventh pass
     - Eighth pass
   * - port registers' mean arrival
     - 725.4 ps
     - 445.9 ps
     - 451.0 ps
   * - engine gate copies
     - 4
     - 3
     - 5 (1,829, 457, 458, 457, 458)
   * - cells added by hold repair
     - 2,488
     - 2,868
     - 2,396
   * - on scan inputs, on data inputs
     - 419, 1,995
     - 584, 2,082
     - 465, 1,861
   * - in front of SRAM inputs
     - 74
     - 202
     - 70
   * - setup, hold (placement parasitics)
     - -116.7, +4.6 ps
     - -21.6, +6.5 ps
     - -37.6, +8.6 ps

With the write data pins back at the channel mouths the hold buffers in
front of SRAM inputs fall to 70. The SRAM clock pins still arrive late
against the registers that drive them (577.1 ps at spreading bank 1
against 418.2 ps at the address generator's enable register), because each
hangs behind a buffer of its own on a leaf of the ungated tree, the deepest
one. The read paths start from that late edge, while the engine's capture
registers are clocked at about 450 ps.

Ninth pass: SRAM clocks moved up the tree (trial, not taken)
-----------------------------------------------------------

The ninth pass is commit af83fa6 on 14 threads. Its placement and clock
tree repeat the eighth pass's figures exactly (setup -58.9 ps at
placement, 2,816 tracks in the capped estimate, 2,396 hold cells), so the
thread count does not change the result of these stages.

On its placement a trial changed the clock-tree stage so that every SRAM
clock arriving more than 15 ps after the port registers' mean moved its
BUFx4 up the tree, to the lowest buffer at which the pin would meet the
mean. Eleven of the fourteen pins moved one level, from the leaf inputs to
the level-3 nets, and arrived at 436 to 460 ps instead of 474 to 547 ps
(SS, mean 451.0 ps). The other three (IFFT bank 0 and spreading banks 2
and 3) gained nothing a level up and stayed at 501 to 524 ps. A second
copy of the trial also gave the upper half of the tree twice the spacing
(`-apply_ndr half`, 86 clock nets).

.. list-table::
   :header-rows: 1

   * - Figure
     - Ninth pass
     - SRAM clocks moved
     - Moved, with the clock rule
   * - setup, hold at the clock tree (placement parasitics)
     - -37.6, +8.6 ps
     - -56.7, -9.0 ps
     - -56.7, -9.0 ps
   * - hold buffers in front of SRAM inputs
     - 70
     - 154, 112 of them at IFFT bank 0
     - 154
   * - global route overflow
     - 0
     - 0
     - 0
   * - setup at global route (TNS)
     - -427.1 ps (-122.8 ns)
     - -537.5 ps (-218.9 ns)
     - -599.2 ps (-213.4 ns)
   * - hold at global route
     - -75.1 ps
     - -25.9 ps
     - -22.8 ps
   * - slew violations at global route
     - 1,806
     - 1,991
     - 1,835

The moved pins lost every hold buffer in front of them, but IFFT bank 0,
which stayed on its leaf, gained 112 on its write data. Its writers sit on
the leaves whose input nets lost the long BUFx4 branches, so they are
clocked earlier. Setup at global route got worse on two classes: the write
address and data into IFFT banks 1 and 5 (-412 ps), which are now captured
earlier, and the engine's bank_word capture registers behind the more
heavily loaded level-3 nets (-537.5 ps from pe_rotation[0]). A move has to
shift all fourteen pins and their writers together, and the leaf nets have
to be balanced again after it, so the change is not taken. The clock rule
writes a Pad layer into each of its 40 rules in the DEF, and reading that
DEF with the router's technology copy, which has no Pad, stops:

::

   [WARNING ODB-0115] error: Cannot find layer Pad
   [ERROR ODB-0421] DEF parser returns an error!

The rule therefore needs the Pad entries taken out before the route stage
can use it, and it was not routed either.
