# Restart on pilot failures

## Cause

In qam256_camera_restart (256-QAM, 64-sample guard) a camera restart at
100.3 us put the symbols 29 samples late. The window then starts 33
samples early and still lies in the guard, so neither the window part nor
the peak part of the guard test counts a bad symbol, while the pilot test
leaves every symbol out of the combiner. The lock rule counted the
estimator's pilot_good, which took the magnitude of the pilot pair sum,
and a jump keeps that magnitude and only turns its phase. Nothing counted
toward a restart, and every frame after the restart was empty to the end
of the run. A 64-QAM copy did the same.

## Fix

pilot_good is now the pilot quality test itself, 2 Re(C) > P, and the
timing unit keeps a pilot count beside the guard test's bad count. Three
tracked symbols in a row that fail the pilot test restart the branch
(Timing, section 4.3.7). The counts are kept apart so that the peak part's
failures of a healthy branch at low SNR never add to the pilot count. The
limit of 3 is derived in section 4.3.12.4 from the pilot test's chance q
of failing a healthy symbol, at the lowest carrier SNR of each modulation
(QPSK 5 dB, 16-QAM 5.77 dB, 64-QAM 12 dB, 256-QAM 18.07 dB):

```
| Modulation | Carrier SNR | z, flat | q, flat | z, two-path | q, two-path | q^3, two-path |
| QPSK | 5.00 dB | 6.66 | 1.4e-11 | 5.75 | 4.4e-9 | 8.6e-26 |
| 16-QAM | 5.77 dB | 7.78 | 3.6e-15 | 6.75 | 7.3e-12 | 4.0e-34 |
| QPSK | 3.00 dB | 4.08 | 2.2e-5 | 3.45 | 2.8e-4 | 2.3e-11 |
```

(`python3 scripts/pilot_restart_chance.py`, 070e012, three of its rows.)
Counting every excluded symbol instead would take the window part's
measured 0.64 at 5 dB and need 78 in a row for the same chance. The model
(cofdm.estimator, cofdm.timing) and the RTL (estimator.sv, timing.sv) were
changed together in 61f4161. The estimator's power register and its
compare go, because the quality accumulator already holds the result.

## Results

"Before" is f982748, "after" is 61f4161. Scenario rows come from `python3
tests/tb/top/run.py --build BUILD --jobs 2 NAME` (before from a `git
archive` of f982748 with the new case file copied in), resources from
`rtl/branch/ooc.sh NAME SEED` (stat.txt, CCU2C counted as two LUT4).

| Item | Before | After |
|---|---|---|
| qam256_camera_restart | listed miss, every frame after the restart empty | PASS, loss 5 symbols after the jump, tracking 12.0 symbols after the first failing symbol, 14 frames bit-exact |
| camera_restart_guard64 (new, in CI) | FAIL, "0 frames of symbols from 101.0 to 400.0 us with mask f" | PASS, edge frame 7 mask f |
| camera_restart, fade_all, pilot_low_snr, low_snr_5db_short | PASS | PASS, link.txt, loss.txt and windows0-3.txt identical to before |
| eye_lane_check | PASS, 43 frames, branch 1 leaves track at sample 58,039 after three windows of idle codes | PASS, 40 frames, branch 1 leaves at 54,585 with the others, at the end of the stimulus |
| CI set, `run.py --ci --allow-known --jobs 3` at 6e43ad3 | 65 passed, 2 listed misses (release run of 0c0dc98) | 66 passed, 0 failed, 2 listed misses (manual_code_20, qam256_strong_branches), 17.4 min; frame counts and worst latencies equal to the release run's but eye_lane_check |
| low_snr_8db, low_snr_5db, low_snr_5db_guard64, low_snr_3db | listed misses (section 4.3.12.1) | the same misses, pilot test 0 and guard test 88, 394, 266 and 386 exclusions, no restart before the stimulus ends |
| Timing unit, seed 1 synthesis | 3,452 LUT4, 3,163 FF, 2 DP16KD, 2 MULT18 | 3,453 LUT4, 3,165 FF, 2 DP16KD, 2 MULT18 |
| Estimator, seed 1 synthesis | 4,898 LUT4, 3,431 FF | 4,817 LUT4, 3,405 FF |
| Branch out of context, clk_dp | seed 1 136.50 MHz | seeds 1, 2, 3: 130.74, 134.61, 125.71 MHz |

```
PASS qam256_camera_restart  frames 14, 5 frames match no transmitted symbol, ... edge frame 6 mask 0 scale 0 mean soft 0.00, edge frame 7 mask 5 scale 23352 mean soft 6.78, ...
PASS camera_restart_guard64 frames 14, 5 frames match no transmitted symbol, ... edge frame 7 mask f scale 65535 mean soft 7.00, ...
```

`make growth` (d893fce against ef593ea) gave the timing unit 3,442 to
3,453 LUT4 (-1.3 to -0.7 % against release 1.0) and 3,165 FF (-0.6 %),
EBR and MULT18 unchanged, and passed ("growth: every unit within the
limit", 8.8 min).

## Failed or not checked

Seed 3 of the branch missed 128 MHz at 125.71 MHz on an estimator path
from est_first through the gain rescale into gain_scale, which this change
does not touch. Seed 1 dropped from 136.50 to 130.74 MHz on the
estimator's search index counter. Both paths lie in estimator logic that
is unchanged except for the removed power register, so placement is the
likely cause, but this was not shown.
