# Tracking bias at E = 0 on the reference two-path channel

At E = 0 on the reference two-path channel at 30 dB the tracking loop of
Timing section 4.3.4 holds tracked windows past their body start
(two_path_e0_seed223, listed; scripts/late_window_study.py, wrong signs
after the first three frames in 14 of 48 model seeds). This record gives
the cause from the shape of M and two mends built into the RTL and the
model. Neither is in the design: each left two_path_e0_seed223 failing,
late half failed sco_minus_100ppm, and a late limit of 3 samples left
tone_jump_m16 with more windows off their symbols.

## 1. Cause

scripts/tracking_error_study.py forms M from one branch's ADC codes in the
correlator's integer arithmetic and places it against the last sample of
each symbol at that ADC (8 streams of 200 symbols per row, random ADC
phase and echo phase, no carrier offset, no AGC, `python3
scripts/tracking_error_study.py --streams 8 --symbols 200 --jobs 1`,
commit 580f5be). The mean of M around the symbol end, in sample powers
(P / 128), with the sample at or before the end as 0, reads:

    offset          -3    -2    -1     0    +1    +2    +3    +4
    two-path 30 dB  -2.30 -1.50 -0.76 +0.00 +0.28 -0.18 -0.65 -1.11
    flat     30 dB  -2.26 -1.49 -0.72 +0.00 +0.27 -0.46 -1.23 -2.00

Before the end M falls by 0.75 sample powers per sample on both channels.
After it M falls by 0.47 per sample on the two-path channel and by 0.75 on
the flat one, because the echo of the last body samples still matches its
copy for 16 samples. The data in the unrelated pairs move M by about a
sample power from symbol to symbol at every SNR, so the first largest M of
the 17-sample span wanders further along the slow edge. Its distance from
the true end is given in the following table.

| Channel | SNR | Symbols | Mean | Late 1+ | Late 2+ | Late 4+ | Early 1+ | Early 2+ |
|---|---|---|---|---|---|---|---|---|
| two-path | clean | 1,584 | +0.88 | 43.8 % | 27.0 % | 12.1 % | 17.3 % | 9.2 % |
| two-path | 30 dB | 1,584 | +0.90 | 48.2 % | 28.9 % | 11.3 % | 17.6 % | 8.8 % |
| two-path | 8 dB | 1,584 | +1.02 | 52.2 % | 37.7 % | 19.6 % | 24.6 % | 14.5 % |
| two-path | 3 dB | 1,584 | +0.90 | 52.1 % | 41.7 % | 26.2 % | 32.0 % | 23.4 % |
| flat | clean | 1,584 | +0.06 | 26.1 % | 11.0 % | 3.0 % | 23.9 % | 11.6 % |
| flat | 30 dB | 1,584 | +0.06 | 20.9 % | 8.1 % | 1.7 % | 26.1 % | 11.1 % |
| flat | 3 dB | 1,584 | -0.31 | 40.5 % | 28.5 % | 14.6 % | 40.0 % | 30.7 % |

The skew is there without noise, so it comes from the data and the echo.
The filter follows the mean of the peaks less the half sample that its
rounding toward minus infinity gives, so the window sits about half a
sample early on the flat channel and half a sample late on the two-path
channel.

## 2. Mends

The study runs the loop on the stored rows from the true end and gives
the window start against the body start after 16 symbols at E = 0 (1,456
windows a row), and with `--sco -100 --snr 30 --streams 6 --symbols 160`
the share of 37-measurement stretches, the first four without slips as in
search, that net fewer than the two late slips that sco_minus_100ppm asks
(102 stretches a row). Each measurement feeds the filter of section 4.3.4
unchanged. Late limit n takes min(delta, n). Late half weights a late error
by 1/2, the power of two at or below the slope ratio of 0.62. Allowance 1
takes one sample off every error, edge 1/2 takes the first sample within
half a sample power of the span's largest M, and hysteresis 1/2 takes a
sample only when it beats the held one by half a sample power.

| Measurement | Two-path 30 dB: mean, past, past 1+ | Two-path 3 dB: mean, past 1+ | Flat 30 dB: mean | Flat 3 dB: mean, early 4+ | -100 ppm, fewer than 2 slips: two-path, flat |
|---|---|---|---|---|---|
| product | +0.51, 81.9 %, 19.5 % | +0.87, 43.8 % | -0.50 | -0.85, 0.0 % | 0 %, 4 % |
| late limit 2 | -0.24, 32.4 %, 0.0 % | -1.60, 0.0 % | -0.72 | -2.46, 10.2 % | 41 %, 64 % |
| late limit 3 | +0.04, 54.7 %, 0.1 % | -0.66, 1.6 % | -0.67 | -1.64, 0.5 % | 1 %, 9 % |
| late limit 4 | +0.21, 69.4 %, 2.5 % | -0.06, 10.5 % | -0.57 | -1.31, 0.1 % | |
| late half | -0.32, 28.7 %, 0.0 % | -1.04, 1.0 % | -1.01 | -2.32, 5.8 % | 54 %, 97 % |
| allowance 1 | -0.60, 11.7 %, 0.0 % | -0.57, 7.6 % | -1.45 | -2.12, 3.3 % | 24 %, 79 % |
| edge 1/2 | -0.64, 10.5 %, 0.0 % | -1.07, 2.3 % | -1.28 | -2.19, 3.2 % | 25 %, 70 % |
| hysteresis 1/2 | -0.44, 22.9 %, 0.0 % | -0.73, 4.8 % | -1.03 | -1.98, 2.4 % | 18 %, 60 % |

A late slip needs a steady late error of two samples, because the filter
rounds down (review row R21), so a limit of 2 or a half weight stops the
loop from following a slow camera clock. Every measurement that moves the
flat channel's windows early by half a sample or more does the same. Late
limit 3 keeps the drift and moves the flat windows 0.17 samples earlier.

Late half and late limit 3 were built into rtl/timing/timing.sv and
model/cofdm/timing.py on the RTL and model of 259f665 (not committed). The bounded
or weighted error is registered in its own step of the measurement
pipeline, so the subtraction of the peak index and the filter's two adders
no longer lie on one path, and the boundary write comes one cycle later.
`synth_ecp5 -nowidelut -cmp2softlogic -top timing` on rtl/timing gave:

| Cell | 259f665 | late half | late limit 3 |
|---|---|---|---|
| LUT4 | 2,049 | 2,063 | 2,050 |
| CCU2C | 795 | 795 | 795 |
| TRELLIS_FF | 3,254 | 3,262 | 3,261 |
| DP16KD | 2 | 2 | 2 |
| MULT18X18D | 2 | 2 | 2 |

The scenarios that rest on the loop were run on each tree (`run.py
--allow-known NAME ...`). Every frame of every run matched the model. The
RTL of 259f665 was run from its own checkout for tone_jump_m16 and
two_path_e0_seed223.

| Scenario | 259f665 | late half | late limit 3 |
|---|---|---|---|
| two_path_e0_seed223 | listed, 52 of 70 branch symbols from windows off their symbols, wrong signs in 9 of 18 frames | listed, 10 of 70 off (branch 3 in frames 5 to 8 and 12 to 17), wrong signs in 1 frame (2 signs) | listed, 19 of 70 off (branch 3 in every tracked frame, branch 0 in 4), wrong signs in 3 frames (3, 1 and 1) |
| tone_jump_m16 | listed, 5 of 27 off (branch 1) | not run | listed, 34 of 38 off (every branch) |
| sco_minus_100ppm | passes (CI run of 2b437da, runs/acquisition-pull-in.md) | fails, 1 late slip net per branch against 2 | passes, 2 late slips per branch |
| sco_plus_100ppm, early_change_search | listed | listed, same lines | listed, same lines |
| adc_fast_200ppm, adc_slow_bubbles, adc_wander, two_path, two_path_e0_seed249, two_path_e0_seed267, qam256_two_path, jump_m16, jump_p16, jump_p110, jump_p124, jump_p128, jump_p128_seed181, camera_restart, camera_restart_guard64, tone_jump_p128, jump_m20_guard64 | not listed | pass | pass |

In two_path_e0_seed223 branch 3 enters track one sample past its body,
where the search and its pull-in (section 4.3.3) placed it, and stays
there. The loop at a gain of 1/16 needs at least nine symbols to slip
once, so no tracking measurement can move the first tracked windows, and
with either mend the later errors of that branch average less than the
early slip needs. In tone_jump_m16 with late
limit 3 the loop did not slip late before the jump of -16, as it did on
259f665, so after the jump the windows of branches 0, 2 and 3 lay 11
samples past their body instead of 12. Their window parts then failed too
seldom to count toward a restart, and the loop walked them back while they
were combined. A loop that holds windows earlier moves the early edge of
the blind range of section 4.3.12.2 by the same amount.

## 3. Not run

Edge 1/2, hysteresis, allowance 1 and late limits 2 and 4 were judged on
the study only, which leaves out the front end (no carrier offset,
correlator scale 0, no AGC). With late limit 3 the CI scenarios
(`run.py --no-build --allow-known --jobs 3`) gave:

    3 known misses, listed in tests/tb/top/known_misses.txt
    78 passed, 0 failed

The misses were early_change_search, qam256_strong_branches and
sco_plus_100ppm, the listed ones. `make model-test`, `make unit-test`, tests/tb/branch/run.py,
scripts/late_window_study.py and the low_snr_* and qam256_two_path_clean
scenarios were not run with either mend.
