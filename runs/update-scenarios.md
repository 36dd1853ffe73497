# 256-QAM Field Update: Top-Level Scenarios

The field update build (QAM256 = 1, the default from commit 832958d) was run
through top-level scenarios that combine 256-QAM with each condition of the
CI set: both guards, the lowest carrier SNR, the largest sample-clock and
carrier offsets, the two-path channel, mode and guard changes while
tracking, a branch loss and rejoin, and strong branches under automatic
gain. A long run at the full combiner rate measures the framer FIFO's
high-water mark. Every frame of every run was checked bit for bit against
the model.

## 1. Scenarios

The scenarios are listed in the following table. Every one uses four
branches with their own gains and ADC phases and E = 4. The result, frames
and latency come from `python3 tests/tb/top/run.py --build build/tb
--no-build --allow-known --jobs 2 qam256_guard64 ... qam256_strong_branches`
at commit 593a82c, on a testbench built from the sources of 2e4e900 (the
build stamp matched the tree), and the long run from `python3
tests/tb/top/run.py --build build/tb_long --no-build --jobs 1
qam256_guard64_long` at the same commit. qam256_camera_restart was run the
same way, with `--allow-known`, at b6b6520. Latency is the worst of the frames
that name a transmitted symbol, against 22.67 µs at the 64-sample guard and
24.00 µs at the 128-sample guard.

| Scenario | CI | What it sets | Symbols | Result | Frames | Worst latency (µs) | FIFO peak | Commit |
|---|---|---|---|---|---|---|---|---|
| qam256_guard64 | yes | clean channel, guard 64 | 14 | pass | 12 | 16.38 | 102 | 593a82c |
| qam256_guard128 | yes | clean channel, guard 128 | 14 | pass | 12 | 17.04 | 102 | 593a82c |
| qam256_snr18 | yes | 18 dB carrier SNR on every branch, +0.3 bin, guard 64 | 14 | pass | 12 | 16.58 (5 frames named) | 102 | 593a82c |
| qam256_sco_plus_100ppm | yes | camera clock +100 ppm, +2.4 bins, 30 dB, guard 64 | 16 | pass | 14 | 16.58 | 103 | 593a82c |
| qam256_sco_minus_100ppm | yes | camera clock -100 ppm, +2.4 bins, 30 dB, guard 64 | 16 | pass | 14 | 16.58 | 102 | 593a82c |
| qam256_two_path | yes | reference two-path channel, 28 dB, guard 64 | 14 | pass | 12 | 16.56 | 102 | 593a82c |
| qam256_mode_changes | yes | 64-QAM, 256-QAM at symbol 9, 64-QAM at symbol 13, guard 64 | 16 | pass | 14 | 16.38 | 102 | 593a82c |
| qam256_guard_change | yes | guard 128, 64 at symbol 9, 128 at symbol 20 | 31 | pass | 13 | 17.04 | 102 | 593a82c |
| qam256_branch_rejoin | yes | lane error on branch 0 at 100 µs, branches 1 to 3 40 to 47 samples late, guard 64 | 20 | pass | 18 | 16.98 | 102 | 593a82c |
| qam256_strong_branches | yes | strong_branches at 256-QAM (+9, +3, -3 and -23 dB, automatic gain), guard 128 | 16 | listed miss | 14 | 17.01 | 102 | 593a82c |
| qam256_camera_restart | no | camera restart at 100.3 µs on every branch, 30 dB, +0.3 bin, guard 64 | 24 | listed miss | 22 | 16.61 | 102 | b6b6520 |
| qam256_guard64_long | no | 30 dB, +0.3 bin, guard 64 | 400 | pass | 398 | 16.58 | 102 | 593a82c |

The latencies of qam256_strong_branches and qam256_camera_restart are not
printed by run.py for a failing scenario. They were read from the same run
folders by calling `expect.check` on them. Every scenario in the table
matched the model in every frame (`frames: N decoded, N matched the model`), and the longest
record gap was 2 clk_cmb cycles against the limit of 16.

In qam256_snr18 the hard decisions of 7 of the 12 frames differ from the
transmitted bits in more than a tenth of the soft values (zero counted as
an error), so expect.py names no symbol for them and measures the latency
of the other 5 only. The bit-exact comparison covers all 12.
qam256_two_path shows a worst hard-decision error ratio of 8.6 %, against
0.81 % for two_path at 64-QAM in the same run of the CI set. No
target applies to it, because the specification sets no MER figure for
256-QAM (FFT, section 5.4).

## 2. Carrier SNR of the Noise Scenario

The specification gives no lowest carrier SNR for 256-QAM. It takes 12 dB
as the lowest carrier SNR of a branch at which 64-QAM is meant to work, an
assumed figure of the decoder board (Estimator, section 6.13), and the
requirements give no SNR. At equal mean power the squared distance between
neighbouring points is 3 / (M - 1) of the power, so 256-QAM needs 255 / 63
times the SNR of 64-QAM for the same symbol error rate, 6.1 dB more.
qam256_snr18 therefore runs every branch at 18 dB.

## 3. Framer FIFO High-Water Mark

The testbench logs every new peak of the framer FIFO's write-side level
(fifo.txt), and run.py fails a scenario whose level reaches the depth. The
results are given in the following table.

| Run | Peak (entries) | Depth | Bits at the peak |
|---|---|---|---|
| qam256_guard64_long, 400 symbols | 102 | 256 | 3,264 |
| every short 256-QAM scenario above | 102 or 103 | 256 | 3,264 or 3,296 |
| 64-QAM scenarios of the CI set | 4 | 256 | 128 |

The peak stays at one symbol's backlog over 400 symbols, which matches the
worst backlog of 3,200 bits (100 entries) derived in the Framer,
section 8.3, and the 102 entries of the framer's unit testbench. The FIFO
empties between symbols, so no backlog builds from one symbol to the next.

The check was seen to fail once with a lowered limit. `python3
tests/tb/top/run.py --build build/tb --no-build --jobs 1 --fifo-limit 100
qam256_guard64` at 593a82c printed

```
FAIL qam256_guard64         framer FIFO reached 102 entries at 94.26 us, limit 100
framer FIFO high-water mark 102 of 256 entries (qam256_guard64), over the 1 scenarios that ran to their end
0 passed, 1 failed
```

`run.read_fifo` also raised its error on a copy of fifo.txt with one line
spoiled (`fifo.txt:70: unparsed line 'peek 100014879 69'`), without the
depth line and with the file deleted.

## 4. Listed Miss: qam256_strong_branches

qam256_strong_branches fails agc_settled, because the gain code of branch 0
(+9 dB, clipped at the ADC) steps from 21 to 20 at symbol 11.0, past the 4
symbols that the scenario allows. The final codes are those of
strong_branches (20, 26, 32 and 52), and every frame and every gain code on
the pins matched the model, so RTL and model agree. The model's readings of
branch 0 show the cause.

| Block | Code | Reading L (1/16 dB) | e = 8T - L | Next code |
|---|---|---|---|---|
| acquisition 1 | 32 | 173 | 67 | 28, not loaded |
| acquisition 2 | 32 | 69 | 171 | 21 |
| tracking, 8 blocks | 21 | 225 to 228 | 12 to 15 | 21 |
| tracking | 21 | 221 | 19 | 20 |
| tracking, after | 20 | 234 to 240 | 0 to 6 | 20 |

The clipped reading of the second acquisition block under-corrects, as the
Front End, section 4.2.4.6, says it will, and leaves the code at 21. There
the branch lies 0.75 to 0.94 dB above the target, inside the 1 dB dead band
of section 4.2.4.3 but close to its edge, so one reading of 1.19 dB takes
the last step at a time of chance.

The path does not depend on the modulation. A 64-QAM copy of
strong_branches with E = 3, whose CONTROL setup write lengthens the lead-in
by 2.5 µs as the 256-QAM setup write does, failed in the same way (32, 21,
then 20 at symbol 5.0), and a 256-QAM copy with the seed of
strong_branches failed as qam256_strong_branches did (32, 21, then 20). A
64-QAM copy with the seed of qam256_strong_branches passed (32, 23 and 20
within 1.3 symbols). The copies were run on the same build and not
committed. The scenario is listed in
tests/tb/top/known_misses.txt. A fix belongs to the AGC (the start-up
readings or the rest point inside the dead band) or to the scenario's
settling rule, and neither was changed here.

## 5. Listed Miss: qam256_camera_restart

After the camera restart at 100.3 µs every frame of qam256_camera_restart
is empty to the end of the run, for the 15 symbols after it, so the check that the branches
are combined again (combined_in) fails. All 22 frames match the model. The
restart puts symbol 9 at sample 9,821 against 9,792 on the old grid, a jump
of D = +29 samples with the 64-sample guard. By the Timing, section
4.3.12.2, the window then starts E + D = 33 samples early and still lies in
the guard, so neither the window part (from D = 45 at this guard) nor the
peak part (from D = 40) counts a bad symbol, while the pilot test excludes
every symbol from D = 17. The branches therefore stay in track and are
never restarted. The window starts of branch 0 step by 1,089 samples in 8
of the 18 windows after the restart, so the timing loop walks the window
back at about one sample every two symbols, and at that rate the pilot
test passes again only about 30 symbols after the restart.

A 64-QAM copy of the scenario (not committed) gave the same empty frames,
so the cause is this blind range and not the 256-QAM demapper. The
specification describes the range but gives no time to recover from it.
camera_restart (64-QAM, guard 128) jumps by 413 samples, which every test
sees. The scenario is listed in tests/tb/top/known_misses.txt.

## 6. First Drafts That Failed

The first drafts of five scenarios failed on their own timing or on a
rule that the specification does not give, and were corrected before the
commit. Acquisition takes about seven symbols, and the first drafts of the
mode change, the guard changes and the branch loss placed their events
before it.

| Draft | Failure | Change |
|---|---|---|
| mode change at symbol 6 | modulation sequence [3, 2], expected [2, 3, 2] | change at symbol 9 |
| guard 128 to 64 and 64 to 128 at symbol 6, two scenarios | guard sequence [1] and [0] | one scenario, changes at symbols 9 and 20 |
| guard changes at symbols 9 and 18 | combined_in: 1 frame of symbols from 108.0 to 210.0 µs with mask F, expected 2 | every guard held for 11 symbols, because the first frame after a change names the eighth symbol after it |
| lane error at 50 µs | branch 0 was not combined before its loss, IRQ_STATUS 0800 lacks bits 0010 | lane error at 100 µs, 20 symbols |
| SCO scenarios asking for one window slip | sco_minus: 0 net slips on branches 0 and 1 | slip rule dropped |

In 16 symbols the camera clock moves the window by 1.3 samples while the
branches track, less than the 3.35 samples of timing error that the
Timing, section 4.3.10, allows at 100 ppm, so no slip is owed. The slip
rule stays in sco_plus_100ppm and sco_minus_100ppm (30 and 38 symbols).
The third row is the failure of combined_in on a bad input.

## 7. CI Time

The whole CI set of the top-level testbench was run by `python3
tests/tb/top/run.py --build build/tb --no-build --allow-known --jobs 2` at
593a82c. It ended as follows, so the FIFO monitor failed none of the 52
scenarios that were in CI before, whose peaks were all 4 entries.

```
longest record gap 3 clk_cmb cycles (adc_slow_bubbles), limit 16, over the 62 scenarios that ran to their end
framer FIFO high-water mark 103 of 256 entries (qam256_sco_plus_100ppm), over the 62 scenarios that ran to their end
1 known misses, listed in tests/tb/top/known_misses.txt
61 passed, 0 failed
```

The seconds that run.py printed for each new CI scenario in that run
(stimulus and simulation) are given in the following table. For the listed
miss, which prints no time, the simulation's own wall time from sim.log is
given.

| Scenario | Seconds |
|---|---|
| qam256_guard64 | 28 |
| qam256_guard128 | 28 |
| qam256_snr18 | 28 |
| qam256_sco_plus_100ppm | 28 |
| qam256_sco_minus_100ppm | 28 |
| qam256_two_path | 29 |
| qam256_mode_changes | 29 |
| qam256_guard_change | 39 |
| qam256_branch_rejoin | 31 |
| qam256_strong_branches | 29 (simulation alone) |
| total | about 297 |

The 52 scenarios that were in CI before took 1,937 s together in the same
run, so the new ones add about 15 % of the scenario time. CI runs six
scenarios side by side (TB_JOBS), which makes about 50 s of wall time where
six cores are free. The machine was shared with other runs, and make ci was
not timed.

## 8. Not Run or Not Checked

- `make gate` was not run. The wrapper check of tests/tb/gate/run.py was
  run alone and gives no gap, and gives "framer missing" without the
  change that skips the monitor's names. The netlist build of run.py was
  not built.
- The Icarus build with the monitor was compiled (`run.build` with
  simulator icarus), and no scenario was run on it.
- The outage key checks only the first guard change of
  qam256_guard_change. The second is covered by the guard sequence
  [0, 1, 0] and by combined_in after it.
- Latency is not measured on the 7 unnamed frames of qam256_snr18.
- No 256-QAM scenario combines fade_all. The branch loss and rejoin of the
  CI set is the lane error of qam256_branch_rejoin, and
  qam256_camera_restart runs outside CI as a listed miss.
- `make ci` was not run. The CI set of the top-level testbench was run as
  in section 7.
