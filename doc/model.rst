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
stages in DIF and in DIT order, group by group on the schedule below, and
requires that the words of a group lie in distinct banks (radix 2 to 4), that
a radix-5 group puts exactly two words in one bank and reads that bank in a
second cycle, that the four lanes of a group share their twiddles, and that no
bank sees two accesses in one cycle anywhere in the transform. All 54 sizes
pass. At 3240 points the two-segment map uses addresses 0 to 215, and the 162
radix-5 groups each take their second cycle. The check fails on the plain
one-digit-left-out map at 3240, whose addresses reach 269.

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

The model counts core_clk cycles. A transform stage starts one group every T
cycles (8 for radix 4 and 5, 4 for radix 2, radix 3 and the lane stage). A
group reads in its first cycle, and a radix-5 group also in its second. The
pipeline depth is 12 cycles: the last write of a group is issued 11 cycles
after its first read, so writes fall in slot cycles 2 and 3 and never meet a
read. The next stage starts when the last write is done, so a stage of G
groups takes (G - 1) T + 12 cycles.

The RE mapper writes the IFFT words in address order. A word takes one cycle,
or one cycle per spreading-buffer read or sequence element when it needs more
than one, and the last word is written 2 cycles after the last read. A
contiguous allocation of M subcarriers therefore maps in max(1024, M) + 2
cycles, and a comb takes more because its elements gather in every second or
fourth word. The engine
takes its tasks strictly in order: the DFT of a data symbol, then the IFFT of
each symbol once it is mapped. The mapping of symbol k + 1 starts at the
strobe of symbol k, or at burst start as soon as its DFT is done, since both
IFFT buffers are free then. The IFFT must end 16 cycles before the strobe, so
that the output FIFO holds the first samples.

The input stage is simulated cycle by cycle. A beat is read from its word one
cycle after it is accepted and written back two cycles later. The stage holds
two beats, reads a location only after the mapper has read it, never reads a
word with a write pending, and retries an access that meets the mapper's read
on one bank (the mapper wins). Because the mapper reads the spread samples in
IFFT-word order, four streams 1024 subcarriers apart, the first beat of the
next symbol waits until the mapper reaches sample 0, and the input then trails
the mapper. At 3240 subcarriers a full-rate input finishes 6,097 cycles after
the mapping starts.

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
     - 32
     - 1,026
     - 14,364
     - 15,422
     - 39,419
     - 3,284.9
     - 15,454
     - 1
   * - 300
     - 664
     - 1,026
     - 14,364
     - 16,054
     - 38,787
     - 129.3
     - 16,412
     - 58
   * - 1200
     - 3,188
     - 1,202
     - 14,364
     - 18,754
     - 36,263
     - 30.2
     - 20,596
     - 195
   * - 2916
     - 8,804
     - 2,918
     - 14,364
     - 26,086
     - 30,647
     - 10.5
     - 29,814
     - 648
   * - 3072
     - 10,272
     - 3,074
     - 14,364
     - 27,710
     - 29,179
     - 9.5
     - 31,793
     - 231
   * - 3240
     - 10,528
     - 3,242
     - 14,364
     - 28,134
     - 28,923
     - 8.9
     - 31,673
     - 423

Busy is the steady-state count of cycles in one symbol period in which the
engine or the mapper works (mapping, IFFT and the next DFT). Its largest value
is 28,134 at 3240 subcarriers, 71% of the 39,456 cycles of a symbol period.
The smallest QAM window is 28,923 cycles at 3240, so a throttled modulation
mapper must average at most 8.9 cycles per beat there. The largest burst lead
is 31,793 cycles at 3072. Bank conflicts are the cycles per symbol in which a
full-rate input retries because the mapper reads the same bank, at most 648
(2916 subcarriers). python3 -m model.schedule prints all 53 rows.

The QAM window of symbol k + 2 runs from the cycle after the mapping of
symbol k + 1 starts (the strobe of symbol k) to the last cycle in which its
last beat can be accepted so that its DFT ends by the strobe of symbol k + 1.
The burst lead is the earliest first strobe, counted from the cycle in which
RUN is set, for a burst of data symbols with full-rate input and normal
prefixes. When the first strobe comes that early, symbol 1's DFT still runs
after it, and the first symbol period is busier than the steady state (38,646
cycles in the workload case against 28,134). A first strobe one DFT later
removes that catch-up work, so the workload case gives its first strobe as
42,185 cycles after RUN, and every period then stays at or below the
steady-state count.

Decisions
---------

The documents leave these points open. The model implements them as follows.

* RUN loads TA_APPLIED with TA_TARGET limited to -64 to 63, without a step.
  A step is attempted at the start of symbol j when TA_TARGET differs from
  TA_APPLIED and either no attempt has been made since RUN or since the last
  change of TA_TARGET, or j is at least NSYM symbols after the last attempt.
  A refused attempt counts as an attempt. TA_TARGET and TA_RATE are taken as
  they stand at the start of the symbol, so a write after strobe j acts from
  symbol j + 1. A shortened or lengthened prefix is the last 287 or 289 (351
  or 353) samples of the IFFT output.
* A strobe with no symbol ready sends 4384 zero samples, the first with
  dfe_first. The symbol that was due is still computed and then dropped, so
  the alternation, the IFFT buffer sets and the QAM input are those of a
  normal burst. The zeros carry no TA step, and a step that falls due is taken
  by the next symbol sent. They advance the frequency term like any other
  samples.
* Symbol k latches its descriptor, and the reference configuration it names,
  at strobe k - 2 (symbols 0 to 2 with the registers at RUN), so a write
  made after strobe j reaches symbols j + 3 and later. The vector generator
  refuses a write after strobe j that would change what symbol j + 2
  latches, because the two meet within a few cycles. It also refuses a write
  to a bank in force or still in use, and a bank switch outside period 11 of
  a slot.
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
     - 9
     - DMRS of length 6 to 30, Zadoff-Chu at 36, SRS at 4 resource blocks
       every second and every fourth subcarrier, random short-sequence table
   * - slots
     - 16
     - slot 0 from bank 0 with changing allocations, a blank symbol and an
       invalid allocation, then symbols 0 and 1 of slot 1 from bank 1, which
       is written after strobe 2 and put in force after strobe 11
   * - ta
     - 6
     - TA_APPLIED from 61 up to 63, a refused step, then down to 61, one step
       per symbol
   * - ta_low
     - 6
     - TA_APPLIED from -63 down to -64, a refused step, then up to -63, one
       step every 2 symbols
   * - rotator
     - 3
     - HALF_SC, FREQ_WORD, a shortened and a lengthened prefix, a saturating
       DMRS
   * - qam_length
     - 3
     - early and late qam_last
