# Front-end restart at a discontinuity

A branch that went through the lane check of Interface section 3.4 rejoined
with the DC estimates and blind I/Q terms that it had learnt from the ADC's
test pattern. With pattern 5A3 hex on both channels the DC loop settles on
the constant, and the I/Q rule sees identical I and Q, so h = +1 on every
sample and the phase term runs to its limit. The capture reset at the end
of the check reached the front end only as the discontinuity flag on the
next sample, and the front end cleared its DC accumulators only on rst and
its I/Q terms and step count only on rst and cfg_iq_zero. By the rejoin the
step had decayed with the count, so the terms needed hundreds of
microseconds to return while the combiner weighted the branch by its
channel estimate alone.

Every capture reset, capture loss (lane error, stopped DCO, write stall,
FIFO overflow) and branch datapath reset ends with a flagged sample, and
nothing reaches the front end between the loss and that sample (section
4.1.6). From 2d18f41 a flagged sample is corrected with the terms as they
stand and then clears acc_i, acc_q, a, p and c in place of its update,
unless cfg_iq_freeze holds them (Front end, sections 4.2.2 and 4.2.5). The
same change is in cofdm.frontend, which takes the flag from Branch.run.

## 1. Lane check with pattern 5A3 hex

The check was run as a top-level scenario that is not kept in the tree:
256-QAM, 128-sample guard, E = 4, four branches at the same level on a
clean channel, and for ADC 1 the procedure of Interface section 3.4
(enable bit cleared at 118 us, pattern from 122 to 225 us, LANE_CHECK set
from 123 to 223 us, capture reset of 2 us at 227 us, enable bit set at
232 us), with ber_max 0. f92571f ran from a `git archive` of its tree.
Each tree ran twice, the second time with reads of the I/Q and DC
registers of branch 1, which gave the following values.

| Time | f92571f | 2d18f41 |
|---|---|---|
| 222 us, end of the check | IQ_GAIN 32767, IQ_PHASE 32767, DC_I 16042, DC_Q 15802 | the same |
| 250 us, after the capture reset | IQ_GAIN 30495, IQ_PHASE 31347, DC_I 11883 | IQ_GAIN 6400, IQ_PHASE -2944, DC_I -7 |
| 330 us, at the rejoin | IQ_GAIN 22327, IQ_PHASE 25339, DC_I 4676 | IQ_GAIN -544, IQ_PHASE -1664, DC_I 20 |
| 600 us | IQ_GAIN 13055, IQ_PHASE 17159, DC_I 171 | IQ_GAIN -712, IQ_PHASE -120, DC_I -26 |

```
f92571f  FAIL  9 frames of a clean scenario match no transmitted symbol; hard-decision error ratio 9.77e-02 above 0.00e+00
f92571f  FAIL  8 frames of a clean scenario match no transmitted symbol; hard-decision error ratio 9.61e-02 above 0.00e+00
2d18f41  PASS  frames 50, worst hard-decision error ratio 0.00e+00, latency 17.53 us
```

In the first run of f92571f the nine frames after the rejoin matched no
symbol and the next seventeen had error ratios of 9.8e-2 down to 2.4e-2,
at scales of 2,808 to 8,820. On 2d18f41 every frame after the rejoin
carried mask F and scale 65535 with no wrong decision, in both runs.

## 2. Scenarios

The scenarios that exercise the front end and the capture losses were run
with `python3 tests/tb/top/run.py --jobs 3 NAME ...` on both trees. All
twelve passed on both. The lines that differ are listed below.

| Scenario | f92571f | 2d18f41 |
|---|---|---|
| eye_lane_check | 47 frames, worst error ratio 4.76e-3, scales 5,239 to 6,511 in the six frames after the rejoin | 40 frames, worst error ratio 0, scale 65535 after the rejoin |
| lane_error | latency 16.35 us | latency 16.40 us |
| iq_imbalance | image rejection 42.7, 41.9, 44.1, 45.3 dB | 42.8, 41.9, 44.1, 45.2 dB |
| adc_wander | worst error ratio 1.31e-2 | 1.33e-2 |

eye_lane_check runs the eye scan of lane 0 of ADC 1 with pattern 002 hex,
and the terms learnt during the scan had the same effect on f92571f. Its
seven extra frames there are empty frames after the stimulus. dco_pause, reset_capture,
capture_reset_short, reset_branch, reset_datapath, qam256_branch_rejoin,
iq_control and clean_64qam gave the same result lines on both trees.
`make model-test` passed 375 tests and `make unit-test` 12 of 12 on
2d18f41.

The CI set (`python3 tests/tb/top/run.py --jobs 3 --allow-known`) gave 68
passed, 0 failed and the listed miss qam256_strong_branches on both trees,
with no frame differing from the model. The first sample after reset
carries the flag too, so every branch now starts one update later, and 13
result lines changed. Beside the four above, the worst error ratios of the
noisy scenarios moved by up to a tenth (jump_p16 8.88e-2 to 9.83e-2,
low_snr_5db_short 5.21e-2 to 5.07e-2, qam256_two_path 8.64e-2 to 8.54e-2,
qam256_sco_plus_100ppm and qam256_sco_minus_100ppm), pilot_low_snr at 12
dB had 9 frames that match no transmitted symbol in place of 5 (worst
ratio 9.95e-2 against 9.50e-2), the latency of early_rejoin and reset_host
rose from 16.17 to 16.30 us and from 15.69 to 15.89 us, and the edge scales
of empty_outside_span moved from 28,446 and 19,082 to 28,018 and 19,124.

No committed testbench drives the flag into the front end alone. A copy of
tests/tb/frontend kept outside the tree drove it at samples 0, 2,000,
3,500 (cfg_iq_freeze set), 6,000 (cfg_iq_zero set), 7,500 (both), 9,000,
9,001 and 12,000 of a 14-symbol stream with 1 dB, 3 degrees and DC of 64
LSB, and with a random flag on every bubble. Every corrected sample, every
term and the final registers matched the model. The same bench failed with
the flags withheld from the model (sample 1), with the freeze ignored at a
flag in the RTL (sample 3,501) and with the accumulator clear taken on a
bubble (sample 15).

## 3. Cost

The front end was synthesised as in rtl/branch/ooc.sh (Yosys only, not
placed), with a CCU2C counted as two LUT4.

| Run | f92571f | 2d18f41 |
|---|---|---|
| branch, scripts/keep_units.ys, front end instance | 2,941 LUT4, 1,491 FF | 2,935 LUT4, 1,492 FF |
| front end alone | 2,933 LUT4, 1,491 FF | 2,944 LUT4, 1,492 FF |

The accumulator clear is mapped onto the flip-flops' LSR, and the term
clear takes the path that cfg_iq_zero already had through one new register
(s1_restart). The f92571f front end with two declarations reordered gave
2,948 LUT4 alone, so differences of this size are the mapper's and not the
change's. The deepest register input stays at seven LUT levels. The front
end alone, placed out of context at 128 MHz, reached 145.33, 159.87 and
142.11 MHz on seeds 1 to 3 at f92571f, 141.22, 150.67 and 149.32 MHz at
2d18f41, and 150.63 and 154.34 MHz on seeds 1 and 2 with the reordered
declarations. Its worst path on seeds 1 and 2 of 2d18f41 runs from the
stage 7 sample registers (s7_i, s7_q) through the sign rule to the sign
table, which the change does not touch.

## 4. Not run

The whole branch was not placed, and the whole design was neither
synthesised nor placed. The lane check scenario and the front-end bench
with flags are not committed.
The eight updates after a flagged sample still use the signs of that
sample and the seven before it. No run isolates their effect, which
section 4.2.5 bounds at 2^-5 on each term.
