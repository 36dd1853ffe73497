# Pilot quality test and pilot SNR

## Cause

A branch left the combiner only when its third bad symbol had been judged,
at the third symbol boundary after it, so the symbols of a fade or a camera
stop were combined as noise and sent with a good CRC and every branch in
the mask. The bit-exact model at ecf7d0d (main before this change) gave the
frames below for the scenarios fade_all and camera_restart, with the mean
soft-value magnitude of each frame (`PYTHONPATH=<checkout of
ecf7d0d>/model scripts/pilot_quality_study.py --frames
tests/cases/fade_all.json`, and the same for camera_restart).

| Scenario | Frame counts | Mask | Scale | Mean abs(soft) |
|---|---|---|---|---|
| fade_all | 2, 3, 4 | F | 34, 267, 256 | 0.00 |
| fade_all (fade end, partly received) | 5 | F | 50 | 0.00 |
| camera_restart | 2, 3, 4, 5 | F | 36, 35, 25, 21 | 0.00, 0.01, 0.00, 0.00 |

The soft-value scale followed the pilot error, so the noise frames carried
almost only zero soft values. The header still named four branches.

## Fix

The estimator tests the pilots of every tracking symbol as they arrive
(2 Re(C) > P over the 49 pilot pairs, specification section 6.13) and
flags the start record. The combiner discards a flagged branch's symbol but
keeps the branch in the admission and the reference, and a symbol with no
branch left goes out as an empty frame (mask 0, scale 0). The magnitude
test of the lock rule was not used, because after a camera restart the
pilots still correlate in magnitude. In the model, the windows after the
restart of camera_restart gave abs(C) / P of 0.84 to 0.89 and Re(C) / P of
-0.16 to -0.06, against 0.97 to 0.99 for both on the healthy symbols.

The same frames after the change, from the top-level run of the RTL
(`python3 tests/tb/top/run.py --ci --allow-known --jobs 2` at 1c3ecb4,
expectation empty_after):

```
PASS fade_all       ... edge frame 2 mask f scale 65535 mean soft 7.00, edge frame 3 mask 0 scale 0 mean soft 0.00,
                    edge frame 4 mask 0 ..., edge frame 5 mask 0 ..., edge frame 6 mask f scale 51 mean soft 0.00,
                    edge frame 7 mask f scale 45332 mean soft 7.00
PASS camera_restart ... edge frame 1 mask f scale 65038 mean soft 7.00, edge frame 2 mask f scale 52614 mean soft 7.00,
                    edge frame 3 mask 0 ..., edge frame 4 mask 0 ..., edge frame 5 mask 0 ..., edge frame 6 mask 0 ...,
                    edge frame 7 mask f scale 56402 mean soft 7.00
```

| Scenario | Noise frames with branches, before | After |
|---|---|---|
| fade_all | 3, and 1 at the fade end | 0, 3 empty frames, and the fade-end frame (its pilots pass) |
| camera_restart | 4 | 0, 4 empty frames |

The fade-end frame holds a symbol whose window ends after the fade, and
its pilots pass (Re(C) / P of 0.67 to 0.71 in the model). Its scale is 51
and its soft values average 0.00 in magnitude.

## Exclusion rates

`PYTHONPATH=model scripts/pilot_quality_study.py --symbols 2000` (seed 5)
draws 64-QAM symbols at the nominal FFT level in the frequency domain with
E = 4, so the front end, timing and FFT are not in these figures. For noise
alone the fail columns give the rate of passing instead.

| Channel | Carrier SNR (dB) | Pilot SNR (dB) | Fail (pass), measured | Fail (pass), predicted | pilot_snr mean (dB) | pilot_snr spread (dB) |
|---|---|---|---|---|---|---|
| noise alone | none | none | 0.0000 | 2.7e-05 | 0.13 | 0.28 |
| flat | 0 | 1.55 | 0.1355 | 1.4e-01 | 4.22 | 0.72 |
| flat | 3 | 4.55 | 0.0000 | 2.2e-05 | 6.11 | 0.71 |
| flat | 6 | 7.55 | 0.0000 | 2.1e-16 | 8.47 | 0.72 |
| flat | 12 | 13.55 | 0.0000 | 2.5e-94 | 13.77 | 0.76 |
| flat | 24 | 25.55 | 0.0000 | 0.0e+00 | 25.52 | 0.76 |
| two-path | 3 | 4.55 | 0.0000 | 2.0e-04 | 6.40 | 0.75 |
| two-path | 12 | 13.55 | 0.0000 | 3.1e-76 | 14.29 | 0.78 |
| two-path | 24 | 25.55 | 0.0000 | 0.0e+00 | 25.97 | 0.75 |

The prediction is the Gaussian tail of the specification. At 0 dB it
predicts 14 % and the run measured 13.6 %. At 12 dB, the lowest carrier SNR
at which 64-QAM is meant to work, no symbol of 2,000 was excluded on
either channel, and the predicted rates are below 10^-75. A pass of noise
alone (2.7 x 10^-5 predicted) is too rare to be measured with 2,000
symbols.

The top-level scenario pilot_low_snr runs four branches at 12 dB. On the
merged design (`python3 tests/tb/top/run.py --ci --allow-known --jobs 2`
at a1e6627, with the note that expect.py prints since) every one of the 18
frames that combine a branch, from the first full set on, holds all four
branches, 72 branch symbols without an exclusion:

```
PASS pilot_low_snr  frames 22, 7 frames match no transmitted symbol, worst hard-decision error ratio 9.79e-02,
                    latency 15.81 us, undisturbed branches missing from 0 of 9 frames up to the last named
                    one, and from 0 of 18 frames that combine a branch
```

Only 9 of the 18 frames are named by their hard decisions, because 64-QAM
at 18 dB combined leaves up to 9.8 % of hard decisions wrong, close to the
testbench's naming limit of 10 %. The count is far too small to measure the
rate, and it shows only that nothing systematic excludes a healthy branch.

pilot_snr reads within 1 dB of the pilot SNR from 6 dB up (0.9, 0.2 and
0.0 dB high at 6, 12 and 24 dB on the flat channel, 0.7 and 0.4 dB on the
two-path channel at 12 and 24 dB), and its spread is 0.7 to 0.8 dB. At low SNR it reads high (4.2 dB at a pilot SNR of 1.55 dB),
because the magnitude of the error sum no longer scales with its rms. The
RTL's pilot_snr equals the model's on every symbol of the estimator unit
testbench, and the top-level testbench does not read PILOT_SNR, because
the register is not yet connected to the register file in this branch.

## Not checked

The quality test was not run on a channel with a delay spread longer than
the reference two-path channel. A camera restart that moves the symbol
phase by a multiple of 128 samples leaves the pilots in place, so neither
the quality test nor the lock rule's pilot check can see it, and the data
carriers are then combined with wrong estimates until the guard test has
failed three times. No scenario makes such a jump.
