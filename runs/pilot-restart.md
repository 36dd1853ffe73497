# Restart on pilot failures

A camera restart in qam256_camera_restart puts the symbols 29 samples late
with the 64-sample guard (review row R87). Every window then starts 33
samples early and still lies in the guard, so the guard test counts no bad
symbol, while the pilot quality test leaves every symbol out of the
combiner. Nothing counted toward a restart, and every frame after the jump
stayed empty to the end of the run.

The rule built after release 1.1 in 7c5025d is now on the RTL of aae9926.
A tracked branch whose symbols fail 2 Re(C) > P three times in a row
restarts at b(k+3) of the third, on a count kept apart from the guard
test's bad count (Timing, sections 4.3.7 and 4.3.12.4). The model and its
tests came over unchanged from 7c5025d and 5407f90 (f6123b2). In 7c5025d
the estimator's magnitude test read the quality accumulator instead, and
the branch placed alone missed 128 MHz on three of five seeds on estimator
paths. Commit 6a084a9 removes the magnitude test, its power register and
pilot_good, because the timing unit was their only reader, and loads the
quality flag into a register of its own beside the accumulator at the
symbol's last output. It reaches the timing unit on pilot_pass and never
passes through the magnitude and search pipeline. The timing unit takes it
with sym_done as it took pilot_good, so the result read at b(k+2) + 96 is
unchanged. Both count limits come from limit_due with its assertion, as
in 7c5025d.

At 6a084a9 seed 3 missed 128 MHz on a path from the correlator scale
through the restart decision. The scale register sits by the correlator:

```
Info:   clk-to-q  0.40  0.40 Source unit.scale_TRELLIS_FF_Q_1.Q
Info:    routing  3.21  3.61 Net unit.scale[0] (14,19) -> (69,29)
Info:      setup  0.00  7.86 Source unit.loss_abort_sequence_TRELLIS_FF_Q_5.CE
ERROR: Max frequency for clock 'clk_dp': 127.19 MHz (FAIL at 128.00 MHz)
```

Commit 1110c39 keeps scale_set, a copy of scale != 0, beside the restart
logic, with an assertion that it equals the compare. That path was then the
worst of no seed, but seeds 2 and 3 missed on paths that the count does not
touch (section 3).

## 1. Tests

The tests run on the final RTL are listed below. Main is 259cdd5, whose RTL
is that of aae9926.

| Test | 259cdd5 | 1110c39 |
|---|---|---|
| `make model-test` | 13 of the 57 tests in test_pilot_restart, test_guard and test_quality fail (files copied onto the model of 259cdd5) | 368 passed (f6123b2) |
| `tests/tb/branch/run.py`, `--wrapper` | 14 of 14, 12 of 12 (aae9926) | 15 of 15, 13 of 13, jump_p29_64 restarts at sample 16,321 and tracks at 23,965 |
| `tests/tb/branch/pilot_restart.py`, `--wrapper` | | 8 of 8, 2 of 2 (restarts 16,322 and 17,282, tracking again 7,643 and 8,091 samples later) |
| `make unit-test` | | 12 passed, 0 failed (0942f49, same RTL as 6a084a9) |
| `make lint` | | passes (6a084a9) |
| `make growth`, timing unit against release 1.0 | 3,626 to 3,629 LUT4, +6.0 % (aae9926) | 3,634 to 3,638 LUT4 (+6.2 to +6.3 %), 3,223 FF (+1.3 %), EBR and MULT18 unchanged, "growth: every unit within the limit" |

Each new check was seen to fail once. With pilot_pass tied to 1,
jump_p29_64 failed in `--wrapper` mode with no loss in the RTL. With
limit_due held at 0 the count limit assertion stopped jump_p29_64 at
sample 16,321, and with scale_set held at 0 the scale copy assertion
stopped weak_m43 at sample 529. `pilot_restart.py --break three_fails`
failed.

## 2. Scenarios

The CI set (`make tb TB_JOBS=6`) ran on a clean tree of 1110c39, and the
named scenarios with `python3 tests/tb/top/run.py --build build/tb --jobs 6
NAME ...` on the same RTL (the tree was marked dirty by these documents
only). 259cdd5 was run from a `git archive` of its tree.

| Run | 259cdd5 | 1110c39 |
|---|---|---|
| CI set | 67 passed, 0 failed, 1 listed miss (qam256_strong_branches) | 68 passed, 0 failed, the same listed miss; every result line equal to 259cdd5 but the added camera_restart_guard64 |
| qam256_camera_restart | listed miss, every frame after the restart empty | PASS, 14 frames, edge frame 7 mask 5 |
| camera_restart_guard64 (new, in CI) | | PASS, 14 frames, edge frame 7 mask f |
| camera_restart, fade_all, pilot_low_snr, low_snr_5db_short, eye_lane_check | PASS, 14, 14, 22, 12 and 47 frames | the same result lines |

```
PASS qam256_camera_restart  frames 14, 5 frames match no transmitted symbol, ..., edge frame 6 mask 0 scale 0 mean soft 0.00, edge frame 7 mask 5 scale 23352 mean soft 6.78, ...
PASS camera_restart_guard64 frames 14, 5 frames match no transmitted symbol, ..., edge frame 6 mask 0 scale 0 mean soft 0.00, edge frame 7 mask f scale 65535 mean soft 7.00, ...
```

eye_lane_check keeps its 47 frames, where 7c5025d had cut the frames of
idle codes after the stimulus.

## 3. Branch out of context

`rtl/branch/ooc.sh NAME SEED`, seeds side by side, one core each. The
figures for 259cdd5 on seeds 1 to 3 are those of aae9926 in the record
"Correlator scale in the product". Seeds 4 and 5 of 259cdd5 were run here.

| Seed | 259cdd5 | 6a084a9 | 1110c39 |
|---|---|---|---|
| 1 | 132.36 | 132.68 | 133.28 |
| 2 | 138.39 | 133.39 | 127.18 |
| 3 | 141.82 | 127.19 | 126.37 |
| 4 | 134.34 | 131.67 | 136.00 |
| 5 | 126.55 | 135.12 | 134.26 |

Merged with the held copy sum of Q (runs/window-reference.md), 70e3983
reached 126.18, 123.62 and 123.70 MHz on seeds 1 to 3, with the worst
paths in the estimator's feed control (seeds 1 and 3, from count into the
enable of feed) and the front end's sign logic (seed 2, s7_q into signs),
which neither change touches.

The worst paths of the missed seeds are listed below.

| Run | Worst path | Unit |
|---|---|---|
| 259cdd5, seed 5 | gain.s2_octave into stage 3 (s3_octave) | AGC |
| 6a084a9, seed 3 | scale[0] through scale_auto and the restart into loss_abort_sequence | timing unit |
| 1110c39, seed 2 | est_first through queue_meets and the gain code into gain_scale | estimator |
| 1110c39, seed 3 | gain.s2_octave into stage 3 (s3_octave) | AGC |

```
1110c39 seed 2
Info:   clk-to-q  0.40  0.40 Source est_first_TRELLIS_FF_Q.Q
Info:    routing  1.89  3.18 Net estimate.queue_meets_LUT4_B_Z_LUT4_Z_1_D_LUT4_Z_D[2] (97,25) -> (69,31)
Info:      setup  0.00  7.86 Source estimate.gain_scale_TRELLIS_FF_Q_DI_..._TRELLIS_FF_Q.DI
1110c39 seed 3
Info:   clk-to-q  0.40  0.40 Source gain.s2_octave_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  7.91 Source gain.s3_octave_CCU2C_A1_B1_TRELLIS_FF_Q_4.DI
```

A copy of 1110c39 with the estimator of 259cdd5 (pilot_good on the
magnitude test wired to pilot_pass, so not a working design) met 128 MHz on
seeds 2 and 3 at 132.31 and 136.52 MHz. The estimator edit is therefore
implicated in both misses of 1110c39, although the estimator paths
themselves are unchanged and seed 3 misses in the AGC. As in 7c5025d, the
smaller estimator moves the placement. Keeping the magnitude test without
a reader was not tried, because it would be dead logic.

The timing unit goes from 3,629 to 3,627 LUT4 and from 3,219 to 3,223 FF,
the estimator from 4,822 to 4,755 LUT4 and from 3,431 to 3,402 FF (stat.txt
of seed 1, CCU2C counted as two LUT4).

## 4. Failed or not checked

* The branch placed alone misses 128 MHz on seeds 2 and 3 of 1110c39
  (127.18 and 126.37 MHz) and on seed 3 of 6a084a9 (127.19 MHz). Two forms
  were placed, so the miss stays listed. Main itself misses on seed 5
  (126.55 MHz) on the AGC path that seed 3 of 1110c39 misses on.
* The whole design was not placed and routed, and `make ci`, `make gate`
  and `make icarus` were not run.
* The long runs below 12 dB (low_snr_8db, low_snr_5db, low_snr_5db_guard64,
  low_snr_3db) were not run on this RTL.
* `make unit-test` ran on 0942f49. The branch benches were run again on
  1110c39, whose only RTL change is scale_set.
