# DC estimate from the guard and its copy

The DC loop of Front end section 4.2.2 (shift 13) takes its estimate from
sample means, so the data of the carriers within about two bins of the
ADC's DC move it, and after the NCO the wander returns as a tone at -o
bins. This study asks whether an estimate whose error does not depend on
those data lets the carriers next to the DC decode at 256-QAM without the
erasure of Specification section 6.15. It is a model study. Neither
model/cofdm nor the RTL was changed, and scripts/dc_estimate_study.py
replaces the front end's DC removal at run time.

The estimate taken from the guard and its copy meets the aim with the
128-sample guard wherever the DC lies 1/16 bin or more from a bin. With
the erasure off, the clean channel then gave no wrong sign next to the DC
over 86 offsets, against 4,456 for the loop. On the two-path channel at 30
dB it gave none of magnitude 4 or more, and the carriers 0.75 bin or more
from the DC were at the floor that the exact offset sets. Two cases remain.
The carrier that lies within 1/16 bin of the DC must still be erased, and
a carrier within about 0.15 bin of the DC is limited by the estimate's
noise, to a lowest MER of 20.7 dB with the 128-sample guard and 16.5 dB
with the 27 samples that the 64-sample guard leaves (30 dB SNR). The
estimate needs no MULT18 and no sample delay, and is estimated at 200 to
300 LUT4 a branch, none of it built.

## 1. Estimate

In a guard sample n that the channel's echo has left, the camera's signal
repeats 1,024 samples later turned by the carrier offset, and the ADC's DC
does not turn. With S0 the sum of the raw samples x (16 times the ADC
code) over a segment of L guard samples and S1 the sum over their copies,

    DC = (S1 - c S0) / (L (1 - c)),    c = exp(j 2 pi o),

where o is the NCO word in bins. Only the word's fraction enters c, so the
estimate is valid from the first boundary, before the integer search. The
segment is the last L samples before the window, from b(k) + G - E - L to
b(k) + G - E - 1, and its copies end at the window's last sample, E
samples before the symbol's end when the window lies as intended. The
sums are linear, so no sample is delayed and no product is formed per
sample.

The methods compared are listed in the following table. Every one runs the
product's loop until the timing unit has its first boundary (search or
track), and goes back to the loop from its held value if the branch
restarts.

| Method | DC removed after the first boundary |
|---|---|
| loop | the product's loop, unchanged |
| hold | the loop's estimate at the first boundary, held |
| guard | a held value, moved once a symbol toward the estimate above by 2^-s of the difference, s = min(u, 2) for update u from 0, no update while the DC lies within 1/16 bin of a bin |
| turned | as guard, but from the front end's own output: with Z0, Z1 the sums of the corrected samples and P0, P1 the sums of the NCO's derotating phasors over the segment and its copy, the DC left after the held value is (Z1 - Z0) / (P1 - P0), so c is never formed |
| exact | the ADC's own offset, which no receiver knows, as the floor of the channel |

The held value is applied in whole units of x (1/16 ADC LSB), as the
loop's acc >> 13 is.

The estimate's noise is that of 2L samples divided by |1 - c| =
2 sin(pi f'), f' being the DC's distance to its nearest bin. The residual
DC leaks into a carrier d bins away by about sin(pi f') / (pi d), so the
product of the two is 1 / (2 pi d) at every f'. Away from the carrier
that lies on the DC, the damage from the estimate's noise therefore does
not grow as the DC nears a bin. The gain is given in the following table.

| f' (bin) | 1/16 | 0.1 | 0.2 | 0.3 | 0.5 |
|---|---|---|---|---|---|
| 1 / \|1 - c\| | 2.56 (+8.2 dB) | 1.62 (+4.2 dB) | 0.85 (-1.4 dB) | 0.62 (-4.2 dB) | 0.50 (-6.0 dB) |

At 30 dB carrier SNR the channel model's noise is 26 LSB rms per complex
sample (12 dB back-off), which gives 4.6 / |1 - c| LSB rms per update with L = 64 and
1.7 / |1 - c| LSB after the smoothing of s = 2.

## 2. Runs

Every run is 256-QAM, E = 4, four branches at the levels, delays and ADC
phases of scripts/dc_carrier_sweep.py, every branch at the offset o, ADC
DC offsets of (12, -8), (-5, 9), (20, 3) and (-14, -11) LSB on branches 0
to 3, seed 107, 48 symbols, of which the 40 combined frames after the
first are compared with the symbols sent. The erasure next to the DC is
off unless a row says otherwise. The two conditions are listed in the
following table.

| Condition | Channel | Noise | Camera clock |
|---|---|---|---|
| clean | flat | none | 0 ppm |
| noisy | reference two-path, second path -6 dB at 16 samples | 30 dB carrier SNR | +20 ppm (the 256-QAM tolerance of Timing section 4.3.10) |

The runs are listed in the following table. Each command starts with
`PYTHONPATH=model scripts/dc_estimate_study.py` and ran with `--jobs 3`.
The sweep and the 64-sample guard runs were made by the working copy that
became 7d19b82, the floor, 10-bit fraction and first s = 4 runs by working
copies between 7d19b82 and 04722b3, and the rest by 04722b3 or by the
working copy that became 403d65d. Each method's run code in them is that
of 403d65d, which differs from 04722b3 only by leaving a carrier erased on
every branch out of its MER, and no erasure-off run has one. Every table
below was printed by `--read` at 403d65d. f14dcda changes only the
script's description and its default segment with the 64-sample guard, to
the 27 samples that those runs were given.

| Run | Options | Commit |
|---|---|---|
| Sweep | `--sweep -2.5 2.5 0.05` (loop, hold, guard) | 7d19b82 |
| Floor | `--sweep -2.5 2.5 0.05 --methods exact` | 04722b3 |
| 64-sample guard | `--sweep -2.5 2.5 0.1 --guard 64 --segment 27 --methods loop guard` | 7d19b82 |
| 10-bit fraction | `--sweep -2.5 2.5 0.1 --methods guard --fraction-bits 10` | 04722b3 |
| Smoothing s = 4 | `--sweep -2.5 2.5 0.1 --methods guard --conditions noisy --gain-shift 4` | 04722b3 |
| Smoothing s = 4, 64-sample guard | `--sweep -2.5 2.5 0.1 --guard 64 --segment 27 --methods guard --conditions noisy --gain-shift 4` | 04722b3 |
| Turned | `--sweep -2.5 2.5 0.1 --methods turned` | 04722b3 |
| Erasure of the carrier on the DC | `--sweep -2.5 2.5 0.05 --methods guard --erase near`, and the 15 offsets within 1/16 bin (with four others) again with `--offsets` | 04722b3, the second with the MER of an erased carrier left out (403d65d) |
| Loop against the product | `--check 2.21 -1.95` | 04722b3 |
| Bad inputs | `--check` with a scratch fault, `--offsets 2.21 -1.3 0.4 --methods guard --fraction-bits 2`, `--offsets 2.21 --methods loop --conditions clean --symbols 20` | 04722b3 |

The 15 offsets of the sweep whose DC lies within 1/16 bin of a bin
(o = 0, +-0.05, +-0.95, +-1, +-1.05, +-1.95, +-2, +-2.05) are given apart,
because there the guard estimate does not update.

The loop method was seen to give the product's frames: `--check 2.21
-1.95` found every frame of the study's front end equal to the product's,
clean and noisy. With a scratch fault that adds 1 to the loop's output,
the same check printed DIFFERENT and exited with status 1. With
`--fraction-bits 2`, which forms c from a quarter of a bin, the guard
method gave 233 wrong signs, 182 of magnitude 4 or more, in 120 clean
frames at o = +2.21, -1.3 and +0.4, where the 14-bit c gave none. A run of
20 symbols counted 12 frames, and the script exited with status 1.

## 3. DC error from reset

The error of the DC removed, as the magnitude of its mean over the first
1,024 samples of each symbol period from reset less the ADC offset, is
given in the following table in ADC LSB, median and largest over the four
branches and the offsets whose DC lies 1/16 bin or more from a bin. The
first boundary falls after period 2, so every method matches the loop in
periods 1 and 2.

| Condition | Method | 1 | 2 | 4 | 6 | 10 | 20 | 40 | Tracked windows after the 10th |
|---|---|---|---|---|---|---|---|---|---|
| clean | loop | 12.94 / 20.37 | 11.67 / 19.32 | 9.07 / 17.29 | 7.00 / 15.52 | 4.53 / 12.56 | 3.59 / 10.01 | 3.49 / 14.18 | 3.53 / 14.93 |
| clean | hold | 12.94 / 20.37 | 11.67 / 19.32 | 10.69 / 18.70 | 10.69 / 18.70 | 10.69 / 18.70 | 10.69 / 18.70 | 10.69 / 18.70 | 10.69 / 18.70 |
| clean | guard | 12.94 / 20.37 | 11.67 / 19.32 | 0.31 / 3.83 | 0.28 / 3.61 | 0.12 / 1.44 | 0.00 / 0.20 | 0.00 / 0.25 | 0.00 / 0.50 |
| noisy | loop | 12.70 / 21.51 | 11.62 / 20.84 | 9.14 / 19.45 | 7.19 / 17.85 | 5.27 / 15.77 | 4.77 / 13.40 | 4.67 / 18.85 | 4.70 / 20.21 |
| noisy | hold | 12.70 / 21.51 | 11.62 / 20.84 | 10.89 / 20.61 | 10.89 / 20.61 | 10.89 / 20.61 | 10.82 / 20.61 | 10.82 / 20.61 | 10.84 / 20.61 |
| noisy | guard | 12.70 / 21.51 | 11.62 / 20.84 | 1.99 / 35.59 | 1.56 / 25.91 | 1.03 / 13.17 | 1.46 / 5.72 | 1.28 / 3.37 | 1.13 / 5.95 |

The loop's error does not settle. Its wander is 3.5 LSB (clean) and 4.7
LSB (noisy) at the median and up to 20 LSB in tracked windows, because it
follows the data next to the DC. The guard estimate is at 0.3 LSB by
period 4 on the clean channel and at a median below 1/32 LSB from period
20 on, and on the noisy one it holds 1.0 to 1.5 LSB, which is the noise of
section 1. Its largest errors, 36 and 26 LSB in
periods 4 and 6, come from the first update, which takes the estimate
whole, at the offsets whose DC lies just over 1/16 bin from a bin. Where
the DC lies within 1/16 bin of a bin the guard estimate never updates and
keeps the loop's value at the first boundary, 10.9 LSB (clean) and 11.6
LSB (noisy) at the median and up to 20 LSB.

## 4. Carriers next to the DC at 256-QAM

The counts over the data carriers within 4 bins of the DC are given in the
following table, with the carriers beyond 8 bins as the floor of the
channel. MER is that of a carrier over the frames in which it was
combined, and the lowest over carriers and offsets is given.

| Condition | DC to bin | Method | Soft values | Wrong signs | Magnitude 4 or more | Largest | After frame 10 | Lowest carrier MER (dB) | Beyond 8 bins: wrong a value | Beyond 8 bins: MER, lowest carrier (dB) |
|---|---|---|---|---|---|---|---|---|---|---|
| clean | 1/16 or more | loop | 192,640 | 4,456 | 3,352 | 7 | 3,439 | 7.8 | 3.2e-7 | 32.9, 30.2 |
| clean | 1/16 or more | hold | 192,640 | 2,963 | 2,084 | 7 | 2,197 | 8.9 | 2.6e-7 | 32.8, 30.2 |
| clean | 1/16 or more | guard | 192,640 | 0 | 0 | | 0 | 32.2 | 1.6e-7 | 33.1, 30.4 |
| clean | 1/16 or more | exact | 192,640 | 0 | 0 | | 0 | 32.4 | 2.1e-7 | 33.1, 30.5 |
| clean | below 1/16 | loop | 35,200 | 830 | 724 | 7 | 631 | 9.2 | 0 | 35.6, 32.2 |
| clean | below 1/16 | guard | 35,200 | 641 | 515 | 7 | 477 | 9.4 | 0 | 35.5, 32.1 |
| clean | below 1/16 | exact | 35,200 | 0 | 0 | | 0 | 33.7 | 0 | 35.5, 32.0 |
| noisy | 1/16 or more | loop | 192,640 | 4,437 | 1,697 | 7 | 3,465 | 7.8 | 1.6e-5 | 27.8, 21.8 |
| noisy | 1/16 or more | hold | 192,640 | 2,762 | 765 | 7 | 2,082 | 8.9 | 1.7e-5 | 27.8, 21.8 |
| noisy | 1/16 or more | guard | 192,640 | 130 | 0 | 3 | 91 | 20.7 | 1.7e-5 | 27.8, 21.8 |
| noisy | 1/16 or more | exact | 192,640 | 43 | 0 | 1 | 34 | 24.0 | 1.7e-5 | 27.8, 21.8 |
| noisy | below 1/16 | loop | 35,200 | 808 | 426 | 7 | 614 | 9.2 | 1.6e-5 | 28.8, 22.9 |
| noisy | below 1/16 | guard | 35,200 | 620 | 251 | 7 | 466 | 9.2 | 1.6e-5 | 28.8, 22.8 |
| noisy | below 1/16 | exact | 35,200 | 17 | 0 | 1 | 11 | 23.8 | 1.5e-5 | 28.8, 22.9 |

hold and guard are the same where the DC lies within 1/16 bin of a bin,
because the guard estimate does not update there. The 4 losses of lock in
each noisy sweep came at o = +2.5, the edge of the capture range, on
branches 0 and 2 with every method alike.

With the erasure off, the loop leaves the carrier within 3/4 bin of the DC
at 7.8 to 9.2 dB, which is why the product erases it, and values of
magnitude 4 or more out to 2 bins. Holding the loop's value removes the
wander but keeps the error of the moment at which it was taken. The guard estimate
removes every wrong sign on the clean channel wherever the DC lies 1/16
bin or more from a bin, the carrier within 3/4 bin of it included, whose
MER then lies at 32.2 dB and above against 32.4 dB for the exact offset.
On the noisy channel it leaves no value of magnitude 4 or more. Its wrong
signs on the carriers 0.75 bin or more from the DC, 36 in 158,720 values
(2.3e-4), are at the floor of the exact offset, 31 (2.0e-4). On the
carrier within 3/4 bin of the DC it leaves 94 in 33,920 (2.8e-3, largest
magnitude 3) against 12 (3.5e-4), at f' = 0.10 and 0.15 mostly, where
the carrier lies within 0.15 bin of the DC and takes the estimate's
noise with a leakage near 1 (lowest MER 20.7 dB). The carriers next to the
DC read a higher wrong rate than those beyond 8 bins even with the exact
offset. Carriers -7 to +7 are interpolated across the 16 bins between
pilots -8 and +8, which is the likely cause on the two-path channel, but
it was not isolated.

The wrong signs of the noisy sweep with the guard estimate are given in
the following table, as wrong signs, magnitude 4 or more and the largest
magnitude, by the DC's distance to its nearest bin (rows) and the
carrier's distance to the DC (columns), in bins. The first two rows hold
the offsets at which the estimate does not update.

| DC to bin | 0.00 to 0.75 | 0.75 to 1.00 | 1.00 to 1.25 | 1.25 to 1.50 | 1.50 to 1.75 | 1.75 to 2.00 | 2.00 to 4.00 |
|---|---|---|---|---|---|---|---|
| 0.000 to 0.025 | 198, 87, 7 |  | 0 |  |  |  | 1, 0, 1 |
| 0.025 to 0.075 | 408, 164, 7 | 4, 0, 1 | 3, 0, 1 |  |  | 3, 0, 1 | 3, 0, 1 |
| 0.075 to 0.125 | 42, 0, 3 | 2, 0, 1 | 0 |  |  | 0 | 2, 0, 1 |
| 0.125 to 0.175 | 20, 0, 2 | 1, 0, 1 | 2, 0, 1 |  |  | 0 | 1, 0, 1 |
| 0.175 to 0.225 | 5, 0, 2 | 3, 0, 1 | 6, 0, 1 |  |  | 0 | 3, 0, 1 |
| 0.225 to 0.275 | 5, 0, 1 | 2, 0, 1 |  | 1, 0, 1 |  | 0 | 2, 0, 1 |
| 0.275 to 0.325 | 4, 0, 1 |  |  | 1, 0, 1 | 0 |  | 0 |
| 0.325 to 0.375 | 2, 0, 1 |  |  | 1, 0, 1 | 0 |  | 1, 0, 1 |
| 0.375 to 0.425 | 8, 0, 1 |  |  | 1, 0, 1 | 0 |  | 2, 0, 1 |
| 0.425 to 0.500 | 8, 0, 1 |  |  | 1, 0, 1 | 0 |  | 4, 0, 1 |

Where the DC lies within 1/16 bin of a bin, the carrier on the DC is lost
with the held value (magnitude 7), and the exact offset decodes it (33.7
dB clean, 23.8 dB noisy). The estimate cannot serve it, because its noise
gain there is 2.6 and more and that carrier takes the residual DC whole.
With the erasure narrowed to that carrier alone (`--erase near`, word bits
16 to 10), the 15 offsets within 1/16 bin gave no wrong sign on the clean
channel (lowest MER of a carrier left 33.4 dB) and 14 of magnitude 1 on
the noisy one (24.3 dB), as the exact offset did (17, 23.8 dB). The erased
carrier reads 0 on every branch, one carrier a frame at those offsets but
at o = 0, where it is the null. The other 86 offsets gave the counts of
the guard sweep, because that rule erases nothing there.

## 5. Variants

The variants are compared on the 0.1 bin grid (46 offsets whose DC lies
1/16 bin or more from a bin, 1,840 frames, 103,040 values), noisy
condition, in the following table. The first row takes the offsets of the
sweep that lie on that grid, and the 64-sample guard rows count 1,828
frames.

| Variant | Wrong signs | Magnitude 4 or more | Largest | Lowest carrier MER, every frame and after frame 10 (dB) | DC error, tracked windows after the 10th, median / largest (LSB) |
|---|---|---|---|---|---|
| guard, L = 64, s = 2, c from 14 fraction bits | 88 | 0 | 3 | 20.7, 20.9 | 1.18 / 5.95 |
| c from 10 fraction bits | 87 | 0 | 3 | 20.7, 20.9 | 1.18 / 6.07 |
| s = 4 | 69 | 3 | 7 | 21.1, 23.2 | 0.57 / 14.09 |
| turned | 113 | 2 | 4 | 19.8, 20.3 | 1.23 / 6.85 |
| 64-sample guard, L = 27, s = 2 | 247 | 64 | 7 | 16.5, 16.4 | 1.75 / 11.98 |
| 64-sample guard, L = 27, s = 4 | 108 | 4 | 5 | 18.8, 19.0 | 1.03 / 9.64 |

A fraction of 10 bits, the address width of the NCO's sine table, is as
good as 14 on both conditions (clean: no wrong sign, 32.3 dB). Smoothing
by 2^-4 halves the steady error but keeps the first updates' noise for
longer. Its three confident values came at o = -1.9, on the carrier 0.1
bin from the DC, where 9 of the 15 wrong signs fell in the first 10
frames. A gear that starts at s = 1 or 2 might avoid them, but it was not
run. The turned form was worse than the guard form on both
conditions. On the clean channel it left 3 wrong signs, one of magnitude 4
(o = +1.8, carrier -2, 0.2 bin from the DC), a lowest MER of 24.5 dB
against 32.2 dB, and a DC error of 0.14 LSB at the median and 2.54 at most
in tracked windows against 0.00 and 0.50. Its sums take the corrected
samples, whose I/Q terms move between the segment and its copy, and the
NCO's 10-bit phase, so the signal cancels less well in Z1 - Z0. Which of
the two limits it was not isolated.

With the 64-sample guard the segment must start after the gain step of
Front end section 4.2.4.5, which lands on samples b + 9 to b + 32, and
after the echo, so L = 27 (b + 33 to b + 59 at E = 4), 3.7 dB more noise
than L = 64. The clean channel then gave 2 wrong signs of magnitude 1 in
102,368 values (29.6 dB) against 2,571 for the loop. On the noisy channel
the carrier within about 0.2 bin of the DC took 64 confident values at
o = -2.2 to -0.9 and +0.9 to +2.1 (16.5 dB), while the carriers 0.75 bin
or more away were near their floor. Smoothing by 2^-4 brought the
confident values down to 4, at o = -1.9, -1.1 and +0.9 on the carrier
0.1 bin from the DC, with a lowest MER of 18.8 dB.

## 6. Cost in the front end

Nothing was built, so the figures below are estimates from the arithmetic,
not Yosys results. The front end at c37bcfa takes 2,956 LUT4 and 1,492 FF
per branch (runs/dc-erasure.md), and the design at 22f5eb6 packs into
81,139 of 83,640 TRELLIS_COMB, which leaves 2,501 (README status).

The guard timing is already in the front end. In lock every NCO request of
the timing unit carries freq_at = b(k+1), the next boundary (Timing section
4.3.5), and the front end applies the word at the sample whose index equals
freq_at, so the apply marks b(k). The segment and its copies are fixed
offsets from it for a given G and E. The one request that is not a
boundary, the word 0 at the epoch of a restart, comes in acquisition and
must be ignored by the lock state. The parts of each form are estimated in
the following table.

| Item | guard | turned |
|---|---|---|
| Segment timing | 11-bit count from the word's apply, two range decodes (about 25 LUT4, 11 FF) | same |
| Sums a sample | S0 and S1 of the 12-bit codes, four 18-bit accumulators (about 72 LUT4, 72 FF) | Z0, Z1 of the 16-bit output and P0, P1 of the NCO's cosine and sine, eight accumulators of 21 to 22 bits (about 172 LUT4, 172 FF) |
| Per symbol | c S0 and the product by 1 / (1 - c) = (1 + j cot(pi f)) / 2, six real products | conj(P) (Z1 - Z0), four real products, and a normalisation by \|P\|^2, which a shift from word bits 13:10 can approximate (not simulated) |
| Tables | cos, sin and cot of the word's fraction, 10 bits (two DP16KD, or about 1,000 LUT4 in LUTs) | none, the NCO's own cosine and sine are summed |
| Products | one serial shift-add multiplier, 18 cycles a product, in the 960 cycles between the segment and the copies' end (about 60 LUT4, 70 FF) | same |
| Held value and update | two 20-bit registers and adders (about 40 LUT4, 40 FF) | same |
| Total a branch, estimate | about 200 LUT4, 200 FF and two DP16KD | about 300 LUT4, 300 FF |

Over four branches that is about 800 to 1,200 LUT4 against 2,501 free
cells, with no MULT18 (141 of 156 are used, so four a branch would not
fit). The held value replaces acc >> 13 on the sample path by loading the
loop's accumulator with it and holding the update, as cfg_iq_freeze
already does, so the subtraction y = x - (acc >> 13) keeps its one adder.
The load adds a select at the accumulator's input, on the accumulator's own
path. The per-symbol work runs over hundreds of cycles and needs a
multicycle path or registers at every step. The product's loop stays for
acquisition and after every restart.

## 7. Limits

The noise gain 1 / |1 - c| rises from 0.5 at half a bin to 2.6 at 1/16 bin
and without bound at a bin, so the estimate must hold near a bin. The
carriers off the DC do not suffer from this (section 1), but the carrier
that lies within about 0.1 bin of the DC takes the held value's error
whole. At 30 dB it kept 20.7 dB with the 128-sample guard and fell to
16.5 dB with the 64-sample one, so 256-QAM on that carrier needs either
longer averaging, with the start-up cost seen at s = 4, or its erasure
below some f'. Within 1/16 bin the estimate does not update at all.

The segment must lie after the echo and after a gain step's landing. An
echo longer than the guard part left out puts the previous symbol's data
into S0, which the smoothing averages but the mean of S1 - c S0 does not
cancel. With the 64-sample guard and E = 4 only 27 samples remain.

Drift is small near the DC. A camera clock offset e moves the copy by
1,024 e samples, which turns carrier k by 2 pi k e, and the segment sums
weight the carriers near the DC, which barely turn (20 ppm was run). The
carrier loop's own error e_f turns the copy by 2 pi e_f against c, which
leaves S0's signal times 2 pi e_f / |1 - c| in each update. That error
follows the data near the DC as the loop's wander does, but smaller by
that factor. The clean runs, whose error held within 1/32 LSB, show it
small at the model's carrier-loop accuracy.

The DC must be the same in the segment and its copy. A gain step between
them, or a DC that changes with the gain code, spoils that update. An I/Q
imbalance puts the image of the signal into both sums, turned by exp(-j 2
pi o), which does not cancel and adds noise at the image's level.

## 8. Not run

The AGC was off (fixed gain codes), so no gain step fell in a segment and
no DC changed with the gain. No I/Q imbalance, DC drift, fade, camera jump,
capture loss or restart in track was run, and the hand-back to the loop
after a loss of lock was exercised only by the losses at +2.5 bins. Only seed 107 and 48 symbols an offset
were run, and the 64-sample guard and the variants only on the 0.1 bin
grid. 64-QAM was not run. The normalisation by a shift in the turned form
and the serial arithmetic were not modelled, the estimate is formed in
floating point before the held value is rounded to 1/16 LSB, and nothing
was synthesised, so the costs of section 6 are estimates.
