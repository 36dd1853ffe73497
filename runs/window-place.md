# Window place at E = 0 and E = 2 on the reference two-path channel

On the reference two-path channel at 30 dB, tracked windows at E = 0 and
E = 2 started past their body, the tail compare then left them out, and a
steady channel lost branches from frames and once a whole symbol. The RTL
of 7fc33ef (merged at 957b338) mends this with two changes to the timing
unit (Timing section 4.3.4).

## Cause

The timing error is the place of the first largest M in the 17-sample
span. M rises by about 0.75 sample powers a sample before the symbol's
last sample and falls by 0.47 after it on this channel, so single peaks
land several samples late (runs/tracking-bias.md). One peak 8 samples late
adds half a sample to e. Where the earlier peaks had already raised e, that
slipped every branch one sample late at once, because every branch sees
the same data, and at E = 0 the window then started a sample past its
body. Besides, the tracked boundary of one branch settles up to about
1.5 samples late, by the ADC's sample phase and the channel, and the
filter's half-sample dead band keeps it there, so at E = 0 a quarter of
the tracked windows started past their body, most by less than a sample,
where the tail compare still fires at 30 dB.

## Mends

- The filter takes a late error of 4 or more as 3:
  e = e + ((16 min(delta, 3) - e) >> 4). Early errors, the pull-in and the
  moves take the whole error.
- Windows are placed at w(k) = b(k) + G - E', E' = max(E, 2), so E = 0 and
  1 place the window as E = 2. CONTROL reads back the value written.
- The RTL forms delta as the candidate is taken (delta_taken), so the
  limit adds no LUT level in front of the filter's adders. A simulation
  assertion checks delta_taken against cand_index - peak at every
  measurement.

## Before and after

`python3 scripts/steady_two_path_study.py --seeds 80 --jobs 4` (four
branches under the AGC, CONTROL written 8 us after power-up, judged for
120 us from the first frame that combines every branch), on the model of
4ae20ab (eacb2b4) and on that of 957b338:

| CONTROL | Runs | Failed in span, 4ae20ab | Failed in span, 957b338 | Windows past their body, 4ae20ab | 957b338 |
|---|---|---|---|---|---|
| 0F06 (E = 0, guard 64) | 14 | 8 | 0 | 216 of 616 | 0 of 616 |
| 0F02 (E = 0, guard 128) | 19 | 7 | 0 | 174 of 760 | 4 of 760 |
| 0F22 (E = 2, guard 128) | 47 | 0 | 0 | 9 of 1,880 | 1 of 1,880 |

In the span, the branch symbols of E = 0 came from windows past their body
in 27.5 % of cases on 4ae20ab (latest 1.64 samples past) and in 0.29 % on
957b338 (latest 0.49). At E = 2 the share fell from 0.48 % to 0.05 %. Five
runs of 957b338 still fail before their first full frame. Those failures
come from the AGC's first gain step at power-up, which makes the first
acquisition land 20 to 36 samples late (README known issue 35), not from
tracking.

## Variants measured and not taken

Before the final form, the same study (80 seeds, the study's failure count
includes frames before the first full one) ran on model variants set by
hand in a scratch copy:

| Variant | E = 0 failed | E = 2 failed | Note |
|---|---|---|---|
| 4ae20ab | 17 of 33 | 4 of 47 | |
| late limit 3 only | 8 of 33 | 4 of 47 | windows held 0.3 to 0.5 past by a branch's late boundary |
| window placed 1 earlier at every E | 4 of 33 | 6 of 47 | |
| late limit 3, placed 1 earlier | 3 of 33 | 5 of 47 | 2 left out in the span |
| late limit 3, placed 2 earlier | 1 of 33 | 4 of 47 | the traced failures all before the first full frame |
| placed 2 earlier only | 1 of 33 | 5 of 47 | |

The E = 2 failures that were traced (seeds 19, 32, 39, 40, 41, 73 and
80) all came before the first full frame. The
form placed 2 earlier at every E was built in the RTL of a first
candidate and failed tone_jump_m16: the jump of -16 left the windows of
E = 4 10 samples past their body, where the tail compare no longer fires,
and branch 1 (the branch with the tone) was combined from a window 2
samples past. Placing only E = 0 and 1 as E = 2 keeps every window at E =
2 to 4 where it was.

The single-branch loop study of runs/tracking-bias.md (`python3
scripts/tracking_error_study.py`, rows from --snr 30 3 and --sco -100)
gave, for late limit 3 against the product: two-path 30 dB mean window
+0.07 against +0.44 samples from the body start at E = 0, 12.0 % against
40.2 % half a sample or more past, none a sample past; flat 30 dB -0.46
against -0.40; stretches of 37 measurements at -100 ppm with fewer than
two late slips 1 % and 9 % (two-path, flat) against 0 % and 4 %. A late
limit of 2, a half weight on late errors, an allowance of a sample, the
leading edge and a hysteresis all held windows earlier on the two-path
channel but also on the flat one, and 12 to 97 % of the -100 ppm
stretches then fell short of two slips.

## Scenarios

`python3 tests/tb/top/run.py NAME` on the RTL of 957b338 and 8db5709:

| Scenario | RTL of 2cf8f97 | After |
|---|---|---|
| steady_e0_guard64_seed59, steady_e0_guard128_seed58, steady_e2_guard128_seed307 (CI) | fail (runs/steady-two-path-scenarios.md) | pass |
| two_path_e0_seed223 | listed | passes, leaves the list |
| sco_minus_100ppm, sco_plus_100ppm | pass, 2 slips per branch | pass, 2 slips per branch |
| tone_jump_m16 | passes | passes |
| early_change_search | passes | passes with the check taking E' (window spacing 1,154) |
| two_path_e0_guard64_seed12 | passes | listed: frame 1, from branches 0 and 2 only, carries one wrong sign of magnitude 1 with both windows in place; on 2cf8f97 that frame was not sent |

`make ci` on 8db5709's tree (at 554864c plus documents): every stage
passed, 91 CI scenarios pass and 3 are listed, model tests 704.

## Cost

`make growth` at fccc717: timing unit 3,728 to 3,730 LUT4 (+8.9 to
+9.0 % against release 1.0, 3,708 to 3,730 before), 3,295 FF (+3.5 %,
+3.2 % before). Branch out of context (`rtl/branch/ooc.sh`) against
128 MHz:

| RTL | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 2cf8f97 (runs/late-window-tail.md) | 132.50 | 128.25 | 133.74 |
| 7fc33ef | 123.81 | 130.91 | 129.82 |
| a166e7a | 130.57 | 125.57 | 134.23 |

The path that misses on seed 1 of 7fc33ef and seed 2 of a166e7a is the
same, from est_first or est_valid through the estimator's starting, gain
and gain_scale logic into a gain_scale register, 10 LUT levels with
1.84 ns of logic and 6.1 to 6.2 ns of route. The change does not touch
the estimator, so the new placement of the branch brought that path
forward.

scripts/record_scale.py on the model of 26eb6c3 met every row, with
codes 20 to 35 at 44.35 to 56.70 dB (64-QAM) as on a60bd8c.

## Not run

The RTL of the variants in the table, other than the first candidate, was
not built. The E = 1 and E = 3 settings were not run at the top level.
