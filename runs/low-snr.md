# Receiver below 12 dB and under combined conditions

## Cause

The guard test's exclusion rates of healthy symbols below 12 dB carrier
SNR were derived in section 4.3.12.1 of the specification and never
measured, and no top-level scenario ran below 12 dB, with a tone and a
jump together, with the worst FIFO fill and a gain step together, or with
a manual gain code beside branches on the AGC.

## Scenarios

The new scenarios are listed below. Every run is
`python3 tests/tb/top/run.py --build build/tb --no-build NAME` on the RTL
of 832958d, which the commits of this record leave unchanged. Times are
wall-clock seconds from the stimulus to the end of the checks, on a
machine shared with other runs.

| Scenario | Symbols | CI | Condition | Result | Time |
|---|---|---|---|---|---|
| low_snr_5db_short | 14 | yes | QPSK, 5 dB, input at the AGC target | PASS | 39 s (28 s alone) |
| low_snr_8db | 300 | no | QPSK, 8 dB | FAIL, rate (listed) | 405 s |
| low_snr_5db | 160 | no | QPSK, 5 dB | FAIL, rate and one late window (listed) | 229 s |
| low_snr_5db_guard64 | 160 | no | QPSK, 5 dB, 64-sample guard | FAIL, rate (listed) | 170 s |
| low_snr_3db | 120 | no | QPSK, 3 dB | FAIL, one late window (listed) | 137 s |
| tone_offbin_m6 | 16 | yes | tone -6 dB at half a bin on branch 1, 30 dB | PASS | 36 s |
| tone_jump_m16 | 26 | no | tone -10 dB at half a bin on branch 1, jump of -16 | PASS | 51 s |
| tone_jump_p128 | 26 | no | the same tone, jump of +128 | FAIL, three late windows (listed) | 72 s |
| jump_p128_seed181 | 26 | no | jump_p128 with seed 181, no tone | FAIL, the same windows (listed) | 62 s |
| step_at_fifo_high | 170 | no | 64-sample guard, wander 33 ns, 30 dB level fall at the top fill | PASS | 143 s |
| step_at_fifo_top | 170 | no | the same with wander 70 ns, seed 193 | FAIL, gain step in a window, capture loss (listed) | 124 s |
| manual_code_20 | 14 | yes | branch 0 at manual code 20, three on the AGC | FAIL as expected (listed) | 45 s |

Every frame of every run matched the bit-exact model. The low-SNR
scenarios set the level of each branch so that signal and noise together
sit at the AGC target (gain -0.8 dB at 8 dB, -1.5 dB at 5 dB, -2.2 dB at 3
dB). A first run of low_snr_5db_short with the signal at the nominal level
and the noise on top, 1.5 dB above the target, stopped on the
testbench's field check:

```
FAIL low_snr_5db_short      testbench: 2 errors, first: TB ERROR estimator 0:        pilot bin 400 at its field limit (z 131071 0, w 150075) at 144364581000
```

A branch on the AGC never sits there, so the scenarios keep the input at
the target, but a manual code chosen for the signal alone saturates pilot
records at 5 dB.

## Exclusion rates

The frame checker (cofdm.frames) counts the healthy branch symbols, that
is tracking symbols whose window starts inside its own guard and ends
inside the stimulus, and those that the pilot test and the guard test
exclude. It now gives the 95 % Clopper-Pearson interval of each rate and
fails when the interval leaves out the derived rate that the scenario
states. The derived guard figures come from
`PYTHONPATH=model python3 scripts/window_test_study.py` at 832958d, and the
pilot figures from section 6.13 with the pilots 1.55 dB above the mean
carrier. The rates are given below.

| Scenario | SNR | Test | Derived | Measured | 95 % interval | Symbols | Commit |
|---|---|---|---|---|---|---|---|
| low_snr_8db | 8 dB | guard | 5.6e-2 | 7.5e-2 (88) | 6.0e-2 to 9.1e-2 | 1,176 | 32d3460 |
| low_snr_8db | 8 dB | pilot | 4.9e-31 | 0 | 0 to 3.1e-3 | 1,176 | 32d3460 |
| low_snr_5db | 5 dB | guard | 0.60 | 0.64 (394) | 0.60 to 0.68 | 615 | 32d3460 |
| low_snr_5db | 5 dB | pilot | 1.4e-11 | 0 | 0 to 6.0e-3 | 615 | 32d3460 |
| low_snr_5db_guard64 | 5 dB, G = 64 | guard | 0.36 | 0.43 (266) | 0.39 to 0.47 | 616 | ef84740 |
| low_snr_5db_guard64 | 5 dB, G = 64 | pilot | 1.4e-11 | 0 | 0 to 6.0e-3 | 616 | ef84740 |
| low_snr_3db | 3 dB | guard | 0.89 | 0.89 (386) | 0.86 to 0.92 | 433 | ef84740 |
| low_snr_3db | 3 dB | pilot | 2.2e-5 | 0 | 0 to 8.5e-3 | 433 | ef84740 |
| low_snr_5db_short | 5 dB | guard | 0.60 | 0.66 (21) | 0.47 to 0.81 | 32 | 32d3460 |
| pilot_low_snr | 12 dB | guard | 2.8e-7 | 0 | 0 to 5.0e-2 | 72 | 832958d |

```
frames: note windows: guard test rate 7.483e-02, 95 % interval 6.045e-02 to 9.138e-02, derived 5.6e-02
FAIL guard test excludes 88 of 1176 healthy branch symbols, interval 6.045e-02 to 9.138e-02 leaves out the derived 5.6e-02
frames: note windows: guard test rate 6.407e-01, 95 % interval 6.013e-01 to 6.786e-01, derived 6.0e-01
frames: note windows: guard test rate 4.318e-01, 95 % interval 3.923e-01 to 4.720e-01, derived 3.6e-01
```

Between 5 and 8 dB the guard test excludes more healthy symbols than
derived: 1.34 times at 8 dB, 1.07 times at 5 dB and 1.20 times at 5 dB
with the 64-sample guard. At 3 dB the two agree. The derivation takes the 16 segment pairs as
independent, while the signal fills 800 of the 1,024 bins, so neighbouring
pairs are correlated and U spreads more than derived. The pilot test
excluded no healthy symbol, as derived. No branch was restarted before
the stimulus ended in any run, 3 dB included (RESTARTS b read 0 on every
branch at 1,430 us of low_snr_3db), so the restart that section 4.3.12.1
allows below about 4 dB was not seen. The three long runs from 5 to 8 dB
are listed misses, because their intervals leave out the derived figure.
low_snr_3db is listed for a tracking window of branch 3 in frame 15 that
starts two samples after its body and is combined. The specification's section 4.3.12.1 now carries the
measured figures beside the derived ones.

## Late windows after an acquisition

In low_snr_5db the first combined window of branch 3 starts one sample
after its body, and in jump_p128_seed181 and tone_jump_p128 the windows of
branch 0 after the reacquisition start 3, 2 and 1 samples after their
body, and all are combined:

```
FAIL frame count 0 combines branch 3 from a window at ADC sample 7043, off its symbol
FAIL frame count 6 combines branch 0 from a window at ADC sample 23299, off its symbol
```

The acquisition takes the first sample with the largest M over one period.
In the model on the captured stream of jump_p128_seed181, M of branch 0 was
5,697 at the symbol's last sample and 5,880 seven samples later, where the
search stopped. Past the true peak M falls by about one sample's power per
sample on average, and its spread from sample to sample is of the same
size, so one peak can land several samples late. With E = 4 the window
then starts past its body, which neither test sees, and the timing loop
walks it back by about one sample per symbol. The same seed without the
tone fails in the same way, so the tone is not the cause. How often a peak
lands more than E samples late was not derived, and no fix was built.
Possible ones are a search state that applies its measured error at once,
or the peak taken over two periods.

## Tone

tone_offbin_m6 puts a tone 6 dB below the OFDM (-15 dBFS with each axis of
the OFDM 12 dB below full scale) half a bin off the grid on branch 1.
Branch 1 was combined in none of 10 frames, RESTARTS read 0 on every branch
at 180 us, and the other three branches were in every frame. A first run
of 24 symbols combined branch 1 in 1 of 18 frames. The branch is not
restarted, contrary to the known-issue text and the specification before
this change: at half a bin the tone turns by half a cycle over 1,024
samples, which lowers the guard correlation, so A / P is about 0.6 and the
peak gate of the lock rule stays shut. On mean values the gate can open
together with u of 3/8 only above about -3.5 dB against the OFDM, which
was not run. Section 4.3.12.3 states the behaviour and why a user can live
with it. The specification's earlier level of -18 dBFS for a tone 6 dB
below the OFDM was 3 dB low: in the model a tone at -18 dBFS lies 9.1 dB
below the OFDM.

tone_jump_m16 combines no window off its symbol after a jump of -16 with a
tone 10 dB below the OFDM on branch 1 (24 branch symbols after the jump,
every branch rejoins).

## FIFO fill and gain step

The capture section (4.1.5) gives the FIFO a fill of half depth, 8, with a
margin of 8 samples (83 ns) for ADC phase wander, less one for the write
bursts, and the front-end section (4.2.4.5 and 4.2.4.6) derives where a
gain step lands for a fill from -8 to +8 about its start. The stimulus
makes a sinusoidal phase wander (wander_ps, wander_period_us), and the fill
rises while the ADC edges move early. Both scenarios use the 64-sample
guard, E = 4, a wander period of 2,400 us, four ADC phases a quarter sample
apart, the AGC on every branch, and a 30 dB fall of the input on branches
0 and 2 at 1,770 us, near the top of the fill, so that their codes step up
by 30 to 12 dB carrier SNR, the case of review row R75. Branches 1 and 3
stay at 12 dB.

step_at_fifo_high (wander 33 ns) passed. CAPTURE_FILL read 12, 12, 12 and
13 at 1,700 to 1,800 us against 9 in steady state, the step landed inside
its guard (the testbench fails any locked step that reaches a window), no
branch restarted between 300 and 1,900 us, branches 1 and 3 were in every
frame and the last mask was f:

```
PASS step_at_fifo_high      frames 168, 4 frames match no transmitted symbol, worst hard-decision error ratio 9.69e-02, latency 15.67 us, undisturbed branches missing from 0 of 152 frames up to the last named one, and from 0 of 156 frames that combine a branch, restarts 0,0,0,0, capture fill peaks 12,12,12,13, longest record gap 2 cycles, 143 s
```

step_at_fifo_top (wander 70 ns, 6.7 samples, inside the stated margin)
failed in two ways. The capture of every branch was lost between 1,410 and
1,463 us, one branch after another in the order of their ADC phases, when
the edges had moved 3.5 to 4.3 samples (37 to 44 ns) early against the
start. Every branch restarted once (RESTARTS b 0 at 300 us, 1 at 1,900
us), and the step then came at a fill of 12 at most. ADCs 1 and 3 counted
no frame error, so the frame pattern is not the cause, and an overflow of
the FIFO fits the figures, but the cause was not traced in the RTL. The
upward wander margin is therefore about 4 samples, not the 7 of section
4.1.5. The same run also stopped on the testbench's gain-landing check:

```
FAIL step_at_fifo_top       testbench: 4 errors, first: TB ERROR adc3: gain step to 59 issued while locked reaches sample 23922 inside a window
```

A step of one code on branch 3, at 257 us in the first minutes of
tracking at 12 dB, reached the last samples of a window. It recurred with
the wander removed (a copy of the scenario with wander_ps 0, not kept, "TB
ERROR adc3: gain step to 59 issued while locked reaches sample 23931 inside
a window"), so the wander is not its cause, and step_at_fifo_high (seed
195) did not show it. A boundary of branch 3 off its symbol by more than the
margin before the step (13 samples at E = 4) would explain it, as would
the late acquisitions above, but the branch's windows could not be placed
against the symbols in an analogue scenario, and the cause was not found.
step_at_fifo_top is a listed miss with both reasons.

## Manual gain code

manual_code_20 holds branch 0 at manual code 20 (GAIN 0 written to 20 at
0 us) beside three branches on the AGC, all at the same input, 34 dB below
the level of code 32 at 30 dB carrier SNR, so the AGC takes branches 1 to 3
to code 63. The expectation, taken from the interface (GAIN b, every code
rescaled) and section 4.2.4.3, is that all four branches are combined
after settling. The run gave final codes 20, 63, 63, 63 and mask e in every
frame that carries a symbol, every frame bit-exact:

```
FAIL manual_code_20         checker exit 1: FAIL last frame mask 14, 15 expected; last frame mask e, expected f; branches [0, 1, 2, 3] never combined together
```

This is the limit of review row R80, where the record exponent follows the
gain code. The scenario is in CI and listed in
tests/tb/top/known_misses.txt until the record exponent is chosen from the
pilot power. No RTL or model code was changed for it.

## Checks seen to fail

The interval check failed on low_snr_8db, low_snr_5db and
low_snr_5db_guard64 above. branch_share failed with branch 0 in place of
branch 1 on the run of tone_offbin_m6 ("branch 0 in 1.00 of the frames,
expected 0.0 to 0.25"), and restarts_max and capture_fill_min failed on the
first run of step_at_fifo_top, with the level rising instead of falling
("restarts [1, 1, 1, 1], at most 0 expected", "capture fill of branches
[0, 1, 2, 3] never read at 13 or above"). That first run took the wrong
direction of step for review row R75 and was replaced. The CI additions
were run with `--allow-known`, which printed "MISS manual_code_20",
"2 passed, 0 failed" and exited 0.

## Not run or not checked

A healthy branch restarted through the window part below about 4 dB is
covered only by low_snr_3db, whose restarts are reported and not bounded.
The lock-count rates were not measured. An off-bin tone above about -3.5
dB, a tone that switches off, and the reference two-path channel below 12
dB were not run. The worst capture latency was approached by four ADC
phases a quarter sample apart, not searched for, and the cause of the
capture loss and of the gain step in a window in step_at_fifo_top was not
traced.
