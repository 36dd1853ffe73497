# Carriers next to the ADC's DC over the capture range

The estimator erases, on each branch, the data carriers that lie within
3/4 bin of the ADC's DC (Specification section 6.15), because the DC loop
of Front end section 4.2.2 damages them where the pilots cannot see it. A
carrier offset of o bins puts the DC at carrier -o. This record sweeps o
over the capture range of Timing section 4.3.10 in the bit-exact model and
asks whether any confident wrong value is left next to the DC, and what
erasure rule would remove the wrong signs. Neither the RTL nor the model
was changed.

Every run is on a clean channel with the 128-sample guard, E = 4 and four
branches at 0, -1.5, -2.5 and -1.0 dB (the levels, delays and ADC phases of
qam256_cfo_plus_2p4). Each offset runs 48 symbols, which gives 41 combined
frames, and the 40 after the first are compared with the symbols sent. For
every data carrier within 4 bins of the DC the study counts soft values,
zeros and wrong signs by magnitude (a zero is not a sign), and the MER of
the equalised carrier over the frames in which some branch combined it.
The DC's distance to its nearest bin, f' = |o - round(o)|, is used
throughout, because it sets how a residual DC at -o spreads over the bins.

## Runs

The tables below were made by scripts/dc_carrier_sweep.py on the model of
00bd8e0. The sweeps of the present rule were run by the working copy that
became commit 59b0281, whose run code differs from it only in the --gains
option and the NCO report, and four offsets of the 0.01 sweep (+2.21,
-1.24, 0 and +1.77) run again at 59b0281 gave the same counts carrier for
carrier. b769e57 changes only the summary, and every summary was printed
by `--read` at b769e57. Each command starts with `PYTHONPATH=model` and
ran with `--jobs 4`.

| Run | Command | Commit |
|---|---|---|
| 256-QAM, 0.05 bin | `scripts/dc_carrier_sweep.py --mod 3 --sweep -2.5 2.5 0.05 --json m3.json` | 59b0281 |
| 64-QAM, 0.05 bin | `scripts/dc_carrier_sweep.py --mod 2 --sweep -2.5 2.5 0.05 --json m2.json` | 59b0281 |
| 256-QAM, 0.01 bin | `scripts/dc_carrier_sweep.py --mod 3 --sweep -2.5 2.5 0.01 --json m3_fine.json` | 59b0281 |
| 256-QAM, 0.01 bin, seed 211 | the same with `--seed 211` | 59b0281 |
| One branch at o | `scripts/dc_carrier_sweep.py --mod 3 --offsets 2.21 2.22 1.77 1.62 0.77 --others 0.0 -0.74 -1.6`, and `--offsets -1.24 -1.79 -1.76 -1.23 -0.78 --others 0.0 0.74 1.6`, each also with `--gains 0 -5 -5 -5` | 59b0281 |
| Summaries | `scripts/dc_carrier_sweep.py --read FILE ...` | b769e57 |
| Rule R = 3, 256-QAM | `DC_REACH=3 scripts/dc_carrier_sweep.py --mod 3 --sweep -2.5 2.5 0.01`, and with `--seed 211` | 59b0281 and b769e57, with the patch |
| Rule R = 2, 256-QAM | `DC_REACH=2 scripts/dc_carrier_sweep.py --mod 3 --sweep -2.5 2.5 0.02` | b769e57 with the patch |
| Rule R = 3, 64-QAM | `DC_REACH=3 scripts/dc_carrier_sweep.py --mod 2 --sweep -2.5 2.5 0.05` | b769e57 with the patch |

The rules of the last section were tried with the following local patch of
`dc_carriers` in model/cofdm/estimator.py, which was not committed. With
DC_REACH unset it is the present rule, and at +2.21, -1.24, 0 and +1.77
it gave the counts of the unpatched model.

```python
    reach = int(os.environ.get("DC_REACH", "0"))
    m = ((int(nco) >> 14) + 4) % 8 - 4
    ...                                     # present rule when reach is 0
    if reach < 0:
        return ()
    sixteenth = (int(nco) >> 10) & 15
    if sixteenth == 0:
        carriers = [-m]
    elif sixteenth == 15:
        carriers = [-m - 1]
    else:
        carriers = range(-m - reach, -m + reach)
    return tuple(k for k in carriers if k != 0)
```

The counts were seen to fail on a bad input. With the erasure taken out
(DC_REACH=-1), 64-QAM at -1.95 bins gave carrier +2, 0.05 bin from the
DC, 45 wrong signs in 40 frames, 40 of them at magnitude 7 (9.5 dB), the
case that the erasure was made for. A run of 20 symbols at +0.5 bin
counted 12 frames and the script exited with status 1.

## Present rule

The totals of the sweeps are given in the following table. The last
column counts the carriers erased on every branch, per frame.

| Sweep | Offsets | Frames | Soft values | Zeros | Wrong signs | Magnitude 4 or more | Magnitude 7 | Offsets with a wrong sign | Erased a frame |
|---|---|---|---|---|---|---|---|---|---|
| 256-QAM, 0.05 bin, seed 107 | 101 | 4,040 | 227,840 | 38,749 | 175 | 58 | 18 | 40 | 1.20 |
| 256-QAM, 0.01 bin, seed 107 | 501 | 20,040 | 1,123,840 | 192,722 | 854 | 293 | 93 | 190 | 1.20 |
| 256-QAM, 0.01 bin, seed 211 | 501 | 20,040 | 1,123,840 | 192,480 | 703 | 177 | 45 | 219 | 1.19 |
| 64-QAM, 0.05 bin, seed 107 | 101 | 4,028 | 170,376 | 28,740 | 1 | 0 | 0 | 1 | 1.20 |

At 256-QAM confident wrong values remain. The wrong signs of both 0.01
sweeps are given in the following table, as the number of wrong signs, the
number of magnitude 4 or more and the largest magnitude, by the DC's
distance to its nearest bin (rows) and the carrier's distance to the DC
(columns), in bins. An empty cell holds no carrier, and the first column
holds only erased carriers.

| DC to bin | 0.00 to 0.75 | 0.75 to 1.00 | 1.00 to 1.25 | 1.25 to 1.50 | 1.50 to 1.75 | 1.75 to 2.00 | 2.00 to 4.00 |
|---|---|---|---|---|---|---|---|
| 0.000 to 0.025 | 0 | 0 | 0 |  |  | 0 | 0 |
| 0.025 to 0.075 | 0 | 3, 0, 1 | 0 |  |  | 0 | 0 |
| 0.075 to 0.125 | 0 | 47, 2, 4 | 2, 0, 1 |  |  | 0 | 0 |
| 0.125 to 0.175 | 0 | 158, 30, 7 | 21, 3, 5 |  |  | 0 | 0 |
| 0.175 to 0.225 | 0 | 423, 195, 7 | 67, 7, 6 |  |  | 2, 0, 2 | 2, 0, 1 |
| 0.225 to 0.275 | 0 | 319, 137, 7 | 32, 7, 5 | 37, 8, 7 | 6, 1, 4 | 10, 3, 6 | 1, 0, 1 |
| 0.275 to 0.325 | 0 |  |  | 74, 7, 6 | 13, 3, 4 |  | 0 |
| 0.325 to 0.375 | 0 |  |  | 91, 22, 7 | 10, 0, 2 |  | 6, 0, 2 |
| 0.375 to 0.425 | 0 |  |  | 90, 22, 7 | 15, 4, 7 |  | 7, 0, 3 |
| 0.425 to 0.500 | 0 |  |  | 68, 11, 7 | 50, 8, 6 |  | 3, 0, 3 |

The lowest MER of a carrier combined in every frame, on the same grid and
from the same runs, is given in the following table in dB.

| DC to bin | 0.75 to 1.00 | 1.00 to 1.25 | 1.25 to 1.50 | 1.50 to 1.75 | 1.75 to 2.00 | 2.00 to 4.00 |
|---|---|---|---|---|---|---|
| 0.000 to 0.025 | 28.7 | 29.0 |  |  | 32.3 | 32.3 |
| 0.025 to 0.075 | 27.2 | 28.1 |  |  | 31.6 | 31.7 |
| 0.075 to 0.125 | 23.6 | 26.4 |  |  | 28.7 | 30.2 |
| 0.125 to 0.175 | 22.5 | 24.6 |  |  | 27.9 | 29.5 |
| 0.175 to 0.225 | 19.6 | 23.4 |  |  | 26.7 | 28.6 |
| 0.225 to 0.275 | 20.7 | 24.4 | 24.9 | 27.3 | 27.5 | 28.9 |
| 0.275 to 0.325 |  |  | 22.5 | 25.9 |  | 27.4 |
| 0.325 to 0.375 |  |  | 22.6 | 25.3 |  | 27.6 |
| 0.375 to 0.425 |  |  | 23.5 | 25.8 |  | 27.6 |
| 0.425 to 0.500 |  |  | 24.0 | 24.9 |  | 28.2 |

No wrong sign came in either seed while the DC lay within 0.06 bin of a
bin (65 offsets of each sweep). At o = 0 carriers +1 and -1 read 31.9 and
34.7 dB (seed 107) and 29.4 and 36.3 dB (seed 211) and were never wrong.
The first wrong signs came at f' = 0.07 (o = -1.93, carrier +1, 0.93 bin,
two of magnitude 1). Values of magnitude 4 to 7 came on the nearest
carrier left combined, 0.75 to 0.90 bin from the DC, for f' of 0.10 to
0.25 (at o = +2.21 that carrier falls to 19.6 dB), on the carrier 1.15 to
1.24 bins away for f' of 0.15 to 0.24, on the carrier 1.25 to 1.49 bins
away for f' of 0.25 to 0.49, and on carriers 1.5 to 1.77 bins away
(magnitude 7 at o = -1.42, carrier +3, and magnitude 6 at o = +0.75 and
+0.76, carrier +1). No value of magnitude 4 or more came 2 bins or more
from the DC, but wrong signs of magnitude 1 to 3 did, out to 2.76 bins
(o = +1.76, carrier +1), on carriers at 27.6 to 31.3 dB.

The loop's estimate wanders with the data of the carriers nearest the DC,
and the wander, nearly constant over a window, returns after the NCO as a
tone at -o. When -o falls on a bin that tone is orthogonal to every other
carrier, so only the carrier under it is hit, and that one is erased (or
is the null at o = 0). Otherwise it leaks into carrier k as a tone between
bins does, by sin(pi f') / (pi |k + o|). The damage therefore grows from
nothing as f' leaves 0, falls only as 1/distance, and is largest at f' of
0.18 to 0.25, where the leakage is already large and a carrier still lies
close enough to the DC to drive the wander. The fit is loose (over the
0.01 sweep of seed 107 the carrier MER follows the leakage in dB with a
correlation of -0.65), so the figures and not the formula decide a rule.
At f' = 0.25 exactly the NCO word lies on the quarter boundary and moves
across it from symbol to symbol and branch to branch, so the carrier 0.75
bin away is erased on some members only (at o = -2.25 on all four in 19
of 40 frames).

At 64-QAM the same damage leaves the signs right. The one wrong sign of
the 0.05 sweep (magnitude 1) was carrier +3 at o = -2.25, on the quarter
boundary, and the lowest carrier MER was 21.4 dB, where 64-QAM keeps its
decisions. At o = -2.5 the branches took the wrong integer part now and
then (NCO words between -2.5 and -0.5 bin), as Timing section 4.3.10
states for the edge of the capture range, and 28 frames were counted
there instead of 40.

## One branch at o

Branch 0 was put at each of the worst offsets of the 0.01 sweeps, and
branches 1 to 3 at 0, 0.74 and 1.6 bins with the sign opposite to o, so
that their DCs lie on the other side of carrier 0 from branch 0's. The
following table gives the wrong signs next to branch 0's DC, and the
lowest MER of a carrier there that some branch combined in every frame,
beside the same offset with every branch at o (seed 107).

| o | Others | Levels (dB) | Wrong signs | Magnitude 4 or more | Lowest MER (dB) | Every branch at o: wrong, 4 or more, lowest MER |
|---|---|---|---|---|---|---|
| +2.21 | 0, -0.74, -1.6 | 0, -1.5, -2.5, -1.0 | 0 | 0 | 29.0 | 25, 16, 19.6 |
| +2.22 | 0, -0.74, -1.6 | 0, -1.5, -2.5, -1.0 | 0 | 0 | 30.0 | 26, 12, 20.6 |
| +1.77 | 0, -0.74, -1.6 | 0, -1.5, -2.5, -1.0 | 0 | 0 | 31.0 | 20, 11, 20.7 |
| +1.62 | 0, -0.74, -1.6 | 0, -1.5, -2.5, -1.0 | 0 | 0 | 31.5 | 10, 4, 23.5 |
| +0.77 | 0, -0.74, -1.6 | 0, -1.5, -2.5, -1.0 | 0 | 0 | 30.7 | 8, 4, 24.4 |
| -1.24 | 0, 0.74, 1.6 | 0, -1.5, -2.5, -1.0 | 0 | 0 | 29.9 | 18, 7, 21.2 |
| -1.79 | 0, 0.74, 1.6 | 0, -1.5, -2.5, -1.0 | 0 | 0 | 33.1 | 11, 6, 22.9 |
| -1.76 | 0, 0.74, 1.6 | 0, -1.5, -2.5, -1.0 | 0 | 0 | 33.9 | 8, 3, 23.2 |
| -1.23 | 0, 0.74, 1.6 | 0, -1.5, -2.5, -1.0 | 0 | 0 | 29.9 | 17, 9, 21.3 |
| -0.78 | 0, 0.74, 1.6 | 0, -1.5, -2.5, -1.0 | 0 | 0 | 32.8 | 1, 0, 26.8 |
| +2.21 | 0, -0.74, -1.6 | 0, -5, -5, -5 | 3 | 1 (magnitude 4) | 25.3 | 25, 16, 19.6 |
| +2.22 | 0, -0.74, -1.6 | 0, -5, -5, -5 | 1 | 0 | 26.3 | 26, 12, 20.6 |
| +1.77 | 0, -0.74, -1.6 | 0, -5, -5, -5 | 1 | 0 | 27.0 | 20, 11, 20.7 |
| +1.62 | 0, -0.74, -1.6 | 0, -5, -5, -5 | 0 | 0 | 28.9 | 10, 4, 23.5 |
| +0.77 | 0, -0.74, -1.6 | 0, -5, -5, -5 | 1 | 0 | 29.3 | 8, 4, 24.4 |
| -1.24 | 0, 0.74, 1.6 | 0, -5, -5, -5 | 0 | 0 | 26.7 | 18, 7, 21.2 |
| -1.79 | 0, 0.74, 1.6 | 0, -5, -5, -5 | 0 | 0 | 29.4 | 11, 6, 22.9 |
| -1.76 | 0, 0.74, 1.6 | 0, -5, -5, -5 | 0 | 0 | 30.0 | 8, 3, 23.2 |
| -1.23 | 0, 0.74, 1.6 | 0, -5, -5, -5 | 0 | 0 | 26.7 | 17, 9, 21.3 |
| -0.78 | 0, 0.74, 1.6 | 0, -5, -5, -5 | 0 | 0 | 31.6 | 1, 0, 26.8 |

With the branches at like levels the three others dilute branch 0's damage
and no sign is wrong. With branch 0 carrying half the combined power, the
damaged carrier (-3 at +2.21, 0.79 bin from the DC) still took one value
of magnitude 4 and two of 3 in 40 frames.

## Erasure rules

No rule on the carrier's distance alone can remove every wrong sign and
leave carriers +1 and -1 at o = 0, 1 bin from the DC. At o = -1.92
carrier +3 and at o = -0.92 carrier +2, each 1.08 bins from the DC, had
wrong signs, so the rule must depend on f' as well. The two bits of
fraction that the descriptor carries (NCO word bits 13:12) cannot tell
f' = 0, where nothing near the DC is wrong, from f' = 0.2, where the
nearest carrier left is at its worst. With four bits (word bits 13:10) the
DC can be called near a bin when the fraction lies below 1/16 or at 15/16
and above. That covers f' up to 0.0625, so it takes in every f' at which
no wrong sign came (0 to 0.06) and none at which one came (0.07 and
above).

The rules tried erase, on a branch whose DC lies within 1/16 bin of a bin,
the carrier on that bin (as now), and otherwise every data carrier within
R bins of the DC: carriers -m - R to -m + R - 1 for the word's integer
part m. Over the capture range the null is among them whenever it lies
within R bins of the DC, so R = 3 erases five carriers and R = 2 three or
four, where the present rule erases one or two. The results are given
in the following table, 256-QAM unless marked.

| Rule | Sweep | Frames | Wrong signs | Magnitude 4 or more | Largest | Zeros | Erased on every branch, a frame | Erased at o = 0 |
|---|---|---|---|---|---|---|---|---|
| present, 3/4 bin | 0.01 bin, seed 107 | 20,040 | 854 | 293 | 7 | 192,722 | 1.20 | 0 |
| present, 3/4 bin | 0.01 bin, seed 211 | 20,040 | 703 | 177 | 7 | 192,480 | 1.19 | 0 |
| present, 3/4 bin | 0.02 bin, seed 107 (from the 0.01 sweep) | 10,040 | 430 | 150 | 7 | 96,884 | 1.20 | 0 |
| R = 2 | 0.02 bin, seed 107 | 10,040 | 6 | 0 | 2 | 230,410 | 2.87 | 0 |
| R = 3 | 0.01 bin, seed 107 | 20,040 | 0 | 0 | | 714,245 | 4.46 | 0 |
| R = 3 | 0.01 bin, seed 211 | 20,040 | 0 | 0 | | 714,242 | 4.44 | 0 |
| present, 3/4 bin | 64-QAM, 0.05 bin, seed 107 | 4,028 | 1 | 0 | 1 | 28,740 | 1.20 | 0 |
| R = 3 | 64-QAM, 0.05 bin, seed 107 | 4,028 | 0 | 0 | | 105,720 | 4.36 | 0 |

The zeros are counted over the carriers within 4 bins of the DC only, and
at o = 0 every rule erases nothing but the null. R = 2 removes every value
of magnitude 4 or more and leaves six wrong signs of magnitude 1 and 2, on
carriers 2.22 to 2.76 bins from the DC (o = +0.78, +1.62, +1.64 and
+1.76) at 27.6 to 29.9 dB. R = 3 leaves no wrong sign in either seed, at
256-QAM or 64-QAM, and the lowest MER of a carrier left next to the DC is
29.3 dB (3 to 4 bins away) beside 27.6 dB (0.94 to 1.06 bins away, DC
within 1/16 of a bin).

R = 3 is therefore the smallest rule of this form that removed every wrong
sign in these runs while erasing nothing at o = 0. With every branch at
the same offset it costs 4.45 carriers a frame across the sweep against
1.20, five carriers (40 soft values at 256-QAM, 0.71 % of the data
carriers) at
every offset whose DC lies 1/16 bin or more from a bin, and none within
it. If confident wrong values alone are to go, R = 2 suffices at 2.87
carriers a frame. Either rule needs word bits 16 to 10 in the descriptor
in place of 16 to 12. In the estimator the two target compares of stage
10 would become a compare of the bin with a range loaded at the symbol's
start, -m - R to -m + R - 1, or the target alone when the DC lies near a
bin.

## Not run

Only clean channels at the 128-sample guard were run. 256-QAM with the
64-sample guard, noise, a DC offset at the ADC, multipath and clock offset
were not, and the statistics rest on 40 frames an offset and two seeds.
The wrong signs 2 bins and more from the DC came on carriers at 27.6 to
31.3 dB MER, where 256-QAM errs now and then, so a longer run may find one
beyond the erased set of a rule that showed none here. The rules were
checked in the model only. Nothing was built in the RTL, so the cost of
carrying two more bits of the NCO word per descriptor and a range compare
in place of the two target compares at stage 10 of the estimator was not
measured, and no top-level scenario was run with them.
