..
   ===========================================================================
   frontend.rst : DC removal, I/Q correction, derotation, gain word
   ===========================================================================

4.2 Front end
=============

The front end of each branch takes the 12-bit samples read from the capture
FIFO, removes the DC offset of each axis, corrects the gain and phase
imbalance between the I and Q axes and derotates the signal by the branch's
NCO, whose frequency word is set by the timing unit (section 4.3).
It delivers 16-bit corrected samples fe_i and fe_q in the format of section
3.5, one per input sample, with the valid, discontinuity and timestamp of
the sample kept beside them. One ADC LSB is 16 LSB of the corrected sample.
The front end also owns the sample index, a 16-bit count of the samples it
has accepted since the branch reset, which every decision of section 4.3
refers to. The module is frontend (rtl/frontend/frontend.sv) and the model
is cofdm.frontend.

4.2.1 Ports
-----------

The ports of the front end are listed in the following table. Every port
is in the clk_dp domain.

==============  =====  ===  ===================================================
Port            Width  Dir  Function
==============  =====  ===  ===================================================
in_valid        1      in   one sample this cycle (smp_valid)
in_disc         1      in   discontinuity flag of the sample
in_i, in_q      12     in   raw ADC codes
in_time         24     in   timestamp of the sample (time_now)
freq_load       1      in   new NCO request from the timing unit
freq_next       24     in   requested NCO word
freq_at         16     in   sample index from which the word applies
cfg_iq_freeze   1      in   hold the DC and I/Q terms (IQ_CONTROL b bit 0)
cfg_iq_zero     1      in   hold the I/Q terms at zero (IQ_CONTROL b bit 1)
out_valid       1      out  one corrected sample this cycle
out_disc        1      out  discontinuity flag, delayed with the sample
out_i, out_q    16     out  corrected sample (fe_i, fe_q), signed
out_time        24     out  timestamp, delayed with the sample
out_index       16     out  sample index of the corrected sample
freq_word       24     out  NCO word in force
next_index      16     out  index that the next accepted sample will carry
iq_gain         16     out  gain term a in 2^-16 (IQ_GAIN b)
iq_phase        16     out  phase term p in 2^-16 (IQ_PHASE b)
dc_i, dc_q      16     out  DC estimates in 1/16 ADC LSB (DC_I b, DC_Q b)
==============  =====  ===  ===================================================

The settings cfg_iq_freeze and cfg_iq_zero that are in force for a sample
are the values at the cycle in which the sample enters (in_valid). The
term outputs are registered copies and are read through the host crossing.

4.2.2 DC removal
----------------

Each axis has a first-order tracking loop with a shift of 13, which gives a
time constant of 8,192 samples and a corner at 1.9 kHz, well below the
first active carrier at 93.75 kHz. For an input code c the loop computes
the following, where acc is a 31-bit signed accumulator cleared by reset and
>> is an arithmetic shift that rounds towards minus infinity.

.. code-block:: text

   x   = 16 c
   y   = x - (acc >> 13)
   acc = acc + y
   out = y saturated to -32768 .. 32767

The accumulator is updated with the unsaturated y, so saturation never
biases the DC estimate. While cfg_iq_freeze is set the accumulator is held
and y is still formed from it. The DC estimate reported in DC_I b and DC_Q b
is acc >> 13 saturated to 16 bits, in 1/16 ADC LSB.

4.2.3 NCO derotation
--------------------

The NCO phase is a 24-bit accumulator, so one bin (1/1,024 of the sample
rate, 93.75 kHz) is a frequency word of 2^14 and the word resolution is
5.7 Hz. Sample n is derotated by the phase P(n) reached before it, and then
P(n + 1) = P(n) + F(n) modulo 2^24, where F(n) is the word in force at
sample n. A request (freq_next, freq_at) replaces any request still pending
and takes effect at the sample whose index equals freq_at, which must not yet
have entered. A late request is reported by an assertion in simulation.

The sine and cosine come from a quarter-wave table of 256 entries addressed
by the top 10 bits of the phase. Entry a holds round(32767 sin(2 pi (a + 0.5)
/ 1024)), so no entry is 0 or full scale and the table needs 15 bits. The
half-step offset is a constant rotation of 0.18 degrees, which the channel
estimate absorbs. The phase truncation gives spurs near -60 dBc. The table
is generated from the model by rtl/frontend/nco_table.py into
rtl/frontend/nco_table.svh and is kept in LUTs.

With c and s the table cosine and sine, the derotated sample is the
following, with rounding half up and saturation to 16 bits.

.. code-block:: text

   out_i = (y_i c + y_q s + 2^14) >> 15
   out_q = (y_q c - y_i s + 2^14) >> 15

The four products use four MULT18X18D.

4.2.4 Gain word
---------------

The AGC is not built in this release, so the gain word output is the manual
gain code cfg_gain (register GAIN b). A new code is loaded at the first
sample of a guard interval while the branch has a symbol boundary (search
and track states of section 4.3), and at once in the acquire state, because
a branch without lock has no boundary to wait for. gain_strobe pulses for
one cycle with every change of gain_word and in the first cycle after reset,
and the reset value of gain_word is 20 hex. The descriptor of every window (section 3.5)
carries the code in force when the window started, which is the code loaded
at the boundary before it.

The step reaches the samples only after the external gain stage, the ADC
and the capture FIFO. The step lands inside the guard if that external
delay plus the front-end and timing pipeline (18 cycles) stays below
G - E samples, which is 60 samples in the worst case (64-sample guard,
E = 4). This delay is an assumed external figure.

4.2.5 I/Q correction and AGC
----------------------------

The I/Q correction acts between DC removal and the NCO on the saturated
samples i and q of section 4.2.2. The I axis passes unchanged, and the Q
axis is replaced by q' = (1 + a) q - p i, where a is the gain term and p the
phase term. Each term is a 20-bit signed value in 2^-20, so it covers -0.5
to 0.5, which corrects up to 3.5 dB of gain and 26 degrees of phase
imbalance. The products take the upper 12 bits of each term, and the
corrected sample n is formed as follows, where >> is an arithmetic shift
that rounds towards minus infinity.

.. code-block:: text

   A  = a(n) >> 8
   P  = p(n) >> 8
   q' = q + ((A q - P i + 2^11) >> 12), saturated to -32768 .. 32767

Both terms follow a sign rule that needs no multiplier. For a pair of
values x and y the signs are the following, with sgn(0) = 0. Both are zero
when the magnitudes of x and y are both below 256 (16 ADC LSB), because
without signal the settling DC loop leaves small values of fixed sign that
would move the terms.

.. code-block:: text

   g(x, y) = sgn(x + y) sgn(x - y)      sign of x^2 - y^2
   h(x, y) = sgn(x) sgn(y)

Each sample n gives two pairs of signs: those of the corrected sample
(x = i(n), y = q'(n)) and those of its difference over 128 samples
(x = i(n) - i(n - 128), y = q'(n) - q'(n - 128)), which are zero for the
first 128 samples after reset. Every pilot is on a bin that is a multiple
of 8, so the pilot waveform repeats every 128 samples (inside a symbol, and
across symbols with the 128-sample guard) and cancels in the difference,
and the DC residual cancels with it. The pilots are the same in
every symbol, so at zero carrier offset they make the signal improper (the
mean of z^2 is 0.7 % of the mean power), and terms taken from the samples
alone settle with an error of about 0.005, which holds the image rejection
near 50 dB. On the differences the terms converge more slowly, because
each sample takes part in two differences. The samples are therefore used
while the step is coarse, and the differences from c = 2^14 on, where the
step is 2^-14 and the pilot error is still below the noise of the terms.

The update made by sample n uses the signs of sample n - 8, which are 0 for
n < 8, and a step that depends on the count c of updates since reset or the
last clear.

.. code-block:: text

   (g, h)   = signs of the sample n - 8 for c(n) < 2^14,
              signs of the difference of sample n - 8 otherwise
   a(n + 1) = a(n) + g mu(c), saturated to -2^19 .. 2^19 - 1
   p(n + 1) = p(n) + h mu(c), saturated to -2^19 .. 2^19 - 1
   c(n + 1) = min(c(n) + 1, 2^20)
   mu(c)    = 2^-8 for c < 512, else 2^-(L - 1) with L the bit length of c

The step starts at 2^-8 and halves each time c doubles, down to 2^-20 from
c = 2^20 on, so the terms follow the running mean of the signs, which is
close to the fastest convergence that the sign rule allows. At 1 dB and 3 degrees of
imbalance the image rejection passes 40 dB within a few tens of symbols and
keeps improving until the step reaches 2^-20. The figures are in the run
record of the I/Q correction. A term moves only while a sign differs from
zero, and both signs average to zero only when the two axes have equal
power and no correlation, which is true of an OFDM signal only when the
imbalance is removed.

The settings act on the sample for which they are in force as listed in
the following table.

==================  ==================================================
Setting             Effect on sample n
==================  ==================================================
none                the update above
cfg_iq_freeze       a, p, c and the DC accumulators are held
cfg_iq_zero         A = P = 0 for the sample, so q' = q, and a, p and c
                    are cleared; the DC loop is not affected
both                as cfg_iq_zero, and the DC accumulators are held
==================  ==================================================

The signs are formed and kept in a table of eight entries whatever the
settings, so when cfg_iq_zero is released the first updates still use the
signs of the samples corrected with zero terms. IQ_GAIN b and IQ_PHASE b
show a >> 4 and p >> 4 (2^-16), and a term held at zero reads as zero once
a sample has passed.

The term widths follow from the image rejection. With residual errors e_a
and e_p the image rejection is 4 / (e_a^2 + e_p^2), so 40 dB needs an error
below 0.02. Coefficients in 2^-12 limit it to 75 dB or more, and the loop
dithers the coefficient between neighbouring values, so the truncation adds
no bias. With a fixed step mu the terms wander by a variance of about
pi mu / 4 each, which is 52 dB of image rejection at 2^-16 and 64 dB at
2^-20, so the terms are kept in 2^-20 and the registers show their upper
16 bits.

The two products need 12-bit by 16-bit multipliers. The DSP columns of
each side are taken by its two branches, and the free MULT18 are in the
middle columns inside the combiner's region, 50 to 70 columns from a front
end that sits by its ADC bank. Such a product needs a register each
way across the combiner's region, adds at least two cycles and leaves the
branch's placement region, on a clock that met 96 MHz with 0.1 % margin in
the routed design. The products are therefore built in LUTs as radix-4
Booth multipliers. The negations of i and q are formed once per sample, so
every partial product is a single LUT level, and the twelve partial
products and q are summed over three pipeline stages.

The AGC acts on the gain word. It compares the power sum of the guard
correlator at each symbol's peak (section 4.3.2) with a target 15 dB below
full scale and steps the code by one when the error exceeds 1.5 dB, at
most once per symbol and at the symbol boundary of section 4.2.4. Because
each descriptor carries the code in force, the estimator's rescale keeps the
branches on a common input-referred scale through every step.

4.2.6 Latency and resources
---------------------------

The front end has seven pipeline stages on the data path: DC loop and
phase, correction operands and table, partial products and cosine and
sine, two sums to q', NCO products, and sum with rounding. A sample leaves
seven cycles after it enters. The sign path runs alongside it for two more
cycles and reads its old samples from a 128-entry RAM. The resources of one
front end are listed in the following table, from the whole-branch run
rtl/branch/ooc.sh on seed 1 (with a CCU2C counted as two LUT4). The branch
met 128 MHz on seed 1 (128.47 MHz) and missed it on seed 2 (127.00 MHz),
both times on a path in the estimator. The front end placed alone reached
146.6 and 149.3 MHz on the same seeds.

==============  ==========  =================================================
Resource        Count       Use
==============  ==========  =================================================
LUT4            2,930       sine table, correction partial products and sums,
                            saturation, signs, term and DC adders, control
TRELLIS_FF      1,491       pipeline, terms, sign table and loop registers
MULT18X18D      4           complex product of the NCO
DP16KD          1           128 corrected samples for the differences
==============  ==========  =================================================

Before the I/Q correction the front end took 1,309 LUT4 and 706 flip-flops
in the same run, so the correction costs about 1,600 LUT4 and 790
flip-flops, of which the two Booth products and their sums take most.

The architecture's estimate for the whole front end, AGC included, is
1,800 LUTs and no RAM. Without the AGC the front end already exceeds it by
about 1,130 LUT4 and one DP16KD, mostly because the two correction products
are built in LUTs.

4.2.7 Verification
------------------

tests/tb/frontend/run.py drives the front end alone from channel streams
made by the model, with random bubbles (80 % of cycles carry a sample), and
compares every corrected sample, the terms used by every sample and the
final term and DC outputs with cofdm.frontend. It exits non-zero on any
mismatch, missing or unparsed dump or simulator error, and prints the image
rejection that the RTL's own terms give on the channel's imbalance. The
cases are listed in the following table.

=========  ==================================================================
Case       Stream
=========  ==================================================================
imbalance  clean, 1 dB and 3 degrees, DC 64 and -64 LSB, 40 symbols
controls   the same at +0.3 bin, with freeze, zero and both set and released
           at fixed samples, 12 symbols
noisy      25 dB, -0.7 dB and -2 degrees, DC -40 and 25 LSB, -1.3 bins,
           20 symbols
long       as imbalance, 600 symbols, outside CI (run.py --all)
=========  ==================================================================

run.py --bad-input flips one bit of one I code on the RTL side only, and
the run then fails at that sample. The front end also runs inside the
branch testbench of section 4.3.11 and the top-level scenarios, where
iq_imbalance puts the imbalance and DC offsets above on every branch.
