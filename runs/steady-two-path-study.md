# Steady two-path runs at E = 0 and E = 2

On the reference two-path channel the tracked windows at E = 0 sit within
a sample of their body start, and the timing loop of Timing section 4.3.4
slips them one sample late often enough that the tail compare of section
4.3.12 takes a symbol out. About half of the runs at E = 0 therefore lose
a branch from some frame within 120 us of their first full frame. At
E = 2 the two samples of margin absorb the slip in nearly every run, and
the failures seen with the AGC come from the power-up acquisition
instead.

The input is all four branches on the reference two-path channel (second
path 6 dB below the first, 16 samples later, in phase with it) at 30 dB
carrier SNR, equal levels, every AGC in automatic mode with target 30
through the model's closed gain loop, no camera clock offset and each ADC
at its own sample phase. The camera sends 64-QAM from power-up (40
symbols), the receiver starts with the reset value of CONTROL (E = 4,
128-sample guard), and CONTROL is written 8 us after power-up with every
branch enabled and 64-QAM: 0F06, 0F02 or 0F22. Each seed draws E, the
guard at E = 0, the branch phases, a carrier offset within 0.2 bin per
branch, ADC delays of 0 to 10 samples and the ADC phases. A run fails on
an empty frame, a frame with a mask other than F from the first mask-F
frame on, a symbol of that span with no frame, or a soft value of the
wrong sign (zeros not counted) in a combined frame. Frames are judged up
to 120 us from the first mask-F frame on (10 frames with the 128-sample
guard, 11 with the 64-sample guard).

## Results

The runs were made by `python3 scripts/steady_two_path_study.py --seeds 80
--jobs 4`, with `--manual` for the AGC left in manual mode at code 32, at
eacb2b4 on the model of 4ae20ab, which eacb2b4 leaves unchanged. The
results are given in the following table. A window is placed against the
body start of its symbol at its ADC, so a window that E places exactly
reads -E, and the window counts cover the tracked windows of the judged
span.

| CONTROL | AGC | Runs | Failed | Failed in the span | Empty frame | Mask not F | Wrong signs | Windows | Past 0+ | Past 1+ | Past 1+ combined |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 0F06 (E = 0, guard 64) | automatic | 14 | 8 | 8 | 0 | 8 | 2 | 616 | 216 | 5 | 1 |
| 0F02 (E = 0, guard 128) | automatic | 19 | 9 | 7 | 2 | 6 | 1 | 760 | 174 | 15 | 8 |
| 0F22 (E = 2, guard 128) | automatic | 47 | 4 | 0 | 2 | 0 | 3 | 1,880 | 9 | 0 | 0 |
| all | automatic | 80 | 21 | 15 | 4 | 14 | 6 | 3,256 | 399 | 20 | 9 |
| 0F06 (E = 0, guard 64) | manual | 14 | 9 | 9 | 1 | 8 | 0 | 616 | 169 | 5 | 1 |
| 0F02 (E = 0, guard 128) | manual | 19 | 8 | 7 | 0 | 7 | 2 | 760 | 161 | 13 | 5 |
| 0F22 (E = 2, guard 128) | manual | 47 | 3 | 2 | 0 | 1 | 2 | 1,880 | 36 | 2 | 2 |
| all | manual | 80 | 20 | 18 | 1 | 16 | 4 | 3,256 | 366 | 20 | 8 |

With the AGC, 17 of 33 runs failed at E = 0 and 4 of 47 at E = 2 (seeds
1, 23, 24, 32, 34, 35, 36, 37, 40, 42, 47, 48, 54, 60, 61, 62, 63, 73,
74, 79 and 80). The first 40 seeds alone give 9 failed runs, 7 of 15 at
E = 0 and 2 of 25 at E = 2 (seeds 1, 23, 24, 32, 34, 35, 36, 37 and 40),
in 79 s at 4 jobs (154 s for 80 seeds). Every run gave a mask-F frame in
time, and none crashed.

## Windows past their body at E = 0

Of the 17 runs that failed at E = 0 with the AGC, 15 failed in the span
and 2 only before it (seed 37 with a wrong sign in a frame of two
branches, seed 63 with an empty frame). In the span, each of the 40
branch symbols left out of a frame had its window 0.36 to 1.64 samples
past its body (51 symbols, 0.36 to 1.34 samples, in manual mode), and
none was left out with its window at or before its body. The tail compare
takes such a symbol out, and the move of 4 then puts the window about 3
samples before its body. Because every branch receives the same symbols,
the branches often slip and are taken out together. In seed 74 (0F02)
all four slipped within two symbols, and one frame went out empty:

```
      at us  mask  symbol  wrong  near     b0      b1      b2      b3
      217.4     f      18      0     0   +0.96   +0.62   +0.98   +0.79
      229.4     f      19      0     0   +0.96   +0.62   +0.98   +0.79
      241.4     0       -      0     0   +0.96   +0.62   +0.98   +0.79
      253.4     f      21      0     0   +0.96   +0.62   +0.98   +0.79
      265.3     f      22      0     0   -3.04   -3.38   -3.02   -3.21
```

With the 64-sample guard 35 % of the tracked windows start past their
body, against 23 % with the 128-sample guard, and 8 of 14 and 7 of 19 runs
failed in the span. Wrong signs were found only in frames of one or two
branches (masks 1, 2, 3 and 9, one to three a frame, none within 7
carriers of the DC), and no frame of three or four branches carried one
in the AGC run. In the manual run seed 70
(0F22) carried one wrong sign in a frame of four branches whose windows
all start 0.8 to 1.8 samples before their body, which was not explained.

## Power-up acquisition under the AGC

With the AGC the first mask-F frame came at a median of 181.3 us, against
85.3 us in manual mode. A branch restarted in 65 of 80 runs (8 of 80 in
manual mode), and the first window of at least one branch lay 8 samples
or more past its body in 67 runs (11). With the 128-sample guard 262 of
the 264 first windows lay 20.1 to 35.6 samples past their body. The first acquisition block reads
the level from the epoch at sample 32 to sample 543, and the code steps
from 32 to 29 toward the target, 3 dB down, which reaches the samples
about 51 samples later. The camera's symbol 0 starts at power-up, so the
first search period, from sample 1,183, opens on the correlation of the
end of symbol 0, whose copies lie before the step and whose recent
samples after it. A step down raises A against P there (Front end section
4.2.4.6), which can put the first largest M of the period at its first
samples. In seed 2, looked at alone with a probe that was not kept,
branch 0 entered the search state at sample 3,491, so its peak was taken
at 1,186, 33 samples after the end of symbol 0. The windows of every
branch lay past their body beyond the reach of the pull-in, failed the
guard test, and the four branches restarted at samples 9,227 to 9,234.
The next acquisition placed them well. The CONTROL write of 0F06 changes the guard after the step, so the
search restarts on a settled level and no 0F06 run restarted.

Every failure at E = 2 with the AGC lies before the first mask-F frame,
in the frames of one or two branches that combine while the others
restart. Seeds 32 and 73 each sent an empty frame whose windows were 1.9
to 7.5 samples past their body, and seeds 40 and 80 sent wrong signs in
frames of one branch. In manual mode two E = 2 runs failed in the span, seed 45
with windows walked 2.8 to 3 samples later than E places them, and the
unexplained seed 70.

## Checks of the script

The script was seen to flag each kind of bad outcome at eacb2b4:

- Seed 74 (`--first 74 --seeds 1 --strict`) is reported as failing (empty)
  with the rows above and exits 1, and seed 2 with `--strict` passes and
  exits 0.
- `--seeds 1 --snr -10` reports "ERROR no mask-F frame" and exits 1.
- `--seeds 1 --symbols 0` reports the scenario error as a crash and exits 1.

## Not run or not checked

The RTL was not run. The model takes the ADC codes from power-up without
the testbench's lead-in and capture start, so the seeds are not
testbench scenarios, and a seed's noise depends on the symbol count. Only
30 dB and the in-phase echo were run. The wrong sign of seed 70 in manual
mode and the late first windows of 11 manual runs were not explained. No
fix was tried here.
