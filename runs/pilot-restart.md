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
| CI set, `run.py --ci --allow-known --jobs 3` | 65 passed, 2 listed misses (release run of 0c0dc98) | 66 passed, 0 failed, 2 listed misses (manual_code_20, qam256_strong_branches) at 6e43ad3 (17.4 min) and at 7c5025d (19.5 min), every result line the same in both; frame counts and worst latencies equal to the release run's but eye_lane_check |
| low_snr_8db, low_snr_5db, low_snr_5db_guard64, low_snr_3db | listed misses (section 4.3.12.1) | the same misses, pilot test 0 and guard test 88, 394, 266 and 386 exclusions, no restart before the stimulus ends |
| Timing unit synthesis | 3,452 LUT4, 3,163 FF, 2 DP16KD, 2 MULT18 | 3,453 LUT4, 3,165 FF at 61f4161, 3,452 LUT4, 3,166 FF at 7c5025d, 2 DP16KD, 2 MULT18 |
| Estimator, seed 1 synthesis | 4,898 LUT4, 3,431 FF | 4,817 LUT4, 3,405 FF |
| Branch out of context, clk_dp, seeds 1 to 5 | 136.50, 129.50, 134.43, 128.32, 134.43 MHz | 61f4161: 130.74, 134.61, 125.71, 118.29, 128.35 MHz; 7c5025d: 126.95, 133.51, 131.96, 123.78, 127.80 MHz |

```
PASS qam256_camera_restart  frames 14, 5 frames match no transmitted symbol, ... edge frame 6 mask 0 scale 0 mean soft 0.00, edge frame 7 mask 5 scale 23352 mean soft 6.78, ...
PASS camera_restart_guard64 frames 14, 5 frames match no transmitted symbol, ... edge frame 7 mask f scale 65535 mean soft 7.00, ...
```

`make growth` (d893fce against ef593ea) gave the timing unit 3,442 to
3,453 LUT4 (-1.3 to -0.7 % against release 1.0) and 3,165 FF (-0.6 %),
EBR and MULT18 unchanged, and passed ("growth: every unit within the
limit", 8.8 min).

## Branch timing

At 61f4161 seed 4 missed 128 MHz at 118.29 MHz on a timing unit path from
the lock state through boundary_now and the restart decision into the
enable of loss_clear_sequence, which the second count had deepened:

```
Info:   clk-to-q  0.40  0.40 Source unit.state_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.45 Source unit.loss_clear_sequence_TRELLIS_FF_Q_6.CE
```

Commit 7c5025d takes the two count limits from a register. Its inputs
change only at a boundary, at the result read and at a restart, each at
least 900 samples before the next boundary, and an assertion checks at
every boundary that the register equals the direct compare. It fired at
sample 16,321 of the branch case jump_p29_64 with the register held at 0.
No timing unit path is then the worst of any seed.

## Failed or not checked

At 7c5025d the branch misses 128 MHz out of context on seeds 1, 4 and 5
(126.95, 123.78 and 127.80 MHz), where f982748 met it on all five seeds.
The worst paths lie in the estimator, from est_first into fft_first and
into the gain scale, and from the output counter into queue_meets. The
estimator logic on those paths is unchanged, and the change there only
removes the power register and the magnitude compare, so placement is a
likely cause, but this was not shown. A copy of 7c5025d with the
estimator of f982748 (pilot_good on the magnitude, so not a working
design) gave 133.98, 136.26 and 123.85 MHz on seeds 1, 4 and 5, so the
estimator edit is implicated on seeds 1 and 4. Keeping the estimator as it
was and sending the quality result to the timing unit on a port of its own
was not tried. The whole design was not placed and routed.

qam256_camera_restart was run again at 7c5025d and passed with the same
result line. The long low-SNR runs were made at 61f4161 only, which
differs from 7c5025d by the count register that the assertion and the CI
set show to be equivalent.
