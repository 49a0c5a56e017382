Reference model
===============

The reference model is a Python package (model/) that computes what ultx
sends for a given register setup and QAM stream, bit for bit as the
Microarchitecture and Interface chapters define it. The transforms run on the
memory images themselves: every buffer is 4 banks of 256 words of 4 lanes, and
a sample sits at the bank, address and lane that the section Memory layout
gives, so a buffer image of the model can be compared with a memory dump of
the RTL. Lane l of a word occupies bits 32 l + 31 to 32 l, with I in the lower
16 bits of the lane.

The model also reproduces the engine schedule and counts cycles, checks the
banking of every transform stage, and writes the testbench vectors.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - python3 -m model.banking
     - one line per transform size, non-zero exit on any banking violation
   * - python3 -m model.accuracy
     - error against a double-precision transform for every size, non-zero
       exit when the bound is exceeded
   * - python3 -m model.schedule
     - cycle table for the 53 allocations
   * - python3 -m model.vectors tests/cases
     - regenerates every testbench case
   * - python3 -m model.vectors DIR --images
     - writes the spreading-buffer image after each DFT and the IFFT-buffer
       image after each IFFT, 1024 lines of 32 hex digits, bank 0 address 0
       first
   * - python3 -m pytest tests/test_model.py
     - tests of the model, under a minute

Banking
-------

For each of the 53 DFT sizes and for the 4096-point IFFT the check builds the
location to bank, address and lane map and requires it to be one to one into
4 x 256 x 4 entries, and both index maps to be permutations. It then walks the
stages in DIF and in DIT order, group by group on the slot schedule of the
Microarchitecture chapter, and requires that the words of a group lie in
distinct banks (radix 2 to 4), that a radix-5 group puts exactly two words in
one bank and reads that bank in a second cycle, that the four lanes of a
group share their twiddles, and that no bank sees two accesses in one cycle
anywhere in the transform. All 54 sizes
pass. At 3240 points the two-segment map uses addresses 0 to 215, and the 162
radix-5 groups each take their second cycle. The check fails on the plain
one-digit-left-out map at 3240, whose addresses reach 269.

On that slot schedule a group reads in its first cycle, and a radix-5 group
also in its second. The last write of a group is issued 11 cycles after its
first read, so writes fall in slot cycles 2 and 3 and never meet a read, and
the next stage starts when the last write is done. The cycle counts below
use the stage timing of the RTL instead, whose stage tails are longer.

The twiddles of one group never need more words of one twiddle macro than the
group has cycles, so the model counts no twiddle stall. This assumes that a
group's twiddles are read once and held for its four butterflies.

Accuracy
--------

The DFT of every allocation and the 4096-point IFFT are compared with numpy's
double-precision transform, scaled by the same 2^-S, on random 64-QAM at an
RMS of 0.2 of full scale (seed 20240, eight symbols per size, alternating DIF
and DIT). Errors are given relative to full scale (32768).

.. list-table::
   :header-rows: 1

   * - Transform
     - Worst error RMS
     - Worst peak error
   * - DFT, all 53 sizes
     - 6.3e-5 (2.1 LSB, 3000 points)
     - 8.8e-4 (28.8 LSB, 3072 points)
   * - IFFT, 4096 points
     - 4.1e-5 (1.3 LSB)
     - 7.1e-4 (23.1 LSB)
   * - Bound
     - 1.0e-4
     - 1.5e-3

The peak error comes from the half-up rounding of (b + 1) >> 1, which adds a
quarter LSB on average in every stage. The later stages collect that bias in
the zero-frequency output of each sub-transform. Through the whole chain
(DFT, mapping, IFFT, prefix and rotator) the committed test vectors stay
within 4 LSB RMS and 80 LSB peak of a floating-point chain, apart from the two
symbols that are driven into saturation. The peak falls on the first sample
after the prefix, which collects the bias of every IFFT stage (68 LSB at 3240
subcarriers). The floating-point chain takes the cyclic shift as defined,
1398101 n_cs n in units of 2^-24 cycles. This falls short of n_cs n / 12 by
n_cs n / 3 units, which reaches 0.0045 rad at the end of a 3240-element
sequence with n_cs = 11.

The level is 0.2 rather than 0.25 of full scale because the radix-5 stages
grow by sqrt(5) / 2 in RMS while the scaling is one half per stage, and DIT
computes D5 first. At 0.25 of full scale (python3 -m model.accuracy --level
0.25 --symbols 20) stages saturate at 1500, 1800 and 3000 points, and the
peak error reaches 908 LSB at 3000 points.

Schedule and cycle counts
-------------------------

The model counts core_clk cycles and follows the sequencer of the RTL. The
engine and the mapper take the work of a burst strictly in order: the DFT of
data symbol j, the mapping of symbol j, its IFFT, then the DFT of symbol j + 1.
Each step starts in the cycle in which the step before reports done (the DFT
one cycle after the IFFT that precedes it). The mapping of symbol j also waits
for its IFFT buffer set, which the output stage releases after the last read
of symbol j - 2. The model takes the set as free at the strobe of symbol
j - 1, a few cycles later than the core. When the mapping of symbol j starts,
symbol j + 1 latches its descriptor, and the input of a data symbol j + 1
starts two cycles later. A data symbol whose length differs from that of a
data symbol j waits for the end of the mapping of symbol j instead. The IFFT
of every symbol must be done 16 cycles before its strobe.

A transform stage of G groups takes (G - 1) T + P cycles, with the group
period T (8 for radix-4 and radix-5 word stages, 4 for radix 2, radix 3 and
the lane stage) and the stage tail P below. A transform takes the sum over its
stages plus 10 cycles, from the cycle in which it is started to done.

.. list-table::
   :header-rows: 1

   * - Stage
     - P, DIF and IFFT
     - P, DIT
   * - lane stage, radix 2 and 3 (four-cycle groups)
     - 16
     - 19
   * - radix-4 word stage
     - 20
     - 22
   * - radix-5 word stage
     - 22
     - 24

The mapper writes one IFFT word a cycle, starting at the word of the first
subcarrier, and takes one cycle more for every further element that a word
gathers. A data symbol of N subcarriers maps in max(N, 1024) + 22 cycles and
a blank or invalid symbol in 1032. A reference symbol waits for the sequence
generator. With M elements at comb spacing 2^c, the generator first steps
through floor((M - 1) / (1024 / 2^c)) sections of 1024 / 2^c elements, one a
cycle, to seed its contexts. It then delivers 8 elements every 10 cycles (a
nine-cycle pipeline behind an eight-entry queue). A Zadoff-Chu symbol of
3240 elements maps in 7,139 cycles and one of 3276 in 7,185.

The input stage is simulated cycle by cycle. A beat is written by a
read-modify-write through two slots, so the input takes 2 cycles per sample,
and an access that meets a mapper read on one bank is retried. A data symbol
that follows one of the same length may write sample n below 1024 only after
the mapper has read every sample up to n. Since the mapper reads the spread
samples in IFFT-word order, 1024 samples apart, the samples from 1024 on wait
for the end of the mapping. At 3240 subcarriers the input then ends 7,695
cycles after it starts, against 6,485 for a symbol that does not follow.

.. list-table::
   :header-rows: 1

   * - N
     - DFT
     - Mapping
     - IFFT
     - Busy
     - QAM window
     - Cycles per beat
     - Burst lead
     - Bank conflicts
   * - 12
     - 56
     - 1,046
     - 14,418
     - 15,522
     - 39,388
     - 3,282.3
     - 15,561
     - 1
   * - 300
     - 712
     - 1,046
     - 14,418
     - 16,178
     - 38,732
     - 129.1
     - 16,789
     - 52
   * - 1200
     - 3,246
     - 1,222
     - 14,418
     - 18,888
     - 36,198
     - 30.2
     - 21,297
     - 253
   * - 2916
     - 8,863
     - 2,938
     - 14,418
     - 26,221
     - 30,581
     - 10.5
     - 32,053
     - 613
   * - 3072
     - 10,336
     - 3,094
     - 14,418
     - 27,850
     - 29,108
     - 9.5
     - 34,001
     - 536
   * - 3240
     - 10,592
     - 3,262
     - 14,418
     - 28,274
     - 28,852
     - 8.9
     - 34,755
     - 677

The DFT column gives the longer of DIF and DIT. Busy is the steady-state
count of cycles in one symbol period in which the engine or the mapper works
(mapping, IFFT and the next DFT). The core sees a strobe a few tens of cycles
after the testbench drives it and releases a buffer set shortly before its
own strobe, so the model takes a period's count as the largest over every
placement of the period within 64 cycles of the strobe. For data symbols the
largest count is 28,274 at 3240 subcarriers. A period that maps a Zadoff-Chu
symbol of 3240 elements takes 7,139 + 14,418 + 10,592 = 32,149 cycles, 81% of
the 39,456 cycles of a symbol period, and is the busiest of the workload case.

The QAM window of symbol k + 2 runs from the start of its input (two cycles
after the mapping of symbol k + 1 starts, at about the strobe of symbol k) to
the last cycle in which its last beat can be accepted so that its DFT ends by
the strobe of symbol k + 1. The smallest window is 28,852 cycles at 3240, so
a throttled modulation mapper must average at most 8.9 cycles per beat there.
Bank conflicts are the cycles per symbol in which a full-rate input retries
because the mapper reads the same bank, at most 677 (3240 subcarriers).
python3 -m model.schedule prints all 53 rows.

The burst lead is the earliest first strobe, counted from the cycle in which
RUN is set, for a burst of data symbols with full-rate input and normal
prefixes. Its largest value is 34,755 cycles at 3240. When the first strobe
comes that early, the DFT of symbol 1 still runs after it, and the first
symbol period is busier than the steady state. Every case therefore also
states the earliest first strobe from which period 0 is no busier than the
later ones. Both figures are written into case.txt with a margin of 2% plus
500 cycles over the model's value, which the testbench uses as given. The
workload case places its first strobe at 42,829 cycles (41,499 before the
margin).

In the testbench runs of the cases, every start and done of an input, DFT,
mapping and IFFT in the model falls 0 to 12 cycles after the core's, and the
model's busy count of every period is 5 to 73 cycles above the core's
CYC_LAST. The runs also pass with the first strobe at the model's figure
without the margin.

Decisions
---------

The documents leave these points open. The model implements them as follows.

* RUN loads TA_APPLIED with TA_TARGET limited to -64 to 63, without a step.
  A step is attempted at the start of symbol j when TA_TARGET differs from
  TA_APPLIED and either no attempt has been made since RUN or since the last
  change of TA_TARGET, or j is at least NSYM symbols after the last attempt.
  A refused attempt counts as an attempt. TA_TARGET and TA_RATE are taken as
  they stand at the start of the symbol, so a write after strobe j acts from
  symbol j + 1. This holds for a write that ends inside the window of the
  interface chapter, section Timing advance, which the testbench checks for
  every write of late.hex. A shortened or lengthened prefix is the last 287
  or 289 (351 or 353) samples of the IFFT output.
* A strobe with no symbol ready sends 4384 zero samples, the first with
  dfe_first. The symbol that was due is still computed and then dropped, so
  the alternation, the IFFT buffer sets and the QAM input are those of a
  normal burst. The zeros carry no TA step, and a step that falls due is taken
  by the next symbol sent. They advance the frequency term like any other
  samples.
* Symbol k latches its descriptor, and the reference configuration it names,
  by strobe k - 2 (symbols 0 to 2 with the registers at RUN), so a write
  made after strobe j reaches symbols j + 3 and later, and never symbol
  j + 2. The vector generator refuses a write to a bank in force or still in
  use, and a bank switch outside period 11 of a slot.
* A write to CTRL that leaves RUN at 1 does not restart the burst.
* The frequency term advances once per sample sent, blank and invalid symbols
  included. The half-subcarrier term uses the prefix length of the symbol as
  sent.
* REF_AMPL is unsigned. The sequence elements are saturated.
* A reference descriptor is invalid when COMB is 3, when OFFSET is not below
  the comb spacing, or when its length is not 6, 12, 18, 24, 30 or at least
  36. N_RB of 0 is invalid for every kind.
* The DIT twiddle product (a_d W + 2^13) >> 14 is not saturated, so the
  butterfly input needs 17 bits. Only stored values are saturated.
* Blank and invalid symbols are mapped as zero words and transformed like any
  other symbol, so every symbol period has the same engine schedule.
* Symbol k of a burst (counted from RUN) uses IFFT buffer set k mod 2, so
  symbol 0 is in the ping set.
* The alternation counts only valid data symbols. A reference, blank or
  invalid symbol between two data symbols of one length keeps the
  alternation, and a short or late data symbol counts like a normal one.

Test vectors
------------

python3 -m model.vectors tests/cases writes one folder per case in the format
of the README beside the cases. Each case.txt states the first strobe, the
prefix length and TA_APPLIED of every symbol, the expected status flags and
TA_APPLIED at the end. Writes during the burst are in late.hex.

.. list-table::
   :header-rows: 1

   * - Case
     - Symbols
     - Contents
   * - workload
     - 14
     - 270 resource blocks, long prefix on symbol 0, DMRS (M = 3240) on
       symbol 3, first strobe at the steady-state lead
   * - small
     - 4
     - 12 and 36 subcarriers at both grid edges and across the centre
   * - sizes
     - 4
     - 2916 and 3072 subcarriers in DIF and DIT, one symbol at a level that
       saturates stages
   * - dmrs_short
     - 7
     - DMRS of length 6 to 30, Zadoff-Chu at 36, SRS at 4 resource blocks
       every second and every fourth subcarrier, random short-sequence table
   * - slots
     - 15
     - slot 0 from bank 0 with changing allocations, a blank symbol, an
       invalid allocation and an SRS in symbol 13, then a data symbol of
       another length as symbol 0 of slot 1 from bank 1, which is written
       after strobe 2 and put in force after strobe 11
   * - ta
     - 4
     - TA_APPLIED from 62 up to 63, a refused step, then down to 62, one step
       per symbol
   * - ta_low
     - 5
     - TA_APPLIED from -63 down to -64, a refused step, then up to -63, one
       step every 2 symbols
   * - rotator
     - 3
     - HALF_SC, FREQ_WORD, a shortened and a lengthened prefix, a saturating
       DMRS
   * - qam_length
     - 3
     - early and late qam_last
