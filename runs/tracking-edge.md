# Leading-edge timing error in the bit-exact model at E = 0

## Cause

At E = 0 on the reference two-path channel the tracking loop of Timing
section 4.3.4 holds windows late, because the first largest M of the
17-sample span lands on the slow slope after the symbol end
(runs/tracking-bias.md). two_path_e0_seed223 is listed for it. The
leading-edge study (runs/tracking-edge-study.md) found that the first M
at or above the span's largest M less P/64, backed off by 43/16 samples,
takes the two-path windows a sample or more past their body from 16.6 to
27.3 % down to 0.1 to 3.6 %, offline.

## Change tried

The rule was built into model/cofdm/timing.py of 9e3bb98 as the RTL would
form it. It was not committed, and neither the specification nor the RTL
was changed. M of the 17 span samples is kept. With M1 the first largest
M and P1 the power sum at that sample, the threshold is M1 - (P1 >> 6),
and the edge is the first span sample, i from 0 at b(k+1) - 9, whose M is
at or above it. The filter of section 4.3.4 takes 16 (i - 8) + 43 in
place of 16 delta, with its slip rule unchanged.

The pull-in of section 4.3.3 was run in three forms. It kept the first
largest M, or it took a(k) from the edge as (16 (i - 8) + 43) >> 4
(floor), or as (16 (i - 8) + 51) >> 4 (nearest), with the gate M >= 0 and
the limit of -2 unchanged. The acquisition peak was left alone. It can lie
anywhere in a 1,152-sample period, so an edge there would need the M values
before every new maximum kept, and in two_path_e0_seed223 the edge reads
the one late branch as in place (below), so it would not have moved it.

## Runs

The captured streams came from `python3 tests/tb/top/run.py --build
build/tb-base --allow-known --jobs 3` over the 13 scenarios below on the
RTL of 9e3bb98. Each branch model then ran on its captured stream with its
settings, as the frame checker runs it, and the model's window starts and
link replaced windows<b>.txt and the design's link for the checker and the
scenario's expectations. That script was a scratch tool and is not in the
tree. Checks that compare a register with the link or the windows (SLIPS,
FILL_WORDS, FRAMES, DROPS, EMPTY_FRAMES) still read the RTL run and are
left out. With the first largest M the script gave exactly the design's
result. two_path_e0_seed223 had wrong signs in 13 of 18 frames with the
same count in each frame as the RTL run, and low_snr_5db_guard64 excluded
244 of 616 healthy branch symbols, as at a0ae2ac.

The model results are given in the following table. Product is the
design, edge the candidate with the pull-in unchanged, and floor and
nearest the candidate with the pull-in from the edge.

| Scenario | Product | Edge | Edge, pull-in floor | Edge, pull-in nearest |
|---|---|---|---|---|
| two_path_e0_seed223 (listed) | fails: 58 of 70 branch symbols off their symbols, wrong signs in 13 of 18 frames (63) | fails: 29 of 70 off, wrong signs in 5 of 18 frames (9) | fails: 60 of 70 off, 8 of 18 frames (38) | fails: 63 of 70 off, 10 of 18 frames (45) |
| sco_plus_100ppm | passes, slips 2/0, 2/1, 2/0, 2/0 | passes, 3/0, 3/0, 3/1, 3/0 | passes, as edge | passes, as edge |
| sco_minus_100ppm | passes, 2/0 on every branch | passes, 2/1 on every branch | passes, as edge | passes, as edge |
| tone_jump_m16 | passes, 0 of 24 off | passes, 0 of 24 off | fails, 4 of 26 off (branch 1) | fails, 3 of 25 off |
| early_change_search | passes | passes | fails, window 2 is 1,154 samples after window 1 (1,156 expected) | passes |
| low_snr_5db | passes, 390 of 616 excluded | passes, 386 | passes, 386 | passes, 384 |
| low_snr_5db_guard64 | passes, 244 of 616 (0.357 to 0.436) | fails, 249 of 616, interval 0.365 to 0.444 leaves out the derived 0.36 | fails, 249 | fails, 249 |
| two_path_e0_seed249, two_path_e0_seed267 | pass | pass | pass | fail, wrong signs in 3 and 1 of 10 frames |
| two_path, qam256_two_path, qpsk_two_path | pass | pass | pass | pass |
| qam256_two_path_clean (listed) | fails, 2.39e-2 | fails, 1.91e-2 | fails, 1.91e-2 | fails, 1.91e-2 |

The window starts of two_path_e0_seed223 against the body start of their
symbol at the ADC, in whole samples (search windows marked s), were with
the edge:

    branch 0  +1s +1s +1s +1s +1 +1 +1 ... +1   (every tracked window)
    branch 1  +4s +4s +4s +4s +0 +0 ...
    branch 2  +4s +4s +4s +4s +0 -1 +0 ...
    branch 3  +0s +0s +0s +0s +0 +0 +0 +0 +0 +1 +0 +0 +1 +1 ... +1

Branch 0 samples 7,035 ps (0.68 sample) late, so +1 is 1.68 samples past
its fractional body start. Acquisition put it there, and the 19 tracked
edge measurements read it at -0.15 samples on average (-53 to +59
sixteenths), so the filter held at -7 to -8 sixteenths and never slipped.
The first largest M read it at +1.74. The four search measurements read
+11, -5, +59 and -5 sixteenths, so no form of the pull-in moves it. On
this stream the edge reads about 1.5 samples later than the truth, where
the study's rows gave a mean of -0.22 at 30 dB over random echo phases.
The scenario's echo phase is fixed at 45 degrees, which was not
examined further. With the pull-in from the edge, branches 1 and 2, whose
boundaries lay 4 samples late, were moved by 3, and by 2 with nearest
rounding, because the edge reads the late boundary as less late, so more
windows stayed past their body.

`python3 -m pytest -q tests/model` with the edge and the pull-in
unchanged gave 10 failed, 392 passed: the three filter cases of
test_pull_in.py that restate the old filter input (test_three_largest_moves
and test_track_state_only_slips at both guards), two of
test_pilot_restart.py (test_third_result_at_the_deadline) and four of
test_window_reference.py, whose streams rely on slips at given symbols.

## Verdict

No go. The edge halves the windows off their symbols in
two_path_e0_seed223 (58 to 29 of 70) and its frames with wrong signs (13 to
5 of 18), but the scenario still fails in the model, and
low_snr_5db_guard64, which passes on main, fails by 5 symbols. Every form
of the pull-in from the edge does worse on two_path_e0_seed223 and fails
tone_jump_m16. The RTL was not built, so the timing unit testbench, the
scenario set on the RTL, synthesis and the out-of-context timing of the
branch were not run. scripts/late_window_study.py over many seeds was not
run with the edge either.
