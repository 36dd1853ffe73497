# Strong interferer on one branch

The scenario interferer_tone puts a continuous-wave tone at -10 dBFS on
data carrier +203 of branch 1, with 64-QAM on four branches at 30 dB SNR.
The tone's level is the peak of each axis relative to full scale, which is
the rms of the complex tone in the FFT specification's terms, so it is 8
dB above the largest tone that the FFT output format carries (-18 dBFS).

## First run

`python3 tests/tb/top/run.py --no-build interferer_tone` at 9a0c39c:

```
frames: 12 decoded, 12 matched the model, 12 model symbols
FAIL interferer_tone        20 carriers more than 4 bins from the tone have errors, [-373, -309, -277, -245, -213, -181]
```

Every frame matched the bit-exact model, whose FFT, estimator and
combiner saturate at every stage (specification section 6.15), so the RTL
saturates where the model does and wraps nowhere. The carriers with
hard-decision errors over the 7 named frames, with their counts, were:

```
-373:1, -309:5, -277:1, -245:3, -213:1, -181:2, -149:1, -117:1, -85:2, -53:8, -21:2,
11:2, 43:1, 75:1, 107:1, 139:1, 203:8, 267:3, 331:6, 363:1, 395:4
```

## Cause

All 21 carriers lie at +203 modulo 32. The tone clips the partial sums of
a full-weight FFT stage, and the clipping error goes to every bin of that
stage's sub-transform, which is the set of bins with the tone's residue
modulo 32. The pilots are at multiples of 8 and never share that residue,
so the pilot quality test passed and branch 1 stayed in every frame. The
tone's own carrier failed in every frame, because branch 1's Z saturated
there and outweighed the other three branches.

## Fix

The estimator now erases a data carrier whose FFT output has a part
outside -2^15 to 2^15 - 1 (Z = W = 0 in its record), so that carrier is
combined from the other branches. The residue class is left to the FFT.

The same run after the change (`python3 tests/tb/top/run.py interferer_tone`
at da07650), again with all 12 frames equal to the model:

```
carriers with errors -373:1, -309:5, -277:1, -245:3, -213:1, -181:2, -149:1, -117:1, -85:2, -53:8, -21:2,
11:2, 43:1, 75:1, 107:1, 139:1, 267:3, 331:6, 363:1, 395:4
```

| Run | Tone carrier +203 | Other carriers with errors |
|---|---|---|
| 9a0c39c, before | 8 errors in 7 frames | 20, all at +203 modulo 32 |
| da07650, erasure | none | 20, all at +203 modulo 32 |

## Level sweep in the model

`PYTHONPATH=model scripts/interferer_study.py --levels -10 -14 -16 -18 -21 -24 -30`
runs the same scenario through the bit-exact receiver model with the
tone at each level, after the change. The FFT peak is the largest value
before saturation on the tone's branch.

| Tone (dBFS) | FFT peak / (2^17 - 1) | Symbols | Carriers with errors (frequency: count) | Offsets from the tone modulo 32 |
|---|---|---|---|---|
| -10 | 2.00 | 7 | -373: 1, -309: 5, -277: 1, -245: 2, -213: 1, -181: 2, -149: 1, -85: 2, -53: 7, -21: 2, +11: 2, +43: 1, +75: 1, +107: 1, +139: 1, +267: 2, +331: 4, +395: 3 | 0 |
| -14 | 1.86 | 7 | -309: 6, -181: 2, -53: 3, +331: 3 | 0 |
| -16 | 1.53 | 7 | -309: 4, -181: 1 | 0 |
| -18 | 1.25 | 7 | none | none |
| -21 | 0.96 | 7 | none | none |
| -24 | 0.81 | 7 | none | none |
| -30 | 0.69 | 7 | +203: 4 | 0 |

From -18 to -24 dBFS no carrier fails. At -30 dBFS the tone is below the
erasure limit at some phases and hits its own carrier alone, as any
interferer of that size would. The model's list at -10 dBFS differs
slightly from the RTL run's because the model run takes the streams
straight from the channel, without the testbench's capture and lead-in.

## FFT schedules

`PYTHONPATH=model scripts/interferer_study.py --schedules` compares the
FFT's halving schedule with three others on the FFT model alone (8
windows of OFDM at -12 dBFS plus the tone at +203, 16 windows for the
SQNR). A carrier counts as hit when its bit-exact output is off the twin
by more than a tenth of the carrier rms.

| Halving stages | SQNR, OFDM at -12 dBFS | Other carriers hit, tone at -10 dBFS | at -14 dBFS |
|---|---|---|---|
| 3, 5, 7, 8, 9 | 79.6 dB | 24 [-373, -341, -309, -277] | 5 [-309, -181, -53, 75] |
| 3, 4, 5, 6, 7 | 74.0 dB | 1 [-309] | 0 [] |
| 2, 3, 4, 5, 6 | 70.9 dB | 1 [-309] | 0 [] |
| 0, 1, 2, 3, 4 | 64.5 dB | 1 [-309] | 0 [] |

Halving in stages 3 to 7 keeps the last two stages at full weight, so the
tone clips only there, and the error reaches only the bins at the tone's
residue modulo 512, which in the active band is the tone and the carrier
512 bins away (-309). It costs 5.6 dB of SQNR against the present schedule,
far above the 33 dB limit of the combined MER. The FFT was not changed
here, because the unit is shared and the change would also move its
saturation logic to stages 8 and 9, whose timing was not run.

## Not met and not checked

The requirement that only carriers near the tone suffer is not met above
-18 dBFS, and interferer_tone is listed in tests/tb/top/known_misses.txt.
A fix needs the halving schedule above, a block exponent per window in
the FFT, or an AGC that holds a dominant tone below -18 dBFS. None was made
here. The AGC was not in the design, so its interaction is specified from
its rule and not run. An off-bin tone, which leaks into neighbouring
pilots, was not run.

## After the FFT schedule change

The FFT now halves in stages 3 to 7 and keeps stage 8 exact in 19 bits,
so the tone clips only in the last stage (runs/fft-sqnr.md, commit
3114d83). The scenario passed on the design
(`python3 tests/tb/top/run.py --build build/tb interferer_tone`):

```
PASS interferer_tone        frames 12, worst hard-decision error ratio 0.00e+00, latency 15.84 us, carriers with errors none, 26 s
```

The level sweep of the model was run again on the same commit
(`PYTHONPATH=model scripts/interferer_study.py --levels -10 -14 -16 -18 -21 -24 -30`).

| Tone (dBFS) | FFT peak / (2^17 - 1) | Symbols | Carriers with errors | Before the change |
|---|---|---|---|---|
| -10 | 2.56 | 7 | none | 18 carriers at +203 modulo 32 |
| -14 | 1.64 | 7 | none | 4 |
| -16 | 1.33 | 7 | none | 2 |
| -18 to -24 | 1.08 to 0.62 | 7 | none | none |
| -30 | 0.62 | 7 | +203: 4 | +203: 4 |

The tone is no longer a listed miss. The `--schedules` table above was
not run again, because the schedule search in the FFT model now applies
the same tone rule.

