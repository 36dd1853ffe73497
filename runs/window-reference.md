# Window part: copy sum of Q held at its last copy

step_at_fifo_high left branch 1 out of frame 25, and the trace of the
correlator scale's start-up found the cause in the window part of the
guard test (runs/start-up-traces.md, section 2). With the 64-sample guard
the copies of symbol k + 1 start at b(k+1) - 80. When the timing loop
slips the window one sample early, that is b(k) + 1,007, the last
reference pair of symbol k, and the running copy sum restarted in the same
sample in which Q of symbol k was formed from it. Q then held the power of
one copy instead of 64, and u = 4 U / Q doubled. At 12 dB carrier SNR one
such symbol reached u = 0.3135 against the limit of 5/16. The RTL and the
model did the same, so every frame matched the model.

Commit 7b34d11 holds the copy sum at its last copy, b(k) - 17, in a
register of its own (lead_total in the timing unit, reference_lead in
cofdm.timing), and Q is formed from the held sum. Timing section 4.3.12
states the hold and the case that needs it. The register costs 18 FF.

## 1. Tests

tests/model/test_window_reference.py was written from section 4.3.12
apart from the fix, on the model of 27e50db. It compares Q and the guard
result of every symbol with the section's formula on the stored products,
for both guards after an early, a late and no slip, and checks that an
early-slip symbol at u = 0.2992 is combined.

| Test | 27e50db | 7b34d11 |
|---|---|---|
| test_reference_energy_over_64_pairs, 64-sample guard, early slip | fails, Q 7,342 against 15,434 | passes |
| test_early_slip_symbol_near_the_limit_is_combined | fails, u 0.6291, symbol not combined | passes |
| the other five cases | pass | pass |
| `make model-test` | 2 failed, 335 passed | 375 passed at 70e3983, with the pilot count |

## 2. Scenarios

The scenario rows come from `python3 tests/tb/top/run.py --build
build/tb_all --all --allow-known --jobs 6` in a fresh clone of 70e3983,
which holds this fix and the pilot count of runs/pilot-restart.md. It
ended with "76 passed, 1 failed", the failure being step_at_fifo_high,
which passed while it was still listed. With the list corrected every
scenario passes or fails as listed, and every frame matched the model.

| Scenario | 259cdd5 | 70e3983 |
|---|---|---|
| step_at_fifo_high | fails, branch 1 missing from frame 25 | passes, 168 frames, 0 undisturbed branches missing |
| low_snr_5db_guard64, guard test exclusions of healthy symbols | 266 of 616, 0.43, 95 % interval 0.39 to 0.47 (ef84740) | 246 of 616, 0.40, interval 0.360 to 0.439 |
| every other scenario | results table of tests/README.md (f272f92 and aae9926, and 1110c39 for the two camera restart rows) | the same frame count and worst latency, but qam256_camera_restart at 16.68 against 16.69 us |

The derived exclusion rate at 5 dB with the 64-sample guard is 0.36
(section 4.3.12.1). The remaining excess, 1.11 times the derived rate, is
that of row R92, which the 128-sample guard shows as well.

## 3. Not checked

The fix was not run alone through the long scenarios. The run above holds
the pilot count as well, so the two changes were judged together. The
branch placed alone and the whole design were timed with both changes
(runs/pilot-restart.md and the README status).
