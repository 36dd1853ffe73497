# Tracking bias at E = 0 on the reference two-path channel

At E = 0 on the reference two-path channel at 30 dB the tracking loop of
Timing section 4.3.4 holds tracked windows past their body start
(two_path_e0_seed223, listed; scripts/late_window_study.py, wrong signs
after the first three frames in 14 of 48 model seeds). This record gives
the cause from the shape of M and the mends tried. No mend is in the
design: the one built into the RTL and the model failed sco_minus_100ppm,
and the others were judged on the study alone.

## 1. Cause

scripts/tracking_error_study.py forms M from one branch's ADC codes in the
correlator's integer arithmetic and places it against the last sample of
each symbol at that ADC (8 streams of 200 symbols per row, random ADC
phase and echo phase, `python3 scripts/tracking_error_study.py --streams 8
--symbols 200 --jobs 4`, commit 5a83f2c). The mean of M around the symbol
end, in sample powers (P / 128), with the sample at or before the end as
0, reads:

    offset          -3    -2    -1     0    +1    +2    +3    +4
    two-path 30 dB  -2.30 -1.50 -0.76 +0.00 +0.28 -0.18 -0.65 -1.11
    flat     30 dB  -2.26 -1.49 -0.72 +0.00 +0.27 -0.46 -1.23 -2.00

Before the end M falls by 0.75 sample powers per sample on both channels.
After it M falls by 0.47 per sample on the two-path channel and by 0.75 on
the flat one. Past the end the echo of the last body samples still
matches its copy for 16 samples, so the trailing edge is 0.62 times as
steep as the leading one. The data in the unrelated pairs move M by about
a sample power from symbol to symbol, at every SNR, so the first largest M
of the 17-sample span wanders further along the slow edge. Its distance
from the true end is given in the following table.

| Channel | SNR | Symbols | Mean | Late 1+ | Late 2+ | Early 1+ | Early 2+ |
|---|---|---|---|---|---|---|---|
| two-path | clean | 1,584 | +0.88 | 43.8 % | 27.0 % | 17.3 % | 9.2 % |
| two-path | 30 dB | 1,584 | +0.90 | 48.2 % | 28.9 % | 17.6 % | 8.8 % |
| two-path | 8 dB | 1,584 | +1.02 | 52.2 % | 37.7 % | 24.6 % | 14.5 % |
| two-path | 5 dB | 1,584 | +0.97 | 50.9 % | 37.2 % | 29.1 % | 19.8 % |
| two-path | 3 dB | 1,584 | +0.90 | 52.1 % | 41.7 % | 32.0 % | 23.4 % |
| flat | 30 dB | 1,584 | +0.06 | 20.9 % | 8.1 % | 26.1 % | 11.1 % |
| flat | 3 dB | 1,584 | -0.31 | 40.5 % | 28.5 % | 40.0 % | 30.7 % |

The skew is present without noise, so it comes from the data and the echo
and not from the SNR. The filter follows the mean of the peaks less the
half sample that its rounding toward minus infinity gives, so on the flat
channel the window sits half a sample early and on the two-path channel
half a sample late. The same script runs the loop on the stored rows from
the true end and gives the window start against the body start after 16
symbols (E = 0):

| Measurement | Channel | SNR | Mean | Past | Past 1+ | Past 2+ | Early 2+ | Early 4+ |
|---|---|---|---|---|---|---|---|---|
| product | two-path | 30 dB | +0.51 | 81.9 % | 19.5 % | 0.2 % | 0.0 % | 0.0 % |
| product | two-path | 3 dB | +0.87 | 84.1 % | 43.8 % | 10.7 % | 0.0 % | 0.0 % |
| product | flat | 30 dB | -0.50 | 16.8 % | 0.0 % | 0.0 % | 0.0 % | 0.0 % |
| product | flat | 3 dB | -0.85 | 15.5 % | 0.2 % | 0.0 % | 7.3 % | 0.0 % |

## 2. Mends tried

Each measurement below feeds the filter of section 4.3.4 unchanged. Late
half weights a late error by 1/2, the power of two at or below the slope
ratio of 0.62. Early double weights an early error by 2. Allowance 1
takes one sample off every error. Edge 1/2 takes the first sample within
half a sample power of the span's largest M, on the steep edge. Hysteresis
takes a sample only when it beats the held one by 1/2 or 1 sample power.
The figures are from the same run (1,456 windows a row).

| Measurement | Two-path 30 dB: mean, past, past 1+ | Two-path 3 dB: mean, past 1+ | Flat 30 dB: mean | Flat 3 dB: mean, early 4+ |
|---|---|---|---|---|
| product | +0.51, 81.9 %, 19.5 % | +0.87, 43.8 % | -0.50 | -0.85, 0.0 % |
| late half | -0.32, 28.7 %, 0.0 % | -1.04, 1.0 % | -1.01 | -2.32, 5.8 % |
| early double | -0.02, 50.1 %, 3.4 % | -0.56, 10.4 % | -0.70 | -2.05, 4.9 % |
| allowance 1 | -0.60, 11.7 %, 0.0 % | -0.57, 7.6 % | -1.45 | -2.12, 3.3 % |
| edge 1/2 | -0.64, 10.5 %, 0.0 % | -1.07, 2.3 % | -1.28 | -2.19, 3.2 % |
| hysteresis 1/2 | -0.44, 22.9 %, 0.0 % | -0.73, 4.8 % | -1.03 | -1.98, 2.4 % |
| hysteresis 1 | -1.02, 1.8 %, 0.0 % | -1.81, 0.1 % | -1.67 | -2.78, 8.0 % |

With a camera clock 100 ppm slow (`--sco -100 --snr 30 3 --streams 6
--symbols 150`, 792 windows a row), which needs late slips, late half
doubles the loop's lag: the windows lie 3.62 samples early on average on
the two-path channel at 30 dB against 1.50 with the product, and 4.20
against 2.37 on the flat channel. The other measurements keep the loop's
gain and shift the place by less than a sample.

Late half was built into rtl/timing/timing.sv and model/cofdm/timing.py on
the tree of 259f665 (not committed). The weighted error is registered in
its own step of the measurement pipeline, so the subtraction of the peak
index and the filter's two adders no longer lie on one path, and the
boundary write moves one cycle later. `synth_ecp5 -nowidelut
-cmp2softlogic -top timing` on rtl/timing gave:

| Cell | 259f665 | late half |
|---|---|---|
| LUT4 | 2,049 | 2,063 |
| CCU2C | 795 | 795 |
| TRELLIS_FF | 3,254 | 3,262 |
| DP16KD | 2 | 2 |
| MULT18X18D | 2 | 2 |

The scenarios were run on that tree (`run.py --allow-known
two_path_e0_seed223`, then `run.py --no-build --allow-known --jobs 4` with
the 20 scenarios below). Every frame matched the model.

| Scenario | Before (records named) | late half |
|---|---|---|
| two_path_e0_seed223 | listed, 52 of 70 branch symbols off their symbols, wrong signs in 9 of 18 frames (cdc0a42, runs/reset-reacquisition.md) | listed, 10 of 70 off (branch 3, one sample past its body from its first tracked window), wrong signs in 1 of 18 frames (2 signs) |
| sco_minus_100ppm | passes (CI run of 2b437da, runs/acquisition-pull-in.md) | fails, every branch 1 late slip net against the 2 asked |
| sco_plus_100ppm, early_change_search | listed (tests/tb/top/known_misses.txt) | listed, same lines |
| adc_fast_200ppm, adc_slow_bubbles, adc_wander, two_path, two_path_e0_seed249, two_path_e0_seed267, qam256_two_path, jump_m16, jump_p16, jump_p110, jump_p124, jump_p128, jump_p128_seed181, camera_restart, camera_restart_guard64, tone_jump_p128, jump_m20_guard64 | not listed, not run here | pass |

    FAIL sco_minus_100ppm       branch 0 slipped 1 times net with the drift, expected at least 2; ...
    17 passed, 1 failed

Late half was therefore left out. In two_path_e0_seed223 the window of
branch 3 lies one sample past its body from track entry, where the search
and its pull-in (section 4.3.3) put it, and the loop at a gain of 1/16
does not walk it back within the 13 tracked symbols of the stream. A
tracking measurement alone therefore cannot make that scenario pass.

## 3. Not run

Edge 1/2, hysteresis and allowance 1 were judged on the study only, with
the front end left out (no carrier offset, correlator scale 0, no AGC),
and none was built. Hysteresis 1/2 and edge 1/2 keep the loop's gain and
hold the two-path windows at or before their body at 30 dB in the study.
Hysteresis needs the held maximum compared with M less a share of P in
the peak tracker while it tracks, not while it searches, which was not
designed. scripts/late_window_study.py, the CI scenarios, `make
model-test`, `make unit-test` and tests/tb/branch/run.py were not run with
late half, and the low_snr_* and qam256_two_path_clean scenarios were not
run at all.
