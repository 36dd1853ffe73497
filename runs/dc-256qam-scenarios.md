# Scenarios next to the ADC's DC at 256-QAM

The estimator erases, on each branch, the data carriers that lie within 3/4
bin of the ADC's DC (Estimator section 6.15), and the capture range is plus
or minus 2.5 bins (Timing section 4.3.10). With every branch at the same
carrier offset o the DC lies at carrier -o on every branch. When the DC
lies 0.18 to 0.25 bin from a bin, the nearest carrier left combined lies
0.75 to 0.82 bin from it, and the sweep of runs/dc-carrier-sweep.md found
confident wrong values there at 256-QAM. The scenarios of this record put
every branch at such an offset on a clean channel and ask for no soft value
of magnitude 4 or more with the wrong sign. An erased carrier, whose soft
values are 0, is not a wrong value, and a wrong sign of magnitude 1 to 3 is
not counted either. Neither the RTL nor the model was changed, so every
result below is of the RTL of 6c49ad4.

## Check

The wrong_signs key of tests/tb/top/expect.py counted every wrong sign, so
it takes magnitude_min, and then counts only wrong signs of that magnitude
or more against max (commit 020257b). On a clean 256-QAM link every soft
value reads 7 or -7, so copies of the link of qam256_guard128 were spoilt
at the first soft value of frame 3 and checked with max 0, by a throwaway
script that called expect.check on each copy at f2f7eab. The results are
given in the following table.

| Copy | magnitude_min 4 | Without magnitude_min |
|---|---|---|
| unchanged | passes | passes |
| 7 set to -4 | fails, "wrong signs of magnitude 4 or more in 1 of 8 frames (frame count:signs 3:1)" | fails, "wrong signs in 1 of 8 frames (frame count:signs 3:1)" |
| 7 set to -3 | passes | fails, "wrong signs in 1 of 8 frames (frame count:signs 3:1)" |
| 7 set to 0 | passes | passes |

## Search

scripts/dc_scenario_search.py runs the bit-exact model on the stream that
the testbench captures: the zero codes of the lead-in (423 at CONTROL 0F43,
183 at 0F42), the first of them flagged as a discontinuity, then the
scenario's ADC codes. It checks the frames as wrong_signs with
magnitude_min 4 does. On the five scenarios below, every frame that it
gave equalled the design's link word for word, in order. Without the flag
the first frame differed, and with the 0F43 lead-in on a 64-QAM scenario
three frames differed.

Every run has a clean channel, the 128-sample guard, E = 4, every branch
at the offset, levels 0, -1.5, -2.5 and -1 dB, the delays (0, 1, 0 and 2
samples) and ADC phases of qam256_cfo_plus_2p4, channel phases drawn from
the seed, and 41 symbols, which give 35 named frames, 34 or 35 of them with
all four branches. The grid is every 0.01 bin of +1.18 to +1.25, +2.18 to
+2.25 and their negatives (32 offsets), with seeds 1 to 10. The commands
follow, each with `PYTHONPATH=model` and OFFSETS standing for the 32
offsets.

| Run | Command | Commit |
|---|---|---|
| 256-QAM | `scripts/dc_scenario_search.py --mod 3 --offsets OFFSETS --seeds 1 2 3 4 5 6 7 8 9 10 --jobs 3` | bfa21f0 |
| 64-QAM | the same with `--mod 2` | bfa21f0 |
| 64-QAM, every channel phase 0 | the same with `--mod 2 --phases 0 0 0 0` | bfa21f0 |

At 256-QAM 230 of 320 runs gave a soft value of magnitude 4 or more with
the wrong sign, 736 values in all, 244 of them of magnitude 7, at most 2 in
a frame and 15 in a run. 723 came on the carrier 0.75 to 0.82 bin from the
DC and 13 on the one 1.19 to 1.25 bins away (carrier -1 at +2.2x bins and
+1 at -2.2x bins). Each group of eight offsets failed in 54 to 59 of its 80
runs. The runs are given in the following table by the DC's distance to its
nearest bin, as runs with such a value and the number of values, over the
40 runs of each row.

| DC to bin | 256-QAM runs | 256-QAM values | 64-QAM runs | 64-QAM values | 64-QAM, phases 0, runs | 64-QAM, phases 0, values |
|---|---|---|---|---|---|---|
| 0.18 | 18 | 49 | 0 | 0 | 0 | 0 |
| 0.19 | 24 | 61 | 1 | 1 | 1 | 1 |
| 0.20 | 27 | 76 | 1 | 1 | 1 | 1 |
| 0.21 | 32 | 105 | 1 | 1 | 1 | 1 |
| 0.22 | 35 | 122 | 3 | 4 | 3 | 4 |
| 0.23 | 36 | 127 | 4 | 6 | 3 | 5 |
| 0.24 | 36 | 142 | 6 | 9 | 6 | 9 |
| 0.25 | 22 | 54 | 1 | 1 | 1 | 1 |

No frame of any run combined a branch and named no symbol.

## Scenarios

One 256-QAM scenario was taken from each group of offsets, among the runs
with the most values. +1.23 bins on seed 5 was the first tried, and the
same seed gave 7 to 14 values from +1.20 to +1.24 bins. The 64-QAM scenario
takes the offset, seed and channel of qam256_cfo_minus_2p24, and was
written before the 64-QAM search. Each has 41 symbols and asks for
frames_min 34, final_mask F, its modulation and wrong_signs with max 0 and
magnitude_min 4, and reports the wrong signs of the data carriers within
2.5 bins of the DC. Every one is in CI.

The scenarios were run at commit f2f7eab (RTL of 6c49ad4) by `python3
tests/tb/top/run.py --build build/tb --jobs 3 qam256_cfo_plus_1p23
qam256_cfo_plus_2p24 qam256_cfo_minus_1p24 qam256_cfo_minus_2p24
cfo_minus_2p24`, on four cores, which ended "0 passed, 5 failed" in 73 s.
Every frame matched the bit-exact model (39 or 40 decoded, all matched),
and the wrong signs of each equal those that the search predicted. The
results are given in the following table. The column for a mended RTL is
left to the run of the mend.

| Scenario | Offset, bins | Seed | Channel phases, degrees | RTL of 6c49ad4 | Carriers and magnitudes 4 or more | Seconds |
|---|---|---|---|---|---|---|
| qam256_cfo_plus_1p23 | +1.23 | 5 | 289.8, 290.9, 185.5, 102.9 | fails, 12 of 35 frames | -2 (0.77 bin from the DC): 12 values, 4 to 7 | 43 |
| qam256_cfo_plus_2p24 | +2.24 | 9 | 313.3, 103.3, 217.1, 279.9 | fails, 13 of 35 frames | -3 (0.76): 13 values, 4 to 7; -1 (1.24): 1 value, 4 | 37 |
| qam256_cfo_minus_1p24 | -1.24 | 4 | 339.5, 184.1, 351.4, 29.1 | fails, 11 of 35 frames | +2 (0.76): 11 values, 4 to 7 | 38 |
| qam256_cfo_minus_2p24 | -2.24 | 2 | 94.2, 107.5, 293.1, 33.1 | fails, 12 of 35 frames | +3 (0.76): 13 values, 4 to 7; +1 (1.24): 2 values, 4 and 7 | 35 |
| cfo_minus_2p24 (64-QAM) | -2.24 | 2 | 94.2, 107.5, 293.1, 33.1 | fails, 2 of 35 frames | +3 (0.76): 2 values, 4 and 6 | 35 |

The first line of qam256_cfo_plus_1p23 read "wrong signs of magnitude 4 or
more in 12 of 35 frames (frame count:signs 1:1 3:1 5:1 6:1 7:1 8:1 9:1 10:1
11:1 12:1 14:1 19:1), carrier -3 wrong 0 times, magnitudes [], carrier -2
wrong 19 times, magnitudes [3, 1, 5, 1, 6, 2, 7, 5, 5, 2, 7, 7]", and that
of cfo_minus_2p24 "wrong signs of magnitude 4 or more in 2 of 35 frames
(frame count:signs 26:1 27:1), ... carrier +3 wrong 2 times, magnitudes
[4, 6]".

## 64-QAM

64-QAM does not keep clear of confident wrong values next to the DC. 17 of
the 320 runs gave one, 23 values in all, 11 of them of magnitude 7, at most
one in a frame and three in a run, all on the carrier 0.75 to 0.81 bin from
the DC. With every channel phase at 0, 16 runs gave 22, so the channel
phases play no part. The sweep of runs/dc-carrier-sweep.md found one wrong
sign of magnitude 1 at 64-QAM, on one seed in steps of 0.05 bin, and only 8
of its offsets lie in the ranges above, where about one run in twenty
fails. cfo_minus_2p24 fails on the RTL of 6c49ad4, so an erasure widened at
256-QAM alone leaves it failing.

## Not run

No scenario was run on a mended RTL. Only the 128-sample guard, E = 4, a
clean channel and one set of levels, delays and ADC phases were run, and
seeds 1 to 10 only. The search's lead-in follows run.py's setup time and a
capture start of 393 samples taken from clean_64qam, so a change of the
testbench's start-up needs the script changed with it. The run times come
from one run with three scenarios side by side on four cores of a shared
machine, and tests/tb/top/durations.txt was not regenerated. `make ci` was
not run.
