# Reacquisition after a branch datapath reset, and late windows at E = 0

## Restart after a branch datapath reset

On the RTL of 70e3983 one reacquisition in 24 after a branch datapath
reset at E = 4 on a clean channel had restarted from track once more (loss
count 1, IRQ_STATUS bit 4 + b) and rejoined 230 µs after the reset. 106
reacquisitions of reset_branch copies on that RTL had not shown it again.

scripts/reset_restart_study.py runs the bit-exact branch from the release
of a reset into a running stream, as the frame checker runs a branch
segment after a reset: a fresh branch whose first sample carries the
discontinuity flag. Each stream draws its seed, carrier offset and ADC
phases, resets each of its four branches in turn at a release drawn over
two symbols, and follows each branch for 26 symbols (312 µs). The model of
70e3983 was run from its own checkout (`git worktree add build/old
70e3983`, then `--model build/old/model`). Every row is 64-QAM with the
128-sample guard and E = 4 on a flat channel.

The runs are listed in the following table, each with the scripts of
5bfc346 (the first three rows before the listing of late windows was added
to the script's output, with the same counts).

| Model | SNR | Offset | --seed, --runs, --jobs | Reacquisitions | Restarts from track | Before track | Tracked window past its body | Wall time |
|---|---|---|---|---|---|---|---|---|
| 70e3983 | clean | ±0.5 bin | 1, 250, 2 | 1,000 | 0 | 0 | 7 | 6.0 min |
| 00bd8e0 | clean | ±0.5 bin | 1, 250, 2 | 1,000 | 0 | 0 | 0 | 5.9 min |
| 70e3983 | 30 dB | ±0.5 bin | 1001, 250, 2 | 1,000 | 0 | 0 | 13 | 6.6 min |
| 00bd8e0 | 30 dB | ±0.5 bin | 1001, 250, 2 | 1,000 | 0 | 0 | 0 | 6.1 min |
| 70e3983 | clean | ±2.4 bins | 2001, 150, 1 | 600 | 1 | 0 | 3 | 7.5 min |
| 00bd8e0 | clean | ±2.4 bins | 2001, 150, 1 | 600 | 0 | 0 | 0 | 8.0 min |

Every reacquisition reached track. The one restart on 70e3983 reads:

    seed 2103 branch 2 release 2283 cfo +2.157 track at 84.3 us, first tracked
    offsets [7.5, -5.5, ...]; restart at 96.3 us from state 2 (bad count)

Its search period found the peak about 13 samples after the symbol's last
sample, so windows 0 to 3 started 9.5 samples past their body. Their
window part failed under a strong peak (M >= 0), so the bad count reached 3
at b(6), one boundary after the branch had entered track at b(5). On
00bd8e0 the pull-in of Timing section 4.3.3 moved b(3) to b(5) by 7, 3 and
3 samples, and the branch tracked from a window 3.5 samples inside the
guard with no restart. On 70e3983 the restart comes for releases 2,283 to
2,287 of that stream, and not for the others tried (2,275, 2,279, 2,281,
2,282 and 2,288 to 2,291, and one to four symbols after 2,283).

reset_branch_late_peak places the same stream in the top-level testbench,
with RESET bit 6 written at 16.113 µs and cleared 2.5 µs later, so that
branch 2 restarts at ADC sample 2,285 (timestamp A94 hex). It reads
IRQ_STATUS at 240 µs and BRANCH 0 to 3 from 244 to 256 µs.

| Run | Result | Wall time |
|---|---|---|
| RTL of 70e3983 (own tree, scenario and expect.py of cdc0a42), `run.py --no-build reset_branch_late_peak` | FAIL: register 04 read 0040, register 60 read 0102 (loss count 1 on branch 2); 20 frames, every one bit-exact | 29 s |
| cdc0a42 (RTL of 00bd8e0), `run.py --no-build --allow-known reset_branch_late_peak two_path_e0_seed223` | PASS: 04 read 0000, 40, 50, 60 and 70 read 0002 | 24 s |

On the RTL of 70e3983 windows2.txt shows windows 0 to 4 at 9 samples past
their body and the loss 9,266 samples (96.5 µs) after the release. The
branch tracked again from a window 6 samples inside the guard 181 µs
after the release. This is earlier than the 230 µs of the case first seen,
so that case may have had another cause, and it was not reproduced as
such.

## Late tracked windows at E = 0

scripts/late_window_study.py runs the whole bit-exact model from
power-up on the reference two-path channel at 30 dB, 64-QAM, 24 symbols,
for seeds 200 to 247, each with its carrier offset within 0.2 bin, branch
delays within 10 samples and ADC phases (`--seeds 48 --first 200 --jobs
1`, model of 00bd8e0, 2.7 min each).

| E | Frames | Frames with wrong signs | After the first three | Seeds | Tracked windows | Past their body | By 1 or more | By 2 or more |
|---|---|---|---|---|---|---|---|---|
| 0 | 816 | 65 (569 signs) | 56 of 672 | 14 of 48 | 3,264 | 1,275 | 250 | 61 |
| 4 | 816 | 1 (1 sign) | 0 of 672 | 0 of 48 | 3,264 | 0 | 0 | 0 |

The timing decisions do not depend on E, so at E = 4 every window lies
exactly 4 samples earlier. The tracked windows lie from 9 samples before
to 4 after their body start, most within a sample of it, because the peak
of M falls about half as fast after the symbol's last sample as before it
and lands late under noise more often than early, and the loop of Timing
section 4.3.4 follows the mean of the peaks.

Six seeds with wrong signs after their first frames were run at the top
level as 24-symbol scenarios on the RTL of 00bd8e0, and every one failed
with wrong signs, every frame bit-exact:

    FAIL two_path_e0_seed225    wrong signs in 9 of 18 frames (frame count:signs 0:1 3:1 5:1 6:5 11:2 12:3 14:1 16:4 17:2)
    FAIL two_path_e0_seed220    wrong signs in 10 of 18 frames (frame count:signs 0:1 1:6 2:8 3:40 4:11 6:7 7:7 9:4 13:1 14:1)
    FAIL two_path_e0_seed223    wrong signs in 9 of 18 frames (frame count:signs 4:15 7:1 8:2 12:10 13:3 14:1 15:14 16:6 17:7)
    FAIL two_path_e0_seed211    wrong signs in 7 of 18 frames (frame count:signs 1:1 2:2 5:1 7:1 8:17 10:10 11:1)
    FAIL two_path_e0_seed236    wrong signs in 3 of 18 frames (frame count:signs 3:1 4:1 14:1)
    FAIL two_path_e0_seed246    wrong signs in 6 of 18 frames (frame count:signs 4:1 5:11 6:8 11:1 16:1 17:1)

Seed 223, whose wrong signs all come after the first four frames, is kept
as two_path_e0_seed223 with windows_on_symbols. At cdc0a42 52 of its 70
combined branch symbols come from windows one sample (48) or two samples
(4) past their body. It is listed in tests/tb/top/known_misses.txt. No
change was made to the design.

## Not checked

The search covered flat channels at E = 4 with the 128-sample guard and
manual gain only. Analogue scenarios with the AGC, the 64-sample guard,
the two-path channel and resets of the whole datapath were not searched.
The search does not model the reset's effect on the other branches,
because in the model no branch's timing depends on another's. Neither
scenario was run in `make ci`, on Icarus or on the netlist. The late
windows at E = 0 were not run on the RTL of 70e3983.
