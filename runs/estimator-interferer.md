# Strong interferer on one branch

The scenario interferer_tone puts a continuous-wave tone at -10 dBFS on
data carrier +203 of branch 1, with 64-QAM on four branches at 30 dB SNR.
The tone's level is the peak of each axis relative to full scale, which is
the rms of the complex tone in the FFT specification's terms, so it is 8
dB above the largest tone that the FFT output format carries (-18 dBFS).

## Result on the RTL

`python3 tests/tb/top/run.py --no-build interferer_tone` at 9a0c39c:

```
frames: 12 decoded, 12 matched the model, 12 model symbols
FAIL interferer_tone        20 carriers more than 4 bins from the tone have errors, [-373, -309, -277, -245, -213, -181]
```

Every frame matched the bit-exact model, whose FFT, estimator and
combiner saturate at every stage (specification section 6.15), so the RTL
saturates where the model does and wraps nowhere. The expectation failed.
The carriers with hard-decision errors over the 7 named frames, with their
counts, were:

```
-373:1, -309:5, -277:1, -245:3, -213:1, -181:2, -149:1, -117:1, -85:2, -53:8, -21:2,
11:2, 43:1, 75:1, 107:1, 139:1, 203:8, 267:3, 331:6, 363:1, 395:4
```

All 21 lie at +203 modulo 32. The tone clips the partial sums of a
full-weight FFT stage, and the clipping error goes to every bin of that
stage's sub-transform, which is the set of bins with the tone's residue
modulo 32. The pilots are at multiples of 8 and never share that residue,
so the pilot quality test passed and branch 1 stayed in every frame.

## Level sweep in the model

`PYTHONPATH=model scripts/interferer_study.py` runs the same scenario
through the bit-exact receiver model with the tone at five levels.

| Tone (dBFS) | FFT peak / (2^17 - 1) | Symbols | Carriers with errors (frequency: count) |
|---|---|---|---|
| -10 | 2.00 | 7 | -373: 1, -309: 5, -277: 1, -245: 2, -213: 1, -181: 2, -149: 1, -85: 2, -53: 7, -21: 2, +11: 2, +43: 1, +75: 1, +107: 1, +139: 1, +203: 7, +267: 2, +331: 4, +395: 3 |
| -14 | 1.86 | 7 | -309: 6, -181: 2, -53: 3, +203: 7, +331: 3 |
| -16 | 1.53 | 7 | -309: 4, -181: 1, +203: 7 |
| -18 | 1.25 | 7 | +203: 7 |
| -21 | 0.96 | 7 | +203: 7 |

The FFT peak is the largest value before saturation on the tone's branch.
At -18 dBFS only the output bin saturates, and only the tone's carrier
fails. Its soft values are wrong with full confidence, because the
branch's saturated Z outweighs the other three branches. The model's list
at -10 dBFS differs slightly from the RTL run's because the model run
takes the streams straight from the channel, without the testbench's
capture and lead-in.

## Not met and not checked

The requirement that only carriers near the tone suffer is not met above
-18 dBFS, and interferer_tone is listed in tests/tb/top/known_misses.txt.
A fix needs either a scaling schedule with more headroom in the early
full-weight stages or a block exponent per window in the FFT, at a cost in
SQNR, or an AGC that holds a dominant tone below -18 dBFS. None was made
here. The AGC was not in the design, so its interaction is specified from
its rule and not run. An off-bin tone, which leaks into neighbouring pilots,
was not run.
