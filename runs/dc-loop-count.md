# DC loop steps on the update count

This loop is not in the product. It is kept in the history (22c88eb to
63e9306) and recorded here because it decided the mend: the carriers next
to the ADC's DC are erased instead (runs/dc-erasure.md).

A carrier offset of f bins puts the ADC's DC at -f bins in the FFT. At
-1.93 to -1.97 bins data carrier +2 lies 0.03 to 0.07 bin from it. The DC
loop of Front end section 4.2.2 ran at shift 13, a high-pass with its
corner at 0.02 bin, so the carrier's own response there is 0.83 to 0.96 in
amplitude and 16 to 34 degrees in phase. That is not the main harm. The
carrier is nearly constant over a symbol and adds its mean, a random value
from its data, to the estimate at 2^-13 a sample, so the estimate wanders
about 11.5 dB below the carrier (2^14 / 1,152). After derotation the
wander sits at +1.95 bins, nearly constant over a window, and lands on
carrier +2 with the weight sinc(0.05). The pilots, 6 bins away and more,
do not see it. The model showed the same at +2.4 bins (carriers -2 and -3)
and +0.5 bin (carrier -1). A fixed shift of 17 from reset (the --dc-shift
study of scripts/scenario_mer.py at f92571f) cleared every case with no DC
offset but left 15.6 dB on carrier +2 with DC offsets of 3 to 20 LSB.

The DC and a carrier that close differ within a symbol only by the
carrier's data, so every estimate taken from sample means carries this
wander, and it falls only as the estimate averages more symbols. In 14
symbols no schedule that still removes a DC offset at shift 13 or faster
gave 256-QAM correct decisions on the carrier next to DC. The guard and
its copy would separate the two, because the copy of the carrier turns by
2 pi d while the DC does not, but that needs a 1,024-sample delay of the
front end's own samples (two DP16KD per branch) and a complex product per
sample, which were not built on a device at 96 % of its logic.

Commit 22c88eb keeps shift 13 for the first 16,384 updates after reset and
then raises it by one each time the update count m doubles, to 17 from
131,072 updates on, with the estimate in 2^-17 so it never steps. The
count restarts with the accumulators and is held with them by
cfg_iq_freeze, and a restart of the timing unit leaves both. Each update
adds the y of the sample before it, so the shift of y lies between the
subtraction and a register and the accumulator's own path is one adder, as
before. The model and its float twin do the same.

## Schedules tried in the model

The study scenario is qam256_cfo_plus_2p4 with cfo_bins -1.95, 320
symbols, seed 107, DC offsets (12, -8), (-5, 9), (20, 3) and (-14, -11)
LSB on branches 0 to 3, at 64-QAM with the 128-sample guard and at 256-QAM
with the 64-sample guard. Each figure is the number of wrong hard-decision
bits per 40 combined symbols (313 in all), from scripts/scenario_mer.py
with the loop patched in from a study script outside the tree.

| Schedule | 64-QAM | 256-QAM |
|---|---|---|
| shift 13 (f92571f) | 44, 29, 24, 33, 24, 31, 24, 22 | 75, 48, 56, 60, 48, 86, 85, 79 |
| 13, then L(m) to 17 from m = 8,192 | not run | 59, 46, 45, 36, 13, 14, 7, 0 |
| 13, then L(m) - 1 to 17 from m = 16,384 (22c88eb) | 39, 4, 0, 0, 0, 0, 0, 0 | 66, 32, 41, 40, 21, 17, 11, 0 |
| 13, then 15 from m = 32,768 | 47, 8, 1, 2, 0, 0, 0, 0 | 65, 38, 50, 35, 7, 31, 35, 23 |
| 13, then 17 from m = 32,768 | 52, 52, 39, 17, 0, 0, 0, 0 | 68, 57, 52, 45, 25, 28, 12, 0 |

The rows for shift 13 and for 22c88eb are from the committed model of each
commit. A single step keeps the wander of the shift before it for a time
constant of the shift after it, so the steps at every doubling were kept.
Starting the steps at 8,192 updates gave qam256_cfo_plus_0p5 no wrong
decision in the model (26.7 dB on carrier -1 against 23.4 dB), but it left
37 % of a DC offset present at reset in the estimate when the steps began.
tests/model/test_frontend.py then failed twice: the estimate of a 64 LSB
offset was outside its bound of 4 LSB after 40 symbols (59.25 LSB in the
front-end testbench's imbalance case), and in
test_no_update_without_signal, whose input goes quiet after 12 symbols,
the residual DC stayed above the 16 LSB floor of the I/Q signs and moved
the phase term from -78,336 to -380,416. Starting at 16,384 updates
removes 86 % of the offset first, and both tests pass. Starting the steps
from shift 9 or 11 removed the offset sooner and gave 64-QAM up to 4 wrong
bits in the 7 combined symbols of the 14-symbol cases at -1.93 to -1.97
bins, where shift 13 gave up to 2.

## Results at 22c88eb

| Run | f92571f | 22c88eb |
|---|---|---|
| qam256_cfo_plus_0p5, design (listed miss) | 1.8e-4 | 1.79e-4, 12 frames bit-exact |
| qam256_cfo_plus_2p4, design (listed miss) | 1.1e-3 | 1.07e-3, 12 frames bit-exact |
| Same in the model, worst carriers | -1 at 23.4 dB; -2 and -3 at 12.0 and 15.0 dB | unchanged |
| CI set, `run.py --ci --allow-known --jobs 3` | 68 pass, 1 listed | 67 pass, 1 listed and snapshot_three_bad failing; at 46e8e0f, with it listed, 67 pass, 2 listed, 0 failed |
| make model-test | 375 passed | 375 passed |
| make unit-test | not run | 12 passed, 0 failed |
| make lint | not run | passes |
| tests/tb/frontend/run.py | 3 of 3 | 3 of 3, and the long case (691,200 samples, to shift 17) passes with DC_I and DC_Q at 1,028 and -1,027 against 1,024 |
| Front end alone, Yosys LUT4 / CCU2C / FF | 2,165 / 384 / 1,491 | 2,283 / 397 / 1,562 |

The first CI run was of the tree of 22c88eb less the comment over the
dc_add registers, which changes no logic, and the second of 46e8e0f.
Outside CI, `run.py --allow-known
--jobs 3` at 22c88eb passed qam256_camera_restart, manual_scale_restarts,
manual_scale_to_auto, step_at_fifo_high, tone_jump_m16 and
snapshot_branch, and qam256_agc_fade, qam256_two_path_clean,
qam256_sco_plus_100ppm_clean, jump_p128_seed181, tone_jump_p128 and
step_at_fifo_top failed as listed. The 14-symbol scenarios end before
16,384 updates, so their results are those of shift 13. snapshot_three_bad
fails by one sample:

```
FAIL snapshot_three_bad     loss 5653 samples after the window of symbol 9, expected 5654; snapshot starts 532 samples into symbol 10, expected 533, 35 s
```

Its faded branch 2 now slips one sample early between the window of symbol
9 and its loss (window starts 1,151 samples apart once), and the check's
figure assumes no slip. Its 14 frames match the model, and it is listed as
a miss.

The front end synthesised alone (synth_ecp5 -nowidelut -cmp2softlogic)
grows by 118 LUT4, 13 CCU2C and 71 flip-flops, 144 LUT4 with a CCU2C
counted as two, about 576 for the four branches. `make synth pack` of the
whole design at 22c88eb gives 3,085 to 3,086 LUT4 and 1,562 flip-flops per
front end, 77,322 LUT4 and 61,315 flip-flops in all against 76,709 and
61,031 at 70e3983, and packs into 81,519 of 83,640 TRELLIS_COMB (97 %)
against 80,878. The five-way shift of y into the 21-bit update register
takes most of the LUT4, the count 18 flip-flops and the update registers
42.

## Not run

Neither the branch out of context nor the whole design was placed and
routed, so Fmax with the steps is not known, and the netlist smoke test,
the four-state run and coverage were not run. The carrier next to DC on
one branch only (-1.967 bins, the other three at -1.3 bins) was run in the
model with shift 13 alone (carrier +2 at 22.9 dB, no wrong decision in 7
symbols at 64-QAM) and not with the final schedule, whose first step comes
after those 14 symbols. The long and low-SNR top-level scenarios were not
run.