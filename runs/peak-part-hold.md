# Carrier loop and late jumps under a failed peak part

## Cause

The fractional loop of Timing section 4.3.5 took a quarter of the angle of
C at every measured symbol. When the correlation holds no signal, as when
every ADC sends code 0 for two symbols, the angle is noise, and on a clean
channel with no carrier offset F went to 1,139 and 1,991 (0.07 and 0.12
bin) and decayed by a quarter a symbol. The symbols after the silence were
combined with wrong decisions while F returned.

A late jump of 104 to 124 samples with the 128-sample guard puts the
window E + D = 108 to 128 samples early. The pilots then turn by nearly a
whole turn from one to the next, so the pilot test passes, while data
carrier 8i + j turns by j times 45 degrees. The window part sees D - 108
unrelated pairs or none. Only the peak part failed, and it fed the bad
count alone, because guard_pass was formed from the window part. The
jumped symbols were combined from every branch until the bad count
restarted the branches.

## Fix

Commit 8bae776 takes both from cand_good, the peak part of the measured
symbol, in rtl/timing/timing.sv and model/cofdm/timing.py alike. A failed
peak part skips the loop step (angle_step is set to 2 instead of 1), so the
unchanged word is requested again and F(k+2) = F(k+1). guard_pass is
cand_good AND the window part's pass. An enable on the 24-bit F register
did the same for 10 LUT4 more and was not kept.

## Runs

The stimuli below were built for these runs in the scenario format of
tests/cases and are not kept (rep_silence_clean, rep_silence_30db and
rep_late_D in the run lines). They follow fade_all (64-QAM, 128-sample
guard, E = 4, no carrier offset, four branches at 0, -1.5, -2.5 and -1.0
dB).

| Stimulus | Events on every branch | Symbols | Seed |
|---|---|---|---|
| silence, clean | fade at 132.417 us for 22,958 ns, guard sample 40 of symbol 11 to 60 samples before the end of symbol 12 | 26 | 201 |
| silence, 30 dB | the same with noise at 30 dB carrier SNR | 26 | 202 |
| late D | jump at 167.9 us, silence of D + 1 samples, symbol 14 D samples late | 32 | 210 + D |

Each ran with `python3 tests/tb/top/run.py --no-build NAME` on f92571f
(the RTL of 70e3983) and on 8bae776, and every frame matched the bit-exact
model in both. The frames were then named against the transmitted symbols
with the functions of tests/tb/top/expect.py. The results are listed in
the following table, where a wrong frame is a frame with branches whose
hard decisions differ from the symbol sent.

| Stimulus | f92571f | 8bae776 |
|---|---|---|
| silence, clean | 5 wrong frames: symbol 13 with 11.9 % wrong at scale 1,822, symbols 16 to 19 with 9.3, 3.7, 0.83 and 0.10 % | none, symbols 11 and 12 empty |
| silence, 30 dB | none | none |
| late 104 | symbols 14 to 17 with mask f, 49 to 50 % wrong, scales 2,559 to 2,563 | none, symbols 14 to 17 empty |
| late 110 | symbols 14 to 17 with mask f, 46 to 48 % wrong, scales 14,645 to 28,925 | none, symbols 14 to 17 empty |
| late 115 | symbol 14 with mask f, 47 % wrong, scale 65,535 | none, symbols 14 to 17 empty |
| late 120 | symbol 16 with mask c, 48 % wrong, scale 65,535 | none, symbols 14 to 17 empty |
| late 124 | none | none, symbols 14 to 17 empty |

In every late run of 8bae776 all four branches restarted and were combined
again from symbol 26. The model alone (one branch of
the clean silence, seed 5) gives the fractional word in NCO units as
follows.

```
f92571f  from b(12): 3    b(13): 1139   b(14): 1991   b(15): 1491
8bae776  from b(12): 3    b(13): 3      b(14): 3      b(15): 0
```

Under noise at 30 dB the first silent symbol still passed the peak part in
the model and moved F to 782 (0.048 bin) on both commits, because P holds
the power of the recent samples only, which were noise, while the guard
copies still held signal. The second silent symbol moved F to -644 on
f92571f and was held on 8bae776. No frame was wrong in either run at the
top level.

## Cost at low SNR

The low-SNR scenarios ran with `python3 tests/tb/top/run.py --allow-known
NAME` on both commits. The healthy-exclusion counts are given below.

| Scenario | f92571f | 8bae776 | Link |
|---|---|---|---|
| low_snr_8db | 88 of 1,176 | 88 of 1,176 | bit-identical |
| low_snr_5db | 394 of 615 | 394 of 615 | bit-identical |
| low_snr_5db_guard64 | 246 of 616 | 246 of 616 | bit-identical |
| low_snr_3db | 386 of 433 | 386 of 433 | 14 of 118 frames differ, same masks |
| low_snr_5db_short | 21 of 32 | 21 of 32 | bit-identical |
| pilot_low_snr | 0 of 72 | 0 of 72 | bit-identical |

The pilot test excluded none in any run. The four listed misses keep
their reasons and figures. The gain step of review row R75, where the
peak part of one healthy symbol can fail with the 64-sample guard at the
worst capture latency and FIFO wander, now leaves that symbol out.
step_at_fifo_high passed on 8bae776, and the worst case was not simulated.

## Other tests

The tests below ran on 8bae776 (the top-level runs from a copy of its
tree with `--no-build --allow-known`).

| Test | Result |
|---|---|
| `make model-test` | 375 passed |
| `make unit-test` | 12 passed, 0 failed |
| CI scenarios, `run.py --ci --jobs 2` | 67 passed, 1 failed (snapshot_three_bad), qam256_strong_branches listed |
| jump_p128_seed181, tone_jump_p128, tone_jump_m16, qam256_camera_restart, qam256_cfo_plus_0p5, qam256_cfo_plus_2p4, qam256_sco_plus_100ppm, qam256_agc_fade, qam256_two_path, step_at_fifo_high | 5 passed, 5 listed misses with their listed figures (1.79e-4 and 1.07e-3 for the two carrier offsets) |
| sco_plus_100ppm_long, qam256_guard64_long, qam256_sco_plus_100ppm_clean, qam256_two_path_clean | 2 passed, 2 listed misses |

Every timing scenario of the CI set passed: the jump_ scenarios, camera_restart
and camera_restart_guard64, cfo_, sco_, two_path, qpsk_two_path,
qam256_two_path, fade_all, agc_fade, noise_offsets, clean_64qam, guard64,
guard_change and the agc_step scenarios.

snapshot_three_bad failed on its fixed figures:

```
FAIL snapshot_three_bad     loss 5653 samples after the window of symbol 9, expected 5654; snapshot starts 532 samples into symbol 10, expected 533, 33 s
```

Its windows of branch 2 are the same on both commits up to the loss,
which comes at 0040b8 on f92571f and 0040b7 on 8bae776. The branch is in
a fade under noise, where the timing error follows the noise (section
4.3.4), and the held F changes the noise that the correlator sees, so the
measurement before the restart now slips the boundary one sample early.
The figures of section 4.4.3 leave such slips out. The scenario passed on
f92571f and is now in
tests/tb/top/known_misses.txt with that reason.

The branch testbench (`tests/tb/branch/run.py`) was run on copies of the
RTL with one of the two terms removed against the model of 8bae776.
Without the loop hold the fade case failed on NCO word row 8 (model -3,279
against RTL -2,143 at sample 12,672). Without the peak part in guard_pass
all 15 cases still passed, because none of them has a symbol that fails
the peak part alone, so that term is covered only by the top-level runs
of a late jump. The late 110 stimulus on that copy failed the bit-exact
compare:

```
FAIL rep_late_110           checker exit 1: FAIL frame at line 27574 (count 8, mask F): 1054 words differ, first at word 3 (800F, model 8000), 35 s
```

## Resources

The timing unit alone was synthesised with `read_slang -D SYNTHESIS` of
its three files and `synth_ecp5 -nowidelut -cmp2softlogic -top timing
-flatten`, the options of the whole-design flow.

| Cell | f92571f | 8bae776 |
|---|---|---|
| LUT4 | 2,052 | 2,057 |
| CCU2C | 793 | 793 |
| TRELLIS_FF | 3,242 | 3,242 |
| MULT18X18D | 2 | 2 |
| DP16KD | 2 | 2 |

Both new terms are single inputs to registers already loaded from
registers (guard_pass and angle_step), so no clk_dp path gains a logic
level. Place and route was not run on 8bae776.
