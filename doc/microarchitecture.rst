Microarchitecture
=================

This chapter defines the transform engine exactly, the memory layout, the
symbol schedule and the interfaces between the units. The reference model
implements these definitions bit for bit.

Transform sizes
---------------

A data symbol of n_rb resource blocks is spread by a DFT of N = 12 * n_rb
points, where n_rb is one of the 53 counts 2^a 3^b 5^c up to 270. Every symbol
then passes a 4096-point IFFT. N is written as D2 * D3 * D5 with D2 = 2^p,
D3 = 3^q and D5 = 5^s. Since 12 divides N, p is at least 2 and q at least 1.

Each factor is split into digits. D2 has u = floor(p / 2) digits of radix 4
followed by one digit of radix 2 when p is odd. D3 has q digits of radix 3 and
D5 has s digits of radix 5. The location of a sample in a buffer is the digit
vector (D2 digits, D3 digits, D5 digits), each factor's first digit being its
most significant.

Index maps
----------

The factors are combined by the prime-factor algorithm, so no twiddle is
applied between them. Two maps relate a sample index to a location. For a
factor Di with Mi = N / Di and Vi = Mi^-1 mod Di:

* Ruritanian map: the factor index is (n * Vi) mod Di, stored as natural
  digits (most significant first).
* CRT map: the factor index is n mod Di, stored as reversed digits: the
  factor index is decomposed with its first digit least significant.

A DIF transform reads its input through the Ruritanian map and leaves its
output X[k] at the CRT map of k. A DIT transform reads its input through the
CRT map and leaves its output at the Ruritanian map. Consecutive data symbols
alternate between DIF and DIT, so the mapper's readout of one symbol and the
input of the next walk the same locations in the same order. The first data
symbol of a burst, and the first one after a change of N, is computed as DIF.

The IFFT has the single factor 4096, with six radix-4 digits. It is always
computed as DIF: the mapper writes bin b at the natural location of b, and the
output stage reads sample n at the reversed location of n.

Stages
------

A factor of digits with radices r_1 to r_m is computed in m stages. Let L_j =
r_j * r_(j+1) * ... * r_m, and for a location let mu_j be the value of digits
j + 1 to m of the factor as a mixed-radix number (digit m least significant).
Stage j works on groups of r_j locations that differ only in digit j.

* DIF, stages j = 1 to m: the butterfly of the group's values a_0 to
  a_(r-1) (a_d at digit value d) gives b_0 to b_(r-1), and b_t multiplied by
  W(L_j, t * mu_j) is stored at digit value t.
* DIT, stages j = m down to 1: a_d multiplied by W(L_j, d * mu_j) enters the
  butterfly, and b_t is stored at digit value t.

W(L, e) = exp(-j 2 pi e / L) for the DFT and exp(+j 2 pi e / L) for the IFFT.
The engine processes the factors in the order D2, D3, D5 for DIF and D5, D3,
D2 for DIT.

Arithmetic
----------

Every value inside a butterfly is an exact integer except the products by a
constant, which are rounded: a value v times constant C gives
(v * C + 2^13) >> 14, for each part. The constants, scaled by 2^14 and
rounded, are listed below.

=====  ========================================  ========
Name   Value                                     Integer
=====  ========================================  ========
C31    cos(2 pi / 3) - 1                         -24576
C32    sin(2 pi / 3)                             14189
C51    (cos u + cos 2u) / 2 - 1, u = 2 pi / 5    -20480
C52    (cos u - cos 2u) / 2                      9159
C53    sin u                                     15582
C54    sin u + sin 2u                            25212
C55    sin u - sin 2u                            5952
=====  ========================================  ========

In the formulas, sigma is -1 for the DFT and +1 for the IFFT, and j * x means
the exact rotation (-x_q, x_i).

* Radix 2: b0 = a0 + a1, b1 = a0 - a1.
* Radix 3: t1 = a1 + a2, t2 = a1 - a2, b0 = a0 + t1, m1 = C31 * t1,
  m2 = sigma j (C32 * t2), s1 = b0 + m1, b1 = s1 + m2, b2 = s1 - m2.
* Radix 4: t0 = a0 + a2, t1 = a0 - a2, t2 = a1 + a3, t3 = a1 - a3,
  b0 = t0 + t2, b2 = t0 - t2, b1 = t1 + sigma j t3, b3 = t1 - sigma j t3.
* Radix 5: t1 = a1 + a4, t2 = a2 + a3, t3 = a1 - a4, t4 = a3 - a2,
  t5 = t1 + t2, b0 = a0 + t5, m1 = C51 * t5, m2 = C52 * (t1 - t2),
  m3 = sigma j (C53 * (t3 + t4)), m4 = sigma j (C54 * t4),
  m5 = sigma j (C55 * t3), s1 = b0 + m1, s2 = s1 + m2, s3 = s1 - m2,
  s4 = m3 - m4, s5 = m3 - m5, b1 = s2 + s4, b4 = s2 - s4, b2 = s3 + s5,
  b3 = s3 - s5.

Twiddles come from the twiddle store as (c, s) pairs scaled by 2^14, and
W = c - j s for the DFT and c + j s for the IFFT. A product x * W is
x_i * w_i - x_q * w_q and x_i * w_q + x_q * w_i, exact.

* DIF: the stored value is (b_t * W + 2^14) >> 15, saturated. For t = 0 or
  mu_j = 0, W is 16384 (one), so the result is (b_t + 1) >> 1.
* DIT: the butterfly input is (a_d * W + 2^13) >> 14, and the stored value
  is (b_t + 1) >> 1, saturated. For d = 0 or mu_j = 0 the input is a_d.

Twiddle lookup
--------------

W(L, e) of factor D2 is entry E = e * 4096 / L of the W4096 table, of D3 entry
e * 729 / L of the W729 table, and of D5 entry e * 125 / L of the W125 table,
each taken modulo its table size. The store holds only part of each table.

* W4096, E from 0 to 4095: octant o = E >> 9 and f = E mod 512. The stored
  index is f for even o and 512 - f for odd o (512 is the constant). With
  (c0, s0) at that index, (cos, sin) of angle 2 pi E / 4096 is (c0, s0),
  (s0, c0), (-s0, c0), (-c0, s0), (-c0, -s0), (-s0, -c0), (s0, -c0) and
  (c0, -s0) for o = 0 to 7.
* W729 and W125: for E up to half the table size the entry is (c0, s0) at E.
  Above, it is (c0, -s0) at the table size minus E.

Memory layout
-------------

A location's first D2 digit is the lane (0 to 3) inside a 128-bit word. The
other digits form the word digits. For a word:

* the bank (0 to 3) is the sum of the word digits modulo 4;
* the address is the word digits, with one digit left out, read as a
  mixed-radix number in location order. The digit left out is the first word
  digit of radix 4 if there is one, else the first of radix 3;
* for N = 3240 (word digits 2, 3, 3, 3, 3, 5) a word whose radix-5 digit is 0
  to 3 has the other five digits as its address (0 to 161), and a word whose
  radix-5 digit is 4 has 162 plus the value of the radix-2 digit and the last
  three radix-3 digits (162 to 215).

The engine handles a stage in groups. A stage on the lane digit has groups of
one word, holding one butterfly across the four lanes. A stage on any other
digit has groups of r words that differ only in that digit, holding four
butterflies, one for each lane, which share their twiddles. The r words of a
group lie in r different banks for r up to 4, and a radix-5 group takes two
cycles to read and two to write.

Schedule
--------

One group is started every T cycles: T = 8 for radix-4 and radix-5 word
stages, and T = 4 for radix 2, radix 3 and the lane stage. Reads take the
first one or two cycles of a slot and writes a later one or two, so a read and
a write never meet on a bank. After the last group of a stage the engine waits
for the stage tail P, which covers the processing element's pipeline and the
last write, before the first group of the next stage. A stage of G groups
therefore takes (G - 1) * T + P cycles, and a transform takes the sum over its
stages plus 10 cycles from its start to done.

.. list-table::
   :header-rows: 1

   * - Stage
     - P, DIF and IFFT
     - P, DIT
   * - four-cycle groups (lane stage, radix 2, radix 3)
     - 16
     - 19
   * - radix-4 word stage
     - 20
     - 22
   * - radix-5 word stage
     - 22
     - 24

The engine and the RE mapper take the work of a burst strictly in order: the
DFT of data symbol j, the mapping of symbol j, the IFFT of symbol j, then the
DFT of symbol j + 1. Each step starts in the cycle in which the step before
reports done. The mapping of symbol j also waits for its IFFT buffer set,
which the output stage releases after its last read of symbol j - 2. Blank,
reference and invalid symbols skip the DFT. The IFFT of a symbol must end
about 16 to 30 cycles before its strobe, so that the output stage has the
first samples queued when the strobe comes.

Each of the two readers of the output stage keeps a queue of four rotated
samples ahead of the sample tick. The reader of a symbol therefore issues its
last read a fixed number of cycles before the symbol's last sample, which
fixes the release of its IFFT buffer set and with it the latch of the symbol
two ahead, at a fixed cycle before the next strobe. When the period has 4
samples left, the next symbol's step is decided again from the registers,
and its reader restarts when the prefix changes. The interface chapter gives
both points. The sample tick writes into the skid buffer whatever dfe_ready
does. An offer lasts one cycle, and the registered dfe_ready tells in the
next cycle whether the head of the buffer was taken, so a full buffer drains
at one sample every second cycle.

The RE mapper walks the 1024 IFFT words in order, starting at the word of the
first allocated bin, and writes one word per step. The four lanes of word t
hold bins 1024 apart, so the mapper gathers the elements t + 1024 j of the
allocation in order of j (for a comb, t / spacing + j * 1024 / spacing), and
takes one cycle more for every element beyond the first in a word. A data
symbol of N points maps in max(N, 1024) + 22 cycles and a blank or invalid
symbol in 1031, counted from the start decision to done.

A reference symbol waits for the sequence generator. The generator keeps up
to four recurrence contexts, one for each lane, which start S = 1024 >> COMB
elements apart. The recurrence steps by one element, so for a sequence of M
elements the contexts are seeded in a prologue of floor((M - 1) / S) * S
cycles, at most 3 * S. The generator then delivers 8 elements every 10
cycles, from a nine-stage pipeline behind an eight-entry queue.

The input stage writes a beat by a read-modify-write through two slots, so it
takes 2 cycles per sample. An access that meets a mapper read on the same
spreading-buffer bank is retried in the next cycle. A data symbol that follows
one of the same length writes sample n only after the mapper has read every
sample up to n, which the mapper reports as its contiguous read count. The
mapper reads the spread samples 1024 apart, so the samples from 1024 on wait
for the end of the mapping. A data symbol of another length waits for the
whole readout.

The reference model reproduces this schedule as an upper bound and counts the
cycles per symbol. The model chapter gives the counts for every allocation.

No RTL statement writes a part-select with a variable base, because Yosys
writes it as a shift with a negative offset that Verilator then reads wrongly.

Units and interfaces
--------------------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ultx
     - top level: wiring, memory paths, clock gates, reset synchronizers
   * - ultx_qam_in
     - QAM valid/ready, symbol length check, read-modify-write into the
       spreading buffer
   * - ultx_seq
     - descriptor latch, allocation check, alternation, symbol schedule,
       busy-cycle count, clock-gate enables
   * - ultx_transform
     - stage plan and group timing of one transform, with both address
       generators; in ultx_seq
   * - ultx_agu
     - digit counters, index maps, bank and address; one copy for the
       spreading buffer and one for the IFFT buffers, in ultx_transform
   * - ultx_pe
     - WFTA butterfly datapath shared by every radix, with TWIDDLE_MULTS
       twiddle multipliers
   * - ultx_twiddle_multiplier
     - complex twiddle multiplier; TWIDDLE_MULTS copies in ultx_pe, of which the pass schedule feeds two
   * - ultx_index_map
     - incremental stream location under the Ruritanian or CRT map; in
       ultx_qam_in and ultx_remap
   * - ultx_remap
     - RE mapper: placement, zero fill, reference insertion
   * - ultx_zc
     - sequence generator: Zadoff-Chu, length-30 form, short table
   * - ultx_out
     - two read-ahead readers, CP insertion, rotator, timing advance, sample
       tick, skid buffer
   * - ultx_csr
     - registers, descriptor banks, load windows, status and counters
   * - ultx_csr_bridge
     - four-phase bridge between reg_clk and core_clk
   * - ultx_sram_256x128, ultx_sram_256x64
     - macro wrappers
   * - ultx_clock_gate, ultx_sync, ultx_reset_sync
     - ICG, synchronizer and reset synchronizer wrappers
