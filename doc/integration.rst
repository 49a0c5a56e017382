Integration
===========

ultx is delivered as a hard block that serves one uplink carrier, and a modem
with two carriers places two instances. The block uses every routing layer of
the seven-metal stack, so no chip signal is routed across it. Its ports, the
register map and the behaviour at each port are given in the interface
chapter. This chapter gives what the chip must provide and the order in which
software brings the block up.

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

Resets
------

core_rst_n and reg_rst_n are active low. Each is synchronized inside the
block on assertion as well as on release, so the chip may assert and release
them at any time. A reset must stay low for at least two rising edges
of its own clock. The two domains can be reset independently, and the port
behaviour around each reset is given in the interface chapter, section Reset
of one domain.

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
chip ties test_mode and scan_en to 0 outside test.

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
