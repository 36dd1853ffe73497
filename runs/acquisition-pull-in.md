# Acquisition: pull-in of the search

jump_p128_seed181 and tone_jump_p128 combined the first windows of branch
0 after its reacquisition although they started past their body (review
row R91). The search of Timing section 4.3.3 takes the first sample with
the largest M in one period, and the first boundary follows that peak.
Past the symbol's last sample M falls slowly, by half a sample's power per
sample over the 16 samples of the echo on the reference two-path channel,
so the single peak lands late far more often than early.
scripts/acquisition_peak_study.py measured it over 200 runs per row
(6d9ba9e). The two-path rows at 12 dB and above read:

| Guard | Late 2 or more | Late 4 or more | Late 8 or more | Late 16 or more | Early 4 or more | Early 8 or more |
|---|---|---|---|---|---|---|
| 128 | 27.5 % | 14.3 % | 5.0 % | 0.6 % | 1.8 % | 0.3 % |
| 64 | 27.3 % | 12.9 % | 2.1 % | 0.1 % | 0.4 % | 0.0 % |

A fixed early offset of the first boundary was set aside, because the
late tail reaches 16 samples and more, and an offset that covers it at
E = 0 would put the early tail beyond what the pilot test passes at E = 4.

Commit c9e3312 lets the search pull the boundary in. When the measurement
of symbol 1, 2 or 3 finds a peak with M >= 0 before the predicted one, the
next boundary moves by the whole distance (at most 8 samples), so b(3) to
b(5) come back before the first tracked window. b(2) stays L after b(1)
for the integer search. The move is not a slip. Section 4.3.3 states it.

## 1. Runs

| Check | f92571f | c9e3312 |
|---|---|---|
| jump_p128_seed181 | listed miss, windows 3, 2 and 1 samples past their body combined (469c3f0) | passes, 0 of 28 symbols after the jump from windows off their symbols |
| tone_jump_p128 | listed miss (469c3f0) | passes, 0 of 28 off their symbols |
| CI scenarios, `run.py --jobs 3 --allow-known` | 68 passed, 1 listed (70e3983) | 66 passed, 2 failed, 1 listed |
| early_change_search | passes | fails, window 2 at 1,154 samples against 1,156; a check widened by 8 samples (b077a0c) passed but would also pass a wrong new E up to 8 larger, so the check was kept exact and the scenario listed (b3c1859) |
| sco_plus_100ppm | passes, 2 early slips or more per branch | 1 early slip net per branch, listed at b077a0c |
| tests/tb/branch/run.py | 15 of 15 (f92571f) | 15 of 15; disc_window and drift_p100 fail with the pull-in left out of the RTL alone |
| tests/tb/branch/run.py --wrapper | 13 of 13 (f92571f) | 13 of 13 |
| tests/tb/branch/pilot_restart.py --wrapper | 2 of 2, tracking again 7,643 and 8,091 samples after the restart (1110c39) | 2 of 2, 7,641 and 8,087 samples |
| `make unit-test` | not run | 12 passed, 0 failed |
| CI scenarios on the final tree, `run.py --no-build --allow-known --jobs 3` | | 67 passed, 0 failed, 2 listed (qam256_strong_branches, sco_plus_100ppm) at 2b437da |
| `make icarus` (clean_64qam four-state) | passes (70e3983) | passes at 2b437da |
| `make model-test` | 375 passed (70e3983, runs/window-reference.md) | 375 passed |

The CI run's lines read:

    FAIL early_change_search    branch 0: window 2 is 1154 samples after the one before, expected 1156; ...
    FAIL sco_plus_100ppm        branch 0 slipped 1 times net with the drift, expected at least 2; ...
    66 passed, 2 failed

The long scenarios below 12 dB were run on b077a0c with the RTL of
c9e3312 (`run.py --no-build --allow-known --jobs 3`). low_snr_5db, listed
at 32d3460 for a first combined window one sample past its body, passes:
no window off its symbol and 392 of 616 healthy symbols excluded (interval
0.597 to 0.674 around the derived 0.60). It leaves the known misses.
low_snr_8db (87 of 1,176), low_snr_5db_guard64 (249 of 616) and
low_snr_3db (a tracking window two samples past its body in frame 15)
fail as listed, and jump_m20_guard64 passes.

In sco_plus_100ppm the camera clock had already moved the peak one sample
by b(3), so every branch was pulled in one sample and starts tracking that
much ahead of the drift. Its first early slip comes at window 17, the
next near the end of the stream, and only one lies inside it.

## 2. Resources

The timing unit was synthesised alone by `yosys` with
`synth_ecp5 -nowidelut -cmp2softlogic -top timing` on rtl/timing.

| Cell | f92571f | c9e3312 |
|---|---|---|
| LUT4 | 2,059 | 2,056 |
| CCU2C | 794 | 795 |
| TRELLIS_FF | 3,242 | 3,254 |
| DP16KD | 2 | 2 |
| MULT18X18D | 2 | 2 |

## 3. Not checked

The branch was not placed out of context and the whole design was not
placed and routed with the pull-in, so its effect on clk_dp is not known.
The pull-in register is loaded from the measurement pipeline's own
registers, and the slip register gains one input. `make growth` was not
run. The restart after a branch datapath reset
on a clean channel (1 in 24 reacquisitions) was not reproduced, so the
pull-in is not shown to remove it. At E = 0 on the reference two-path
channel the tracking loop itself can hold a window about a sample after
its body start, which the pull-in does not change.
