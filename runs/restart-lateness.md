# Restarts after a late first boundary

## 1. Run

The bit-exact branch model (front end, timing unit, FFT and estimator)
was run from power-up into a running camera stream with its first
boundary b(1) placed exactly X samples after the last sample of its
symbol, for X = 0 to 40. The model takes its own acquisition decision,
and the study script then moves b(1) and requests the fractional word
again at the moved boundary. Everything after that is left to the model.
The branch model is used rather than the timing unit alone, because the
integer search and the pilot test come from the estimator, and the pilot
count takes part in the restarts from 27 samples late with the 64-sample
guard.

Each run draws the stream, the branch phase, a carrier offset within 0.2
bin, an ADC delay of 0 to 10 samples, the ADC phase, the noise and the
power-up sample. Run r draws the same at every X. A run ends at the
branch's first restart or at b(13). The conditions are listed in the
following table.

| Condition | Channel | SNR | Guard | Modulation | E |
|---|---|---|---|---|---|
| two-path | reference two-path channel, echo in phase | 36 dB | 128 | 256-QAM | 4 |
| two-path-echo | reference two-path channel, random echo phase | 36 dB | 128 | 256-QAM | 4 |
| clean | flat, no noise | none | 128 | 256-QAM | 4 |
| two-path-guard64 | reference two-path channel, echo in phase | 36 dB | 64 | 256-QAM | 4 |
| clean-guard64 | flat, no noise | none | 64 | 256-QAM | 4 |

The sweep is `python3 scripts/restart_lateness_study.py --runs 40 --jobs 4
--conditions two-path clean two-path-guard64 clean-guard64 two-path-echo
--list` at commit 9d1d795, whose model is that of 4ae20ab (model/ last
changed at 4ce8c27). It took 16.3 minutes with 4 jobs (56 minutes of
user CPU) for 8,200 runs.

## 2. Results

The number of runs of 40 that restart by b(12) is given in the following
table, with the number restarting at b(6) in parentheses. The odd X above
32 are left out here and stand in the script's output. No run restarted
at X = 0 to 12 in any condition. Every restart up to X = 26 came from the
bad count.

| X | two-path | two-path-echo | clean | two-path-guard64 | clean-guard64 |
|---|---|---|---|---|---|
| 12 | 0 (0) | 0 (0) | 0 (0) | 0 (0) | 0 (0) |
| 13 | 4 (4) | 2 (2) | 2 (2) | 0 (0) | 0 (0) |
| 14 | 6 (6) | 4 (4) | 4 (4) | 4 (3) | 2 (2) |
| 15 | 8 (8) | 7 (7) | 5 (5) | 10 (10) | 6 (6) |
| 16 | 11 (11) | 10 (10) | 11 (11) | 10 (10) | 10 (9) |
| 17 | 15 (15) | 16 (16) | 19 (19) | 15 (14) | 13 (12) |
| 18 | 17 (17) | 21 (21) | 26 (26) | 18 (18) | 24 (23) |
| 19 | 23 (23) | 26 (26) | 27 (27) | 21 (21) | 29 (25) |
| 20 | 28 (28) | 28 (28) | 30 (30) | 27 (27) | 36 (30) |
| 21 | 30 (30) | 30 (30) | 35 (35) | 30 (29) | 37 (28) |
| 22 | 33 (33) | 34 (34) | 38 (38) | 34 (32) | 37 (26) |
| 23 | 34 (34) | 34 (34) | 38 (38) | 36 (30) | 35 (24) |
| 24 | 36 (36) | 35 (35) | 39 (39) | 37 (29) | 37 (22) |
| 25 | 38 (38) | 37 (37) | 39 (39) | 39 (30) | 35 (17) |
| 26 | 39 (39) | 39 (39) | 39 (39) | 39 (26) | 30 (14) |
| 27 | 39 (39) | 39 (39) | 39 (39) | 38 (24) | 34 (11) |
| 28 | 39 (39) | 39 (39) | 40 (40) | 36 (22) | 39 (9) |
| 29 | 39 (39) | 39 (39) | 39 (39) | 37 (18) | 40 (7) |
| 30 | 39 (39) | 40 (39) | 39 (39) | 34 (14) | 40 (5) |
| 31 | 39 (39) | 40 (39) | 40 (40) | 39 (13) | 40 (4) |
| 32 | 40 (40) | 40 (40) | 40 (40) | 39 (10) | 40 (3) |
| 34 | 39 (38) | 40 (38) | 40 (40) | 40 (7) | 40 (0) |
| 36 | 40 (39) | 40 (38) | 40 (39) | 40 (4) | 40 (0) |
| 38 | 40 (38) | 40 (38) | 40 (36) | 40 (0) | 40 (0) |
| 40 | 40 (36) | 40 (37) | 40 (30) | 40 (0) | 40 (0) |

With the 64-sample guard some restarts come at b(7) to b(12) from 14 to 16
samples late, and the share at b(6) falls from about 20 (clean) or 25
(two-path) on. The pilot count takes part from 27 (clean) or 29
(two-path) and restarts more branches than the bad count from 28 and 33.
At 22 to 30 samples late, 1 to 10 runs of 40 were left to the loop with
no boundary moved, and 1 to 10 windows 12 still lay past their body.

The thresholds that follow from the table are given below. N is the least
X with a restart at b(6), and each other column is the least X from which
every larger X of the sweep restarts at least that share of its runs by
b(12).

| Condition | N | Half | 90 % | Every run of 40 |
|---|---|---|---|---|
| two-path | 13 | 19 | 24 | 36 |
| two-path-echo | 13 | 18 | 25 | 30 |
| clean | 13 | 18 | 22 | 31 |
| two-path-guard64 | 14 | 19 | 31 | 34 |
| clean-guard64 | 14 | 18 | 28 | 29 |

The outcome of the runs on the two-path condition is given in the
following table. A run with both a pull-in and a tail move is counted as
pulled in.

| X | Pulled in | Tail move only | Left to the loop | Restart |
|---|---|---|---|---|
| 0 | 0 | 0 | 40 | 0 |
| 1 | 1 | 0 | 39 | 0 |
| 2 | 26 | 0 | 14 | 0 |
| 3 | 34 | 0 | 6 | 0 |
| 4 | 35 | 1 | 4 | 0 |
| 5 | 23 | 17 | 0 | 0 |
| 6 | 34 | 6 | 0 | 0 |
| 8 | 39 | 1 | 0 | 0 |
| 10 | 38 | 2 | 0 | 0 |
| 12 | 38 | 2 | 0 | 0 |
| 13 | 34 | 2 | 0 | 4 |
| 14 | 34 | 0 | 0 | 6 |
| 16 | 29 | 0 | 0 | 11 |
| 18 | 23 | 0 | 0 | 17 |
| 20 | 12 | 0 | 0 | 28 |
| 22 | 7 | 0 | 0 | 33 |
| 24 | 4 | 0 | 0 | 36 |

No run that stayed in track had window 12 past its body in the three
conditions with the 128-sample guard.

## 3. Cause

From about 13 samples late the branch can restart at b(6), and from 22
to 25 samples late nine in ten do. Every run of 40 restarts only from 30
to 36. The sharp limit of 18 in Timing section 4.3.3 holds for the stream
of the model test test_pull_in.py, whose unrelated pairs all have the
same energy, so that U grows by exactly one pair's energy per sample of
lateness and window 3 counts from exactly 6 samples past its body. On
OFDM data the energy of 16 consecutive pairs scatters widely, so the count
is a chance at every lateness.

b(3) is the first boundary that the pull-in can move, so windows 1 and 2
lie X - 4 samples past their body whatever the peaks read, and window 3
lies X - 4 less the move of b(3), which is at most 8. The bad count
restarts the branch at b(6) when windows 1 to 3 all count toward the lock
rule (32 U >= 3 Q under a strong peak). Windows 1 and 2 count with a
chance that rises with their lateness. Window 3 counts now and then from
one or two samples past its body, and as often as windows 1 and 2 when
the peaks of symbols 0 and 1 do not agree, because b(3) then stays. Two runs from the listing
show both cases.

    two-path X 13 seed 1: reads -8, -7, -7, +1, -2; bad symbols [1, 2, 3];
      moves 1:-7 pull-in, 2:-7 pull-in; restart at b(6) from state 2 (bad);
      windows past their body [9.14, 9.14, 2.14, -4.86, -4.86]
    two-path X 13 seed 16: reads -1, -8, -8, -5, +0; bad symbols [1, 2, 3];
      moves 2:-8 pull-in, 3:-5 pull-in; restart at b(6) from state 2 (bad);
      windows past their body [9.09, 9.09, 9.09, 1.09, -3.91]

In seed 1, window 3 started 2.1 samples past its body and its window
part read u = 0.380 against 3/8 (U = 1,236, Q = 13,027), so it counted.
In seed 16, symbol 0 read -1, so b(3) stayed, and window 3 lay 9 samples
past its body like windows 1 and 2, as when peaks of +7, +5, -8 and -7
leave b(3) and b(4) in place.
A branch 8 samples late was pulled in by b(5) in 39 of 40 runs and never
restarted.

The scatter also works the other way. In seed 27 window 3 started 19.1
samples past its body, where all 16 pairs are unrelated, and read
u = 0.246, which passes even the pass compare (64 U < 5 Q). The branch
then stayed in track. It is the run of two-path that does not restart at
X = 26 to 31 (the same stream at every X).

## 4. Checks

At X = 0 no run of the 200 (40 in each condition) restarted, and every
first window started 3.5 to 4.5 samples before its body, as E = 4 places
it, so the placement adds no offset of its own.

The placed boundary was checked once against a bad placement. In a copy
of the script (not kept) whose b(1) was left where acquisition put it,
clean at X = 24 gave 0 restarts of 10, and the four runs listed had their
first windows 4.0 to 5.9 samples before their body, against 39 of 40
restarts and first windows about 20 samples past their body with the
placement.

Beyond the limits of section 4.3.3 (40 with the 128-sample guard, 24 with
the 64-sample guard) the branch was run to b(24) with 20 runs per X
(`python3 scripts/restart_lateness_study.py --runs 20 --conditions clean
two-path --late 41 42 44 48 56 64 --watch 24`, and the same with
clean-guard64 two-path-guard64 and `--late 26 28 32 36 40 48`, commit
abb58a9, which changes only the first line of the output, 53 s). Their
restarts by b(24) are given in the following table, with those at b(6) and
those on the pilot count in parentheses.

| X | clean | two-path | X | clean-guard64 | two-path-guard64 |
|---|---|---|---|---|---|
| 41 | 20 (13, 0) | 20 (16, 0) | 26 | 20 (7, 0) | 20 (15, 0) |
| 44 | 20 (9, 3) | 20 (13, 0) | 28 | 20 (5, 11) | 20 (12, 0) |
| 48 | 20 (7, 7) | 20 (8, 2) | 32 | 20 (2, 18) | 20 (5, 8) |
| 56 | 20 (1, 16) | 20 (3, 11) | 36 | 20 (0, 20) | 20 (3, 16) |
| 64 | 20 (0, 20) | 20 (1, 17) | 40 | 20 (0, 18) | 20 (0, 20) |

The behaviour that section 4.3.3 gives for later boundaries shows from
about 56 (clean) or 64 (two-path) samples late with the 128-sample guard,
and from 32 (clean) or 36 (two-path) with the 64-sample guard. There 72
to 85 % of the measured peaks of symbols 0 to 5 have M below 0 (10 % at
44 samples late on two-path), few boundaries are pulled in, and the
branch restarts at b(10) on the pilot count. Up to 48 samples late (26
with the 64-sample guard, 28 on two-path) the bad count still restarts
most branches. No run was walked back by the timing loop. With the 64-sample guard at 48 samples late, 10 of 20
clean runs restarted at b(6) again, which was not traced.

## 5. Not run

Only the model was run. The RTL, the top-level testbench and the
four-branch receiver were not, because a branch restarts on its own
stream alone. The runs have no AGC (manual code 32), no capture loss at
power-up, no CONTROL write and no sample-clock offset, so the lead-in of
the testbench (scripts/late_window_search.py) is not reproduced. 40 of 40
bounds the true share only above about 91 % (two-sided 95 % interval).
The rows share their streams, so one stream that defeats the window part
shows in many rows. A search move is named a tail move from the unit's
tail flag at that measurement, which the script reads rather than
derives.

## Run on the changed timing unit

The sweep was run again on the model of 7fc33ef, whose timing filter takes
a late error of 4 or more as 3 and which places windows below E = 2 as at
E = 2 (`python3 scripts/restart_lateness_study.py --runs 40 --jobs 4
--conditions two-path clean two-path-guard64 clean-guard64`, checkout at
8db5709). Neither change acts in the search at E = 4, and the figures
equal those above.

| Condition | N | Half | 90 % | Every run |
|---|---|---|---|---|
| two-path | 13 | 19 | 24 | 36 |
| clean | 13 | 18 | 22 | 31 |
| two-path-guard64 | 14 | 19 | 31 | 34 |
| clean-guard64 | 14 | 18 | 28 | 29 |
