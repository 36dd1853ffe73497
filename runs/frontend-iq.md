# I/Q correction: image rejection, convergence and MER

The blind I/Q correction of the front end (specification section 4.2.5) was
measured on 1 dB of gain and 3 degrees of phase imbalance with DC offsets of
+64 LSB on I and -64 LSB on Q on every branch, in the channel model's
convention (cofdm.channel splits the imbalance evenly between the axes). The
model runs use 64-QAM, guard 128, E = 4, four branches at channel phases 0,
70, 160 and 250 degrees, seed 1 and 12 dB of back-off unless a row says
otherwise. Image rejection is computed from the terms by
cofdm.frontend.image_rejection_db, which is exact for the channel's
imbalance. Before the correction the image rejection is 24.0 dB.

## Rule

The plan's rule took the signs on the corrected sample with a fixed step of
2^-16. Run on the model with the command below, it needed 160 to 225
symbols to stay above 40 dB (R36). Taking the same signs with a geared step
settles in 3 to 13 symbols but stops near 50 dB, because the pilots are the
same in every symbol and make the signal improper at zero carrier offset
(R35). Signs of the differences over 128 samples, where the pilot waveform
repeats, remove that error but converge more slowly. The chosen rule takes
the sample's signs until the step is 2^-14 and the differences after, and
has both the speed and the floor.

    python3 scripts/iq_figures.py --build build/iqfig_plan --symbols 300 --plan-rule

The run, at commit fb62789, printed the symbol from which each branch stays
above 40 dB and the mean image rejection over symbols 270 to 300. The first
three rows have neither the floor of 16 ADC LSB nor the lag of 8 samples.

| Rule | Above 40 dB from symbol | Mean, symbols 270 to 300 |
|---|---|---|
| step 2^-16, signs of the sample (the plan) | 170.1, 224.7, 159.7, 224.7 | 51.2, 45.4, 54.0, 45.3 dB |
| geared step, signs of the sample | 12.9, 3.2, 9.5, 2.6 | 51.9, 48.5, 49.6, 47.9 dB |
| geared step, signs of the difference | 27.8, 13.9, 16.7, 13.9 | 59.6, 64.6, 60.6, 66.1 dB |
| chosen rule (cofdm.frontend) | 13.0, 2.4, 9.6, 6.3 | 59.1, 68.1, 72.9, 67.3 dB |

A first version without the floor of 16 ADC LSB let the idle samples after
the last symbol move the terms. In `scripts/iq_figures.py --symbols 24` on
that working tree, before commit df71125, the image rejection fell over
them from about 48 dB to 26 to 31 dB (R37). With the floor the terms hold, which the
model unit test test_no_update_without_signal checks.

## RTL

The front end alone was run against the model by the command below at
commit 22db9b8, with 80 % of cycles carrying a sample. Every corrected
sample, the terms used by every sample and the final register outputs
matched the model in every case.

    python3 tests/tb/frontend/run.py --all

The run printed the image rejection that the RTL's own terms give, at the
symbols named and at the end, and the symbol from which it stayed above
40 dB. It is listed in the following table.

| Case | Symbols | Image rejection at symbols 5, 10, 20, 40, 80, 160, 320, 480 | End | Above 40 dB from |
|---|---|---|---|---|
| imbalance (clean, channel phase 40 degrees) | 40 | 40.7, 35.3, 47.3 | 54.4 dB | symbol 16.6 |
| noisy (25 dB, -0.7 dB and -2 degrees, DC -40 and 25 LSB, -1.3 bins) | 20 | 33.4, 38.9 | 42.7 dB | symbol 14.7 |
| long (as imbalance) | 600 | 40.7, 35.3, 47.3, 54.3, 55.3, 47.0, 50.2, 55.2 | 56.6 dB | symbol 16.6 |

The DC estimates read 1,024 and -1,039 (in 1/16 LSB) at the end of the
imbalance case, against 1,024 and -1,024 sent. The controls case freezes,
clears and releases the terms at fixed samples and matched the model
throughout.

On the top level, iq_imbalance puts the same imbalance and offsets on every
branch for 80 symbols, with each branch at its own gain and ADC phase. It
passed in the CI run at commit a1c5b64 (`tests/tb/top/run.py --ci
--allow-known --jobs 2`, 28 passed, 0 failed) with all 75 frames bit-exact
against the model, no hard-decision error and a worst latency of 15.64 us.
The image rejection from the final IQ_GAIN and IQ_PHASE reads was 42.9,
41.9, 44.1 and 45.3 dB on branches 0 to 3. Those reads come after the
stimulus, when the ADC drivers change to idle codes of zero. That is a DC
step of 64 LSB, and for 128 samples the differences carry it and move the
terms. The prediction below includes the step. The length of 80
symbols was chosen from the model's prediction of the registers for the
scenario and three other seeds (`scripts/iq_figures.py --scenario
tests/cases/iq_imbalance.json --symbols N --seeds 131,132,133,134`).

The prediction is listed in the following table, in dB for branches 0 to 3.
Seed 131 is the scenario's own, and its prediction at 80 symbols agrees
with the RTL's registers to within 0.3 dB (the model runs without the
testbench's setup writes, so its idle lead-in is a little shorter).

| Seed | 40 symbols | 80 symbols |
|---|---|---|
| 131 | 38.0, 37.6, 38.5, 39.2 | 43.2, 41.9, 44.0, 45.2 |
| 132 | 43.2, 45.5, 48.4, 44.8 | 49.3, 52.4, 56.9, 50.2 |
| 133 | 52.3, 53.2, 50.3, 46.7 | 47.5, 47.9, 56.0, 54.0 |
| 134 | 40.3, 41.4, 42.5, 39.7 | 45.0, 46.6, 44.7, 43.4 |

At 40 symbols two of four seeds have a branch below 40 dB, and at 80
symbols every branch of every seed is above 41.9 dB.

The scenario iq_control writes IQ_CONTROL in mid-traffic (branch 0 held at
zero for 100 us, branch 1 frozen, branch 2 frozen and held at zero) and
passed with every frame bit-exact, the model following the settings that
the testbench recorded (iq<b>.txt). Its check fails, with 17 of 23 frames
differing, when those settings are ignored.

## MER against the transmitted symbols

The MER of the combined 64-QAM symbols against the sent levels was compared
between the balanced channel and the impaired one, both through the same
receiver. The column "ideal" runs the impaired channel with the terms held
at the values that remove the imbalance exactly, so it shows the loss that
no correction can recover. The commands were the following, at commit
a1c5b64 (the model has not changed since).

    python3 scripts/iq_figures.py --build build/iqfig_c120 --symbols 120 --ideal
    python3 scripts/iq_figures.py --build build/iqfig_s120 --symbols 120 --snr-db 30 --ideal
    python3 scripts/iq_figures.py --build build/iqfig_b18 --symbols 120 --backoff-db 18 --ideal

The pooled MER of each window of symbols is listed in the following table.
Loss is balanced less impaired, and the last column is the mean image
rejection of branches 0 to 3 over the window in the impaired run.

| Channel | Symbols | Balanced | Impaired | Loss | Ideal terms | Image rejection |
|---|---|---|---|---|---|---|
| 30 dB SNR | 8 to 30 | 33.25 dB | 33.42 dB | -0.16 dB | 34.00 dB | 46.3, 43.9, 44.6, 43.8 dB |
| 30 dB SNR | 30 to 60 | 33.56 dB | 33.22 dB | 0.34 dB | 33.41 dB | 53.3, 44.6, 48.3, 46.5 dB |
| 30 dB SNR | 60 to 90 | 33.80 dB | 33.38 dB | 0.41 dB | 33.50 dB | 54.7, 47.9, 50.7, 47.9 dB |
| 30 dB SNR | 90 to 120 | 33.84 dB | 33.56 dB | 0.28 dB | 33.62 dB | 53.7, 54.2, 55.4, 53.0 dB |
| clean | 8 to 30 | 40.00 dB | 43.10 dB | -3.10 dB | 50.83 dB | 47.3, 46.6, 47.9, 47.1 dB |
| clean | 30 to 60 | 42.45 dB | 41.34 dB | 1.11 dB | 41.99 dB | 59.4, 49.0, 52.1, 48.4 dB |
| clean | 60 to 90 | 44.88 dB | 42.39 dB | 2.49 dB | 42.64 dB | 64.2, 51.2, 53.4, 50.4 dB |
| clean | 90 to 120 | 47.10 dB | 43.51 dB | 3.58 dB | 43.67 dB | 58.1, 57.5, 56.0, 56.4 dB |
| clean, 18 dB back-off | 8 to 30 | 40.07 dB | 42.71 dB | -2.64 dB | 52.87 dB | 38.4, 49.2, 42.7, 45.0 dB |
| clean, 18 dB back-off | 30 to 60 | 45.77 dB | 48.54 dB | -2.77 dB | 51.94 dB | 47.5, 47.5, 49.0, 45.9 dB |
| clean, 18 dB back-off | 60 to 90 | 48.27 dB | 50.48 dB | -2.21 dB | 52.93 dB | 50.2, 49.6, 52.4, 48.4 dB |
| clean, 18 dB back-off | 90 to 120 | 50.02 dB | 50.72 dB | -0.70 dB | 52.97 dB | 50.8, 55.3, 60.8, 52.9 dB |

At 30 dB SNR the impaired channel is within 0.5 dB of the balanced one in
every window. On the clean channel at 12 dB of back-off it is not, by 1.1
to 3.6 dB after symbol 30, but the ideal terms do no better (41.99 to
43.67 dB). The imbalance raises the I axis by 0.5 dB, so at 12 dB of
back-off it clips more often, and that loss belongs to the channel. At 18
dB of back-off, where clipping is rare, the impaired channel is not worse
than the balanced one in any window.

The blind terms also cost MER on a clean channel whether or not there is
an imbalance. Their error comes from the data itself, which all four
branches share, so it does not average out in the combiner. In the clean
18 dB rows the blind correction is 10.2 dB below the ideal terms over
symbols 8 to 30 and 2.3 dB below over symbols 90 to 120.

## Model figures of the whole chain

`make figures` (24 symbols, no imbalance, clean channel) was run at commit
a8f0fa8. The fixed-point chain keeps its margin against the twin, which
takes the bit-exact terms, but its MER against the sent levels at E = 4
drops by 13.9 dB, because over symbols 7 to 24 the blind terms still carry
their estimation error.

```
case         symbols skipped  fixed/twin  fixed/sent  twin/sent  (overall MER, dB)
clean_e4          17       1       62.23       39.14      39.17
clean_e0          17       1       62.23       38.72      38.74
two_path_e4       17       1       56.42       37.42      37.43
combined 64-QAM, clean, four branches: 62.23 dB against the twin (worst symbol 55.99 dB), limit 33.0 dB met
```

The results before and after the correction are compared in the following
table. The earlier figures are those of commit 7297f1d.

| Case | Fixed against twin, before | after | Fixed against sent, before | after |
|---|---|---|---|---|
| clean, E = 4 | 62.40 dB | 62.23 dB | 53.08 dB | 39.14 dB |
| clean, E = 0 | 62.38 dB | 62.23 dB | 36.37 dB | 38.72 dB |
| two-path, E = 4 | 57.36 dB | 56.42 dB | 38.69 dB | 37.42 dB |

## Out of context

The whole branch was placed and routed out of context by
`rtl/branch/ooc.sh iq3 1` at commit fb62789 and met the target of 128 MHz.

```
Info: Max frequency for clock 'clk_dp': 128.47 MHz (PASS at 128.00 MHz)
Info:     Total LUT4s:     14090/83640    16%
```

The worst path ran in the estimator. An earlier version, which read the
sign table, formed the step and saturated the term in one cycle, failed at
118.86 MHz on the front end's term update. The sign entry is now read as
the sample enters, the step is kept in a register and the saturation uses
the sum's top bits. The front end took 2,160 LUT4, 385 CCU2C, 1,491
flip-flops, one DP16KD and four MULT18X18D.

| Run | clk_dp | Worst path |
|---|---|---|
| term update in one cycle, signs of the difference only | 118.86 MHz, fail | sign table to gain term |
| term update split | 122.20 MHz, fail | estimator |
| term update split, the chosen rule (fb62789) | 128.47 MHz, pass | estimator |

All three runs used seed 1. The second and third runs differ in the front
end only, so the estimator's margin out of context moves by a few per cent
with the placement.

After main was merged (commit a8f0fa8), the branch was run again on seed 2
(`rtl/branch/ooc.sh iq4 2`) and missed by 0.8 %, again in the estimator.
The front end was then placed alone on both seeds, with read_slang and
synth_ecp5 -nowidelut on rtl/frontend/frontend.sv and the same nextpnr
options as rtl/branch/ooc.sh, because ooc.sh cannot take a submodule as
its top.

```
ERROR: Max frequency for clock 'clk_dp': 127.00 MHz (FAIL at 128.00 MHz)
Info: Max frequency for clock 'clk': 146.63 MHz (PASS at 128.00 MHz)
Info: Max frequency for clock 'clk': 149.28 MHz (PASS at 128.00 MHz)
```

| Run | Seed | clk_dp | Worst path |
|---|---|---|---|
| branch, a8f0fa8 | 2 | 127.00 MHz, fail | estimator queue |
| front end alone, a8f0fa8 | 1 | 146.63 MHz, pass | sample signs into the sign table |
| front end alone, a8f0fa8 | 2 | 149.28 MHz, pass | sample index into the NCO request compare |

The whole design was synthesised at the same commit by `make synth`: 66,295
LUT4 (79.3 %), 51,511 flip-flops, 71 EBR and 129 MULT18, with 2,933 LUT4
and 1,491 flip-flops in each front end. `make pack` passed on it.

## Not met or not run

- MER within 0.5 dB of the balanced channel is not met on a clean channel
  at 12 dB of back-off (loss 1.1 to 3.6 dB after symbol 30), for the
  reason given above. It is met at 30 dB SNR and at 18 dB of back-off.
- In short runs on a clean channel the blind terms cost MER: `make figures`
  fell from 53.08 to 39.14 dB against the sent levels at E = 4.
- In the 14-symbol CI scenarios the blind terms are still young, and the
  worst hard-decision error ratio of a frame rose in noise_offsets from
  4.8e-4 to 4.1e-3 and in two_path from 1.7e-3 to 7.9e-3 (a run of the
  design without the correction on the same stimulus, against commit
  a1c5b64). Every frame still matched the model.
- A DC step moves the terms for the 128 samples in which the differences
  carry it, by 128 steps, which is 0.004 at a step of 2^-15.
- Out of context the branch met 128 MHz on seed 1 and missed on seed 2 by
  0.8 % in the estimator. The whole design was not placed and routed with
  the correction, which adds about 6,500 LUT4 and 4 EBR to it.
- Four-state, the front end ran only in the branch testbench's clean_p074
  case on Icarus (`tests/tb/branch/run.py --sim icarus --cases clean_p074`,
  pass at commit 22db9b8). The top level was not run on Icarus.
