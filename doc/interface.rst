Interface
=========

This chapter gives everything that is visible at the ports of ultx: the
signals, the register port and its map, the symbol descriptor, the number
formats, and the outcome wherever two requests meet on one resource. The
testbench is written from this chapter and from the transform definition in
the microarchitecture chapter.

Ports
-----

Every input is driven by a BUFx2_ASAP7_75t_R and every output drives 10 fF.
The budget is the share of the clock period that is used outside the block.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - core_clk
     - in
     - 1
     -
     - north
     -
     - main clock, 1105.92 MHz (904 ps)
   * - core_rst_n
     - in
     - 1
     - async
     - north
     -
     - core domain reset, active low
   * - reg_clk
     - in
     - 1
     -
     - north
     -
     - register port clock, 200 MHz, asynchronous to core_clk
   * - reg_rst_n
     - in
     - 1
     - async
     - north
     -
     - register domain reset, active low
   * - qam_valid
     - in
     - 1
     - core_clk
     - west
     - 45%
     - QAM beat valid
   * - qam_last
     - in
     - 1
     - core_clk
     - west
     - 45%
     - last beat of a symbol
   * - qam_i, qam_q
     - in
     - 16 each
     - core_clk
     - west
     - 45%
     - QAM sample, signed
   * - qam_ready
     - out
     - 1
     - core_clk
     - west
     - 45%
     - beat accepted when qam_valid and qam_ready are both 1
   * - dfe_valid
     - out
     - 1
     - core_clk
     - east
     - 65%
     - output sample valid
   * - dfe_first
     - out
     - 1
     - core_clk
     - east
     - 65%
     - first sample of a symbol, prefix included
   * - dfe_i, dfe_q
     - out
     - 16 each
     - core_clk
     - east
     - 65%
     - output sample, signed
   * - dfe_ready
     - in
     - 1
     - core_clk
     - east
     - 65%
     - the DFE takes the sample when dfe_valid and dfe_ready are both 1
   * - sym_strobe
     - in
     - 1
     - core_clk
     - north
     - 50%
     - one-cycle pulse at the start of every symbol period
   * - csr_req
     - in
     - 1
     - reg_clk
     - north
     - 40%
     - register request, four-phase
   * - csr_we
     - in
     - 1
     - reg_clk
     - north
     - 40%
     - 1 for a write
   * - csr_addr
     - in
     - 16
     - reg_clk
     - north
     - 40%
     - word address
   * - csr_wdata
     - in
     - 32
     - reg_clk
     - north
     - 40%
     - write data
   * - csr_rdata
     - out
     - 32
     - reg_clk
     - north
     - 40%
     - read data, valid while csr_ack is 1
   * - csr_ack
     - out
     - 1
     - reg_clk
     - north
     - 40%
     - register acknowledge, four-phase
   * - scan_en
     - in
     - 1
     - both
     - north
     -
     - scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     - static
     - north
     -
     - bypasses the reset synchronizers and opens every clock gate
   * - scan_in
     - in
     - 9
     - both
     - north
     -
     - chains 0 to 7 on core_clk, chain 8 on reg_clk
   * - scan_out
     - out
     - 9
     - both
     - north
     -
     - chain outputs, 0 until the chains are stitched

Number formats
--------------

A sample is a complex number of two 16-bit two's complement parts, I and Q.
In a 32-bit register field or memory lane, I occupies bits 15:0 and Q bits
31:16. A twiddle or rotator coefficient has the same layout, with cosine in
bits 15:0 and sine in bits 31:16, scaled by 2^14, so 1.0 is 16384.

Rounding is always half up: a value v is shifted right by s with rounding as
(v + 2^(s-1)) >> s, with an arithmetic shift. Every result that is stored or
leaves the block is saturated to the range -32768 to 32767.

QAM samples should stay below an RMS level of 0.2 of full scale (about
-14 dBFS), because a radix-3 or radix-5 stage can grow a sample beyond its
input and the stored results are saturated. The accuracy bound in the
reference model chapter holds up to that level.

The spreading DFT and the IFFT scale every stage by one half, so a 4096-point
IFFT has an overall gain of 1/64, which is unitary. The DFT of N points has a
gain of 2^-S, where S is its number of stages, so its RMS gain relative to a
unitary transform is sqrt(N) / 2^S (0.44 at N = 3240). The transform is
defined exactly in the microarchitecture chapter, and the reference model is
bit-exact to that definition.

QAM input
---------

A data symbol of N = 12 * n_rb samples is delivered as N beats, the last with
qam_last set. The beats of one symbol are written into the spreading buffer
in input order. A beat, once offered, is held with qam_valid until it is
taken, unless RUN is cleared or the core domain is reset.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - qam_last on beat N
     - normal end of the symbol
   * - qam_last on beat k < N (early)
     - the symbol ends, samples k to N - 1 are zero, status bit LEN_ERR is set
   * - no qam_last on beat N (late)
     - beat N completes the symbol, every further beat up to and including
       the next qam_last is accepted and discarded, LEN_ERR is set
   * - qam_valid with no data symbol pending
     - qam_ready stays 0

The input stage queues up to four beats ahead of its writes. qam_ready is 0
while that queue is full, while no data symbol is latched for input, and
while the core domain is in reset. A write never overtakes the RE mapper's
read of the previous symbol, so while the writes wait behind the mapper
qam_ready stays 1 until four beats are queued. Between two symbols of
different length the input waits until the mapper has read the whole
previous symbol. A burst of reference or blank symbols alone leaves qam_ready
at 0.

The input of a data symbol starts two cycles after the mapping of the symbol
before it starts, and must be complete in time for its DFT to end before the
strobe of the symbol before it, when its own mapping is due. The reference model chapter gives this input window
and the average beat interval that it needs for every allocation.

Burst start
-----------

Setting CTRL.RUN starts a burst at symbol 0 of the descriptor bank in force.
Symbol 0 needs its DFT, mapping and IFFT before the first strobe, so the
first sym_strobe must come at least the burst lead after RUN is set. The
reference model chapter gives the burst lead for each allocation. Clearing CTRL.RUN ends the burst at once:
every symbol in flight is dropped, qam_ready falls, dfe_valid falls after
the sample that is being offered has been taken, and all cursors return to
symbol 0.

DFE output and symbol strobe
----------------------------

Each symbol is sent as its cyclic prefix followed by 4096 samples. The prefix
is 288 samples, or 352 when the descriptor's LONG bit is set, and one sample
longer or shorter in a symbol that carries a timing-advance step. One sample
is offered every 9 cycles of core_clk (122.88 Msps).

A symbol starts at its sym_strobe, and a strobe while RUN is 0 is ignored
and sets no flag. The first sample of a symbol (dfe_valid and dfe_first
both 1) appears exactly 3 cycles after the cycle in which sym_strobe is 1,
whatever the timing advance, and the following samples every 9 cycles. The
limit is 8 cycles. The first samples are read and rotated ahead of the
strobe, which takes about 20 cycles, so the 3-cycle latency holds only when
the symbol is complete at least about 30 cycles before its strobe. The
schedule in the microarchitecture chapter leaves that margin.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - strobe exactly 9 * L cycles after the previous one, where L is the
       previous symbol's sample count
     - normal
   * - strobe while the previous symbol still has samples to send
     - status bit STROBE_ERR is set, the rest of the previous symbol,
       samples waiting in the skid buffer included, is dropped except the
       sample on the port, and the new symbol starts
   * - strobe later than expected
     - STROBE_ERR is set, dfe_valid stays 0 in the gap, the symbol starts at
       the strobe
   * - strobe with no symbol ready
     - MISS_ERR is set and 4384 zero samples are sent, the first with
       dfe_first; the symbol that was due is dropped when it becomes ready,
       and the next one is due at the next strobe
   * - dfe_ready 0 for up to 32 cycles in a row, once the samples held
       back by an earlier stall have been taken
     - no sample is lost, and the strobes and symbol lengths do not change
   * - dfe_ready 0 for longer
     - a sample that finds the skid buffer full is dropped and DFE_ERR is
       set. The samples in the buffer are kept and sent in order

The sample tick does not depend on dfe_ready, so back-pressure never moves a
strobe, changes a symbol length or delays a timing-advance step. Every sample
passes through a skid buffer of four samples. Sample n of a symbol enters
the skid buffer two cycles before its nominal cycle at the port (strobe + 3 +
9 n) and is dropped if four samples are held then. A sample that the DFE
takes leaves the buffer in the next cycle. dfe_ready is registered at the
east edge, so an offer lasts one cycle, and a sample that the DFE refuses is
offered again two cycles later. Once dfe_ready returns to 1, the samples that
wait follow every second cycle until the buffer is empty, and the stream then
returns to its 9-cycle cadence. Up to 32 cycles of dfe_ready at 0 are
therefore lossless at any alignment to the samples. A stall of 33 cycles that
starts at the first offer of a sample drops the fourth sample after it, which
is the first to find the buffer full.

The 3-cycle latency of a symbol's first sample holds when dfe_ready has been
1 for at least the 8 cycles before the strobe. After a later stall, the
samples of the previous symbol that still wait are sent first, and each
delays the first sample by 2 cycles.

Timing advance
--------------

The applied offset TA_APPLIED is a signed sample count between -64 and 63.
Setting CTRL.RUN loads it with TA_TARGET, limited to that range, because the
first strobe of a burst already carries the initial advance. When TA_TARGET
differs from TA_APPLIED, a symbol can carry one step toward the target. A
step of +1 (more advance) shortens that symbol's prefix by one sample and a
step of -1 lengthens it by one sample. The timing unit moves the following
strobe by the same amount, so the stream stays continuous and the
first-sample latency stays 3 cycles.

The step of symbol k is decided 43 cycles before strobe k, from TA_RATE as
it stands then and TA_TARGET as it stands one cycle earlier. Cycles before a
strobe are counted back from the cycle in which sym_strobe is 1. A symbol
whose IFFT ends later than the decision point is decided when its IFFT ends.
Symbol 0 of a burst is decided when its IFFT ends, during the burst lead, so
TA_TARGET and TA_RATE must not be written between setting RUN and the first
strobe.
A register write that starts after strobe k - 1 and whose csr_ack rises at
least 44 cycles before strobe k is therefore first seen by symbol k. A write
that ends later may be first seen by symbol k + 1.

A step is attempted when no attempt has been made since RUN, when TA_TARGET
has changed since the last attempt, or when the symbol is at least
TA_RATE.NSYM symbols after the last attempt, so a change of TA_TARGET re-arms
the pacing. A target outside the range is followed to the end of the range.
An attempt past the end is refused: the symbol keeps its nominal prefix, the
next strobe is not moved, and TA_ERR is set. A refused attempt counts as an
attempt. TA_APPLIED and TA_ERR change at the first sample of the symbol that
carries the step or the refused attempt, so after the last strobe of a burst
they describe the last symbol sent. The zeros of a missed strobe carry
no step.

The symbols that carry a step therefore follow from the register writes
alone, and the timing unit can move each strobe to match. A write that
changes TA_TARGET inside the window before strobe k, to a value other than
TA_APPLIED, puts the first attempt in symbol k. Further attempts follow
every NSYM symbols until TA_APPLIED reaches the target or the end of the
range.

Phase rotator
-------------

Every output sample x is rotated by exp(j * 2 * pi * phi / 2^32), where phi is
the sum of two 32-bit phases. The half-subcarrier term, enabled by
CTRL.HALF_SC, is m * 2^19 for the m-th sample after the prefix (negative in
the prefix), so it is zero at the first sample after the prefix.
CTRL.HALF_SC may be changed only while RUN is 0. The frequency term is 0 at
the first sample of a burst and advances by FREQ_WORD every sample. Every
symbol period advances it by the full length of its symbol, prefix and step
included, even when a strobe cuts the symbol short, and a missed period
advances it by 4384 samples. Each period takes one word. A FREQ_WORD write
acts from the first sample of the first symbol that a TA_TARGET write made
at the same time would reach (section Timing advance). A write during the
burst lead acts from symbol 0 or symbol 1. A missed period keeps the word of
the period before it, or the value FREQ_WORD had when RUN was set. The rotator takes the 12-bit phase p = ((phi + 2^19) >> 20) mod
4096 and the coefficient (cos, sin) of angle 2 * pi * p / 4096 from the same
octant table as the twiddles, built into the output stage. The result is
((x_i * c - x_q * s) + 2^13) >> 14 and ((x_i * s + x_q * c) + 2^13) >> 14,
saturated.

Reset of one domain
-------------------

Each reset is synchronized to its own clock on assertion as well as on
release. It must be held low for at least two rising edges of that clock,
with the clock running, because the logic behind the synchronizer has a
synchronous reset. The port handshake outputs close one cycle before the
rest of the domain is reset and reopen only after it has left reset, so a
transfer on the edge at which a port closes is taken by the logic behind
it. Every clock-gate enable is forced on while the core domain is in reset
and for two cycles after its late reset releases.

The edges in the table are counted from the first rising edge after the
reset changes. When the change falls within the setup and hold window of
that edge, every edge given can be one later.

.. list-table::
   :header-rows: 1

   * - Event
     - Port outcome
   * - core_rst_n falls
     - qam_ready and dfe_valid are forced to 0 at the third rising edge of
       core_clk, so a beat or a sample can still pass on the first three
       edges; the core domain logic is reset from the fourth
   * - core_rst_n rises
     - qam_ready and dfe_valid stay 0 up to and including the fourth rising
       edge of core_clk; registers hold their reset values
   * - reg_rst_n falls
     - csr_ack can still rise at the first two rising edges of reg_clk and
       is forced to 0 at the third
   * - reg_rst_n rises
     - a request is taken from the fourth rising edge of reg_clk
   * - core reset with a register access in flight
     - the access is performed once the core domain leaves reset; a write
       may therefore be performed twice, and every location is safe to write
       twice. An access is in flight until csr_ack rises, so a write
       acknowledged after the last rising edge of core_clk before
       core_rst_n falls is also performed again. A read that the core
       domain performed before the reset returns the value it read, so a
       read whose csr_ack rises up to the fourth rising edge of reg_clk
       after core_rst_n falls can return the value from before the reset
   * - register reset with an access in flight
     - the access is performed once or not at all; a request raised after
       the reset is started in the core domain only once that access has
       finished, so its acknowledge and read data are its own

A reset of the core domain returns every register to its reset value, ends
any burst and empties the output. A reset of the register domain alone
changes nothing in the core domain.

Register port
-------------

The port is a four-phase handshake on reg_clk. The host drives csr_addr,
csr_we and csr_wdata and raises csr_req while csr_ack is 0. csr_we, csr_addr
and csr_wdata are held while csr_req is 1 and may change once it falls. The
block performs the access, drives csr_rdata and raises csr_ack, so a write
is performed before csr_ack rises. The host drops
csr_req, and the block then drops csr_ack. csr_rdata is valid while csr_ack
is 1 and is 0 for a write. An access takes about 8 cycles of reg_clk. The
first access after a register reset can also wait for an access that was in
flight in the core domain when the reset came. Addresses are word
addresses. Reading an unmapped address returns 0 and writing one has no
effect. Bits outside the fields of the register map read 0 and ignore
writes.

Inside the core domain an access takes the number of core_clk cycles below,
from the request reaching the register block to its acknowledge.

.. list-table::
   :header-rows: 1

   * - Access
     - Core cycles
   * - register, descriptor or reference word, read or write, and
       SHORT_SEQ write
     - 2
   * - SHORT_SEQ read
     - 3
   * - TWIDDLE read
     - 5
   * - TWIDDLE write (read, merge and write of the 64-bit word)
     - 6
   * - TWIDDLE access refused while the store is in use
     - 3

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ID
     - RO
     - 0x554C5458
     - block identifier
   * - 0x0001
     - CTRL
     - RW
     - 0
     - bit 0 RUN, bit 1 HALF_SC, bit 2 BANK (descriptor bank in force)
   * - 0x0002
     - STATUS
     - RO, W1C
     - 0
     - sticky error flags: bit 0 LEN_ERR, bit 1 ALLOC_ERR, bit 2 MISS_ERR,
       bit 3 STROBE_ERR, bit 4 DFE_ERR, bit 5 TA_ERR, bit 6 TW_ERR;
       bit 16 BUSY (a symbol is in flight, read only)
   * - 0x0003
     - FREQ_WORD
     - RW
     - 0
     - frequency pre-compensation, phase step per sample in 2^-32 cycles
   * - 0x0004
     - TA_TARGET
     - RW
     - 0
     - bits 7:0, signed target offset in samples (-128 to 127)
   * - 0x0005
     - TA_RATE
     - RW
     - 1
     - bits 3:0 NSYM, symbols between steps (0 is taken as 1)
   * - 0x0006
     - TA_APPLIED
     - RO
     - 0
     - bits 6:0, signed applied offset
   * - 0x0007
     - REF_AMPL
     - RW
     - 0x2D41
     - bits 15:0, unsigned amplitude of reference sequences
   * - 0x0008
     - SYM_COUNT
     - RO
     - 0
     - symbol periods started since RUN was set, each counted at its first
       sample (a missed one at its strobe), missed periods included, cleared
       when RUN rises
   * - 0x0009
     - CYC_LAST
     - RO
     - 0
     - busy cycles of the last symbol period (engine and RE mapper)
   * - 0x000A
     - CYC_MAX
     - RO, write clears
     - 0
     - largest CYC_LAST since it was cleared
   * - 0x000B
     - SYM_INDEX
     - RO
     - 0
     - bits 3:0 symbol index in the slot of the symbol being sent, bit 4 its
       bank, unchanged by a missed period. It keeps the last symbol sent, 0
       after a core reset, until the next symbol is sent
   * - 0x0100 + 32b + s
     - DESC[b][s]
     - RW
     - 0
     - bits 25:0, symbol descriptor of bank b (0, 1) for symbol s (0 to 13),
       with s = 14 and 15 reading 0
   * - 0x0110 + 32b + 2c
     - REF_SEQ[b][c]
     - RW
     - 0
     - bits 20:0, reference configuration c (0, 1) of bank b, first word
   * - 0x0111 + 32b + 2c
     - REF_ZC[b][c]
     - RW
     - 0
     - reference configuration c of bank b, second word
   * - 0x0400 to 0x07FF
     - TWIDDLE[i]
     - RW
     - none
     - twiddle store entry i (0 to 1023)
   * - 0x0800 to 0x0870
     - SHORT_SEQ[w]
     - RW
     - 0
     - short-sequence phase table, 16 codes of 2 bits per word, with word
       112 holding bits 15:0

Symbol descriptor
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 1:0
     - KIND
     - 0 blank (zeros), 1 data (DFT-spread QAM), 2 reference sequence,
       3 reserved (taken as blank)
   * - 2
     - LONG
     - prefix of 352 samples in place of 288
   * - 11:3
     - START_RB
     - first resource block, 0 to 272
   * - 20:12
     - N_RB
     - resource blocks; data needs one of the 53 counts 2^a 3^b 5^c up to 270
   * - 21
     - REF
     - reference configuration 0 or 1
   * - 23:22
     - COMB
     - reference sequences only: 0 every subcarrier, 1 every second, 2 every
       fourth
   * - 25:24
     - OFFSET
     - reference sequences only: comb offset, below the comb spacing

Subcarrier s of the 3276-subcarrier grid (273 resource blocks) lies in IFFT
bin (s - 1638) mod 4096. A data symbol places its DFT output k (0 to N - 1) on
subcarrier 12 * START_RB + k. A reference symbol of length M = 12 * N_RB /
spacing places element n on subcarrier 12 * START_RB + OFFSET + spacing * n.
Every other bin is zero.

A data or reference allocation is invalid when N_RB is 0 or not allowed for
its kind, or when START_RB + N_RB exceeds 273. A reference allocation is also
invalid when COMB is 3, when OFFSET is not below the comb spacing, or when M
is not 6, 12, 18, 24, 30 or at least 36. An invalid symbol sets ALLOC_ERR,
takes no QAM input, and is sent as zeros.

Reference sequences
-------------------

REF_SEQ holds bits 4:0 group u (0 to 29), bits 8:5 cyclic shift n_cs (0 to
11) and bits 20:9 the Zadoff-Chu root q. REF_ZC holds bits 11:0 N_ZC, the
largest prime below M, and bits 31:12 R = round(2^24 / N_ZC). Software
computes q, N_ZC and R from the allocation. The generator reduces q by one
subtraction of N_ZC, so q must be below 2 * N_ZC.

Element n of the sequence has the phase theta(n), in units of 2^-24 cycles,
taken modulo 2^24:

* M of 36 or more: theta(n) = C(n) - P(m) * R, with m = n mod N_ZC and
  P(m) = (q * m * (m + 1) / 2) mod N_ZC.
* M = 30: as above with q = u + 1, N_ZC = 31, R = 541201 and m = n + 1.
* M = 6, 12, 18 or 24: theta(n) = C(n) + phi * 2^21, where phi is -3, -1, 1
  or 3 for the table codes 0, 1, 2 and 3 of group u at element n.

C(n) = (n_cs * n * 1398101) mod 2^24 is the cyclic shift, with 1398101 =
round(2^24 / 12). The element is REF_AMPL times the coefficient of the 12-bit
phase p = ((theta + 2^11) >> 12) mod 4096 from the twiddle store's octant
table, rounded as ((A * c) + 2^13) >> 14 for each part and saturated. A is
unsigned, so a value of REF_AMPL above 16384 can saturate an element. A
reference symbol j takes REF_AMPL when its mapping starts, which is when
symbol j + 1 latches its descriptor (section Descriptor banks), so, from
symbol 2 on, a write that starts after strobe j - 1 never reaches symbol j,
and one whose csr_ack rises at least 44 cycles before strobe j - 1 always
does. Symbols 0 and 1 take REF_AMPL during the burst lead.

The short-sequence table holds, for each length L in 6, 12, 18, 24 and each
group u, L codes of 2 bits. Entry (L, u, n) is code number
OFFSET(L) + u * L + n of the table, where OFFSET is 0, 180, 540 and 1080 for
L = 6, 12, 18 and 24. Code number c is bits 2 * (c mod 16) + 1 to
2 * (c mod 16) of SHORT_SEQ[c / 16]. The 1800 codes end in bits 15:0 of
word 112. A core reset clears the table. It may be written only while no
reference symbol of length 6 to 24 is being mapped, because the generator
reads it during the mapping.

Twiddle store
-------------

The twiddle store holds entry i at bits 32 * (i mod 2) + 31 to 32 * (i mod 2)
of word (i / 2) mod 256 of macro i / 512. Entry i holds:

.. list-table::
   :header-rows: 1

   * - Entries
     - Contents
   * - 0 to 511
     - W4096 octant: round(2^14 cos(2 pi i / 4096)), round(2^14 sin(2 pi i /
       4096)); index 512 is the constant (11585, 11585)
   * - 512 to 876
     - W729 half: index e = i - 512, angle 2 pi e / 729
   * - 877 to 939
     - W125 half: index e = i - 877, angle 2 pi e / 125
   * - 940 to 1023
     - unused

The twiddle store is loaded before RUN is set and must hold exactly the
table above, and other contents give undefined results. Its contents are
undefined after power-up and are kept through a reset of either domain. A
scan test can write the macros, so the store must be reloaded after one. A register access to the twiddle
window while the engine or the sequence generator is using the store is not
performed: a write is dropped, a read returns 0, and TW_ERR is set. A
transform or reference mapping that is due while a register access holds
the store waits for that access to end.

Descriptor banks
----------------

Symbol j of a burst latches its descriptor, and the reference configuration
it names, from the bank that CTRL.BANK selects when the mapping of symbol
j - 1 starts. Symbol 0 latches when RUN is set, and symbols 1 and 2 during
the burst lead. After that, the mapping of symbol j - 1 starts when the
output stage releases its IFFT buffer set, 38 cycles before strobe j - 2, or
when the DFT of symbol j - 1 ends, if that is later. The QAM input window
places the end of that DFT no later than strobe j - 2. A register write that
starts after strobe j - 2 therefore never reaches symbol j, and one whose
csr_ack rises at least 44 cycles before strobe j - 2 always does. From its
latch on, a symbol carries its own copy of the descriptor and reference words
through the engine, the mapper and the output stage, so a bank may be
rewritten while the other bank is in force.

Symbol 13 of a slot latches at the end of period 10, and symbols 0 and 1 of
the next slot at the ends of periods 11 and 12. Software switches CTRL.BANK
by a write that starts after strobe 11 and whose csr_ack rises at least 44
cycles before strobe 12. Every symbol of a slot then comes from the bank in
force for that slot, whatever its kind, so a sounding symbol in symbol 13 and
a data symbol of another length in symbol 0 of the next slot each get their
own slot's descriptor. SYM_INDEX gives the index and bank of the symbol being
sent.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - register access and engine or sequence generator on the twiddle store
     - the register access is not performed, TW_ERR is set
   * - QAM input and RE mapper on one spreading-buffer bank in one cycle
     - the mapper wins, the input retries in the next cycle
   * - write of a descriptor or reference word that a symbol is latching in
       the same cycle
     - the symbol latches the old value
   * - register write and status flag set in the same cycle (W1C)
     - the flag stays set
   * - write to CYC_MAX in the cycle in which it would be raised
     - the new value is taken
   * - strobe while a symbol is still being sent
     - see DFE output and symbol strobe
   * - strobe with no symbol ready
     - see DFE output and symbol strobe
   * - qam_last early or late
     - see QAM input
   * - invalid allocation
     - see symbol descriptor
   * - dfe_ready 0 for one cycle or many
     - see DFE output and symbol strobe
