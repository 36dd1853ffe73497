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
in_disc         1      in   discontinuity flag of the sample, restarts the
                            DC and I/Q terms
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
   acc = 0 if the sample carries the discontinuity flag, else acc + y
   out = y saturated to -32768 .. 32767

The accumulator is updated with the unsaturated y, so saturation never
biases the DC estimate. A flagged sample is corrected with the estimate as
it stands, and the loop starts again from the next sample as after reset.
The capture flags the first sample after every capture reset and capture
loss (section 4.1.6), so no estimate taken from the ADC's test pattern or
from broken words survives a loss. While cfg_iq_freeze is set the
accumulator is held, at a flagged sample too, and y is still formed from
it. The DC estimate reported in DC_I b and DC_Q b is acc >> 13 saturated
to 16 bits, in 1/16 ADC LSB.

The corner lies well below the first active carrier only without a carrier
offset. The NCO offset o of section 4.3.5 (in bins) places the ADC's DC at
carrier -o after derotation, and a data carrier that lies within about a
bin of it moves the loop's estimate within each symbol. The wander and the
residual DC return on the FFT bins next to -o, where the pilots 8 bins
away do not see them, so the channel estimate does not follow them and the
carrier would be decided wrong at full confidence. No estimate taken from
sample means over a short run avoids this, so the estimator erases the
data carriers next to the ADC's DC instead (section 6.15).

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

4.2.4 Gain word and AGC
-----------------------

Each branch sets its external gain stage with a 6-bit code on gain_word,
strobed by gain_strobe. The stage is assumed to move 1 dB per code, higher
codes giving more gain, which is the figure that the estimator's rescale
(section 6.4) also assumes. In manual mode the code is the register GAIN b.
In automatic mode the AGC measures the level of the branch's samples and
moves the code so that the level sits at the target of AGC b. The code in
force is read as GAIN_CODE b, and the descriptor of every window (section
3.5) carries the code in force when the window started, so the estimator
rescales every symbol by its own code and the combiner stays true maximum
ratio through every step. The module is agc (rtl/frontend/agc.sv) and the
model is cofdm.agc.

The AGC sees every sample at the timing unit's decision stage (section
4.3.8) and takes every decision at a sample index, from the samples, the
timing unit's state and the settings in force at that sample, so a stall or
a bubble never changes a code. While the branch has a boundary (search and
track, and the wait for the first boundary) a code reaches the ADC inside a
guard interval. In the acquire state the AGC steps at once.

4.2.4.1 Ports
^^^^^^^^^^^^^

The ports of the AGC are listed in the following table. Every port is in
the clk_dp domain. The inputs from smp_valid to boundary come from the
timing unit.

==============  =====  ===  ================================================
Port            Width  Dir  Function
==============  =====  ===  ================================================
smp_valid       1      in   a sample at the timing unit's decision stage
smp_index       16     in   its sample index n
smp_power       15     in   its power q(n), unrounded (section 4.2.4.2)
restart         1      in   the timing unit applies a restart this cycle
restart_epoch   16     in   first sample of the new epoch
locked          1      in   search, track, or waiting for the first boundary,
                            formed in the branch from lock_code and
                            lock_waiting
guard64         1      in   guard length of the current epoch is 64
boundary_valid  1      in   the next boundary is known
boundary        16     in   the next boundary b(k)
cfg_gain        6      in   GAIN b
cfg_auto        1      in   AGC b bit 0
cfg_target      8      in   AGC b bits 15:8, T in 0.5 dB below full scale
gain_word       6      out  code in force (GAIN_CODE b), reset value 20 hex
gain_strobe     1      out  one cycle with every change of gain_word, and
                            in the first cycle after reset (two cycles at
                            the pins, a cycle behind the word)
level_valid     1      out  a scale reading (section 4.3.2.1)
level_index     16     out  last sample n of its block
level_octave    5      out  leading one m of its sum S
level_floor     1      out  S below 64
==============  =====  ===  ================================================

4.2.4.2 Level reading
^^^^^^^^^^^^^^^^^^^^^

The AGC reads the level of a block of 512 consecutive samples. For each
sample it takes q(n) = r_i^2 + r_q^2, where r is the 8-bit correlator
sample of section 4.3.2 at the branch's scale s, and sums it over the
block into S (24 bits). Full
scale is a signal whose I and Q each have an rms of 2,048 ADC codes, which
gives S = 2^24. The reading is the level below full scale in 1/16 dB,

.. code-block:: text

   m = position of the leading one of S
   j = the five bits of S below the leading one
   L = D[m] - F[j]
   D[m] = round(160 log10(2) (24 - m))
   F[j] = round(160 log10(2) log2(1 + (2 j + 1) / 64))

which is within 0.11 dB of 10 log10(2^24 / S). A sum with m below 6 (S below
64, 54.2 dB below full scale) is below the floor and has no reading, because
an axis of r then has an rms below 0.25 LSB and the reading falls away from
the level. The tables D and F are generated from the model by
rtl/frontend/agc_table.py into rtl/frontend/agc_table.svh.

The reading is in these units whenever the AGC acts on it, because s is 0
in automatic mode (section 4.3.2.1). In manual mode with s above 0, q(n)
is 4^s times the power of the unscaled sample, so the branch's level below
full scale is L + 96 s in 1/16 dB (6.02 dB per step). The AGC decides no
code in manual mode, no register shows L, and the scale rule uses only m
and the floor, which the AGC sends to the timing unit with the block's
last sample for every block that qualifies as a scale reading (level_valid,
one cycle, five cycles after the timing unit handed that sample over).

4.2.4.3 Step rule
^^^^^^^^^^^^^^^^^

With c the code in force during the block and T the target, the next code
is c - s, limited to codes 20 to 63, where s follows the rules below.

.. code-block:: text

   below the floor          s = -6
   e = 8 T - L
   -16 < e < 16             s = 0
   otherwise                s = (e + 8) >> 4

A positive error e means that the branch is stronger than the target, and
>> is an arithmetic shift. The dead band of 1 dB holds the code still on a
steady level, and a step moves the whole error rounded to whole codes. The
codes stop at 20. A code below 20 can only be set as a manual code, and the
estimator's tables cover it like any other (section 6.4).

4.2.4.4 Blocks and loading
^^^^^^^^^^^^^^^^^^^^^^^^^^

When and from which block a code is loaded depends on the lock state, as
listed in the following table. G is the guard length, L the symbol length
and n0 the epoch of section 4.3.3.

=============  =================================  ============================
State          Blocks                             Code loaded
=============  =================================  ============================
acquire        n0 to n0 + 511, then the first     automatic: at once after the
               512 samples of every search        block's last sample. Manual:
               period, from n0 + 1,023 + G        GAIN b at once
               every L samples
search, track  b(k) + G to b(k) + G + 511, in     for window k, when the timing
and waiting    symbol k                           unit handles sample b(k) - 34.
                                                  Automatic: the result of the
                                                  block of symbol k - 1, if it
                                                  was completed, else no change.
                                                  Manual: GAIN b
=============  =================================  ============================

An acquisition block is read only if the branch is still in the acquire
state at its last sample. That sample is at least 512 samples away from
every end of a search period, so the lock state there is the same in the
model and in the RTL. The mode and GAIN b are taken at the sample that
loads a code, and the target at the last sample of the block. A restart
abandons the block in progress and a result not yet loaded, and the
acquisition blocks start again from the new epoch. A code decided in the
acquire state is loaded within ten cycles of the timing unit's handling of
its block's last sample, even if a restart follows.

4.2.4.5 Timing of a step at the ADC
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A code loaded at sample b - 34 reaches the ADC samples through the delays
listed in the following table. The figures of the gain stage and the ADC
are assumed board figures.

======================================  ==============  =====================
Delay                                   Samples         Source
======================================  ==============  =====================
end of a word at the ADC pins to the    32 to 34        capture 14 in
timing unit's decision stage                            clean_64qam and up to
                                                        16 in its testbench
                                                        (section 4.1.10), 18
                                                        in front end and
                                                        correlator
capture FIFO fill about its start       -8 to +8        section 4.1.5
timing unit's decision stage to the     3 for the       agc input, gain word
pins                                    strobe, 2 for   and strobe registers
                                        the word
gain stage settling after the strobe,   4.8 (50 ns)     assumed
any step
ADC sampling instant to the end of its  16              assumed
word at the pins
======================================  ==============  =====================

The word goes to the pins straight from the AGC's register, and the strobe
one register later, stretched to two cycles, so the word is settled a
cycle before the strobe rises and holds for a cycle after it falls (section
12.3). When the strobe reaches the pins the ADC is finishing sample b + 1
to b + 3, so the first sample taken while the stage moves is b + 17 to
b + 19 and the first settled sample is b + 22 to b + 24. With the FIFO
wander the step covers samples b + 9 to b + 32. Window k - 1 ends at
b - E' - 1 and window k starts at b + G - E', with E' = max(E, 2) (Timing
section 4.3.4), which gives the margins in the following table, in
samples. E = 0 and 1 have the margins of E = 2.

=====  =====================  =====================  =====================
E'     Margin before the      Margin after the       Margin after the
       step                   step, G = 128          step, G = 64
=====  =====================  =====================  =====================
2      11                     93                     29
3      12                     92                     28
4      13                     91                     27
=====  =====================  =====================  =====================

The margin before the step is also the margin to the timing measurement of
symbol k - 1, whose peak at b - 1 sums samples up to b - 1 only. The load
sample is fixed at b - 34 for both guard lengths and every E. Loading at
the boundary itself would put the step at b + 43 to b + 66, into window k
for the 64-sample guard at E = 4.

4.2.4.6 Size of one step
^^^^^^^^^^^^^^^^^^^^^^^^

A step of any size lands as above, because the gain stage is assumed to
settle in 50 ns for any step. The symbol whose guard the step crosses still
passes the guard test of section 4.3.2 in nearly every case. At most 32 of
its 64 guard samples (0.50) are taken before the stage has settled, so
after a step up of any size A / P is at least 0.50 less the magnitude
error of 2.8 %. Only at the worst capture latency and FIFO wander together
can that fall below one half, and the symbol then counts as one bad symbol
of the lock rule, which alone never restarts the branch. A failed peak
part also excludes the symbol (section 4.3.2), so that one symbol is then
not combined, although its window has settled. The step reaches
neither the segment of the window part nor its copies, but a step up of
10 dB or more halves its reference energy for one symbol (section
4.3.12.3). With the 128-sample guard the settled share is at least 0.75. A step down only raises A. After a large step up the old guard
samples add almost nothing to C, so M falls by little over the first
samples after the true peak and that symbol's timing error can read up to 8
samples late. That moves the timing filter by at most half a sample, which
can slip the window once.

The scenario step_at_fifo_high runs that case at the top level with the
64-sample guard, E = 4 and a 30 dB fall of the input on two branches, so
that their codes step up by 30 to a carrier SNR of 12 dB. A sinusoidal ADC
phase wander of 33 ns holds the capture FIFO fill at 12 and 13 when the
step lands. The step landed inside its guard, no branch was restarted
between 300 and 1,900 us, the two steady branches were in every frame, and
every frame matched the model (``python3 tests/tb/top/run.py
step_at_fifo_high``, RTL of 832958d). A wander of 70 ns, inside the margin
of section 4.1.5, took the capture of every branch out once the ADC edges
had moved 37 to 44 ns early (step_at_fifo_top), so a fill above 13 was not
reached.

The size of a step is therefore set by the reading alone. A clipped signal
reads low, because the correlator sample saturates at 127 and the highest
reading is 0.07 dB below full scale, so a step down never overshoots, and a
level far above the target is taken in two or three steps. Down to the
floor a reading is within 1.5 dB of the level, so a step up may move the
whole error. Below the floor the level is unknown, and the code rises by 6
a reading, a search rather than a correction. One step therefore moves the
whole measured error rounded to whole codes, and a level step of 20 dB
settles within two symbols (section 4.2.4.8).

The estimator's records carry an exponent per code (section 6.4), so a
branch held at the target gives unsaturated records at every code from 20
to 63, and the useful range of the input level is that of the codes, 12 dB
above to 31 dB below the level of code 32.

4.2.4.7 Resources
^^^^^^^^^^^^^^^^^

The resources of one AGC are listed in the following table, from the
whole-branch run rtl/branch/ooc.sh agc8s1 1 (run record "Branch with the
AGC out of context at 128 MHz", with a CCU2C counted as two LUT4), which
missed 128 MHz by 0.2 % (127.76 MHz) on a path inside the estimator. Before
the I/Q correction was merged the branch met 128 MHz on seed 1 (133.71 MHz)
and missed on seed 2 (122.94 MHz) on the same estimator path. The AGC uses no multiplier, because q(n) is taken unrounded from
the correlator's two squares.

==============  ==========  =================================================
Resource        Count       Use
==============  ==========  =================================================
LUT4            516         block compares and counts, block sum, leading
                            one, tables, error and step arithmetic
TRELLIS_FF      407         input registers, block state, sum, reading
                            pipeline, gain word
MULT18X18D      0
DP16KD          0
==============  ==========  =================================================

With the I/Q correction the front end took 2,944 LUT4 in the same run, so
the front-end line holds 3,460 LUT4 against the 1,800 of the architecture.

4.2.4.8 Verification
^^^^^^^^^^^^^^^^^^^^

The top-level testbench closes the loop through the gain pins. For the
scenarios with "analogue": true the stimulus writes the samples before the
ADC quantiser, and the ADC driver scales each sample by the gain on its
branch's pins, after the strobe, the settling ramp and the pipeline of
section 4.2.4.5, adds the DC offset and quantises it to 12 bits. The frame
checker runs the model on the captured samples, so every frame and every
code on the pins (gain<b>.txt against the model's codes) is checked bit for
bit. The driver also knows each symbol's first guard sample at its ADC from
the stimulus, and fails the run when a step issued while the branch was
locked reaches a sample outside b - E' + 1 to b + G - E' - 2 of every
symbol.

The AGC scenarios are listed in the following table, with their guard
length G, their E and their results from ``tests/tb/top/run.py --ci``
(with the I/Q correction in the front end and the assumed ADC clock path
of section 12.3) at commit 48fab1f. Every frame
matched the model, every code on the pins matched the model's, and no step
landed outside a guard. Symbol times are counted from the first stimulus
sample, and the other branches kept their codes and stayed in every frame.

=============  ===  ==  ======  ======================  ========================
Scenario       G    E   Frames  Event                   Codes of the branch
=============  ===  ==  ======  ======================  ========================
agc_step_up    128  4   22      branch 1 up 20 dB at    47, then 34 and 27 at
                                symbol 9.5              symbols 10 and 11
agc_step_down  64   4   22      branch 2 down 20 dB at  29, then 48 at symbol
                                symbol 9.7              11
agc_startup    128  4   14      automatic from the      59 on branch 0 at
                                start, branches 25, 22  symbol 0.3, then 57, 54,
                                dB below and 5 dB       27 and 29 from symbol
                                above the target        1.3
agc_fade       128  0   22      branch 3 down 30 dB     29, then 33, 55, 51, 37
                                and back                and 29 at symbols 10 to
                                                        15
agc_switch     128  2   22      branch 0 to automatic   32, then 37 at symbol
                                and back to manual      10.0 and 32 at 14.0
=============  ===  ==  ======  ======================  ========================

A level step thus settles within two symbols, one when the step falls
before a block and two when it falls inside one, and the start-up settled
within 1.3 symbols (within 2.4 at commit 216d6cb, whose ADC timing put a
last step of one code into tracking). The symbol whose window the level
step itself crosses is corrupted on that branch, which is the channel's
doing and not the AGC's (a hard-decision error ratio of 6.0 % in the
combined frame of agc_step_down). The readings of the steady branches
in agc_step_down had a standard deviation of 0.21 to 0.24 dB and stayed
within a span of 1.0 dB, inside the dead band.

4.2.5 I/Q correction
--------------------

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
last clear. A sample that carries the discontinuity flag is corrected with
the terms as they stand and then clears a, p and c in place of its update,
as the DC loop does (section 4.2.2).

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
none                the update above, or the clear of a flagged sample
cfg_iq_freeze       a, p, c and the DC accumulators are held, also at a
                    flagged sample
cfg_iq_zero         A = P = 0 for the sample, so q' = q, and a, p and c
                    are cleared; the DC loop is not affected
both                as cfg_iq_zero, and the DC accumulators are held
==================  ==================================================

The signs are formed and kept in a table of eight entries whatever the
settings, so when cfg_iq_zero is released the first updates still use the
signs of the samples corrected with zero terms. In the same way the eight
updates after a flagged sample use the signs of that sample and the seven
before it, which can move each term by at most 2^-5 while the step is still
2^-8. IQ_GAIN b and IQ_PHASE b show a >> 4 and p >> 4 (2^-16), and a term
held at zero reads as zero once a sample has passed.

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
are built in LUTs, and the AGC adds the 516 LUT4 of section 4.2.4.7.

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
