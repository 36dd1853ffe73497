# Steady two-path scenarios at E = 0 and E = 2

Three top-level scenarios hold the design to steady reception on the
reference two-path channel with the window at E = 0 and E = 2. All four
branches see the second path 6 dB below the first, 16 samples later and in
phase with it, at 30 dB carrier SNR. The levels are equal and the AGC runs,
the camera clock has no offset, and every ADC has its own sample phase.
The camera sends 64-QAM from the start of the stimulus, and the host
writes CONTROL with every branch enabled. From the first frame that
combines all four branches on, 120 us must follow in which every frame
holds all four, no frame is empty and no soft value has the wrong sign.
Each scenario fails on the RTL of 2cf8f97 and is a listed miss.

## 1. Scenarios

The scenarios are listed in the following table. The carrier offsets,
channel phases and branch delays are fixed per branch, in the order 0 to
3, with the phases in degrees to 0.1.

| Scenario | CONTROL | Carrier offsets (bin) | Channel phases (degrees) | Delays (samples) | Seed | ADC phases (ps) |
|---|---|---|---|---|---|---|
| steady_e0_guard64_seed59 | 0F06 | +0.115, +0.058, -0.103, -0.006 | 67.7, 318.6, 161.1, 208.2 | 1, 2, 1, 7 | 59 | 7347, 5840, 7408, 7385 |
| steady_e0_guard128_seed58 | 0F02 | the same | the same | the same | 58 | 5722, 2219, 6252, 9104 |
| steady_e2_guard128_seed307 | 0F22 | +0.177, -0.046, +0.179, +0.100 | 180.9, 102.2, 201.6, 39.4 | 0, 3, 9, 7 | 307 | 9559, 6303, 3976, 7350 |

Every scenario runs 24 symbols, with the input at the AGC's reset target
(15 dB below full scale, backoff_db 15) on the analogue path, and AGC b of
every branch written to 1E01 hex at scenario time 0. The loop then holds
code 32 on every branch until the stream ends. The checks are listed in
the following table.

| Requirement | Key |
|---|---|
| no empty frame | empty_max 0 |
| every branch in every frame from the first with mask F | undisturbed [0, 1, 2, 3] |
| 120 us from that frame | full_frames_min 11 (64-sample guard, 11.33 us a symbol) or 10 |
| no wrong sign | wrong_signs, max 0 |
| 64-QAM | modulations [2] |

The frames after the last one that names a transmitted symbol come from
the idle codes after the stream and are not judged.

## 2. Choice of seeds and ADC phases

The cases fix neither the noise nor the ADC phases, so the seed and the
phases were chosen so that each scenario fails on the RTL of 2cf8f97 with
an empty frame or a frame short of a branch.
scripts/steady_two_path_search.py runs the bit-exact model on the streams
that the testbench captures, from the analogue samples as the testbench
reads them and with the AGC writes of the scenarios, and draws the ADC
phases from the seed. The searches were run at c8f4ac9 by `python3
scripts/steady_two_path_search.py CASE --seeds N --first 1 --jobs 3`, with
the results in the following table.

| Case | Seeds | Empty frame | Frame short of a branch after the first full one | Wrong signs | Model AGC stepped | Wall time |
|---|---|---|---|---|---|---|
| e0-guard64 (0F06) | 100 | 6 | 56 | 10 | 95 | 104 s |
| e0-guard128 (0F02) | 100 | 2 | 60 | 19 | 0 | 99 s |
| e2-guard128 (0F22) | 400 | 1 | 7 | 18 | 0 | 392 s |

Seed 59 is the one seed of the 0F06 search that empties a frame after the
first full one while the model's AGC holds every code. Seeds 5, 27 and 53
do so too, but there branch 0 reads its first acquisition block, which
still holds idle codes of the lead-in, low enough to step by one code, and
the model does not follow a step in its samples. Seed 58 is the one seed of the 0F02 search with an empty frame
after the first full one. Seed 307 is the one seed of the 0F22 search that
leaves out branch 3 after the first full frame with no wrong sign. Seed 74
left out branch 3 once on the RTL (frame 13, mask 7) and branch 2 in the
next frame, and was not kept.

Two earlier forms of the search gave other frames than the testbench.
At the nominal level (backoff 12 dB) the AGC stepped every branch down by
3 codes in acquisition. With codes taken straight from the channel and no
AGC, seed 187 of 0F22 lost branch 3 in frame 15, and with the analogue
path and the AGC it lost branch 2 in frames 10 and 11. The testbench reads
the analogue samples to four decimals, which moved 5 of the 106,305
stream samples of that run by one LSB, and the decisions on a window less
than a sample past its body turn on such differences. These runs used
scenario files written by the search's --write that were not kept, on the
same build of the RTL of 2cf8f97, as did the run of seed 74.

## 3. Results on the RTL of 2cf8f97

The scenarios were run at eb5df95 (RTL of 2cf8f97, as 4ae20ab) by
`python3 tests/tb/top/run.py --no-build --ci --allow-known --jobs 4`, with
the results in the following table.

| Scenario | Frames from the first with mask F | Frames short of a branch (count:mask) | Empty | Wrong signs | Frame checker | Wall time |
|---|---|---|---|---|---|---|
| steady_e0_guard64_seed59 | 18 (counts 0 to 17) | 14:5 15:0 | 15 | none | every frame bit-exact | 23 s |
| steady_e0_guard128_seed58 | 17 (0 to 16) | 3:0 4:0 | 3, 4 | none | fails from frame 5 on | 24 s |
| steady_e2_guard128_seed307 | 17 (0 to 16) | 8:7 9:7 11:d 12:d | none | none | every frame bit-exact | 24 s |

The run ended with "89 passed, 0 failed" and 5 known misses in 10.1 min,
on a machine shared with other simulations. The lines of the three
scenarios read, with the listed reasons left out:

    MISS steady_e0_guard64_seed59 ... undisturbed branches missing from 2
        frames (frame count:mask 14:5 15:0); 1 empty frames (counts [15]),
        at most 0 expected, 23 s
    MISS steady_e0_guard128_seed58 ... checker exit 1: FAIL frame at line
        24487 (count 5, mask F): 1054 words differ, first at word 3 (800F,
        model 8000); undisturbed branches missing from 2 frames (frame
        count:mask 3:0 4:0); 2 empty frames (counts [3, 4]), at most 0
        expected, 24 s
    MISS steady_e2_guard128_seed307 ... undisturbed branches missing from 4
        frames (frame count:mask 8:7 9:7 11:d 12:d), 24 s

The three took 23 to 24 s each, against 90 s for the longest CI
scenario of the run (branch_disable_sweep). CI runs nine scenarios at
once, and its whole run took 6.2 min at 6f0b25e, so they fit its twenty
minutes.

## 4. Cause

In every frame of the table the window of each missing branch starts 0 to
1 sample past the start of its body, by the model's placement, and the
tail compare of the window part (Timing section 4.3.12) leaves the symbol
out. In steady_e0_guard64_seed59 branches 1 and 3 lie past their body in
frame 14, and in frame 15 all four do, so the frame is sent empty. In
steady_e0_guard128_seed58 all four windows lie 1 sample past their body in
frame 3. In steady_e2_guard128_seed307 branch 3 lies past its body in frame
8 and branch 1 in frame 11. All of them are tracking windows, and the
timing loop holds windows about half a sample late on this channel
(README, known issue 29).

The second frame of each pair in steady_e0_guard128_seed58 and
steady_e2_guard128_seed307 has another cause. The model combines those
branches there, and the RTL leaves them out because the energy U of the
window after a move of 4 samples in holds one sample power more than the
model's. A copy of tb_top.sv that printed the timing unit's in_copy,
in_segment and window energies, run on copies of the scenario files
(neither kept), showed in_copy high inside that window's own segment, at
its sample 1,021 with E = 0 and 1,023 with E = 2, in the cycle in which
the moved boundary makes the next window pending. The model's U was taken
from its run on the captured streams of section 3. Section
4.3.12 gives the copies as the 16 samples before the window start, so the
RTL differs from it here.

| Scenario | Branch, frame | U, model | U, RTL | Extra sample power | U - 8 H > 63 in the RTL |
|---|---|---|---|---|---|
| steady_e0_guard128_seed58 | 0, 4 | 42 | 160 | 118 | yes |
| steady_e0_guard128_seed58 | 1, 4 | 6 | 145 | 139 | yes |
| steady_e0_guard128_seed58 | 2, 4 | 58 | 171 | 113 | yes |
| steady_e0_guard128_seed58 | 3, 4 | -1 | 99 | 100 | yes |
| steady_e2_guard128_seed307 | 3, 9 | 40 | 84 | 44 | yes |
| steady_e2_guard128_seed307 | 1, 12 | 31 | 114 | 83 | yes |

In steady_e0_guard64_seed59 the windows after the moves in track took
extra samples of 13 to 28, and two windows after a move in the search
state took 49 and 60, and no decision changed. The frame checker compares
each frame with the model for the frame's own mask, so the extra
exclusions of steady_e2_guard128_seed307 pass it. In
steady_e0_guard128_seed58 the RTL's frame 4 is empty where the model
combines all four branches, and the checker reports every frame from 5
on.

## 5. Not run and weaknesses

The testbench sends idle codes in its lead-in of 8.5 us, writes CONTROL in
it and starts the camera stream after it, so a camera that sends from
power-up is not simulated. The scenario format has no field for a stream
in the lead-in. The writes of AGC b come at scenario time 0, during
acquisition.

The cases give no input level. The scenarios put it at the AGC's target,
where the codes hold. The search model does not follow the gain stage when
the AGC steps, nor the RTL's extra copy sample, so it does not predict the
second frame of a pair.

The scenarios were run on the RTL of 2cf8f97 only, on Verilator only, and
the frame checker's window placement (windows_on_symbols) is not asked
for. The places of the windows above come from the model's run of the
search, not from the RTL's windows dump.
