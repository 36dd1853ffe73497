# Acquisition: costs of the pull-in

The pull-in of c9e3312 moved the next boundary by the whole distance
whenever one measured peak of symbols 1 to 3 lay early with M >= 0
(Timing section 4.3.3). Three scenarios that passed before it failed
after it: tone_jump_m16, sco_plus_100ppm and early_change_search. The
model was run on each scenario's captured streams with its measurements
logged, against the true symbol starts of the stimulus.

## 1. Cause

In every case acquisition had placed b(1) within a quarter of a sample of
the symbol start, and a single symbol's peak moved it. The data move the peak of one symbol by a few
samples either way, and by the same amount on every branch, because every
branch receives the same symbols.

| Scenario | b(1) against the symbol start | Measured peaks, symbols 0 to 5 | Move at c9e3312 |
|---|---|---|---|
| early_change_search | 0 on every branch | -1, -2, then +2, +2, +3 against the moved boundary | -2 at b(3) on every branch |
| tone_jump_m16 | 0 on every branch | 0, -4, then +4, +7, +4, +4 against the moved boundary (branch 1) | -4 at b(3) on every branch |
| sco_plus_100ppm | 0.23 late (branch 0) | -2, 0, -1, then 0 | -1 at b(4) on every branch |

tone_jump_m16. Symbol 1 read -4 on all four branches, three of which
have no tone, so the data moved that peak and the tone did not. A steady
tone repeats after 1,024 samples with a fixed phase and adds a constant to
C, which moves no peak. After the move the windows of branch 1 started 7
to 8 samples before their body, so the jump of -16 left them 8 to 9
samples past it, as a jump of D = -12 does at E = 4. Sections 4.3.12.2 and 13.4 allow such a window to
pass: D = -5 to -15 lies in the part of the blind range that the window
part sees only in part, with a pass chance of 8.0 x 10^-2 (12 dB) to 0.14
(40 dB) at m = 8 and a lock count of 0.74, and the pilot test passes it.
Branch 1 alone stayed in track, because its tone lowers A / P toward the
gate of the lock count (section 4.3.12.3), and 5 of its symbols were
combined while the loop walked it back. Without the move the jump leaves
it 12 samples past its body (D = -16, lock count 0.97) and it restarts, as
at 8bae776. The passes themselves follow the specification, and the fault
was the move.

sco_plus_100ppm. At 100 ppm the symbol starts move 0.115 samples early per
symbol. Acquisition put b(1) 0.23 samples late, so b(4) lay 0.58 samples
late, and the move of one sample on symbol 2's peak of -1 put it 0.42
samples early, the nearer whole sample. The move was within the rounding,
so it was neither wrong nor needed. It left the tracked windows up to half
a sample ahead of the drift instead of 0.6 to 0.7 samples behind it, and the loop, whose filter lags 16 x 0.115 = 1.84
samples at 100 ppm (section 4.3.4), then reached its first early slip
only at window 17 and netted one in the 30-symbol stream. The check's two
slips take the unmoved start.

early_change_search. E does not enter the peak search: the predicted peak
is b(k+1) - 1 in the model and the RTL, whatever E is. Symbol 1 read -2
and moved b(3), so window 2 followed window 1 by 1,152 + 4 - 2 samples.

## 2. Fix

A boundary now moves only when the measured symbol and the one before it
both put a strong peak 2 or more samples early, and then by the nearer
of the two (a0ae2ac, rtl/timing/timing.sv and model/cofdm/timing.py).
Symbol 0, measured at b(1) + 7, gives the distance for symbol 1 and moves
nothing. A late first boundary moves every measured peak early by its own
lateness, so successive symbols agree and the move still comes, up to 8
samples at each of b(3), b(4) and b(5). The RTL keeps the previous
distance in a 4-bit register loaded in the same measurement step as the
pull register. Its compare runs from delta, which also feeds the longer
error filter path of that step, so the change lengthens no path of the
step. A variant that moves by the current distance saves 7 LUT4 and was
not kept, because it moves a boundary by the larger scatter of the two.

## 3. Runs

| Check | 00bd8e0 (RTL of 24d8230) | a0ae2ac |
|---|---|---|
| early_change_search | listed miss, window 2 at 1,154 samples | passes, windows 1,152, 1,156, 1,152, 1,152 on every branch |
| sco_plus_100ppm | listed miss, 1 early slip net per branch | passes, 2 early slips net on every branch |
| tone_jump_m16 | listed miss, 5 symbols combined off their symbols | passes, 0 of 24 branch symbols after the jump off their symbols |
| two_path_e0_seed249, two_path_e0_seed267 | pass | pass, restarts 0 |
| jump_p128_seed181, tone_jump_p128 | pass | pass, 0 of 28 off their symbols |
| CI scenarios, `run.py --ci --allow-known --jobs 4` | 76 passed, 3 listed (6be9443) | 77 passed, 1 listed (qam256_strong_branches), 1 failed (snapshot_three_bad), on the tree of d5af99e with the known misses of this change |
| snapshot_three_bad | passes | fails, loss 5,653 samples after window 9 against 5,654 |
| Every other scenario, `run.py --allow-known --jobs 4 NAME ...` (22) | | 12 passed, 8 listed misses, low_snr_5db and low_snr_5db_guard64 pass |
| low_snr_5db | listed miss, 394 of 616 excluded (24d8230) | passes, 390 of 616, interval 0.594 to 0.671 around 0.60 |
| low_snr_5db_guard64 | listed miss | passes, 244 of 616, interval 0.357 to 0.436 around 0.36 |
| low_snr_8db | listed miss, 87 of 1,176 | listed miss, 89 of 1,176 |
| low_snr_3db | listed miss | listed miss, frame 15 as before |
| `make model-test` | 375 passed (c9e3312) | 376 passed |
| `make unit-test` | 12 passed (c9e3312) | 12 passed, 0 failed |
| tests/tb/branch/run.py | 15 of 15 (c9e3312) | 15 of 15 |
| tests/tb/branch/run.py --wrapper | 13 of 13 (c9e3312) | 13 of 13 |
| `make icarus` (four-state) | clean_64qam passes (24d8230) | clean_64qam and capture_fill_never_clocked pass |
| `make growth` against d893fce | timing unit 3,639 to 3,648 LUT4, +6.3 to +6.6 % (24d8230) | timing unit 3,652 to 3,670 LUT4 (+6.7 to +7.2 %) and 3,256 FF (+2.3 %), EBR and MULT18 unchanged, every unit within the limit |

The lines of the three scenarios read:

    PASS early_change_search    frames 12, ... branch 0 windows around the E write [1152, 1156, 1152, 1152], ...
    PASS sco_plus_100ppm        frames 28, ... slips with/against 2/0,2/1,2/0,2/0, ...
    PASS tone_jump_m16          frames 20, ... 24 branch symbols combined after the jump, 0 of them from windows off their symbols, ...

and the CI run ends:

    FAIL snapshot_three_bad     loss 5653 samples after the window of symbol 9, expected 5654; snapshot starts 532 samples into symbol 10, expected 533, 26 s
    1 known misses, listed in tests/tb/top/known_misses.txt
    77 passed, 1 failed

snapshot_three_bad fails as it did before c9e3312. Its branch 2 enters
track with its boundary in place and e = -2 (in 1/16 sample), and in the
fade two measurements of -8 take e below -8, so the window slips one
sample early before the loss, as section 4.3.4 gives it in noise. At
c9e3312 symbol 2 alone had moved that boundary 2 samples early, the next
peaks read late, e stood higher at the fade and no slip came before the
loss. The check's figures of section 4.4.3 leave out slips in noise, so
the scenario was not listed again and is left as it is.

The model study below places the first tracked window of one branch over
many acquisitions (`python3 scripts/acquisition_peak_study.py --track
--runs 100 --jobs 2` at d5af99e, and the same script run on an export of
the model of 00bd8e0 for the single-symbol rule). Window late n is the
share of runs whose first tracked window starts n samples or more later
than E places it, and peak early n the share of measured strong peaks n
samples or more early while the predicted boundary is in place.

| Channel, SNR | Rule | Window late 1 | Window late 2 | Window late 4 | Window early 2 | Window early 4 | Peak early 1 | Peak early 2 |
|---|---|---|---|---|---|---|---|---|
| flat, 12 dB and up | two symbols | 17.0 % | 0.8 % | 0.0 % | 11.8 % | 2.0 % | 22.2 % | 11.4 % |
| flat, 12 dB and up | one symbol | 2.0 % | 0.2 % | 0.0 % | 37.2 % | 7.8 % | 23.3 % | 12.1 % |
| two-path, 12 dB and up | two symbols | 34.0 % | 10.5 % | 1.5 % | 8.8 % | 2.5 % | 17.3 % | 8.9 % |
| two-path, 12 dB and up | one symbol | 8.8 % | 1.5 % | 0.0 % | 30.2 % | 7.0 % | 16.3 % | 8.2 % |
| flat, 30 dB, 100 ppm | two symbols | 53.0 % | 4.0 % | 0.0 % | 11.0 % | 3.0 % | 24.2 % | 14.2 % |
| flat, 30 dB, 100 ppm | one symbol | 10.0 % | 0.0 % | 0.0 % | 27.0 % | 6.0 % | 22.2 % | 12.6 % |

A single symbol's peak lies 2 samples or more early in about one symbol
in nine with the boundary in place, so the single-symbol rule put the
first tracked window 2 samples or more early in a third of all runs on
the flat channel at 12 dB and above. The rule of two symbols costs lateness instead: on
the two-path channel 10.5 % of first tracked windows start 2 samples or
more late, which is past the body at E = 0 and 1, against 1.5 %.
Agreement on 1 sample or more was not kept, because two successive
symbols of a boundary in place read it about once in twenty, and it would
have moved
early_change_search by one sample (its symbols 0 and 1 read -1 and -2).

## 4. Resources

The timing unit was synthesised alone by `yosys` with
`synth_ecp5 -nowidelut -cmp2softlogic -top timing` on rtl/timing.

| Cell | 00bd8e0 | a0ae2ac |
|---|---|---|
| LUT4 | 2,049 | 2,076 |
| CCU2C | 795 | 795 |
| TRELLIS_FF | 3,254 | 3,256 |
| DP16KD | 2 | 2 |
| MULT18X18D | 2 | 2 |

## 5. Not checked

The branch was not placed out of context and the whole design was not
placed and routed, so the effect on clk_dp is not known. `make coverage`
and `make gate` were not run. A boundary that
acquisition places 1 to 3 samples late is now often left to the tracking
loop, which at E = 0 puts the first tracked windows past their body; the
model figures above bound it, and no top-level scenario at E = 0 beyond
the two of two_path_e0 was run.
