..
   ===========================================================================
   timing.rst : guard correlation, symbol timing, carrier loop and lock
   ===========================================================================

4.3 Symbol timing and lock
==========================

The timing unit of each branch finds the symbol boundary from the
correlation between the guard interval and the end of the symbol body,
places the FFT window E samples early in the guard, tracks the sample-clock
offset by slipping the window one sample at a time and steers the front
end's NCO from the correlation phase. An integer carrier search by the
channel estimator (section 6) resolves whole-bin offsets before the branch
tracks. The unit passes exactly 1,024 consecutive corrected samples per
window to the FFT and pushes one descriptor per window (section 3.5). The
module is timing (rtl/timing/timing.sv, with guard_correlator.sv and
guard_angle.sv), the model is cofdm.timing, and the branch wrapper
(rtl/branch/branch.sv, model cofdm.branch) joins it to the front end, the
FFT and the estimator.

Every decision is taken at a sample index, never at a clock cycle, so
bubbles and stalls leave the results unchanged. G is the guard length (128
or 64), L = 1,024 + G is the symbol length and b(k) is the index of the
first guard sample of symbol k as the unit predicts it. Symbol k ends at
b(k+1) - 1, and window k starts at w(k) = b(k) + G - E'(k), with
E' = max(E, 2) (section 4.3.4).

4.3.1 Ports
-----------

The ports of the timing unit are listed in the following table. Every port
is in the clk_dp domain. The fe ports come from the front end (section 4.2).

===================  =====  ===  ==============================================
Port                 Width  Dir  Function
===================  =====  ===  ==============================================
fe_valid             1      in   one corrected sample this cycle
fe_disc              1      in   discontinuity flag of the sample
fe_i, fe_q           16     in   corrected sample
fe_time              24     in   timestamp of the sample
fe_index             16     in   sample index
fe_next_index        16     in   front end's next index, for the deadline check
capture_loss         1      in   any capture loss condition
cfg_guard64          1      in   guard of 64 samples when 1, 128 when 0
cfg_early            3      in   early window E, values above 4 are taken as 4
cfg_enable           1      in   branch enable
gain_code            6      in   gain code in force, from the AGC (4.2.4)
cfg_auto             1      in   automatic gain (AGC b bit 0)
level_valid          1      in   scale reading of the AGC (4.3.2.1)
level_index          16     in   last sample n of the block read
level_octave         5      in   leading one m of its sum S
level_floor          1      in   S below 64
freq_load            1      out  NCO request strobe
freq_next            24     out  requested NCO word
freq_at              16     out  sample index from which the word applies
win_valid            1      out  window sample to the FFT
win_first            1      out  first sample of a window
win_i, win_q         16     out  window sample
desc_push            1      out  descriptor strobe, with the first window sample
desc_time            24     out  timestamp of the window's first sample
desc_gain            6      out  gain code in force during the window
desc_sequence        8      out  branch symbol counter
desc_track           1      out  the branch was tracking when the window started
desc_search          1      out  the estimator runs the integer search on it
loss_clear           1      out  clear the descriptor of the window in progress
loss_clear_sequence  8      out  its symbol counter
loss_abort           1      out  abort the symbol being sent
loss_abort_sequence  8      out  its symbol counter
result_valid         1      in   estimator result (sym_done)
result_sequence      8      in   symbol counter of the result
result_pilot_pass    1      in   pilot quality test passed (section 6.13)
result_shift_valid   1      in   integer search decision present
result_shift         3      in   bins to add to the NCO, -2 to 2
guard_valid          1      out  guard test of a symbol decided
guard_sequence       8      out  symbol counter of that symbol's window
guard_pass           1      out  the symbol passed both parts of the guard test
smp_valid            1      out  a sample at the decision stage, to the AGC
smp_index            16     out  its sample index n
smp_power            15     out  its unrounded power r_i^2 + r_q^2, at scale s
restart_pulse        1      out  restart applied this cycle
restart_at           16     out  epoch of that restart
lock_code            2      out  lock state register (0 acquire, 1 search,
                                 2 track)
lock_waiting         1      out  acquisition done, waiting for b(1)
guard_short          1      out  guard length of the epoch is 64
upcoming_valid       1      out  the next boundary is known
upcoming_boundary    16     out  the next boundary b(k)
lock_state           2      out  0 acquire, 1 search, 2 track
loss_event           1      out  pulse when the branch leaves track
restart_event        1      out  pulse when a restart leaves search, track or
                                 an acquisition that has found its peak
slip_event           1      out  pulse when a slip of one sample is applied
===================  =====  ===  ==============================================

4.3.2 Guard correlator
----------------------

The correlator works on 8-bit samples r = round(fe x 2^s / 256), formed
as (fe x 2^s + 128) >> 8 and saturated to -127 .. 127 so that every
product of two of them fits 15 bits. The RTL decides the saturation on fe
itself, against plus or minus 32,640 / 2^s, beside the rounding adder, to
keep the scale off the adder's carry path. For every fe and every s of 0
to 4 (327,680 pairs) this gives the r of the formula
(tests/tb/branch/reduce_check.sv). The correlator scale s (0 to 4) is
set per branch by the rule of section 4.3.2.1, and it is 0 for every
branch near the nominal level and for every branch under the AGC. At the
nominal level of 12 dB below full scale an axis of r has an rms of 32 LSB
at s = 0, which gives a quantisation SNR of 10 log10(12 x 32^2) = 40.9 dB,
far above what the timing and frequency estimates need. The four 8-bit
cross products are built from LUTs, and only the two squares use
MULT18X18D.

For every sample, with d the sample 1,024 earlier, the products below are
formed, rounded by (v + 8) >> 4 and stored for G samples. The sums run over
the last G samples and hold the exact integer sum of their rounded products,
so they never drift.

=========  ====================================  ==============  =========
Quantity   Definition                            Stored product  Sum width
=========  ====================================  ==============  =========
C          sum of r(n) conj(d(n))                2 x 12 bits     2 x 19
P          sum of abs(r(n))^2                    11 bits         18
A          max + min/4 + min/8 of abs(C) parts                   20
M          A - P/2 - P/4                                         21
=========  ====================================  ==============  =========

A lies within -2.8 % and +6.2 % of abs(C). M is the timing metric, the
guard correlation less three quarters of the power, and its peak marks the
last sample of a symbol. The guard test of a symbol has two parts. The
peak part passes when A > P/2 at the symbol's peak, which is a normalised
correlation above one half. The window part (section 4.3.12) passes when
the last guard samples before the expected boundary still match their
copies at the end of the body. A symbol that fails either part is not
combined, and a failed peak part also counts toward the lock rule (section
4.3.7). Every shift is an
arithmetic shift towards minus infinity. The correlator starts a new epoch
at each restart (section 4.3.7). Within an epoch, d is taken as 0 for the
first 1,024 samples and the stored products as 0 for the first G, so the
sums never mix samples from before a discontinuity.

4.3.2.1 Correlator scale
^^^^^^^^^^^^^^^^^^^^^^^^

A branch that the host holds at a low manual gain code delivers samples
far below the nominal level. Beside three branches that the AGC holds at
code 63, a branch at manual code c has its ADC 63 - c dB below them, and
at s = 0 an axis of r falls to about 1 LSB at code 33 and 0.23 LSB at code
20, where most samples and stored products round to 0. Each step of s
raises r by 6.02 dB. One ADC LSB is 16 LSB of fe (section 4.2), so at
s = 4 the LSB of r is one ADC LSB, and a larger shift would resolve
nothing but the ADC's own rounding.

The scale holds for a whole epoch. It changes only with a restart of
section 4.3.7 and applies to every sample of the epoch that the restart
starts, so the sums, the delay line and the window part never mix two
scales. After reset s = 0. At a restart at sample n, s takes the value
below, with the mode in force at n.

=====================================  ===================================
Restart                                s from the new epoch on
=====================================  ===================================
any, in automatic mode                 0
the scale restart of a scale reading   s' of that reading
any other, in manual mode              unchanged
=====================================  ===================================

The scale reading is a level reading of the AGC (section 4.2.4.2) of an
acquisition block (section 4.2.4.4), that is the first block of an epoch
(n0 to n0 + 511) or the block of a search period, taken while the branch
is in the acquire state at the block's last sample n and in manual mode
at n. With S the block's sum of q of the scaled samples and m
the position of its leading one (m is at most 23, because S is at most
512 x 2 x 127^2), the new scale s' is given by the following table. The
shift >> is arithmetic.

=========================  ==============================================
Sum of the block           s'
=========================  ==============================================
S below 64 (the floor)     4
m = 6 to 16                s + ((19 - m) >> 1), at most 4
m = 17 to 20               s
m = 21                     s - 1, at least 0
m = 22 or 23               0
=========================  ==============================================

When s' differs from s, the unit restarts at sample n + 16 (the scale
restart), and the new epoch, from n + 48, works at s'. A reading whose
block belongs to an earlier epoch is ignored, because any restart at or
after n abandons it. The first block of an epoch is read too, so that a
branch whose manual code is in force from reset is rescaled at sample 527
and tracks from the same symbol as the branches beside it. After reset
that block ends at sample 511, before the host's writes to AGC b reach the
branches (at samples 519 to 1,159 in agc_startup), so every branch, in
manual mode by AGC b's reset value, is read there. A branch more than
about 9 dB below the nominal level at reset is rescaled at sample 527
unless its change to automatic mode has come into force by then, and a
later change to automatic mode restarts it again at s = 0 (the table
above and section 4.3.7). That restart costs the branch the samples from
its epoch to the change, which the AGC would have spent at the wrong gain.
A scale restart is dropped when automatic mode is in force at any sample
from n + 1 to n + 16, even if manual mode returns before n + 16, because s
is 0 in automatic mode and the restart would only cost the branch its
epoch. This happens when the change to automatic mode comes into force
between the block's last sample n and n + 16 (agc_startup, where the write
reaches the branches at sample 519). A change to automatic mode while s is above 0
restarts the branch at once, which abandons the reading as well.

A scale restart comes only before a peak is found, so it never pulses
restart_event and is not counted in RESTARTS b. A restart from a change to
automatic mode is counted like any other, that is only when it comes after
a peak.

For a steady input a scale change puts m at 18 or 19, which is r at 16 to
32 LSB rms per axis, 0 to 6 dB below the nominal level. That lies one
octave (3 dB) inside the band m = 17 to 20 that keeps s, against a
standard deviation of about 0.2 dB for the reading of 512 samples, so a
steady input is rescaled once and never moved back. A sum at 2^22 or more
means that the scaled samples clip, so s goes to 0 at once, and a second
scale restart may then raise it again. From a branch whose input starts
after reset without a signal (S below the floor, s = 4), the signal's
arrival at the nominal level therefore costs one scale restart. The band
that keeps s at 0 reaches down to S = 2^17, 9 dB below the nominal level
(agc_switch holds branch 0 at 8 dB below it in manual mode at s = 0).

Under the AGC a branch sits at its target, where m is 19 or 20 and s = 0
would be kept anyway. In automatic mode s is 0 by the table above, so the
AGC decides every code from unscaled samples, and the correlator, the AGC
and every result of a branch in automatic mode are those of a design
without the scale, bit for bit. A change to automatic mode while s is not
0 restarts the branch (section 4.3.7), which then continues at s = 0.

Every decision of the correlator is a ratio or a sign of quantities that
all scale by 4^s together, so none depends on the absolute scale. These
are A > P/2 and M = A - 3P/4 with its peak (acquisition, timing error and
peak part), the compares of U against Q in the window part (section
4.3.12) and the angle of C, from which the carrier loop of section 4.3.5
takes its estimate. Only the rounding of r and of the stored products and
the saturation of r depend on the level, and s moves the level to where
both are small. r keeps its range at every s, so the sum widths of the
table above hold.

The scale does not follow the level within an epoch. If the input of a
branch in search or track rises by more than about 12 dB above the band
that its scale was chosen for (for example when the host raises GAIN b),
its samples clip until the next restart, where the scale reading chooses
again. A tracking branch with clipped samples was not run.

The quantisation SNR of the samples at the lowest manual code is derived
as follows. At the scenarios' level each ADC axis has an rms of 512 codes,
so at manual code c beside code 63 branch 0 has sigma = 512 x 10^(-(63 -
c) / 20) codes per axis, 3.62 codes at code 20. Its reading at s = 0
(S of about 53) is below the floor, so s = 4 and r = round(fe / 16). The
rounding of the ADC and that of r each add 1/12 LSB^2 per axis, which
gives 10 log10(sigma^2 / (2 / 12)) = 19.0 dB. Code 35, the lowest code
that was combined in every symbol at s = 0, has sigma = 1.28 LSB of r and
10 log10(12 x 1.28^2) = 13.0 dB. Manual codes 20 to 35 beside code 63 are
run by scripts/record_scale.py (section 6.4), and codes below 20, which
can be set only by hand, were not run.

When only the block of a search period was read (RTL of ecb62bc), branch
0 at a manual code from reset was rescaled at sample 1,678, started
tracking one symbol after the branches under the AGC, and every manual
row of scripts/record_scale.py missed the first combined symbol. With the
first block read, the scale restart comes at sample 527 (section 6.4
gives the rows).

4.3.3 Acquisition
-----------------

After a restart at sample n the epoch starts at n0 = n + 32, and after reset
at n0 = 0. The first sums over complete data end at n0 + 1,023 + G. From
there the unit searches periods of L samples for the first sample with the
largest M. If A > P/2 at that peak p, the search ends, otherwise the next
period follows at once. The first boundary is b(1) = p + 1 + L, or p + 1 + 2L
when that is less than e + 129, where e is the last sample of the period.
The margin leaves time for the angle and the NCO request. The fractional
frequency of section 4.3.5 is set from the correlation at p and applies
from b(1), where the branch enters the search state.

The peak of one period can lie several samples away from the symbol's
last sample, because noise and the data move the first maximum along the
slopes of M. On a flat channel M falls by about one sample's power per
sample on either side. On the reference two-path channel it falls by
about half of that over the 16 samples of the echo after the last sample,
so there the peak lands late far more often than early. The distance of p from the nearest symbol end, rounded to whole
samples, is given in the following table as the share of runs at least so
late or so early. Each row holds 1,600 runs (1,200 below 12 dB) over the
SNRs of its band (clean, 30, 20 and 12 dB, or 8, 5 and 3 dB, QPSK below
12 dB), each from power-up after a random lead of zero codes or from a
reset into a running stream, with a random carrier offset within 0.2 bin
and ADC phase (``python3 scripts/acquisition_peak_study.py --runs 200``,
commit 6d9ba9e).

=====  ========  ============  ======  ======  ======  ======  =======  =======  =======
Guard  Channel   SNR           Median  Late 2  Late 4  Late 8  Late 16  Early 4  Early 8
=====  ========  ============  ======  ======  ======  ======  =======  =======  =======
128    flat      12 dB and up  0       9.1 %   1.9 %   0.4 %   0.0 %    2.8 %    0.6 %
128    flat      3 to 8 dB     0       25.5 %  13.1 %  6.0 %   1.8 %    7.6 %    2.8 %
128    two-path  12 dB and up  0       27.5 %  14.3 %  5.0 %   0.6 %    1.8 %    0.3 %
128    two-path  3 to 8 dB     +1      45.4 %  30.2 %  17.6 %  6.3 %    7.7 %    3.2 %
64     flat      12 dB and up  0       7.2 %   1.7 %   0.1 %   0.1 %    1.1 %    0.0 %
64     flat      3 to 8 dB     0       22.6 %  9.6 %   2.7 %   0.4 %    5.8 %    1.2 %
64     two-path  12 dB and up  0       27.3 %  12.9 %  2.1 %   0.1 %    0.4 %    0.0 %
64     two-path  3 to 8 dB     +1      40.6 %  26.6 %  12.3 %  2.2 %    5.1 %    1.3 %
=====  ========  ============  ======  ======  ======  ======  =======  =======  =======

On the two-path channel at 12 dB and above one acquisition in seven lands
4 samples late or more, which puts the windows of E = 0 to 3 past their
body, and one in twenty lands 8 or more. An early offset of the first
boundary large enough for that tail at E = 0 would put the early tail at
E = 4 beyond the 20 samples that the pilot test of section 6.13 passes.

The search state therefore pulls the boundary in before the branch
tracks, when two successive symbols agree that it lies late. The
measurement of symbol k (section 4.3.4) gives the early distance
a(k) = delta when its peak lies delta samples before the predicted one
(delta < 0) and M >= 0 there, and a(k) = 0 otherwise. The measurements of
symbols 1 to 3, taken at b(2) + 7, b(3) + 7 and b(4) + 7, set b(3), b(4)
and b(5). When a(k) and a(k-1) are both -2 or less, the next boundary is
b(k+2) = b(k+1) + L + max(a(k), a(k-1)), the nearer of the two peaks, and
otherwise b(k+1) + L. Symbol 0, measured at b(1) + 7, moves nothing and
gives a(0). a(k-1) is taken as measured, also when it has moved b(k+1).

The data move the peak of a single symbol by a few samples either way,
and by the same amount on every branch, because every branch receives the
same symbols. With the predicted boundary within half a sample of the
symbol's last sample, a measured strong peak lies early by 1 sample or
more in 22 %, by 2 or more in 11 % and by 4 or more in 2.3 % of the
symbols on a flat channel at 12 dB and above (table below). A late
boundary moves the peak of every symbol early by its own lateness, so
successive symbols agree on it, and the nearer of the two peaks leaves out
the larger scatter. A distance of one sample is not taken, because two
successive symbols of a boundary in place read it about once in twenty
(0.22 squared), and a boundary one sample late puts no window past its
body, because section 4.3.4 places every window at least 2 samples before
the predicted body.
A peak after the predicted one moves nothing, because it is more often
the late slope than a real offset, and a window that starts early stays
inside the guard and is walked back by the timing loop. The gate M >= 0
is the strong-peak condition of the lock count (section 4.3.12). It keeps
the move off most peaks at 5 dB and below, where a healthy symbol's A / P
averages 0.71 (section 4.3.12.1) and the peak position is too noisy to
move a branch by several samples. b(2) is never moved, because the
integer search correlates the windows at b(1) and b(2). Each move is at
most the 8 samples of the measurement span and needs two successive peaks
that agree. On a multipath channel the data of successive symbols can
move the peak by several samples in turn, so the pull-in alone can leave
a boundary 9 to 15 samples late until the branch tracks (on the reference
two-path channel at 36 dB, peaks of +7, -7 and +7 samples for a boundary
9 samples late). The window part therefore moves the boundary too. When
the window of symbol k lies past its body (the tail compare of section
4.3.12), b(k+2) moves 4 samples in, or by the pull-in where that is
larger. The move of 4 is held back when the measurement of symbol k - 1
moved b(k+1) by a move or a pull-in, because window k then still lies
where that move corrected, and the pull-in is not held back. From about
13 samples late (14 with the 64-sample guard) the windows of the search
can lie so far past their body that their window parts count toward the
lock rule (section 4.3.12), and the branch can restart at b(6) and acquire
again. At E = 4, 256-QAM and 36 dB on the reference two-path channel, half
of the branches restart by b(12) from about 19 samples late, nine in ten
from about 24 (31 with the 64-sample guard) and every one of 40 runs from
36 (34). On a clean stream the same figures are 18, 22 (28) and 31 (29)
(``python3 scripts/restart_lateness_study.py --runs 40``, model of
7fc33ef). Up to about 48 samples late (26 to 28 with the 64-sample guard)
the bad count restarts most branches, many of them at b(6). From about 56
(clean) or 64 (two-path) samples late, and 32 or 36 with the 64-sample
guard, M at the edge of the measurement span is mostly below 0, so
neither the pull-in nor the lock count acts, the windows are left out, and
the branch restarts on the pilot count some symbols later (same script,
20 runs per lateness, model of 4ae20ab) or is walked back by the timing
loop (model test test_pull_in.py). A move is not a slip. It does not pulse slip_event, SLIPS b does not count it, and the
filter e takes every measurement as before.

The first tracked window is placed as given in the following table, as
the share of runs whose window starts at least so many samples later or
earlier than E places it, and the scatter of the measured peaks as the
share of measured strong peaks so early or so late. The rows at 12 dB and
above hold 400 runs each from power-up after a random lead of zero codes,
over clean, 30, 20 and 12 dB, and the row at 100 ppm holds 100 runs at
30 dB, all with the 128-sample guard, a random carrier offset within 0.2
bin and ADC phase, and every estimator result passing (``python3
scripts/acquisition_peak_study.py --track --runs 100``, commit d5af99e).
The rows marked single come from the same script run on the model of
00bd8e0, where one symbol's early peak moved the boundary (commit
c9e3312), and the row marked move on the model of 2cf8f97, which adds the
move after a window past its body (section 4.3.12). Its flat rows equal
those of d5af99e.

========  ==============  ======  ======  ======  ======  =======  =======  =======  =======  =======  ======
Channel   SNR             Rule    Window  Window  Window  Window   Window   Peak     Peak     Peak     Peak
                                  late 1  late 2  late 4  early 2  early 4  early 1  early 2  early 4  late 2
========  ==============  ======  ======  ======  ======  =======  =======  =======  =======  =======  ======
flat      12 dB and up    two     17.0 %  0.8 %   0.0 %   11.8 %   2.0 %    22.2 %   11.4 %   2.3 %    9.9 %
flat      12 dB and up    single  2.0 %   0.2 %   0.0 %   37.2 %   7.8 %    23.3 %   12.1 %   2.0 %    9.7 %
two-path  12 dB and up    two     34.0 %  10.5 %  1.5 %   8.8 %    2.5 %    17.3 %   8.9 %    2.6 %    27.8 %
two-path  12 dB and up    single  8.8 %   1.5 %   0.0 %   30.2 %   7.0 %    16.3 %   8.2 %    2.3 %    29.7 %
two-path  12 dB and up    move    33.8 %  9.8 %   1.2 %   8.5 %    2.5 %    17.1 %   8.8 %    2.6 %    27.8 %
flat      30 dB, 100 ppm  two     53.0 %  4.0 %   0.0 %   11.0 %   3.0 %    24.2 %   14.2 %   2.4 %    9.0 %
flat      30 dB, 100 ppm  single  10.0 %  0.0 %   0.0 %   27.0 %   6.0 %    22.2 %   12.6 %   1.7 %    11.3 %
========  ==============  ======  ======  ======  ======  =======  =======  =======  =======  =======  ======

With two symbols the first tracked window starts 4 samples or more early
in 2 to 3 % of runs, against 6 to 8 % with one, so an early jump of the
symbol phase finds it near the place that E gives it (section 4.3.12.2).
In exchange a boundary 1 to 3 samples late is more often left to the
tracking loop, and on the two-path channel the first tracked window
starts 2 samples or more late in 10.5 % of runs against 1.5 %, which
puts it at its body at E = 2 and below (section 4.3.4) and past it from
3 samples late. At 100 ppm the window lags the
drift by half a sample or more in about half of the runs, which the
timing loop takes up.

jump_p128_seed181, whose acquisition after the jump puts the peak of
branch 0 seven samples after the symbol end at 30 dB, and tone_jump_p128
place none of the 28 combined branch symbols after the jump off its
symbol. In two_path_e0_seed249 acquisition placed branch 1 eleven samples
late, its symbols 0 and 1 both read -8 and symbol 2 read -4, and b(5) came
back to within a sample of its symbol. In early_change_search, where
acquisition placed every branch exactly and symbol 1 read -2 after
symbol 0 read -1, nothing moves, and in tone_jump_m16 symbol 1 read -4 on
every branch after 0 on symbol 0 and moves nothing either. Every frame of
these runs matches the model (``python3 tests/tb/top/run.py NAME``,
commit a0ae2ac).

4.3.4 Window and tracking
-------------------------

At each boundary b(k), E(k) is taken from cfg_early and window k is placed
at w(k) = b(k) + G - E'(k), with E' = max(E, 2). E = 0 and E = 1 therefore
place the window as E = 2 does, and CONTROL reads back the value written.
On a multipath channel the tracked boundary of a branch lies up to about
1.5 samples late (below), so a window placed 0 or 1 sample before the
predicted body would start past its body in a large share of the symbols
and be left out by the tail compare of section 4.3.12. A window is never
cut short, and no window starts at a boundary scheduled after a restart.

Symbol k is measured over the 17 samples from b(k+1) - 9 to b(k+1) + 7.
The first sample with the largest M gives the timing error
delta = argmax - (b(k+1) - 1), which drives a filter e with 4 fraction bits
as e = e + ((16 min(delta, 3) - e) >> 4). A late error of 4 or more is
taken as 3, because on the reference two-path channel M falls after the
symbol's last sample at about half the rate at which it rises before it
(section 4.3.3), and the data of a single symbol often put the first
largest M several samples down that slope. Early errors are taken whole,
and the pull-in and the moves use the whole error. In the track state e above 8 (half a
sample) slips the window one sample late and subtracts 16, and e below -8
slips it one sample early and adds 16. The next boundary is then
b(k+2) = b(k+1) + L + slip, so the window follows the sample clock with no
sample delay line. When window k lies past its body (section 4.3.12),
b(k+2) moves 4 samples in, in place of the slip, unless the measurement
of symbol k - 1 moved b(k+1) by a move or a pull-in, and e is updated as
if the slip were made. A window up to 4 samples past its body is then
back in the guard from window k + 2, and one 5 to 9 samples past is seen
again and moved once more. The filter gain of 1/16 costs a lag of 16
times the drift per symbol (0.74 samples at 40 ppm).

On the reference two-path channel at 30 dB the tracked windows start on
average within 0.15 sample of the place that E' gives, 76 to 85 % of them
within a sample of it and none more than 2.7 samples later. So 0.05 % of
them at E = 2 and 0.3 % at E = 0 start past their body, by 0.7 sample at
most. The following table gives the runs of scripts/steady_two_path_study.py
(80 seeds, four branches at equal levels under the AGC, 64-QAM, CONTROL
written 8 us after power-up, carrier offsets within 0.2 bin, ADC delays of
0 to 10 samples), judged for 120 us from the first frame that combines
every branch, on the model of 957b338 and on that of 4ae20ab, which placed
the window at E itself and took the whole late error. A run fails on an
empty frame, a frame without every branch or a wrong sign.

=======  ====  ====================  ===========  =====================  ===========
CONTROL  Runs  Runs failed, 4ae20ab  Runs failed  Windows past their     Windows
                                                   body, 4ae20ab          past their
                                                                          body
=======  ====  ====================  ===========  =====================  ===========
0F06     14    8                     0            216 of 616             0 of 616
0F02     19    7                     0            174 of 760             4 of 760
0F22     47    0                     0            9 of 1,880             1 of 1,880
=======  ====  ====================  ===========  =====================  ===========

The filter takes every measured symbol, also one that fails the guard test,
so a tracking branch that has lost its signal keeps slipping until one of
the counts of section 4.3.7 restarts it. With no signal at all the
metric is equal over the span, the first sample wins, delta is -8 and the
window slips one sample early every second symbol. SLIPS b counts these
slips like any other. Every top-level scenario ends with idle codes after
the camera stream, so each branch that is still tracking there counts them.
In clean_64qam (commit 908fddb) every branch tracked five windows of idle
codes and slipped early in the third and fifth, so SLIPS b reads 2 on a
clean channel.

4.3.5 Carrier frequency
-----------------------

The NCO word is I x 2^14 + F, where I is the integer shift from the search
(section 4.3.6) and F is the fractional part. A 16-step CORDIC in vectoring
mode gives the angle of C at the measured peak in 1/65,536 of a turn. Over
1,024 samples a full turn is one bin, so theta = angle >> 2 is the residual
offset in NCO word units, and the loop covers plus or minus 0.5 bin
(46.9 kHz). At acquisition F = theta. While the branch has a boundary, the
measurement of symbol k, taken with F(k) in force, sets the word from
b(k+2) on as F(k+2) = F(k+1) + (D >> 2), where D is the loop error
F(k) + theta - F(k+1) wrapped into -8,192 .. 8,191 (its low 14 bits taken
as a signed number). The loop gain is 1/4, and the estimate F(k) + theta
keeps the loop correct although F(k+1) was already set before the
measurement.

A measurement whose peak part failed (A not above P/2, section 4.3.2)
holds the word, F(k+2) = F(k+1), and the unchanged word is requested
again. The angle of a correlation that holds no signal is noise, so a
fade or a silence of the camera leaves F where it was. In search and track
the loop therefore moves F only on symbols whose guard correlation is
above one half of its power.

The wrap is needed because theta is known only modulo one bin. Near half a
bin the angle of C falls on either side of half a turn, so successive
estimates of one offset can differ by a whole bin (16,384). Without the
wrap the loop averaged the two aliases. At +0.5 bin the first update moved
F from -0.498 to -0.249 bin, the branch entered track 0.1 bin off and lost
lock twice in 20 symbols at 20 dB SNR (model test
test_half_bin_offset_keeps_lock at commit 32fbdbb). With the wrap such a
pair gives a small D, and F can leave plus or minus half a bin. F is 24
bits wide and the word I x 2^14 + F is formed with the same 24-bit wrap as
the NCO phase, so F carries into the integer part of the word. The
acquisition estimate itself may take either alias of a half-bin offset, and
the integer search of section 4.3.6 then finds the shift that completes it.

4.3.6 Integer search and estimator results
------------------------------------------

The windows at b(1) and b(2) carry search = 1, and the estimator correlates
the pilots of the second with those of the first over shifts of -2 to +2
bins (section 6). Every window returns one result (sym_done with
pilot_pass, shift_valid and shift) within 16 cycles of its last FFT output,
which comes at most 40 cycles after the last sample of the next window. The
branch wrapper tags each result with the symbol counter of its descriptor.
The timing unit reads the result of window k at sample b(k+2) + 96 and acts
on it at b(k+3). If the second search window returned shift_valid, I takes
the shift and the branch enters track at b(5), so the window at b(5) is the
first with track = 1. Otherwise the branch restarts.

4.3.7 Lock states and loss
--------------------------

The lock states are listed in the following table.

========  =====  ==========================================  ================
State     Code   Windows                                     Left by
========  =====  ==========================================  ================
acquire   0      none (the first boundary is awaited here)   peak found
search    1      search = 1 on the first two, track = 0      shift, or restart
track     2      track = 1                                   restart
========  =====  ==========================================  ================

At b(k+3) symbol k is judged by two counts, each of which restarts the
branch when it reaches 3. The bad count takes the guard test. Symbol k is
bad when it failed the peak part, or when its window part counted toward
the lock rule (32 U >= 3 Q with M >= 0 at its peak, section 4.3.12). The
pilot count takes the estimator's pilot quality test, 2 Re(C) > P over the
pilot pairs (section 6.13), the same test that leaves a symbol out of the
combiner. Symbol k fails it when its window had track = 1 and its
pilot_pass was 0 or missing. The counts are listed in the
following table.

===========  ==========================  ==========================  =====
Count        Steps by one on symbol k    Returns to 0 on symbol k    Limit
===========  ==========================  ==========================  =====
bad          peak part failed, or        every other symbol          3
             window part counted
pilot        track = 1 and pilot_pass 0  every other symbol, also    3
             or missing                  one with track = 0
===========  ==========================  ==========================  =====

A symbol that fails only the window part steps neither count, because at
low SNR the window part fails most healthy symbols (section 4.3.12.4). The
two counts are kept apart, so that a mix of peak-part and pilot failures
does not add to the restart chance of a healthy branch. Any restart returns
the branch to the acquire state with I = 0, F = 0 from the new epoch, e = 0
and both counts cleared. The restart conditions are listed in the following
table.

==============================  ============================================
Condition                       Restart at
==============================  ============================================
discontinuity flag              the flagged sample
capture_loss or cfg_enable low  every cycle while it lasts
scale reading with s' not s     n + 16, n the block's last sample (4.3.2.1)
automatic mode, s not 0         the cycle in which the mode comes into force
guard length change             the next boundary in search or track, at
                                once in acquire
three bad symbols in a row      b(k+3) of the third
three pilot failures in a row   b(k+3) of the third
no shift from the search        b(5)
==============================  ============================================

loss_event pulses when a restart leaves the track state. A restart on
either count is counted like any other. restart_event pulses, so RESTARTS b
steps by one, and a restart from track also steps the loss count of
BRANCH b (Demodulator Interface, section 3.2). No register tells the
restart causes apart.

4.3.8 Decision rules in samples
-------------------------------

Each decision takes effect at a fixed sample, given in the following table
together with the latest sample at which its inputs are complete. The RTL
checks every deadline with an assertion in simulation (frontend.sv and
timing.sv, outside SYNTHESIS).

=========================  ============================  ======================
Decision                   Inputs complete at            Takes effect at
=========================  ============================  ======================
restart                    sample n                      n + 32 (epoch, NCO
                                                         word 0)
acquisition                end e of a search period      b(1), at least e + 129
scale restart              last sample n of the block    n + 16, epoch and s'
                                                         from n + 48
gain code for window k     block of symbol k - 1         b(k) - 34 (4.2.4)
E, guard check             b(k)                          window k
window part reference Q    b(k) + 1,007                  window part of k
window part of the guard   last sample of window k, at   guard result of k
                           most b(k+1) + 7
slip, pull-in or move,     b(k+1) + 7                    b(k+2), guard result
fractional word, guard                                   at b(k+1) + 8
result of k
estimator result of k      b(k+2) + 96 (read)            b(k+3)
bad and pilot counts,      b(k+3)                        b(k+3)
track entry
=========================  ============================  ======================

The scale reading of sample n reaches the timing unit five cycles after the
unit hands sample n to the AGC (input register, sum, leading one, output
register), so the restart at n + 16 leaves at least 11 cycles, and an
assertion checks it.
The estimator result of window k is ready 57 cycles after the last sample of
window k+1 (40 in the FFT, one register in the wrapper and 16 in the
estimator), which is b(k+2) - E - 1, so reading it at b(k+2) + 96 leaves at
least 40 cycles. The CORDIC takes two cycles per step, and with the word
arithmetic a new word reaches the front end about 40 cycles after its
measurement. The margin is at least 1,000 samples in track, and 129 samples
at acquisition, of which the pipeline from the front-end input to the state
machine takes 16.

The running maximum of the peak search takes each sample one cycle after the
state machine sees it, so that both metric compares run from registers into
registers. The candidate of a search period or peak window is therefore read
in the cycle after its last sample. This adds one cycle to the acquisition
and measurement steps and moves no decision to another sample.

The boundary sample, the result sample and the symbol counter of a held
result are compared one cycle ahead of the state machine, from the index
of the next sample and the next values of the registers, so that the
decisions at those samples start from registers. The cycle after a write
of next_boundary or result_at blocks its compare. No boundary or result
falls on the sample after such a write, so the block never changes a
decision. The limits of the bad and pilot counts (section 4.3.7) are taken
from a register loaded every cycle. Its inputs change only at a boundary,
at the result read and at a restart, each at least 900 samples before the
next boundary, so the register always equals the direct compare there, and
an assertion checks that at every boundary. The integer word of the search is requested one cycle after the
result sample that sets I, and it applies at b(5) as before.

4.3.9 Descriptors, loss and records
-----------------------------------

The branch wrapper holds a descriptor FIFO of four entries (two are in use
at most) between the window start and the first FFT output, and the
estimator takes the head's fields with fft_first. Records leave only for
windows whose descriptor shows track = 1 (section 3.7). The wrapper stores
bits 16 to 10 of the front end's NCO word (freq_word) with each entry as
it is pushed. A word applies at a boundary, G - E samples or more before
the window's first sample and after the window's last, so the stored bits
are those of the word in force through the whole window.

The guard test of symbol k ends with the peak measurement at b(k+1) + 7.
Window k has ended by then (at b(k+1) - E - 1, or up to 8 samples later
after a move of section 4.3.3) and its descriptor has left the FIFO with
output position 0, but output position 1 leaves only
with the first sample of window k + 1, at b(k+1) + G - E, at least 52
samples later. The timing unit therefore sends the result on its own, as
guard_valid with guard_sequence and guard_pass, four cycles after it
takes sample b(k+1) + 7. The wrapper holds the last result, and the
estimator takes the symbol's guard field with its start record, which
follows output position 127. The field reads failed unless the held
result carries the symbol's own sequence and passed. A symbol whose result
never came was cut by a restart before b(k+1) + 8, so it is aborted before
output 127 and sends no start record.

When the branch restarts from search or track at sample n, the window in
progress after n, if any, is completed and its descriptor is cleared
(track = 0, search = 0). The symbol being sent is aborted if its window had
track = 1. That is the window before the one in progress, or the last
complete window when none is in progress. If that symbol is still queued,
it is aborted at its first FFT output, and otherwise the estimator ends it
at once with an abort record. Which symbol is aborted is a function of n
alone. The number of carrier records sent before the abort record depends
on the cycle at which the loss is seen, so the bit-exact comparison checks
the start and abort records of an aborted symbol and not the carriers
between them.

4.3.10 Acquisition range, latency and resources
-----------------------------------------------

The bit-exact testbench (section 4.3.11) locks at carrier offsets of
+0.5, +0.74, -1.6 and +2.4 bins. The model sweep below, run with
tests/tb/branch/sweep.py --symbols 20 --cfo -2.6 -2.5 -2.4 -1.6 -1.5 -0.74
-0.5 0 0.49 0.5 0.74 1.5 1.6 2.4 2.5 2.6 at 20 dB SNR (commit 4380909),
shows the capture range.

============  =============  ======  ===================================
Offset, bins  Track reached  Losses  NCO word at the end, bins
============  =============  ======  ===================================
-2.6          8,063          1       +0.4014 (wrong integer, then lost)
-2.5          8,063          1       +0.4995 (wrong integer, then lost)
-2.4          8,063          0       -2.3997
-1.6          8,063          0       -1.5987
-1.5          8,063          0       -1.4992
-0.74         8,063          0       -0.7421
-0.5          8,063          0       -0.5005
0.0           8,063          0       +0.0001
+0.49         8,063          0       +0.4896
+0.5          8,063          0       +0.5001
+0.74         8,063          0       +0.7405
+1.5          8,063          0       +1.4999
+1.6          8,063          0       +1.5994
+2.4          8,063          0       +2.3992
+2.5          8,063          1       -2.5003 (wrong integer, then lost)
+2.6          8,063          1       -2.4004 (wrong integer, then lost)
============  =============  ======  ===================================

The capture range is therefore plus or minus 2.5 bins less the fractional
estimation error. Beyond it the integer search picks a wrong shift, the
pilot check fails, and the branch restarts. At exactly plus or minus 2.5
bins the acquisition estimate takes either alias of the half bin, and the
one that needs a shift of 3 lies outside the search. Such an offset can
therefore lose lock again and again, 2 times in 60 symbols at +2.5 bins and
4 times at -2.5 bins (tests/tb/branch/sweep.py --symbols 60, commit
4380909). Before the loop error was wrapped (commit 32fbdbb) the 20-symbol
sweep gave 2 losses at +0.5 bin, and the 60-symbol one 2 at +0.5 bin and 1
at -1.5 bins. The sample-clock range comes from
tests/tb/branch/sweep.py --two-path --sco -200 -100 -40 0 40 100 200
--cfo 0.3 (60 symbols, 20 dB SNR, E = 4), which gives the window start in
samples before the true body start over all tracked windows.

============  ======  =====================
Offset, ppm   Losses  Window early, samples
============  ======  =====================
-200          0       5.87 to 7.93
-100          0       4.93 to 6.32
-40           0       3.57 to 5.83
0             0       3.00 to 5.00
+40           0       1.28 to 4.67
+100          0       0.65 to 4.18
+200          0       -0.93 to 3.36
============  ======  =====================

The window stays inside the guard up to plus or minus 100 ppm at E = 4. At
+200 ppm it lags into the next symbol by up to 0.93 samples. From reset the
branch tracks at sample 8,063 to 8,065 (84 us) in every run above. When the
first search period finds the peak, b(1) is at most n0 + 1,150 + G + 2L and
track starts at most 4L later (less by the pull-in of section 4.3.3), which
is 8,190 samples (85.3 us) after the epoch with the 128-sample guard.

The window follows the camera's clock in whole-sample slips and nothing
resamples within a symbol, so a clock offset e leaves the sampling to drift
by 1,024 e samples across the FFT span. The intercarrier interference that
this leaves at carrier k is about (pi k e)^2 / 3 of the carrier's power,
-22.8 dB at the band edge (k = 400) at 100 ppm and -36.8 dB at 20 ppm. QPSK
to 64-QAM keep the full range of plus or minus 100 ppm. 256-QAM on a clean
channel at 100 ppm gives a model MER of 24.9 dB, 21.2 dB on carriers -400 to
-301, and wrong decisions, while 20 ppm gives 33.8 dB and none (design
review row R81). 256-QAM therefore needs the camera's clock within plus or
minus 20 ppm of the board reference. A fractional resampler in each branch
would lift this limit. It is not built, because four of them need about 32
MULT18 against the 15 that release 1.0 leaves free.

The timing unit adds eleven correlator stages and one output register, so a
sample reaches the FFT 12 cycles after the front end and 19 cycles after
the capture FIFO, 0.20 us against the 0.25 us of the front-end row of the
latency budget.

The resources of the timing unit are listed in the following table, from
the whole-branch run rtl/branch/ooc.sh last1 1 (runs/branch-ooc.md), with a
CCU2C counted as two LUT4. The branch met 128 MHz out of context on seeds 1
to 4 at that build, at 133.07 MHz on the worst. With the AGC and the I/Q
correction it meets 128 MHz on seeds 1 to 3 at commit d86c8e2, at 132.14
MHz on the worst, and with the registered peak compare at a861215, at
133.60 MHz on the worst. The window part of the guard test (section
4.3.12) adds 249 LUT4 and 194 FF to the timing unit at f7173a6, where
seeds 1 and 3 met 128 MHz (130.34 and 128.01 MHz) and seed 2 missed it
at 127.73 MHz on an estimator path. The reference
pairs of commit 1cc3b0a add 347 LUT4 and 47 FF more (3,553 LUT4 and 3,153
FF in the timing unit, with the correlator and the CORDIC). With the
early result and boundary compares of section 4.3.8 (commit 86593c6) the
branch meets 128 MHz on seeds 1 to 3 at 138.48, 133.55 and 137.49 MHz, no
timing unit path is the worst of any seed, and the timing unit takes 3,474
LUT4 and 3,183 FF (run record "Branch out of context at 128 MHz"). The
wrap of the loop error in section 4.3.5 narrows the error register to 14
bits and takes the timing unit to 3,452 LUT4 and 3,163 FF (22 and 20
fewer, commit 4380909), and the branch meets 128 MHz on seeds 1 to 3 at
144.07, 138.29 and 136.97 MHz. The worst path of seed 3 runs from the next
boundary to the window part's segment compare (run record "Acquisition
fixes").

The correlator scale of section 4.3.2.1 takes the timing unit from 3,452
to 3,656 LUT4 (+204, 5.9 %) and from 3,163 to 3,190 FF, with the same 2
DP16KD and 2 MULT18X18D, in the synthesis step of rtl/branch/ooc.sh (RTL
of f982748 and of ecb62bc). How the 204 LUT4 divide between the sample
shift and the scale choice was not measured. A rounding written as
(fe + 2^(7 - s)) >> (8 - s), which is exact for s of 4 or less, took 88
LUT4 more and was not kept. The AGC gains 6 LUT4 and 20 FF. With the
registered sample limits and scale reading and with compares against
constants in LUTs, the timing unit takes 3,626 to 3,629 LUT4 against
3,422 to 3,423 for release 1.0 (+6.0 %) and 3,219 FF against 3,183
(+1.1 %), EBR and MULT18 unchanged (``make growth``, d893fce against
aae9926, both by the synthesis of aae9926). The table below is from the
earlier run named above.

==============  =========  ==================================================
Resource        Count      Use
==============  =========  ==================================================
LUT4            2,884      correlator 1,367, CORDIC 541, state machine 976
TRELLIS_FF      2,742      pipeline and sample sideband
MULT18X18D      2          squares of the power sum
DP16KD          2          1,024-sample delay line, guard-length products
==============  =========  ==================================================

The LUT count is 2.1 times the 1,400 of the timing line. The four 8 x 8
cross products take about half of the correlator, and moving them into
MULT18 blocks would exceed the 60 multipliers that the floorplan gives each
side. This is a known miss.

The pilot count of section 4.3.7 takes the timing unit from 3,629 to 3,627
LUT4 and from 3,219 to 3,223 FF, and the estimator from 4,822 to 4,755
LUT4 and from 3,431 to 3,402 FF, because pilot_pass replaces the magnitude
test (``rtl/branch/ooc.sh NAME 1``, stat.txt, commit 1110c39 against
259cdd5). Placed alone, the branch of 1110c39 reaches 133.28, 127.18,
126.37, 136.00 and 134.26 MHz on seeds 1 to 5, so seeds 2 and 3 miss 128
MHz, on an estimator path from est_first into the gain scale and on an
AGC path from s2_octave into stage 3. The tree before the count misses 128
MHz on seed 5 (126.55 MHz) on the same AGC path. A copy of 1110c39 with
the estimator of 259cdd5, which is not a working design, met 128 MHz on
seeds 2 and 3 (132.31 and 136.52 MHz), so the estimator edit is implicated
in both misses through placement. This is a known miss (run record
"Restart on pilot failures").

The held copy sum of section 4.3.12 adds an 18-bit register. With it and
the pilot count, ``make growth`` of 70e3983 against d893fce gives the
timing unit 3,632 to 3,636 LUT4 against 3,422 to 3,423 (+6.1 to +6.3 %)
and 3,242 FF against 3,183 (+1.9 %), EBR and MULT18 unchanged. The branch
of 70e3983 placed alone reaches 126.18, 123.62 and 123.70 MHz on seeds 1
to 3, on estimator and front end paths that neither change touches, and
the whole design keeps 11.3 % or more on clk_dp on all four seeds (run
record "Whole design with the pilot count and the held copy sum").

The pull-in of section 4.3.3 adds a 5-bit register and widens the slip to
5 bits. The timing unit synthesised alone (``yosys`` with
``synth_ecp5 -nowidelut -cmp2softlogic -top timing`` on rtl/timing) goes
from 2,059 LUT4, 794 CCU2C and 3,242 TRELLIS_FF to 2,056, 795 and 3,254
(f92571f against c9e3312), with the same 2 DP16KD and 2 MULT18X18D. The
agreement of two symbols adds a 4-bit register for a(k-1) and its compare
and choice, loaded in the same measurement step as the pull register, and
by the same synthesis takes the timing unit from 2,049 LUT4, 795 CCU2C and
3,254 TRELLIS_FF to 2,076, 795 and 3,256 (00bd8e0 against a0ae2ac). The
branch and the whole design were not placed with either.

4.3.11 Verification
-------------------

tests/tb/branch/run.py drives the front end and the timing unit from
channel streams made by the model, with random bubbles (70 % of cycles
carry a sample), and compares the RTL with cofdm.branch. With --wrapper it
drives the whole branch, with the FFT and the estimator. It checks every
front-end sample, every descriptor, every NCO word and the sample at which
it applied, every lock state change, every loss, every guard test
result and every change of the correlator scale with its restart sample,
and with --wrapper every FFT output and every record. It exits non-zero on any mismatch,
missing log or simulator error. Without --wrapper the estimator results
come from the model, each given to the RTL up to 40 random cycles after the
end of the following window.

The cases are listed in the following table.

============  ==============================================================
Case          Stream
============  ==============================================================
clean_p074    clean, +0.74 bin, guard 128, E = 4
noisy_m160    20 dB, -1.6 bins, 40 ppm, two paths, E = 2
guard64_p240  25 dB, +2.4 bins, guard 64, E = 0
half_p050     20 dB, +0.5 bin, loop error wrapped (section 4.3.5)
disc_window   30 dB, +0.3 bin, discontinuity inside a tracked window
fade          30 dB, -0.2 bin, 40 us fade in track
late_start    25 dB, -0.4 bin, 700 samples of noise first, E = 3
drift_p100    25 dB, +1.2 bins, 100 ppm, 30 symbols
jump_m16      30 dB, +0.3 bin, camera restart that moves the phase 16
              samples early
jump_p128_64  25 dB, -0.3 bin, guard 64, restart that moves it 128 late
jump_p29_64   30 dB, +0.3 bin, guard 64, restart that moves it 29 late,
              inside the guard
weak_m43      clean, +0.3 bin, 43 dB below the nominal level, scale 4 from
              a reading below the floor (section 4.3.2.1)
weak_m20      clean, -0.4 bin, 20 dB below the nominal level, E = 2, scale
              3 from a reading at octave 13
deadline_95   as clean_p074, every result given with sample b(k+2) + 95
deadline_96   as clean_p074, every result given with sample b(k+2) + 96
============  ==============================================================

The two deadline cases place each result at a sample instead of a cycle.
The unit reads the result at b(k+2) + 96 (section 4.3.8), so deadline_95
gives it in the last sample in time and must match the model, and
deadline_96 gives it one sample late and passes only if the deadline
assertion stops the simulation ("estimator result for symbol 1 missing").
They run without --wrapper only, because the wrapper's results come from the
real estimator.

Every case passes with Verilator in both modes (run.py and run.py
--wrapper), and with Icarus in the first (run.py --sim icarus). The disc_window case aborts one tracked symbol, and the fade
case leaves track after three bad symbols and tracks again. In jump_m16
the four symbols after the jump fail the guard test and the branch
reacquires. In jump_p29_64 only the pilot count sees the jump, the branch
restarts at sample 16,321, five symbols after the jump, and tracks again at
sample 23,965. Each check was seen to fail once. With the window part's
compare shifted by 2 instead of 4, jump_m16 failed on the guard result of
symbol 7. With the tighter compare after a lock count in the model and not
yet in the RTL, the top-level scenario jump_m16 failed the bit-exact check
on 1,054 words of one frame. With the lock count's threshold raised from
3/8 to 1/2 in the RTL alone, jump_m16 of the branch testbench failed (loss
at sample 19,580 against 16,126 in the model). With the tighter compare at
1/16 instead of 1/8, jump_m16 and clean_p074 still passed, so that
constant is not covered by the branch testbench. With the loop error of
section 4.3.5 left unwrapped in the RTL alone, half_p050 failed on the
first fractional word (3,959 against 8,055 at sample 4,608) and lost lock
where the model did not. With the scale left out of the correlator's
rounding in the RTL alone, weak_m43 failed, because the RTL found no peak,
missed the NCO word that the model applied at sample 4,608 and placed no
window. With the band that keeps the scale ending
at octave 19 instead of 20 in the RTL alone, clean_p074 and weak_m20 still
passed, so that bound is not covered by the branch testbench. With the
estimator's pilot_pass tied to 1, jump_p29_64 failed in --wrapper mode (no
loss in the RTL against one at sample 16,321 in the model), and with
limit_due held at 0 the count limit assertion stopped it at sample 16,321
(commit 6a084a9). With scale_set held at 0 the scale copy assertion
stopped weak_m43 at sample 529 (commit 1110c39). With the copy gate of
the window part taken out (in_copy without copy_stale), the copy compare
assertion, which checks every copy against the 16-bit distance to the
window start, stopped tone_jump_m16, jump_m16, two_path_e0_guard128_seed7
and two_path_qam256_reset_seed215 of the top-level testbench (commit
a166e7a). run.py --bad-input flips
one ADC bit on the RTL side and reports the first differing front-end
sample, and run.py --late 300 delays every estimator result by 300 cycles
and stops the simulation at the timing unit's deadline assertion.

tests/tb/branch/pilot_restart.py gives the timing unit injected pilot
results and checks its restarts against the rule of section 4.3.7, taken
from the RTL's own windows and NCO words, beside the model comparisons of
run.py. Its eight cases place pilot failures and weak guards (peak part
failures) on symbols 10 to 14, so that three pilot failures restart the
branch and two, a split run or a mix of the two kinds do not. With
--wrapper it runs a 29-sample camera jump with each guard through the
whole branch and expects the restart at b(k+5) and a track entry within
the bound of section 4.3.12.4. At commit 1110c39 the eight cases and the
two jumps pass (restarts at samples 16,322 and 17,282, tracking again
7,643 and 8,091 samples later), and --break three_fails, which moves the
expected restart one sample, fails.

4.3.12 Window part of the guard test
------------------------------------

The window part checks, before the data carriers of symbol k are combined,
that window k still lies on its own symbol. It compares the energy U of
r - d over a segment of 16 pairs, the last 16 samples of the window,
n = w(k) + 1,008 to w(k) + 1,023, with the energy Q of r - d over 64
reference pairs, n = b(k) + 944 to b(k) + 1,007, whose copies d lie at
b(k) - 80 to b(k) - 17 in symbol k - 1. Every reference pair joins samples of two
different symbols, so Q is the energy of unrelated pairs under the same
noise, pilots and interference as the segment. Both energies are formed
from the rounded stored products of section 4.3.2 as
abs(r)^2 + abs(d)^2 - 2 Re(r conj(d)). The power of each copy is summed
from the power products as the copy itself passes, at b(k) - 80 to
b(k) - 17 and at w(k) - 16 to w(k) - 1, when b(k) and w(k) are already
fixed, so no further squarer is needed.
The copy sum is held in a register of its own at its last copy, b(k) - 17,
and Q is formed from the held sum. With the 64-sample guard a window that
slips one sample early puts the first copy of symbol k + 1 at
b(k+1) - 80 = b(k) + 1,007, the last reference pair of symbol k, and the
running sum restarts there. Q is complete at b(k) + 1,007 and U at the
window's last sample, which a move of up to 8 samples (section 4.3.3)
can put as late as b(k+1) + 7, and the result leaves with the peak part
at b(k+1) + 8. H is the same energy over the first 8 pairs of the
segment, so U - H is that of its last 8 pairs.

The decisions of the window part are listed in the following table, with
u = 4 U / Q, the mean energy of a segment pair against that of a reference
pair. Every compare is an exact integer compare.

==========================  ================  ==============================
Decision                    Compare           Effect
==========================  ================  ==============================
passes                      64 U < 5 Q        u below 5/16, symbol combined
passes after a lock count   also 32 U < Q     u below 1/8 for the symbol
                                              after one whose window part
                                              counted toward the lock rule
counts toward the lock      32 U >= 3 Q and   u of 3/8 or more under a peak
rule                        M >= 0 at the     with A >= 3 P / 4
                            peak
window past its body        U - 8 H > 63      the last 8 pairs hold more
                                              than 7 H + 63, symbol not
                                              combined, next boundary moved
                                              4 samples in (section 4.3.4)
==========================  ================  ==============================

A symbol that fails the window part, or whose window lies past its body,
is not combined (start record bits 30 and 31). It counts toward the lock rule of section 4.3.7 only in the last
case, when its pairs are mostly unrelated while the guard correlation is
strong, which is what a jump of the symbol phase gives. A fade or a low
SNR lowers the guard correlation as well, so it does not restart the
branch through the window part. After a symbol that counted, the timing
loop walks the window back toward its symbol by one sample about every
second symbol until the restart, so the next symbol must pass the tighter
compare.

The segment is the last 16 samples of the window, so at any E a pair is
unrelated exactly when the window runs past the end of its symbol, which
is when the window starts past its body. A window whose boundary lies
early keeps every pair, and a move or slip decided after the window has
started does not shift its segment. The copies lie at guard positions
G - E - 16 to G - E - 1 (at least 44 with the 64-sample guard), past the
last sample b + 32 that a gain step can touch (section 4.2.4.5). The echo
of the reference two-path channel (16 samples) reaches only the first 16
guard positions.

The tail compare sees a window that starts 1 to about 9 samples past its
body, which the pass compare mostly lets through. Its threshold is set
by the noise of the same segment, so it takes a window out only where
the samples of the next symbol stand above that noise, which is where
they spoil the data. In units of an unrelated pair's mean energy (Q /
64, about 160 at the nominal level), a healthy segment gives U - 8 H a
mean of -56 s2 / (1 - rho + s2), and each unrelated tail pair adds about
1. From 9 samples past its body the first 8 pairs hold unrelated pairs
as well, and from 10 on the tail compare no longer fires, so the
pass compare and the lock rule take it (section 4.3.12.2). The floor of
63 lies above the rounding of the stored products, which reached 36 in
healthy windows on a clean channel. The share of tracked windows whose
tail compare fired, by the place of the window start against its body
start, is given in the following table (``python3
scripts/tail_test_study.py``, four branches as in late_window_study.py,
128-sample guard, commit c272046).

==========  =====  ==  ===========  ==========  ========  ========  ==========
Channel     SNR    E   1 or more    0.5 to 1    1 to 2    2 to 5    5 or more
                       early        past        past      past      past
==========  =====  ==  ===========  ==========  ========  ========  ==========
flat        60 dB  4   0 of 3,354               2 of 2
two-path    36 dB  4   0 of 1,966   0 of 4      14 of 14  1 of 1    2 of 2
two-path    30 dB  0   0 of 908     40 of 96    25 of 41  20 of 20  8 of 12
flat        20 dB  4   0 of 2,002               2 of 2
flat        12 dB  4   0 of 2,007               0 of 4
==========  =====  ==  ===========  ==========  ========  ========  ==========

The two-path row at 36 dB is 256-QAM, the others 64-QAM. A window less
than a sample past its body is seen in under half the cases, because its
last sample is only partly of the next symbol, and at 12 dB the noise
hides a window up to 2 samples past, whose ISI lies far below the noise.
In the 30 dB row none of 635 windows that start within a sample before
the body fired. That row was taken on the model of c272046, which placed
windows at E = 0 itself, where section 4.3.4 now places them as at E = 2.

4.3.12.1 Statistics
^^^^^^^^^^^^^^^^^^^

With a signal of unit power per sample and noise of power s2 per sample,
where s2 = (1,024 / 800) / c at carrier SNR c because the noise fills all
1,024 bins, a guard sample and its copy give abs(r - d)^2 = abs(n1 - n2)^2,
exponential with mean 2 s2. The pilots repeat every 128 samples. With the
128-sample guard the symbol is 9 x 128 samples long, so two samples 1,024
apart hold the same pilot value even when they lie in different symbols,
and an unrelated pair gives an exponential with mean 2 (1 - rho + s2), where
rho is the pilots' share of the power (0.178 for 64-QAM, 0.222 for QPSK,
from the transmitter model). With the 64-sample guard (8.5 x 128 samples)
the odd pilots change sign across a boundary and rho is taken as 0. When m
of the 16 segment pairs are unrelated, U is the sum of a Gamma(m, 2 (1 -
rho + s2)) and a Gamma(16 - m, 2 s2) variable, and Q is a Gamma(64, 2 (1 -
rho + s2)) variable. A healthy segment has u near s2 / (1 - rho + s2),
0.089 at 12 dB with the 128-sample guard, and a fully unrelated one near 1.
The figures treat the pairs as independent. The signal fills 800 of the
1,024 bins, so neighbouring samples are slightly correlated and the true
figures are somewhat higher.

The chances per symbol for a healthy branch are given in the following
table (PYTHONPATH=model python3 scripts/window_test_study.py, commit
1cc3b0a, 64-QAM unless stated). The last column gives the mean number of
symbols between three lock counts in a row, with the peak gate always
open, which makes it a lower bound.

===========  =====  ==============  ===============  ==================
Carrier SNR  Guard  Exclusion       Lock count       Symbols between
                                                     restarts, at least
===========  =====  ==============  ===============  ==================
3 dB         128    0.87            0.69             6.6
5 dB         128    0.55            0.30             50
5 dB         64     0.36            0.15             320
8 dB         128    4.0 x 10^-2     6.7 x 10^-3      3.3 x 10^6
9 dB         128    6.2 x 10^-3     6.1 x 10^-4      4.4 x 10^9
12 dB        128    2.8 x 10^-7     3.5 x 10^-9      10^25
12 dB, QPSK  128    8.2 x 10^-7     1.3 x 10^-8      10^23
12 dB        64     3.8 x 10^-9     2.5 x 10^-11     10^31
20 dB        128    2.2 x 10^-36    below 10^-39     far above
===========  =====  ==============  ===============  ==================

A healthy branch at 12 dB is therefore excluded in fewer than one symbol in
a million with either guard and either modulation. Below about 8 dB the
window part excludes a growing share of healthy symbols, more than half
at 5 dB with the 128-sample guard, because a healthy and a jumped segment
can no longer be told apart. A healthy symbol at 5 dB has a mean A / P of
0.71, below the 3/4 of the peak gate, so the gate is shut for most of its
symbols and such a branch is restarted less often than once in 50
symbols, by a factor that was not derived. Below about 4 dB a healthy
branch can be restarted through the window part. A healthy symbol that
fails the peak part is excluded as well (section 4.3.2). That chance was
not derived, so the derived figures below are those of the window part
alone.

The exclusion rates of healthy symbols were measured at the top level with
four branches at equal level, QPSK (64-QAM at 12 dB), the 128-sample guard
unless the scenario name says otherwise, E = 4, a flat channel and a
carrier offset of 0.2 bin. The input of every
branch, signal and noise together, lies at the AGC target. A healthy symbol
is a tracking symbol whose window starts inside its own guard and ends
inside the stimulus. Every frame matched the bit-exact model, so the counts
of the model are those of the RTL. The derived guard figures for QPSK come
from the same study script, run at 832958d, and the pilot figures from
section 6.13 with the pilots 1.55 dB above the mean carrier. The interval
is the two-sided 95 % Clopper-Pearson interval. The runs (``python3
tests/tb/top/run.py NAME``, on the RTL of 832958d, which 32d3460 leaves
unchanged, and for the 64-sample guard on that of 70e3983, with the held
copy sum) are listed in the following table.

===================  =====  =====  ===========  ================  ==================  =======  =======
Scenario             SNR    Test   Derived      Measured          95 % interval       Symbols  Commit
===================  =====  =====  ===========  ================  ==================  =======  =======
low_snr_8db          8 dB   guard  5.6 x 10^-2  7.5 x 10^-2 (88)  6.0 to 9.1 x 10^-2  1,176    32d3460
low_snr_8db          8 dB   pilot  5 x 10^-31   0                 0 to 3.1 x 10^-3    1,176    32d3460
low_snr_5db          5 dB   guard  0.60         0.64 (394)        0.60 to 0.68        615      32d3460
low_snr_5db          5 dB   pilot  1 x 10^-11   0                 0 to 6.0 x 10^-3    615      32d3460
low_snr_5db_guard64  5 dB   guard  0.36         0.40 (246)        0.36 to 0.44        616      70e3983
low_snr_5db_guard64  5 dB   pilot  1 x 10^-11   0                 0 to 6.0 x 10^-3    616      70e3983
low_snr_3db          3 dB   guard  0.89         0.89 (386)        0.86 to 0.92        433      ef84740
low_snr_3db          3 dB   pilot  2 x 10^-5    0                 0 to 8.5 x 10^-3    433      ef84740
low_snr_5db_short    5 dB   guard  0.60         0.66 (21)         0.47 to 0.81        32       32d3460
pilot_low_snr        12 dB  guard  2.8 x 10^-7  0                 0 to 5.0 x 10^-2    72       832958d
===================  =====  =====  ===========  ================  ==================  =======  =======

Every scenario of the table was run again on 8bae776, where a failed peak
part also excludes the symbol, and gave the same counts (``python3
tests/tb/top/run.py --allow-known NAME``). The output links of
low_snr_8db, low_snr_5db, low_snr_5db_guard64, low_snr_5db_short and
pilot_low_snr were the same bit for bit as on f92571f (the RTL of
70e3983), so no symbol of theirs failed the peak part. In low_snr_3db
14 of 118 frames differed through the held F of section 4.3.5, with the
same branch masks, so every healthy symbol that failed the peak part
failed the window part too.

Between 5 and 8 dB the guard test excludes more healthy symbols than
derived, 1.34 times as many at 8 dB, 1.07 times at 5 dB and 1.11 times at
5 dB with the 64-sample guard, and each of these intervals leaves out the
derived figure, at 5 dB only just. With the 64-sample guard the run of
ef84740 excluded 266 symbols (0.43), before the copy sum of Q was held
(section 4.3.12), because every early slip of the window then left Q with
one copy. At 3 dB the
measured and derived rates agree. The derivation treats the 16 segment
pairs as independent. The signal fills 800 of the 1,024 bins, so
neighbouring pairs are correlated and U spreads more than the sum of 16
independent pairs, which matters most near the threshold. The measured
figures are the ones to hold the design to, and the derived ones are low by
up to a third at 8 dB. No branch was restarted in any of these runs before
the stimulus ended, 3 dB included (RESTARTS b read 0 on every branch after
120 symbols), so the restart below about 4 dB was not seen. In
low_snr_3db a tracking window of branch 3 started two samples after its
body, six samples later than E = 4 places it, and was combined, because
the tracking loop's measured errors are wide at 3 dB. With the pull-in of
section 4.3.3 low_snr_5db combines no window off its symbol and excludes
390 of 616 healthy symbols (0.63, interval 0.594 to 0.671), which holds
the derived 0.60, low_snr_5db_guard64 excludes 244 of 616 (0.40, interval
0.357 to 0.436, derived 0.36), low_snr_8db excludes 89 of 1,176 (interval
6.1 to 9.2 x 10^-2, derived 5.6 x 10^-2) and low_snr_3db still combines
the window of frame 15 two samples past its body (``python3
tests/tb/top/run.py --allow-known NAME``, RTL of a0ae2ac). With the
segment on the window's last 16 samples (RTL of 2cf8f97) the same runs
give 390 for low_snr_5db, 89 for low_snr_8db and 247 for
low_snr_5db_guard64 (interval 0.362 to 0.441), which leaves out the
derived 0.36 by little. After each slip of the noisy loop that segment
lies a sample away from the old one, so other symbols are drawn. No tail
compare fired in the model run of that stream.

4.3.12.2 Jumps of the symbol phase
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In this section E stands for E' = max(E, 2), which places the window
(section 4.3.4). A jump of the symbol phase by D samples (D > 0 when the
symbol arrives later than predicted) makes m of the 16 segment pairs
unrelated, with
m = min(max(-D - E, 0), 16) for -G < D < 0,
m = min(max(D - G + E + 16, 0), 16) for 0 < D < G, and m = 16 for every jump of G samples or more in either
direction, up to a whole symbol. Reference pairs stay unrelated for every
such jump, except that for D from -G - 47 to -48 some of them become
matched pairs, which only lowers Q. The peak part sees a jump, on average,
when A / P at the best place of its 17-sample span falls below one half,
with A up to 6.2 % high and the repeating pilots correlating in the
unmatched pairs as well. That holds for abs(D) of 90 or more with the
128-sample guard and 40 or more with the 64-sample guard, at 12 dB. The
chances for a jumped symbol with the 128-sample guard are given in the
following table (same run). The lock count is at 40 dB with the peak gate
open.

=================  ==  =============  =============  ==========  =========
D, G = 128         m   Passes, 12 dB  Passes, 40 dB  Lock count  Peak part
=================  ==  =============  =============  ==========  =========
-4 to 108          0   (healthy)      (healthy)      0           90 and up
-5                 1   0.97           0.99           0.00        no
-8                 4   0.54           0.72           0.16        no
-10                6   0.24           0.38           0.45        no
-12                8   8.0 x 10^-2    0.14           0.74        no
-15                11  1.0 x 10^-2    1.7 x 10^-2    0.95        no
-16                12  4.7 x 10^-3    7.5 x 10^-3    0.97        no
-20 and below      16  1.5 x 10^-4    1.5 x 10^-4    1.00        -90 and
                                                                 below
112                4   0.54           0.72           0.16        yes
116                8   8.0 x 10^-2    0.14           0.74        yes
120                12  4.7 x 10^-3    7.5 x 10^-3    0.97        yes
124 and above      16  1.5 x 10^-4    1.5 x 10^-4    1.00        yes
=================  ==  =============  =============  ==========  =========

With the 64-sample guard the rows are the same with 108 to 124 replaced by
44 to 60, and the chances differ by less than 10 %. After a symbol that
counted toward the lock rule, a symbol with 10 of its 16 pairs unrelated
passes the tighter compare with 7.1 x 10^-5 at 40 dB, while a healthy
symbol fails it with 9.9 x 10^-2 at 12 dB (G = 128) or 2.4 x 10^-2
(G = 64), which costs at most one symbol after each lock count.

The blind range of the guard test, at E = 4 and 12 dB, is therefore as
follows.

* D = -1 to -4. The window still starts inside the guard, so no sample of
  another symbol enters it. With E below 4, the jumps from -(E + 1) to -4
  put up to 4 - E samples of the next symbol in the window, which the tail
  compare sees as in the next item.
* D = -5 to -15. Seen in part. The window holds abs(D) - 4 samples (1 to
  11) of the next symbol and passes the pass compare with a chance from
  0.97 (D = -5) to 1.0 x 10^-2 (D = -15). The tail compare takes out D =
  -5 to about -13 where the samples of the next symbol stand above the
  noise of the segment (most windows at 30 dB, few at 12 dB), and each
  such symbol moves the boundary 4 samples in. From about D = -10 the
  window part also counts toward the lock rule and the branch restarts.
  Nearer jumps are walked back by the moves and by the timing loop at one
  sample about every second symbol, and their symbols pass with the
  chances of the rows they cross.
* D = 1 to G - E (1 to 124 with the 128-sample guard at E = 4). The window
  starts E + D samples early and still lies inside the guard, clear of the
  previous symbol's echo up to E + D = G - 16 on the reference two-path
  channel. Its data carry the interpolation loss of an early window of
  E + D samples, which was not measured. The window part fails such a
  symbol only from D = G - 19 on, the peak part from 90 (40 with the
  64-sample guard), and the pilot test of section 6.13 on average from
  E + D of 21 (cos(2 pi 21 / 128) = 0.514 below 0.522), that is from D of
  17 at E = 4. With the 128-sample guard the pilot test passes again from
  E + D of 108, where the pilots turn by nearly a whole turn from one to
  the next while data carrier 8i + j turns by j times 45 degrees. A symbol
  that fails the pilot test or either part of the guard test is not
  combined, so at E = 4 only D = 1 to 16 is combined. D = 17 to 103
  restarts the branch after three pilot failures (section 4.3.12.4), and
  D = 104 to 124, which passes the pilot test, after three failed peak
  parts (the bad count of section 4.3.7).
* With the 64-sample guard on the reference two-path channel, D = 45 to 47
  puts up to 3 samples of the previous symbol's echo in the window.

Every other jump that puts samples of another symbol in the window, D =
128 among them, fails the window part with a chance of at least
1 - 7.5 x 10^-3 per symbol at 40 dB, and the symbol is not combined. Together with the pilot test, the jumps of a random restart that
put samples of another symbol in the window and pass both tests with a
chance above 10^-2 are D = -5 to -15 at E = 4 and 12 dB, 11 of the 1,152
phases (1.0 %). At high SNR the tail compare leaves D = -14 and -15.

4.3.12.3 Other conditions
^^^^^^^^^^^^^^^^^^^^^^^^^

Other conditions change the figures as follows.

* The early window E does not enter the compares. It sets where the
  segment and its copies lie and which jumps put samples of another
  symbol in the window.
* A residual carrier offset f (in bins) turns every copy by 2 pi f, which
  adds 2 (1 - cos(2 pi f)) to the mean of a matched pair, so on a clean
  channel the window part fails beyond about 0.11 bin. The fractional loop
  holds f near zero in search and track, and a symbol whose peak part
  fails does not move it (section 4.3.5).
* The sample clock moves the boundary by slips of one sample. A window
  that lies early keeps every pair of its segment (at most 3.35 samples
  early at 100 ppm and 4.93 at 200 ppm), and one that lags the drift past
  its body is seen by the tail compare.
* On the reference two-path channel the segment, its copies and the
  reference pairs are clear of the echo, so the figures are those of a
  flat channel.
* A gain step at b(k) reaches neither the segment nor its copies, but the
  reference copies before b(k) carry the code of window k - 1 and its
  samples the code of window k. A step down raises Q for that symbol. A
  step up of 10 dB or more leaves Q with about half its energy, which
  raises the exclusion of a healthy symbol at 12 dB to 1.6 x 10^-2
  (G = 128) or 2.1 x 10^-3 (G = 64) for that one symbol, and below
  10^-20 at 20 dB. A step up can also fail the peak part with the
  64-sample guard (section 4.2.4.6), which counts toward the lock rule
  and leaves that one symbol out.
* A tone on a whole bin repeats every 1,024 samples and cancels in every
  pair of U and Q alike, so a branch whose AGC holds a dominant on-bin tone
  keeps the figures above at the SNR of its OFDM, and a jump of 128 fails
  the window part as on a clean channel, although the tone holds the peak
  part and the pilot test passes.
* A tone off the bin grid by f bins, at power p against the OFDM, adds
  2 p (1 - cos(2 pi f)) to the mean of every pair, so u of a healthy
  symbol rises toward 1 with p. The chances at 30 dB SNR with the
  128-sample guard are given in the following table (same run, Monte Carlo
  over 10^5 symbols per row).

=====================  ======  ===========  ============
Tone against the OFDM  Offset  Exclusion    Lock count
=====================  ======  ===========  ============
-10 dB                 0.5     below 0.001  0
-8 dB                  0.5     0.20         0.014
-6 dB                  0.5     0.96         0.56
-4 dB                  0.5     1.00         1.00
-6 dB                  0.3     0.26         0.021
-4 dB                  0.3     0.98         0.64
=====================  ======  ===========  ============

An off-bin tone of -6 dB or more against the OFDM (-15 dBFS with the OFDM
at the scenarios' level, each axis 12 dB below full scale) therefore
excludes most symbols of every branch that it reaches, but it does not
restart the branch. A lock count also needs A >= 3 P / 4 at the peak, and
the tone adds p to P but only p cos(2 pi f) to the guard correlation, so A
/ P falls to about abs(1 + p exp(j 2 pi f)) / (1 + p). Wherever the tone
lifts u of a healthy symbol to 3/8, it also holds A / P below 3/4, even
with A 6.2 % high, unless it lies above about -3.5 dB against the OFDM
(at 0.27 bin, and nearer the grid at higher levels). At half a bin and -6
dB, A / P is about 0.6. The branch stays in track and only its symbols are
left out. The lock count column above assumes the gate open, so it is an
upper bound.

The scenario tone_offbin_m6 (-6 dB, half a bin, on branch 1 of four at 30
dB SNR, 16 symbols) shows this at the top level. Branch 1 was combined in
none of 10 frames, RESTARTS read 0 on every branch near the end of the
stimulus, the other three branches were in every frame, and every frame
matched the model (``python3 tests/tb/top/run.py tone_offbin_m6``,
469c3f0). A 24-symbol run of the same setup combined branch 1 in 1 of 18
frames.
A user can live with this. The tone's branch leaves the combination while
the tone lasts, as in a deep fade, and the other branches are not touched.
Three equal branches give up 1.25 dB of combining gain against four.
Because the branch stays in track, its symbols are combined again from the
first one that passes once the tone has gone, with no reacquisition (not
run, the stimulus tone is continuous). Combining the symbols instead would
bring the tone's leakage into the neighbouring carriers, which section 6.15
leaves unmeasured. No small change keeps such a branch combined, because
the tone adds the same term to U and Q, and a looser pass threshold would
pass more of the early jumps of section 4.3.12.2. Above about -3.5 dB the
gate can open and the branch can be restarted, which was not run.

A deep fade (agc_fade, 30 dB for 24 us on one branch) fails the window
part while the signal is near the noise, but the peak metric is then
negative, so nothing counts toward the lock rule beyond the peak part, the
branch stays in track as it did before the window part existed, and it
is combined again after the fade. The failed peak parts hold F (section
4.3.5), so the symbols after the fade are taken at the carrier offset of
before it.

P is the power of the recent samples alone. A symbol whose recent samples
hold only noise while its guard still holds signal, as at the start of a
fade under noise, can therefore pass the peak part with a guard
correlation of signal against noise, and F then takes one step from the
angle of that noise.

4.3.12.4 Restart on pilot failures
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A jump into the blind range of section 4.3.12.2 (D = 17 to G - E at E = 4,
up to 103 with the 128-sample guard) leaves every symbol out of the
combiner through the pilot test, while the bad count of section 4.3.7
sees nothing until the jump reaches 40 (G = 64) or 90 (G = 128) samples.
Left alone, such a branch is walked back by the
timing loop at about one sample every second symbol. With the 64-sample
guard and D = 29 that takes about 30 symbols. The pilot count restarts it
instead. When windows k to k + 2 are the first three that lie wholly
after the jump, the restart comes at b(k+5), and the branch tracks again at most 7,774
samples (G = 64) or 8,222 samples (G = 128) after it, the 32 samples to
the epoch and the figures of section 4.3.10. The first tracked window
after the jump therefore starts within 13,214 samples (12.15 symbols, G =
64) or 13,982 samples (12.14 symbols, G = 128) of b(k), so it is at most
the 13th window after the jump. The timing loop moves the window by at
most 2 samples over the three symbols, so at 12 dB a jump with E + D of 25
or more fails all three with a chance of at least 0.996 (E + D of 23 fails
with 0.9986 by the formula of section 6.13) and restarts this way. A jump
with E + D of 21 to 24 can pass one of the three, which returns the count
to 0, and the loop walks it on toward the range that the pilot test
passes.

The limit of 3 is set by the chance that a healthy branch restarts. A
healthy tracked symbol fails the pilot check with the chance q of section
6.13, and the noise of successive symbols is independent, so a run of
three starts with a chance below q^3 per symbol. The chance is held to
10^-15 per symbol at the lowest carrier SNR at which each modulation is
used, which is one restart in more than 300 years of one branch. The
specification takes 12 dB for 64-QAM (section 6.13, an assumed figure of
the decoder board). The distance rule of section 9.2 places 256-QAM
6.07 dB higher, at 18.07 dB, and 16-QAM 10 log10(63 / 15) = 6.23 dB lower,
at 5.77 dB. For QPSK the same rule gives -1.22 dB, where the guard test
fails most healthy symbols and can restart the branch (section 4.3.12.1),
so QPSK is held to 5 dB, above the 4 dB below which the window part can
restart a healthy branch. The chances from the formula of section 6.13,
with cos phi of 0.981 (flat) and 0.94 (reference two-path channel) at E =
4 and the pilots 1.55 dB above the mean carrier as in section 4.3.12.1,
are given in the following table (``python3
scripts/pilot_restart_chance.py``, commit 070e012).

==========  =============  ==============  ==============  ===============
Modulation  Lowest         q, flat         q, two-path     q^3, two-path
            carrier SNR
==========  =============  ==============  ==============  ===============
QPSK        5 dB           1.4 x 10^-11    4.4 x 10^-9     8.6 x 10^-26
16-QAM      5.77 dB        3.6 x 10^-15    7.3 x 10^-12    4.0 x 10^-34
64-QAM      12 dB          below 10^-90    below 10^-72    below 10^-216
256-QAM     18.07 dB       below 10^-300   below 10^-300   below 10^-300
QPSK        3 dB           2.2 x 10^-5     2.8 x 10^-4     2.3 x 10^-11
==========  =============  ==============  ==============  ===============

Every operating point lies far below 10^-15. At 3 dB, below the operating
points, the chance on the two-path channel is 2.3 x 10^-11 per symbol,
about one restart in 5 days. The measured rates agree but bound q only
weakly: no healthy symbol failed the pilot test in 1,176 symbols at 8 dB,
615 at 5 dB, 616 at 5 dB with the 64-sample guard and 433 at 3 dB
(section 4.3.12.1), so q at 5 dB is below 6.0 x 10^-3 at 95 %. The figures
therefore rest on the derivation, whose 49 pairs use disjoint pilots with
independent noise. Because the two counts never add, the bad count keeps
the figures of section 4.3.12.1 and the pilot count adds at most q^3 per
symbol to them.

Counting every symbol that the combiner leaves out would take the window
part's rate p of healthy symbols, measured at 7.5 x 10^-2 at 8 dB and 0.64
at 5 dB (section 4.3.12.1). A run of K such symbols starts with a chance
of about (1 - p) p^K per symbol, so with K = 3 a healthy QPSK branch at 5
dB would restart about once in 11 symbols. Holding that chance to 10^-15
would need K of 14 at 8 dB and 78 at 5 dB (90 at the top of the interval,
0.68), longer than the timing loop takes to walk a jump of 29 samples back
by itself. The window part therefore counts only through its lock count.

The rule was run at commit 1110c39 (``python3 tests/tb/top/run.py --build
build/tb --jobs 6 NAME``), with the results listed in the following table
against 259cdd5, the tree before it. A jump of +29 with the 64-sample guard
restarts the branches and frames combine again from edge frame 7, as
derived above. The other scenarios gave the same result lines as 259cdd5,
and every frame of every run matched the bit-exact model.

=======================  ===========================  ===========================
Scenario                 259cdd5                      1110c39
=======================  ===========================  ===========================
qam256_camera_restart    every frame after the        passes, edge frame 7 mask
                         restart empty (listed miss)  5, 14 frames
camera_restart_guard64   not in the tree              passes, edge frame 7 mask f
camera_restart           passes, 14 frames            the same
fade_all                 passes, 14 frames            the same
pilot_low_snr            passes, 22 frames            the same
low_snr_5db_short        passes, 12 frames            the same
eye_lane_check           passes, 47 frames            the same
=======================  ===========================  ===========================

The CI set (``make tb TB_JOBS=6``, 1110c39) gave 68 passed, 0 failed and
the listed miss qam256_strong_branches, with every result line equal to
that of 259cdd5 but the added camera_restart_guard64. The long runs below
12 dB were not run on this tree.
