# Windows past their body: tail compare of the window part

## Cause

On the reference two-path channel the data move the guard-correlation peak
of each symbol by several samples, the same way on every branch. An
acquisition 9 to 15 samples late was then not pulled in, because the
pull-in of Timing section 4.3.3 needs two successive peaks that agree, and
the branch tracked with windows 1 to 9 samples past their body. The timing
loop walks such a window back at one sample every two or three symbols.
Neither part of the guard test saw it. The segment of the window part lay
at e - 20 to e - 5 for every E, so at E = 4 a window up to 5 samples past
its body left at most 4 of its 16 pairs unrelated, which the pass compare
(64 U < 5 Q) lets through, and below E = 4 the segment did not reach the
window's last samples at all. The same cause gave the wrong signs at E = 0
on that channel, where the loop holds windows a sample late about one time
in five.

## Fix

The segment is now the last 16 samples of the window, with copies the 16
samples before the window start, so at any E a pair is unrelated exactly
when the window runs past its symbol (section 4.3.12). A tail compare
takes the energy H of the first 8 pairs as the noise of the segment. When
U - 8 H > 63, the last 8 pairs hold more than 7 H + 63 and the window lies
past its body: the symbol is not combined and the next boundary moves 4
samples in, in search from b(3) and in track, unless the measurement before
moved it (sections 4.3.3 and 4.3.4). The move is not a slip. The window
part is read one step later in the measurement, because a window that a
pull-in left behind can end at b(k+1) + 7, and an assertion in timing.sv
checks that its segment has ended by then.

The 4-against-12 compare first built (a28498c, U - 4 H > 31) saw a window
only up to 5 samples past its body, because from 6 on its head holds
unrelated pairs too. A model run of the reset form
(scripts/late_window_search.py resets, seed 215) then combined a branch
whose window lay 6 samples past its body, with 5 wrong signs, so the split
became 8 against 8 (c272046). The floor lies above the rounding of the
stored products, which reached 36 in healthy windows.

## Figures

The model figures come from `python3 scripts/late_window_study.py --seeds 26
--first 200 --symbols 24` on the reference two-path channel with four
branches at 0, -1.5, -2.5 and -1 dB and the 128-sample guard, on the model
of 48d39a4 and of c272046.

| Form | Model | Frames with wrong signs | Wrong signs | Windows 1 or more past | 2 or more past |
|---|---|---|---|---|---|
| 64-QAM, 30 dB, E = 0 | 48d39a4 | 61 of 442 | 655 | 287 of 1,768 | 69 |
| 64-QAM, 30 dB, E = 0 | a28498c (4 against 12) | 6 of 442 | 12 | 18 of 1,768 | 0 |
| 64-QAM, 30 dB, E = 0 | c272046 | 5 of 442 | 10 | 25 of 1,768 | 0 |
| 256-QAM, 36 dB, E = 4 | 48d39a4 | 41 of 442 | 45 | 0 of 1,761 | 0 |
| 256-QAM, 36 dB, E = 4 | c272046 | 40 of 442 | 44 | 0 of 1,761 | 0 |

No seed of the 256-QAM rows placed a window past its body, in either
model. Their wrong signs are single values of magnitude 1 in frames whose
windows lie in their guard, on carriers next to carrier 0 (see below).

The cost, from `make growth` (scripts/growth.py against d893fce) and
`rtl/branch/ooc.sh` on seeds 1 to 3:

| Figure | 6c49ad4 | c272046 |
|---|---|---|
| Timing unit LUT4 | 3,660 to 3,663 (+6.9 to +7.0 %) | 3,708 to 3,730 (+8.3 to +9.0 %) |
| Timing unit FF | 3,256 (+2.3 %) | 3,285 (+3.2 %) |
| Branch alone, clk_dp (MHz), seeds 1, 2, 3 | 138.35, 131.18, 129.12 | 132.14, 134.64, 120.18 |

The first form of the change grew the timing unit by 10.8 to 11.0 %. One
adder now forms both H and U, the copies are counted from 8 bits of the
distance to the pending window (it is at most G samples away while
pending), the segment sums have the widths their values need, and the
compare is taken on U / 8. On seed 1 the branch first reached 126.17 MHz,
with restart through start_now and the segment decode into the loss
registers, so the segment enables now take the window count alone. Seed 3
of c272046 misses 128 MHz on a path of the AGC's leading-one stage
(s2_octave to s3_fraction through eight LUT levels), which the change
does not touch.

## Scenarios

The scenarios of the late acquisitions (runs/late-window-scenarios.md)
were written apart from the change, on the RTL of 6c49ad4, where each
fails. `python3 tests/tb/top/run.py NAME` on the RTL of 6c49ad4 and of
2cf8f97, which holds this change and the wider erasure next to the DC
(runs/dc-erasure-width.md), every frame bit-exact:

| Scenario | 6c49ad4 | 2cf8f97 |
|---|---|---|
| two_path_qam256_seed449 | windows off their symbol, wrong signs from carrier 8 out in 6 of 12 frames (up to 120) | pass, one wrong sign of magnitude 1 on carrier -2 |
| two_path_qam256_reset_seed215 | wrong signs from carrier 8 out in 12 of 18 frames (up to 71) | pass, four of magnitude 1 on carriers +1 and +2 |
| two_path_e0_guard64_seed12 | windows off their symbol, wrong signs in 12 of 12 frames | pass |
| two_path_e0_guard128_seed7 | windows off their symbol, wrong signs in 7 of 12 frames | pass |
| two_path_e0_seed223 (listed) | 13 of 18 frames with wrong signs (22f5eb6) | frame 1 combines a window a sample past its body, 3 wrong signs in 2 frames |

The carriers -7 to +7 are left out of the 256-QAM scenarios' count, with
their wrong signs reported, for the reason given below. In the run of
every scenario on 2cf8f97, qam256_agc_fade passed and left the list of
misses, and low_snr_5db_guard64 excluded 247 healthy symbols of 616
against 244 and joined it, because after a slip its segment now lies a
sample away from the old one. The branch placed alone on the RTL of
2cf8f97 reaches 132.50, 128.25 and 133.74 MHz on seeds 1 to 3.

## Not run or not met

The near-zero carriers of the 256-QAM rows are a separate limit: carriers
-5 to +4 interpolate across the 16-carrier gap between the pilots at -8 and
+8, and on the two-path channel they reach only 20 to 24 dB MER, in the
bit-exact model and in its floating-point twin alike, and with the DC loop
slowed to shift 20 as well (scripts/scenario_mer.py on
two_path_qam256_seed449). The window part cannot see a window more than
about 9 samples past its body, where the pass compare and the lock rule
take it.
