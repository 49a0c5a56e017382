Verification
============

ultx is verified at its ports by one self-checking testbench, tb/ultx_tb.sv,
which drives the register port, the QAM stream, the symbol strobe and the DFE
back-pressure as the Interface chapter describes them, and compares every DFE
sample with the vectors of the reference model. The testbench is written from
the Interface and Microarchitecture chapters and from the reference model's
vectors, never from the RTL. It instantiates the design once, as dut, without
parameter overrides, and reads no signal inside it.

Testbench
---------

Clocks and resets
~~~~~~~~~~~~~~~~~

core_clk runs at the period given by +period_ns (0.904 ns), reg_clk at 5 ns.
reg_clk starts 1.301 ns after time zero, so at 0.904 ns its edges never
coincide with a core_clk edge. Both resets are low at time zero, reg_rst_n
rises at 20.3 ns and core_rst_n at 28 ns, each between clock edges.

Cases
~~~~~

A run plays one case folder of tests/cases, written by the reference model.

.. list-table::
   :header-rows: 1

   * - File
     - Use in the testbench
   * - csr.hex
     - written through the register port in file order; the CTRL write with
       RUN starts the burst. A twiddle entry that the store already holds
       from earlier in the run is not written again.
   * - late.hex
     - each write is started as soon as the bench has driven the strobe that
       the line names, and its csr_ack must rise at least 44 cycles before
       the next strobe
   * - qam.hex
     - offered on the QAM port in file order
   * - sym.hex
     - places the strobes: the next strobe comes 9 cycles per sample of the
       previous symbol after it
   * - dfe.hex
     - compared with every sample taken from the DFE port, all 33 bits
   * - case.txt
     - first strobe, status flags and TA_APPLIED after the case, TA_APPLIED
       in every symbol, the first symbol with a refused step
   * - count.hex
     - line counts of the other files

A missing, empty, short or long file fails the run, and so does a case.txt
without the first strobe, the status flags, the refused steps or the final
TA_APPLIED. qam.hex alone may have no line, in a case without data symbols.

Only the workload case loads the whole twiddle store (940 entries in address
order, ahead of the other registers), so that the boot order that software
follows is exercised once. Every other csr.hex loads just the entries that
the reference model reads for the case's DFTs, IFFTs and reference
sequences, which is the W4096 octant (entries 0 to 511) and the few entries
of the 729 and 125 tables that its sizes need, about 520 entries. The
generator fails if the model reads an entry that csr.hex does not load. The
other entries hold whatever the store held before, so an output that
depends on an entry the model does not read becomes a mismatch when the
store starts from random contents, as in gate-level simulation. Loading 940
entries takes about 42,000 core cycles, as long as a symbol period.

The first strobe is driven the lead of case.txt after the cycle in which the
bench sees the acknowledge of the RUN write. That cycle is later than the one
in which RUN is set in the core domain, so the bench never strobes earlier
than the model allows. case.txt can give two leads: the earliest one, after
which symbol 1's DFT still runs in period 0, and a later one that leaves
period 0 no busier than the others. Each run below names the one it uses.

Symbol k + 2 latches its descriptor by the strobe of symbol k, and symbols 0
and 1 at RUN. The bench uses that rule where it needs to know a symbol's
descriptor or bank: to tell data symbols from the others, to expect
SYM_INDEX, and to open the input window of a paced QAM source. A run can
name one register whose late writes start late enough to end just inside
the window, at most 44 cycles plus the longest register access seen so far
before the next strobe.

Checks on the DFE stream
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
   * - latency
     - the first sample of every symbol (dfe_valid and dfe_first) is sampled
       exactly 3 cycles after sym_strobe
   * - cadence
     - consecutive samples are taken exactly 9 cycles apart, and dfe_valid is
       never offered less than 9 cycles after the previous sample
   * - continuity
     - with strobes at the nominal period, the first sample of a symbol
       follows the last sample of the previous one after 9 cycles
   * - length
     - each symbol has the sample count of sym.hex
   * - data
     - every sample equals its line of dfe.hex, dfe_first included
   * - no extra samples
     - none after the last planned symbol, none while no burst runs

The timing checks pause for 60 cycles after dfe_ready was 0 and around a
strobe that the run moves on purpose, and a run that stalls the DFE checks
the latency of the next symbol itself. A mismatch is reported with the
symbol, the sample within it, the line of dfe.hex, and the expected and
received values. A run stops after 12 errors.

Protocol assertions
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Assertion
     - Clock
   * - qam_ready and dfe_valid are 0 from the fourth rising edge after
       core_rst_n falls up to the fourth after it rises
     - core_clk
   * - qam_ready is 0 while no data symbol is pending: before RUN, after RUN
       is cleared, and in a burst without data symbols
     - core_clk
   * - csr_ack is 0 from the fourth rising edge after reg_rst_n falls up to
       the fourth after it rises
     - reg_clk
   * - csr_ack rises only while csr_req is 1, and falls only after csr_req
       has fallen
     - reg_clk
   * - csr_rdata is stable while csr_ack is 1, and 0 for a write
     - reg_clk

The first three edges after a reset falls are not checked, because a
transfer on them is legal and the logic behind the port takes it.

Drivers
~~~~~~~

The register host follows the four-phase handshake. It raises csr_req only
while csr_ack is 0, drops it once csr_ack is seen, and waits for csr_ack to
fall. The writes of csr.hex are queued, and the next request rises on the
edge that sees the previous acknowledge low. The host abandons an access when
reg_rst_n falls, as a host in the same domain would. Each phase may take at
most 2,000 cycles of reg_clk.

The QAM source holds a beat until it is taken. It runs at full rate, with
random gaps, with a credit of a given number of beats per cycle, or paced. A
paced source offers beat n of data symbol k + 2 n times 8.9 cycles after the
strobe of symbol k, which opens its input window, so that beats held back by
qam_ready are offered back to back afterwards. Symbols 0 and 1 come at full
rate.

dfe_ready is 1 except in the stall windows that a run sets.

A run fails when it exceeds its cycle budget, or when 150,000 cycles pass
without a QAM beat, a DFE sample or a register acknowledge.

Runs
----

Every run ends with a SUMMARY line and then BENCH PASS. After each case the
bench reads STATUS, TA_APPLIED, SYM_COUNT, CYC_LAST and CYC_MAX, then clears
RUN and checks that STATUS.BUSY falls. In every symbol it reads SYM_INDEX and
TA_APPLIED 3,000 cycles after the strobe, and TA_ERR, which must be set from
the first symbol with a refused step on.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - First strobe
     - Contents
   * - test=workload
     - workload
     - lead without catch-up
     - one slot of 14 symbols at 3240 subcarriers with full-rate input and
       nominal strobes; prints FIGURE symbol_cycles, the CYC_MAX read after
       the slot
   * - test=throttle
     - workload, symbols 0 to 2
     - lead without catch-up
     - paced QAM source at 8.9 cycles per beat, the average rate of the
       smallest input window (3240 subcarriers), for symbol 2
   * - test=qam_length
     - qam_length
     - earliest
     - early and late qam_last, bit-exact, LEN_ERR; the beat with the early
       qam_last is offered as csr_ack rises for a write of 1 to LEN_ERR
   * - test=sizes
     - sizes
     - earliest
     - 2916 and 3072 subcarriers in DIF and DIT, a saturating symbol
   * - test=dmrs_short
     - dmrs_short
     - earliest
     - DMRS at 1 to 5 resource blocks, Zadoff-Chu at 36, SRS at 4 resource
       blocks, with the short-sequence table from csr.hex; no data symbol,
       so qam_ready must stay 0; every Zadoff-Chu root raised by N_ZC
   * - test=ta
     - ta
     - lead without catch-up
     - timing advance from 62 up to 63, a refused step, a step back, with
       each TA_TARGET write ending just inside its window
   * - test=ta_low
     - ta_low
     - earliest
     - timing advance down to -64, a refused step, pacing of 2 symbols, a
       step back after the target changes
   * - test=slots
     - slots
     - lead without catch-up
     - slot 0 and symbol 0 of slot 1, allocations changing every symbol,
       bank 1 written by late writes and selected by a CTRL write that ends
       just inside its window, an SRS in symbol 13 from bank 0 and a data
       symbol of another length with the long prefix from bank 1,
       SYM_INDEX with its bank
   * - test=rotator
     - rotator
     - lead without catch-up
     - HALF_SC, FREQ_WORD, a 287 and a 289 prefix from TA_TARGET writes in
       the middle of the period, a saturating DMRS with its root raised by
       N_ZC
   * - test=errors
     - small, changed by the bench
     - 300 cycles after RUN
     - register map while idle, then a strobe with no symbol ready, late and
       early strobes, twiddle accesses during the IFFT, back-pressure, an
       invalid allocation, and a twiddle read after a sounding sequence of odd
       length
   * - test=reset
     - small
     - lead without catch-up, after symbol 0's input in the first burst
     - each reset alone in mid-traffic, RUN cleared in four bursts, then
       symbols 0 and 1 of the case with random gaps in the QAM stream, and
       a core reset with test_mode 1

In test=dmrs_short and test=rotator the bench adds N_ZC to the root q of
every REF_SEQ word whose q is below the N_ZC of its REF_ZC word. The generator
reduces q by one subtraction of N_ZC, so the samples of dfe.hex must not
change. In test=rotator the two TA_TARGET writes of late.hex are made half a
symbol period after their strobes instead of right after them. By then the
next symbol's first samples are already read, and its step is still
decided from the new target 43 cycles before its strobe, so the prefixes and
samples of dfe.hex must not change either.

The workload run checks CYC_MAX against the port timing that it sees: the
value must not exceed the shortest strobe period of the slot, every symbol
must have left on time and bit-exact, and the value must be at least the
1,024 cycles that the mapper needs to write one IFFT buffer.

Register map
~~~~~~~~~~~~

test=errors first reads every register, every descriptor and reference word
of both banks and three short-sequence words after power-up and compares
them with their reset values. It then writes a pattern and its inverse to
each of them and reads back the writable fields, with every bit outside them
read as 0. The last short-sequence word holds 16 bits, because the table of
3,600 bits ends half-way through it. Writes to 14 unmapped addresses must
read back 0 and change no mapped register. A write to CYC_MAX clears it, and
writing ones to STATUS while idle leaves it 0. Both 32-bit halves of twiddle
words in both macros are written and read while idle. A QAM beat is offered
all along, and qam_ready must stay 0. After csr.hex has been written, every
97th entry that it loads and the last one it loads (in the second macro) are
read back.

Errors
~~~~~~

After the register map, a core reset returns the registers to their reset
values and keeps the twiddle store, and test=errors plays the small case,
which has FREQ_WORD 0, so that moving a strobe changes no sample of a later
symbol.

.. list-table::
   :header-rows: 1

   * - Event
     - Expected
   * - strobe 0 driven 300 cycles after RUN
     - MISS_ERR, 4,384 zero samples, the first with dfe_first; symbol 1 of
       the case at the next strobe
   * - strobe 1 driven 95 cycles late
     - STROBE_ERR, no sample in the gap, symbol 1 starts 3 cycles after the
       strobe
   * - a twiddle read and a twiddle write 6,000 cycles after strobe 1, in
       the IFFT of symbol 2
     - each sets TW_ERR, the read returns 0, the write is dropped, as the
       later samples and a read after the burst show
   * - writes to ID, SYM_COUNT, TA_APPLIED and CYC_MAX during the burst
     - the first three are ignored, CYC_MAX reads 0; BUSY is 1 and CYC_LAST
       non-zero
   * - strobe 2 driven 454 cycles early
     - STROBE_ERR, symbol 1 cut to 50 or 51 samples short, symbol 2 starts
       3 cycles after the strobe
   * - dfe_ready 0 for one cycle on a sample, one cycle between samples, 20
       cycles in mid-symbol, and 32 cycles from the first offer of a sample
     - no sample lost, DFE_ERR clear
   * - dfe_ready 0 for 33 cycles from the first offer of a sample
     - DFE_ERR; the fourth sample after the refused one is the only one
       missing
   * - dfe_ready 0 for 200 cycles
     - DFE_ERR; the samples taken are the case's with one gap of 1 to 23
       samples
   * - dfe_ready 0 for 32 cycles that end 8 cycles before strobe 3
     - no sample lost; the first sample of symbol 3 is taken 3 cycles after
       the strobe
   * - symbol 3 with two resource blocks from block 272, past the end of the
       grid, and its QAM beats left out
     - ALLOC_ERR, the symbol sent as zeros
   * - symbol 4, prepared in period 3 and never sent, a sounding sequence of
       13 resource blocks on every fourth subcarrier (M = 39); a twiddle read
       30,000 cycles after strobe 3
     - the read returns the loaded entry and TW_ERR stays clear
   * - writes of 1 to other STATUS bits and of 0
     - ALLOC_ERR stays set until its own bit is written

Each flag is read right after its event and cleared, so that every event
shows its own flag.

Resets
~~~~~~

test=reset plays the small case with one QAM beat every 600 cycles, and
switches to full rate just before the first core reset falls, so that beats
are offered all through it.

.. list-table::
   :header-rows: 1

   * - Step
     - Expected
   * - core reset 1,800 cycles into symbol 0, with a FREQ_WORD write in
       flight
     - the port assertions hold; the write is acknowledged after the reset
       and FREQ_WORD reads the written value
   * - second core reset; a read of ID and a QAM beat in the first cycle
       after it
     - ID reads 0x554C5458; FREQ_WORD, CTRL, REF_AMPL, TA_RATE, DESC and
       STATUS read their reset values; no beat is taken
   * - three bursts without strobes, with TA_TARGET 80, -80 and -59, each
       ended by clearing RUN 700, 5,000 and 12,000 cycles after it was set
     - TA_APPLIED reads 63, -64 and -59 after RUN; no sample is sent, qam_ready
       is 0 once the clear is acknowledged, and STATUS.BUSY reads 0 200 cycles
       later
   * - a burst at the steady lead, ended by clearing RUN 150 samples into
       symbol 0
     - the samples before the clear are the case's, and none follows it
   * - symbols 0 and 1 of the case again with random gaps in the QAM
       stream, without loading the twiddles
     - bit-exact, since a core reset keeps the twiddle store and clearing RUN
       returns every cursor to symbol 0
   * - register reset 2,700 cycles into symbol 1, with a descriptor write of
       bank 1 in flight; a read of ID in the first cycle after it
     - ID reads 0x554C5458; the descriptor holds the old or the new value;
       the DFE stream goes on unchanged
   * - register reset while idle; a write in the first cycle after it
     - the write is performed
   * - test_mode 1 while idle, a write of FREQ_WORD and of the last
       SHORT_SEQ word, then a core reset of 4 cycles
     - both words read back, and read 0 after the reset; ID reads
       0x554C5458; FREQ_WORD is written and read again after test_mode has
       returned to 0

Decisions
---------

Where the chapters are silent, the testbench expects the following. The
specification should state them.

* TA_APPLIED, TA_ERR and SYM_INDEX read 3,000 cycles after a strobe
  describe the symbol that the strobe started.
* A register access to the twiddle window 6,000 cycles after a strobe meets
  the engine, because the IFFT of the next symbol runs then at every
  allocation.
* In the small case a register access to the twiddle window 30,000 cycles
  after a strobe finds the store free. The preparation of the next symbol
  starts about 40 cycles before the strobe and needs at most the busy count
  of case.txt (about 16,000 cycles), and the one after it waits for the end
  of the period.
* With test_mode 1 and scan_en 0 the register port works as in functional
  mode, and a core reset returns the registers and the short-sequence table
  to their reset values.

Running the testbench
---------------------

The signoff command builds the bench with Verilator and runs it once for
each entry of bench.plusargs in design.json, with models of its own for the
macros and kit cells. A build outside it takes the behavioural models in
tb/fakeram_model/ and tb/cell_model/. A macro model stores a whole word on a
write, returns the old word, and drives all ones while ce_in is 0, so that
logic that reads the macro a cycle late fails.

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps --top ultx_tb -Wno-fatal --Mdir build/bench \
     tb/fakeram_model/*.v tb/cell_model/*.v \
     $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
     tb/ultx_tb.sv
   build/bench/Vultx_tb +test=workload +period_ns=0.904

Each run costs about one second of Verilator time per symbol period, so the
cases keep only the symbols that carry a check of their own. The signoff
command reports the total of the eleven runs.

+lead_extra=N delays every first strobe by N cycles beyond the lead of
case.txt. No run of design.json sets it. It serves to look past a design that
is late with symbol 0.

Coverage
--------

The signoff command's coverage check counts the lines and branches of the
RTL that the eleven runs reach together. The figures below were measured on
the working tree of the day with

.. code-block:: sh

   signoff run signoff/ultx.toml --only lock,design,bench,coverage -j 4

.. list-table::
   :header-rows: 1

   * - Figure
     - Reached
     - Bar
   * - lines
     - 99.4% (2703 of 2720)
     - 90%
   * - branches
     - 99.2% (1114 of 1123)
     - 90%

The code that no input can reach is excluded in signoff/ultx.toml, each
entry with its reason. An entry names a module and a piece of source text,
and removes both arms of the branch on that line.

.. list-table::
   :header-rows: 1

   * - Module
     - Text
     - Reason
   * - ultx_agu
     - default: location = base;
     - the transform control issues only the factor codes FACTOR2, FACTOR3
       and FACTOR5 (0 to 2)
   * - ultx_csr
     - desc_index < 4'(SYMBOLS)
     - the sequencer's cursor wraps from 13 to 0, so it never selects the
       zero word of indices 14 and 15
   * - ultx_remap
     - default: begin
     - the mapper state is only assigned the codes 0 to 5
   * - ultx_seq
     - if (!map_busy) begin
     - the mapper returns to IDLE on the edge that moves the sequencer into
       STOP, so map_busy is 0 in STOP
   * - ultx_transform
     - end else if (start_size.q != '0) begin
     - a DIT start is always a DFT of 12 * N_RB points, which has the
       factor 3
   * - ultx_zc
     - if (length == 12'd0) begin
     - the generator starts only for a valid reference allocation, at least
       6 elements long

Nine points stay uncovered. Four of them cannot be reached either, but their
source text also stands on a line that is reached, so an exclusion would take
that line out as well. The other five are not known to be unreachable, but
no run produces the timing they need.

.. list-table::
   :header-rows: 1

   * - Point
     - Why it is not reached
   * - ultx_agu, default arm of the twiddle exponent case
     - factor codes 0 to 2 only, as above
   * - ultx_seq, cursor wrap at the first latch of a burst
     - the first latch is made in IDLE, entered only from reset and from
       STOP, and both set the cursor to 0
   * - ultx_transform, FACTOR2 followed by FACTOR5 in DIF, and FACTOR5
       followed by FACTOR2 in DIT
     - every DFT length has the factor 3, and the IFFT has neither 3 nor 5
   * - ultx_out, second entry of the queue of pushed symbols
     - no run pushes a symbol while the previous one still waits for a reader
   * - ultx_out, a reader started by the strobe of its own symbol (STARTING
       mode, and the step decided with due 0)
     - needs a symbol that is complete less than about 20 cycles before its
       strobe, a case in which the Interface chapter gives no latency
   * - ultx_out, a missed strobe after TA_TARGET has changed
     - no run misses a strobe after a change of TA_TARGET

Mutants
-------

The signoff command's mutants check draws single changes from the RTL text,
each an operator, a condition, a constant or a register bit inverted or stuck,
or a lost reset, and plays the eleven runs against each of them. A mutant is
caught when a run fails or hangs. At least 26 of the 30 mutants drawn over all
modules and 14 of the 20 drawn in control logic must be caught. The draw is
taken from the RTL text alone, so a change of the testbench leaves it as it
is. The figures below were measured with

.. code-block:: sh

   signoff run signoff/ultx.toml --only lock,design,bench,mutants -j 4

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Caught before
     - Caught now
   * - all modules
     - 26 of 30
     - 26
     - 27
   * - control logic
     - 14 of 20
     - 14
     - 15

Two survivors of the earlier testbench are now caught by checks added for
them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - ultx_zc, bit 11 of the count of elements left inverted
     - test=errors. With that bit inverted the count reads 1 at the last
       element only for an even length, so after a sequence of odd length the
       generator stays busy and holds the twiddle store. The twiddle read
       30,000 cycles after strobe 3, after the 39-element sounding sequence
       of symbol 4, is refused and sets TW_ERR.
   * - ultx_csr_bridge, the core side's done cleared while the request is
       still seen
     - test=qam_length. done becomes a one-cycle pulse, so the access is
       repeated until the register side samples a pulse, and one repeat
       falls two or three core cycles after csr_ack has risen. It clears the
       LEN_ERR that the early qam_last has set after the acknowledge.

The other survivors are listed below. Seven of them change no output in any
state that the design can reach, and stay survivors only because the check's
proof does not settle them in its time limit. The eighth changes an output
only under a register write that the Interface chapter forbids.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - ultx_clock_gate, clock of short-table group 9 (SHORT_SEQ words 72 to
       79) inverted
     - the words are written half a cycle early, which shows only when the
       generator reads a word in the cycle of its write; the table may be
       written only while no reference sequence of length 6 to 24 is mapped
   * - ultx_remap, the end of the allocation left out of the grid check
     - the sequencer sends a data or reference symbol that ends past
       resource block 273 to the mapper as a blank symbol, so the mapper
       never receives an allocation past the end of the grid
   * - ultx_out, !current_valid dropped from the start of a reader by the
       strobe of its own symbol
     - with current_valid 1 a reader has already taken the current symbol
       from the queue, and a sequence number comes back only after 256
       symbols, so the queue never holds the current symbol then
   * - ultx_out, the compare of the second queue entry with the due symbol
       inverted
     - the second entry is used only when two pushed symbols wait for a
       reader, which the two IFFT buffer sets never allow (see the uncovered
       points above)
   * - ultx_remap, the comb spacing mask loaded in every state but CHECK
     - the mask is loaded again in SETUP from the same descriptor, and only
       SWEEP reads it
   * - IFFT address generator, the fifth word's write rotation never loaded
     - only the fifth-word write of a radix-5 stage uses it, and the
       4096-point IFFT has radix-4 stages only
   * - IFFT address generator, word_valid stuck at 1
     - the idle cycles repeat the last word of the group (digit 1 in the lane
       stage, 4 in the others), which writes the same address again or the
       fifth-word address that only a radix-5 stage reads
   * - IFFT address generator, bit 6 of the radix-5 segment offset inverted
     - the offset is added only to words beside radix-5 digit 4, and the IFFT
       has no radix-5 digit

The mapper's own allocation check repeats the sequencer's, so its error is
never set in a state that the design can reach, and a mutant drawn there
could not be caught either.
