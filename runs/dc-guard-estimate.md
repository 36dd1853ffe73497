# DC held from the guard and its copy

The DC loop of Front end section 4.2.2 (shift 13) follows the data of the
carriers within about two bins of the ADC's DC, and after the NCO the wander
returns as a tone at carrier -o that the pilots 8 bins away do not see. At
256-QAM the carriers next to the DC were then decided wrong at full
confidence, and the 3/4-bin erasure of Estimator section 6.15 left them
wrong out to about 2 bins (README known issue 8, runs/dc-carrier-sweep.md).

Once the timing unit is in lock, the front end now holds the DC in the
loop's accumulator and updates it once a symbol from the last L guard
samples before the window and their copies 1,024 samples later, whose
signal is turned by the NCO offset while the DC is not (Front end section
4.2.2.1).
The estimate is (S + j cot(pi f) D) / 2L with S = S0 + S1 and D = S1 - S0,
which is (S1 - c S0) / (L (1 - c)) rewritten so that only a cotangent of
the word's fraction is needed (section 4.2.2.2). It is smoothed by 2^-s,
s = min(u, 2) with the 128-sample guard and min(u, 4) with the 64-sample
guard, loaded before the next window, and not formed within 1/16 bin of a
bin, where the estimator now erases the one carrier on the DC (the rule
`--erase near` of runs/dc-estimate-study.md). Every restart hands the DC
back to the loop. The model change is 034658f and the RTL change 59feae8.

## Model runs

Every figure below is on the bit-exact model, 256-QAM unless a row says
64-QAM, E = 4, four branches
at the levels, delays and ADC phases of the clean offset scenarios, seed
107, 48 symbols an offset, the 40 combined frames after the first compared
with the symbols sent, and the data carriers within 4 bins of the DC
counted. "Before" is the model of 9e3bb98 (loop and 3/4-bin erasure),
"after" that of 034658f, each run by the scripts of its own commit (the
study's loop method is the product's front end at 9e3bb98). Each command
started with `PYTHONPATH=model` and ran with `--jobs 3`.

| Run | Command |
|---|---|
| Sweep, 256-QAM | `scripts/dc_carrier_sweep.py --mod 3 --sweep -2.5 2.5 0.05` |
| Sweep, 64-QAM | `scripts/dc_carrier_sweep.py --mod 2 --sweep -2.5 2.5 0.05` |
| Study, 128-sample guard | `scripts/dc_estimate_study.py --sweep -2.5 2.5 0.05 --erase product --methods loop` (before) or `--methods product` (after) |
| Study, 64-sample guard | the same with `--sweep -2.5 2.5 0.1 --guard 64` |
| Scenarios | `scripts/scenario_mer.py tests/cases/NAME.json` |

The sweep is a clean channel with no ADC offset and the 128-sample guard.
The study adds ADC DC offsets of 12 to 20 LSB on every branch, and its
noisy condition is the reference two-path channel at 30 dB carrier SNR
with the camera clock 20 ppm off. The sweeps are given in the following
table.

| Sweep | Soft values | Wrong signs before | Magnitude 4 or more before | Wrong signs after | Magnitude 4 or more after | Erased on every branch a frame, before and after |
|---|---|---|---|---|---|---|
| 256-QAM, 0.05 bin | 227,840 | 172 | 53 | 0 | 0 | 1.19, 0.12 |
| 64-QAM, 0.05 bin | 170,376 | 1 | 0 | 0 | 0 | 1.18, 0.12 |
| 256-QAM, 0.01 bin | 1,123,840 | 854 | 293 | 0 | 0 | 1.20, 0.10 |

The before figures of the 0.01 bin sweep are those of runs/dc-carrier-sweep.md
(model of 00bd8e0), and the after run is `--sweep -2.5 2.5 0.01 --jobs 2` on
034658f. Its lowest MER of a carrier combined in every frame within 4 bins
of the DC is 31.9 dB, against 19.6 dB before.

The study's counts are given in the following table, split by the DC's
distance to its nearest bin. The last column counts wrong signs after the
tenth frame.

| Guard | Condition | DC to bin | Soft values | Zeros before, after | Wrong signs before, after | Magnitude 4 or more before, after | After frame 10, before and after |
|---|---|---|---|---|---|---|---|
| 128 | clean | 1/16 or more | 192,640 | 34,887, 0 | 178, 0 | 60, 0 | 150, 0 |
| 128 | clean | below 1/16 | 35,200 | 3,840, 3,840 | 0, 0 | 0, 0 | 0, 0 |
| 128 | noisy | 1/16 or more | 192,640 | 36,625, 1,229 | 502, 133 | 16, 0 | 418, 94 |
| 128 | noisy | below 1/16 | 35,200 | 4,094, 4,012 | 35, 14 | 0, 0 | 29, 10 |
| 64 | clean | 1/16 or more | 102,368 | 18,431, 3 | 113, 13 | 33, 5 | 99, 0 |
| 64 | clean | below 1/16 | 12,800 | 1,280, 1,280 | 0, 0 | 0, 0 | 0, 0 |
| 64 | noisy | 1/16 or more | 102,368 | 18,839, 240 | 241, 114 | 14, 7 | 211, 67 |
| 64 | noisy | below 1/16 | 12,800 | 1,301, 1,287 | 5, 1 | 0, 0 | 4, 0 |

With the 128-sample guard no value of magnitude 4 or more is left on either
channel, and the carriers once erased are now combined. With the
64-sample guard five confident values remain on the clean channel, all in
the first ten frames (o = +1.1, +1.9 and +2.1, on the carrier 0.1 bin from
the DC), where the first estimates, taken while the fractional carrier
loop still settles, are smoothed by 1/16. The noisy channel keeps seven
(o = -2.2, -1.9, -1.2, -1.1 and +0.9), on the carrier 0.1 to 0.2 bin from
the DC, whose lowest MER is 18.9 dB against 21.0 dB before. The zeros left where the DC
lies 1/16 bin or more from a bin come from carriers that a branch left out
for other reasons, and the 3 to 4 thousand below 1/16 are the one erased
carrier.

The smoothing of the 64-sample guard was chosen from the following runs of
the study's product method with the rule replaced at run time (0.1 bin
grid, offsets 1/16 bin or more from a bin, magnitude 4 or more), made on
the working copy that became 034658f before the coefficient widths were
cut to 16 bits.

| Rule | Clean | Noisy |
|---|---|---|
| s = min(u, 2) | 0 | 65 |
| s = min(u, 4) | 5 | 7 |
| s = min(u, 5) | 8 | 11 |
| s = min(u, 6) | 10 | 16 |
| s = min(bit length of u + 1 less 1, 4) | 0 | 17 |

The model-side scenario runs are given in the following table as the
hard decisions that are wrong or zero over every combined symbol.

| Scenario | Before | After |
|---|---|---|
| qam256_cfo_plus_0p5 | 18 wrong of 39,200, 56 zeros, 30.2 dB | 0, 0 zeros, 38.3 dB |
| qam256_cfo_plus_2p4 | 60 wrong, 113 zeros, 2 wrong signs, 25.1 dB | 0, 0 zeros, 37.7 dB |
| qam256_sco_plus_100ppm_clean | 918, 895 zeros, 23.6 dB | 874, 816 zeros, 24.9 dB |
| qam256_two_path_clean | 920, 1,756 zeros, 31.7 dB | 922, 1,761 zeros, 31.7 dB |
| qam256_agc_fade | 270, 313 zeros, 30.2 dB | 267, 303 zeros, 30.2 dB |
| qam256_strong_branches | 19,067, 35,749 zeros, 16.1 dB | 19,075, 35,765 zeros, 16.1 dB |
| cfo_minus_1p95 | 23, 54 zeros, 29.2 dB | the same |
| cfo_minus_1p967_one_branch | 0, 45.4 dB | 0, 46.3 dB |

## RTL

The RTL is 59feae8. The front end takes the lock mark and guard length of
each NCO request, counts samples from each marked word, sums the segment
and its copies a cycle behind the sample, and forms the pending value on
one 36-bit serial adder for both axes, done 52 cycles after the last copy
at most against the 56 samples to the load. The cotangent table sits in a
DP16KD. The load selects the accumulator's input, which puts one LUT
between the loop's adder and its register.

Its cost is given in the following table, from Yosys synth_ecp5 of
frontend.sv alone and of the branch as rtl/branch/ooc.sh synthesises it,
9e3bb98 against 59feae8.

| Unit | LUT4 | CCU2C | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| front end, 9e3bb98 | 2,172 | 386 | 1,492 | 1 | 4 |
| front end, 59feae8 | 2,777 | 504 | 1,876 | 2 | 4 |
| branch, 9e3bb98 | 10,175 | 2,676 | 12,155 | 15 | 30 |
| branch, 59feae8 | 10,768 | 2,795 | 12,548 | 16 | 30 |

With a CCU2C counted as two LUT4 the front end grows by about 840 a
branch, 3,360 over four, against the 2,501 TRELLIS_COMB that the packing
of 22f5eb6 leaves free. `make pack` on 9a02853 (RTL of 59feae8) confirmed
it, so this form does not fit the device:

    Info: 	              DP16KD:      99/    208    47%
    Info: 	          MULT18X18D:     141/    156    90%
    Info: 	          TRELLIS_FF:   62811/  83640    75%
    Info: 	        TRELLIS_COMB:   84759/  83640   101%

Synthesis gave 80,472 LUT4 and 62,811 flip-flops against 76,976 and 61,239
at 22f5eb6, and the packing 84,759 TRELLIS_COMB against 81,139. Without the serial adder and its
operands the front end took 2,406 LUT4 and 442 CCU2C in a scratch
synthesis of the working copy that became 59feae8, so the adder with its
selects costs about 370 LUT4 and 62 CCU2C, and the sums, counts and load
select the rest.

The branch placed alone (`rtl/branch/ooc.sh NAME SEED`, nextpnr at 128
MHz, seeds 1 and 3 side by side on 59feae8) is given in the following
table beside the README's figures for 9558dd6, whose RTL is that of
9e3bb98.
The one-third margin rule asks for 128 MHz.

| Seed | 9558dd6 | 59feae8 | Worst path at 59feae8 |
|---|---|---|---|
| 1 | 134.37 MHz | 128.17 MHz | est_first through the estimator's starting and feed decode into gain_scale, 7.80 ns, 1.65 ns logic, 6.15 ns routing |
| 3 | 131.54 MHz | 123.87 MHz, missed | est_valid along the same path, 8.08 ns, 1.84 ns logic, 6.24 ns routing |

The worst path lies in the estimator on both seeds, not in the front end,
and its feed net crosses 21 to 28 columns. The branch takes 17,490
TRELLIS_COMB placed alone.

The runs on 59feae8 are listed in the following table.

| Run | Result |
|---|---|
| `python3 tests/tb/frontend/run.py` | 4 of 4 pass; the new held case is bit-exact through both guards, a restart and a frozen load, and failed at sample 6,576 with the coefficient carry moved one step |
| `python3 tests/tb/branch/run.py` | 15 of 15 pass |
| `python3 tests/tb/estimator/run.py` | PASS |
| `make lint` | clean |
| `python3 tests/tb/run_units.py --build build/units` | 12 passed, 0 failed |
| `python3 tests/tb/top/run.py --all --allow-known --jobs 3` | 90 passed, every frame bit-exact, 8 listed misses and 6 failures |

The run was made on the tree of 59feae8 before the declarations of
lock_code, lock_waiting and guard_short in branch.sv were moved ahead of
the front end, which slang needs and Verilator did not. clean_64qam and
qam256_cfo_plus_0p5 passed again after the move. Of the six failures,
qam256_cfo_plus_0p5 and qam256_cfo_plus_2p4 (error ratio 0 in 12 frames)
and snapshot_three_bad passed while listed, and left the list. Three
scenarios that pass on 9e3bb98 now fail and are listed, every frame
bit-exact:

| Scenario | With the held DC |
|---|---|
| low_snr_5db | guard test excludes 394 of 615 healthy branch symbols (interval 6.01e-1 to 6.79e-1 against the derived 6.0e-1), and frame 0 combines branch 3 from a window off its symbol |
| low_snr_5db_guard64 | 250 of 616 (interval 3.67e-1 to 4.46e-1 against 3.6e-1), where a0ae2ac gave 244 (README known issue 13) |
| tone_jump_m16 | branch 1, with the tone at +203.5 bins, does not leave and rejoin after the jump, last frame mask d |

At 5 dB the held estimate takes 2L samples a symbol smoothed by 1/4,
against the loop's 8,192 samples. The scenario's codes run through the
model with the study's front end (product method against loop method, on
the model of 034658f, with a harness that was not committed) gave a mean
DC error over the tracked windows of 18.3 LSB at the median and 57.3 at
most, against 3.1 and 9.0 with the loop, 395 against 389 guard-test
failures in 620 tracked windows, and one loss of lock on branch 0 against
none. The held DC is therefore noisier than the loop below about 10 dB,
and nothing in the rule falls back to the loop there. The tone case was
not traced.

## Not run

Of the 0.01 bin sweeps only seed 107 was run again, and the study rests on
the 0.05 and 0.1 bin grids and seed 107. 64-QAM was swept only with the
128-sample guard. No I/Q imbalance, gain step inside a segment, DC drift
or fade was run in the model study. The whole design was synthesised and
packed but not placed, because it does not fit. A narrower form,
with the serial product taken LSB first on a 21-bit adder and the held
value kept to a few bits below 1/16 LSB, was not built, and its cost of
about 300 LUT4 a branch is an estimate. The three new failures were not
mended, so this change does not meet the rule that nothing that passes on
main may fail.
