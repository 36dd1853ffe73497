# Windows past their body after acquisition: scenarios

On the reference two-path channel the search peak of a symbol moves by
several samples with the data, the same way on every branch. The pull-in
of Timing section 4.3.3 moves a boundary only when two successive search
symbols both read a strong peak 2 or more samples early, and by at most 8,
so a boundary that acquisition places late can reach the track state
still past the body, and the loop of section 4.3.4 then walks it back one
sample every two or three symbols. The guard and pilot tests do not see a
window a few samples past its body, so it is combined. Four top-level
scenarios were added that show this on the RTL of 6c49ad4, from power-up
and after a whole datapath reset at E = 4 and 256-QAM, and at E = 0.

## Seed search

scripts/late_window_search.py runs the bit-exact model of the four
branches and the combiner on the streams that the testbench captures and
draws, per stream seed, the echo phase, the branch phases, a carrier
offset within 0.2 bin, ADC delays within 10 samples and the ADC phases,
every branch at one level. A window is placed against the body start of
its symbol at its ADC (0 is the body start, -4 the place that E = 4
gives). The searches were run at 4620627 by `python3
scripts/late_window_search.py FORM --seeds N --first 1 --symbols K --jobs
3`, and gave the results in the following table.

| Form | Seeds | Symbols | With a combined window past its body | With wrong signs | Wrong signs in frames with every window at or before its body | Of them within 3 carriers of the DC | Wall time |
|---|---|---|---|---|---|---|---|
| power-up: 256-QAM, 36 dB, E = 4, CONTROL 0F43 | 600 | 18 | 5 (110, 184, 445, 449, 509) | 430 | 1,437 | 1,226 | 469 s |
| resets: the same, five datapath resets | 245 | 70 | 11, 5 of them from power-up and 6 after a reset | 229 | 1,128 | 966 | 974 s |
| e0-guard64: 64-QAM, 30 dB, E = 0, CONTROL 0F06 | 100 | 18 | 55 | 53 | 104 | 1 | 75 s |
| e0-guard128: 64-QAM, 30 dB, E = 0, CONTROL 0F02 | 100 | 18 | 63 | 59 | 29 | 1 | 77 s |

The model frames equal the testbench's only when the model sees the
captured stream, so the script follows three figures of the testbench,
each read from its dumps at 48d39a4 (RTL of 6c49ad4) with scenario files
that were not kept. The capture takes the first stimulus sample at index
423, 432, 415, 424, 432 or 416 for ADC phases in the six sixths of a
sample from 0 ps, because word alignment slips one bit at a time (24 runs
with every ADC at k x 434 ps). A datapath reset written at a scenario
time on the 0.25 us grid keeps ADC samples up to at_us x 96 + 194 or 195
and restarts at at_us x 96 + 737 or 738 with timestamp 32 or 33, by phase
band (6 runs of four resets each, every band on every branch). The
CONTROL write reaches the timing units after timestamp 1E6 hex, which
restarts the search with the 64-sample guard. With a lead-in of 423
samples on every branch the model had given 33 wrong signs against the
RTL's 35 in one frame of a trial, and with the guard change placed by
capture index in place of timestamp it had given 20 against 19. With the
figures above it gives the wrong signs of every frame of the scenarios
below.

In the reset form the windows were late after the first reset of seeds
134 and 215, the second of 42 and 127, the fourth of 229 and the fifth of
97. At 256-QAM the frames with every window in place still carry single
wrong signs, 85 and 86 % of them on the data carriers within 3 of the DC.
These are the damage next to the DC of README known issue 8, and not late
windows.

## Scenarios

Each scenario keeps the parameters that the script drew for its seed
(`late_window_search.py FORM --symbols K --write SEED`, with `--resets 1`
for the reset form) and asks for no wrong sign in any frame, every
combined window on its symbol where the frame checker can place windows
(not across a datapath reset), and every branch combined at the end. The
reset scenario keeps only the first reset, after which its seed fails.
They were run at 4620627 by `python3 tests/tb/top/run.py --jobs 1
two_path_qam256_seed449 two_path_qam256_reset_seed215
two_path_qam256_reset_seed134 two_path_e0_guard64_seed12
two_path_e0_guard128_seed7`, while a search took three other cores, with
the results in the following table. Every frame matched the bit-exact
model in each. two_path_qam256_reset_seed134 was not kept, because five
frames of its stream whose windows start at or before their body carry
wrong signs off the carriers next to the DC (1 or 2 each), which a
correct placement of its windows need not remove.

| Scenario | Frames | Result on the RTL of 6c49ad4 | Wall time |
|---|---|---|---|
| two_path_qam256_seed449 | 16 | 16 combined windows off their symbols (branches 0, 1, 2), wrong signs in 8 of 12 frames (frame count:signs 0:33 1:127 2:53 3:53 4:21 5:1 8:1 11:1), 11 of them on carriers -3 to +3 | 23 s |
| two_path_qam256_reset_seed215 | 22 | wrong signs in 13 of 18 frames (4:1 5:70 7:61 8:77 9:34 10:50 11:58 12:45 13:36 14:6 15:30 16:8 ...), 14 of them on carriers -3 to +3 | 32 s |
| two_path_qam256_reset_seed134 (not kept) | 22 | wrong signs in 8 of 18 frames (4:32 5:96 6:26 8:3 9:1 13:1 14:1 17:1), 1 of them on carriers -3 to +3 | 33 s |
| two_path_e0_guard64_seed12 | 16 | 48 of 48 combined windows off their symbols, wrong signs in every frame (0:33 1:6 2:23 3:4 4:49 5:21 6:29 7:27 8:2 9:15 10:10 11:5) | 23 s |
| two_path_e0_guard128_seed7 | 16 | 24 of 48 combined windows off their symbols (branches 0 and 2), wrong signs in 7 of 12 frames (0:4 1:2 2:25 6:11 7:6 9:1 11:1) | 24 s |

The windows lie as follows, from the model's placement for the power-up
scenarios and from windows<b>.txt for the reset ones. In
two_path_qam256_seed449 the first tracked windows of branches 0, 1 and 2
start 3, 4 and 3 samples past their body, 7 to 8 samples later than E
places them, and come back to the body start at symbol 11 to 13. Branch 1
fails the guard test in the frame of symbol 8, which combines the other
three. In two_path_qam256_reset_seed215 the reset is written at 132 us
(bit 8 held for 4.7 us, release at 148.0 us of simulation time), and the
first tracked windows of branches 0, 1 and 2 start 8, 8 and 7 samples past
their body, still 5, 5 and 4 past it 60 us later, while branch 3 tracks 2
samples inside the guard. Branches 0 to 2 leave and rejoin the frames
several times, so frames combine one to four branches. In
two_path_qam256_reset_seed134 every branch tracked from a window 1 or 2
samples past its body and reached the body start within 36 us. At E = 0
every window of two_path_e0_guard64_seed12 starts 4 to 5 samples past its
body at first and 1 to 2 at the end. In two_path_e0_guard128_seed7 branch
2 starts 5 samples past and ends 2 past, and branch 0 stays 1 past.

## Wrong signs in frames a reset cuts

A whole datapath reset drops every branch in mid-symbol, so the frame in
flight carries zeros from the drop on, or only zeros when the drop falls
among the pilots, and at 256-QAM a window two samples early lowers the
soft scale until 10 to 15 % of a correct frame is zero. The wrong_signs
key names a frame from its hard decisions with zeros counted as errors,
so such frames named no symbol and failed whatever the windows (a
70-symbol trial with five resets failed on six such frames with no wrong
sign). The key now takes erasures, which names such a frame from its
nonzero soft values and passes one without any, and the 256-QAM
scenarios use it. It was seen to fail on the link of reset_datapath (run
at 41d74b6, RTL of 6c49ad4) judged by expect.py of fc39284, as follows.

| Link | Without erasures | With erasures |
|---|---|---|
| as sent, frame 2 cut among the pilots | fails, combining frames [2] name no symbol | passes, 1 frame without a decision |
| frame 2 with the signs of symbol 8 at magnitude 3 on 300 data carriers | fails, the same | passes, 1 frame named from its nonzero values |
| the same with two values negated | fails | fails, frame count:signs 2:2 |
| the same with random signs | fails | fails, combining frames [2] name no symbol |

## Not run and weaknesses

The scenarios were not run on any RTL other than that of 6c49ad4.

A datapath reset of 2 us (RESET 0100, then 0000) cannot be written,
because the testbench holds a register reset for at least 2.5 us before
the clearing write. The bit is held for 4.7 us. Only the first of the
five resets of the search is kept in each reset scenario.

The frame checker places windows only without resets, so the reset
scenarios check the wrong signs alone, and a timing unit that still
combines a window a sample past its body without a wrong sign passes
them. Their window offsets above were read by hand.

The 256-QAM scenarios also carry 11 and 14 wrong signs on the carriers
next to the DC, which the timing unit does not cause, so they pass only
once the erasure next to the DC covers them at 256-QAM as well. In
two_path_qam256_seed449 the frame of symbol 14, whose windows start 0 to
1 sample before their body, carries one wrong sign elsewhere, which a
correct placement of its windows need not remove. In the
power-up search, 142 frames with every window in place, of about 7,200,
carried the 211 wrong signs that lay elsewhere (600 seeds of about 12
frames), so a scenario of 12 frames at 36 dB meets such a wrong sign in
about one run in five.

At E = 0 and 30 dB the frames with every window at or before its body
carried 104 and 29 wrong signs over 100 seeds, nearly all away from the
DC, so two_path_e0_guard64_seed12 and two_path_e0_guard128_seed7 can
still see a wrong sign with every window in place.

The noise of a stream depends on its length in symbols, so a scenario
with another symbol count is another stream.
