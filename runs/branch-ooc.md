# Branch out of context at 128 MHz

One whole branch (front end, timing unit, fft1024, estimator and the
descriptor FIFO of branch.sv) was synthesised with Yosys and placed and
routed by nextpnr in out-of-context mode at 128 MHz, a third above the
96 MHz datapath clock.

Command: `rtl/branch/ooc.sh NAME SEED` (whole branch), or
`rtl/branch/ooc.sh NAME SEED timing` for the timing unit alone. Resources
come from `scripts/utilisation.py build/ooc/NAME/branch.json --top branch
--depth 1`, which counts a CCU2C as two LUT4.

## First run

The first run of the wrapper failed by a wide margin.

```
ERROR: Max frequency for clock 'clk_dp': 48.31 MHz (FAIL at 128.00 MHz)
Info:   clk-to-q  0.40  0.40 Source unit.correlator.magnitude8_TRELLIS_FF_Q_2.Q
...
Info:      logic  0.35  13.22 Source unit.error_next_LUT4_Z_D_..._CCU2C_COUT$CCU2_COMB1.FCO
```

The cause was the timing unit's state machine, which took the metric
subtraction, the peak compare, the timing-error filter, the slip and the
next boundary in one cycle. None of these results is needed at the next
sample, because the next event is at least 60 samples away, so the fix was
to spread them over a few cycles without changing any sample rule.

## Fixes

Each step was run on the timing unit alone, and then on the whole branch.
The worst path of each run and the change that removed it are listed below.

| Run | Top | Fmax after routing | Worst path | Fix that followed |
|---|---|---|---|---|
| first | branch | 48.31 MHz | metric to next boundary in one cycle | metric registered, acquisition and measurement over several cycles |
| unit 1 | timing | 59.84 MHz | 8 x 8 shift-and-add product, 16.7 ns | product summed in two halves |
| unit 2 | timing | 94.16 MHz | filtered error to the peak window | slip and boundary in separate cycles |
| unit 3 | timing | 107.65 MHz | block RAM output (4.26 ns) to the running sums | RAM read two stages ahead, output registered |
| unit 4 | timing | 115.33 MHz | half product adders | rows added in pairs, quads, whole |
| unit 5 | timing | 125.45 MHz | CORDIC barrel shifter into its adder | shift and add in separate cycles |
| unit 6 | timing | 124.01 MHz | epoch compare to the stored-product mask | epoch matched as the sample enters |
| unit 7 | timing | 136.91 MHz | met | |
| second | branch | 103.50 MHz | restart decision fanning out to the CORDIC | restart applied one cycle after its sample |
| unit 8 | timing | 155.93 MHz | met | |
| final, seed 1 | branch | 95.48 MHz | FFT out_first across the device into the estimator decode | FFT outputs registered in branch.sv |
| reg, seed 1 | branch | 128.98 MHz | sine table into the cosine sign | table given its own stage |
| reg, seed 2 | branch | 122.61 MHz | NCO request compare into the phase adder | compare made a cycle ahead |
| fe, seed 1 | branch | 131.20 MHz | met | |
| fe, seed 2 | branch | 135.30 MHz | met | |
| fe, seed 3 | branch | 126.81 MHz | sample index to the window start compare and win_active | start compared one stage early |
| last, seeds 1 to 4 | branch | 133.07 to 142.51 MHz | met | |

The unit runs synthesised the timing unit alone with the same tools,
flattened, which `rtl/branch/ooc.sh NAME SEED timing` now repeats with the
hierarchy kept. Every change kept the testbench bit-exact
(`tests/tb/branch/run.py` and `--wrapper`, 7 of 7 cases).

## Result

At commit 85d9b78 the whole branch meets 128 MHz after routing on all four
seeds, run two at a time.

```
build/ooc/last1/nextpnr.log:Info: Max frequency for clock 'clk_dp': 142.51 MHz (PASS at 128.00 MHz)
build/ooc/last2/nextpnr.log:Info: Max frequency for clock 'clk_dp': 138.29 MHz (PASS at 128.00 MHz)
build/ooc/last3/nextpnr.log:Info: Max frequency for clock 'clk_dp': 141.80 MHz (PASS at 128.00 MHz)
build/ooc/last4/nextpnr.log:Info: Max frequency for clock 'clk_dp': 133.07 MHz (PASS at 128.00 MHz)
```

The placement estimate was below 128 MHz on seeds 2 and 4 (123.32 and
125.42 MHz), and routing recovered it. The worst remaining paths are listed
below.

| Seed | Fmax | Worst path |
|---|---|---|
| 1 | 142.51 MHz | search start compare into the candidate enables, 7.02 ns |
| 2 | 138.29 MHz | estimator magnitude into its shift output, 7.23 ns |
| 3 | 141.80 MHz | registered fft_first into the estimator's first tag stage, 7.05 ns |
| 4 | 133.07 MHz | sample index into the loss sequence enables, 7.51 ns |

The resources before and after are listed below, with the Architecture's
estimate for each unit.

| Unit | LUT4 first | LUT4 final | FF final | EBR | MULT18 | Architecture LUTs, EBR, MULT18 |
|---|---|---|---|---|---|---|
| front end | 1,347 | 1,309 | 706 | 0 | 4 | 1,800, 0, 4 |
| timing | 2,987 | 2,884 | 2,742 | 2 | 2 | 1,400, 4, 2 |
| fft1024 | 3,926 | 3,925 | 3,199 | 7 | 16 | 4,000, 10, 16 |
| estimator | 4,670 | 3,286 | 2,803 | 4 | 8 | 1,600, 4, 6 to 8 |
| branch total | 13,248 | 11,724 | 9,697 | 13 | 30 | 8,800, 18, 28 to 30 |

The estimator's own figure fell between the two runs because its RTL
changed on main, not because of this work. nextpnr reports 12,722
TRELLIS_COMB, 9,697 TRELLIS_FF, 13 DP16KD and 30 MULT18X18D for the final
branch.

## What is not met or not checked

The timing unit uses 2,884 LUT4 against the 1,400 of its line, 2.1 times
the estimate. Its largest parts are the correlator (1,367, of which the four
8 x 8 LUT products take about half) and the CORDIC (541). Moving the cross
products into MULT18 blocks would break the floorplan's 60 multipliers per
side. This is listed as a miss and not eased.

The four seeds ran out of context, so the figures leave out the placement of
four branches and the combiner together. No hold analysis and no I/O timing
apply to an out-of-context run.

## After the reset fix

The branch was timed again at 6218386, with the estimator's record fields
off rec_full and its magnitude registers without reset, by `rtl/branch/ooc.sh
fix1 1` and nextpnr on the same netlist with seeds 2 and 3. It misses
128 MHz on all three.

```
ERROR: Max frequency for clock 'clk_dp': 125.55 MHz (FAIL at 128.00 MHz)
ERROR: Max frequency for clock 'clk_dp': 125.42 MHz (FAIL at 128.00 MHz)
ERROR: Max frequency for clock 'clk_dp': 122.38 MHz (FAIL at 128.00 MHz)
```

The worst paths of the three seeds are listed below.

| Seed | Fmax | Worst path |
|---|---|---|
| 1 | 125.55 MHz | est_first through the queue position into the queue_inject compare, 7.97 ns |
| 2 | 125.42 MHz | the same, 7.97 ns |
| 3 | 122.38 MHz | est_first into the queue_ready compare, 8.17 ns |

The estimator's pilot replay and data queue were added after the last run
of the branch (85d9b78). They met 128 MHz in the estimator's own
out-of-context runs (runs/estimator-ooc.md), but in the branch their
next-state compares take five LUT levels and a carry chain after the
registered FFT outputs and miss it. The same logic sets the worst clk_dp path of the
whole design after the fix (runs/pnr-11.md). It was not pipelined, so the
out-of-context margin is a listed miss.

## Estimator feed and stage 1 decode

The branch was timed again at 5d18b3a, which adds the pilot quality flag
and the pilot SNR to the estimator, with `rtl/branch/ooc.sh base 1` and
nextpnr on the same netlist with seeds 2 and 3. It missed 128 MHz by more
than before, and every seed's worst path still ended at queue_inject.

```
ERROR: Max frequency for clock 'clk_dp': 116.78 MHz (FAIL at 128.00 MHz)
ERROR: Max frequency for clock 'clk_dp': 122.97 MHz (FAIL at 128.00 MHz)
ERROR: Max frequency for clock 'clk_dp': 125.60 MHz (FAIL at 128.00 MHz)
```

The cause was the order of the feed logic. The next queue position, count
and abort position were formed behind the feed decode, which takes
est_first, est_abort and est_valid, and the ready and inject compares with
their carry chains came after them. Seed 1 ran from count through take,
the decode and abort_position_next into the queue_inject carry chain, 8.56
ns with 5.82 ns of routing. The fix (d8244a8) compares each candidate of
the next queue position (held, queue_after or 128) with each candidate of
the next count and abort position, all from registers, and the decode only
selects the result. The next state is unchanged.

Seed 1 then met 128 MHz at 128.24 MHz, with the worst path from est_first
through position and the search index adder into the pilot index compare
of the stage 1 tag (7.80 ns). Position 0 is the DC bin, which is neither a
pilot, a data carrier nor a search bin, so the second fix (8920119)
decodes the stage 1 flags, search index, pilot sign and block boundaries
from count and clears them on fft_first. This also removes the path from
the position counter to the h1 pilot sign that limited the estimator's own
runs (runs/estimator-ooc.md).

With both estimator changes, seeds 1 and 2 met 128 MHz (131.29 and
137.61 MHz) and seed 3 missed it at 119.25 MHz on the timing unit. Its
worst path ran from search_start through the 16-bit first_search compare,
search_active and search_end to the clock enables of cand_index, 8.39 ns
with 6.55 ns of routing. The fix (281b5b4) compares ahead_index, which is
the next sample's index, with the search start one stage early, as the
window start already was. A search end moves the start by one symbol in
the same cycle, so the moved start is compared beside the held one and the
registered search_end picks the result. A restart or reset blocks the
result for one cycle, because the new start lies at least a guard and a
window ahead. A simulation check (2e4c83c) compares first_search with n ==
search_start on every valid sample. With the moved compare removed it
failed all 9 branch cases at sample 2303, the start of the second search
period, which the results alone did not show.

The runs are compared in the following table (Fmax after routing, 128 MHz
target, LUT4 by `scripts/utilisation.py`).

| Build | Seed 1 | Seed 2 | Seed 3 | Estimator LUT4 | Timing LUT4 |
|---|---|---|---|---|---|
| 5d18b3a, before | 116.78 MHz | 122.97 MHz | 125.60 MHz | 4,531 | 2,901 |
| d8244a8, feed compares | 128.24 MHz | 131.29 MHz | stopped | 4,571 | 2,901 |
| 8920119, stage 1 decode | 131.29 MHz | 137.61 MHz | 119.25 MHz | 4,570 | 2,901 |
| 281b5b4, search start | 132.82 MHz | 133.28 MHz | 132.71 MHz | 4,570 | 2,894 |
| 81cc5ba, merged with the AGC and I/Q correction | 120.18 MHz | 135.74 MHz | 135.15 MHz | 4,572 | 2,933 |
| d86c8e2, queue bypass compare | 132.43 MHz | 132.14 MHz | 137.01 MHz | 4,595 | 2,926 |

At 281b5b4 the branch met 128 MHz on all three seeds, with the worst
paths listed below.

| Seed | Fmax | Worst path |
|---|---|---|
| 1 | 132.82 MHz | estimator count into the set-reset of a stage 1 tag bit, 7.53 ns |
| 2 | 133.28 MHz | the same, 7.50 ns |
| 3 | 132.71 MHz | estimator magnitude_boundary into the search shift, 7.53 ns |

The branch was then merged with main, which brought the AGC and the I/Q
correction into the front end (81cc5ba). Seed 1 missed at 120.18 MHz, on a
path from queue_position through the 10-bit compare of count with the
queue position, which decides whether the queue meets the live stream,
into the set-reset of a stage 1 tag bit (8.32 ns, 6.02 ns of routing),
while seeds 2 and 3 met it. The fix (d86c8e2) registers that compare from the same candidates as
queue_ready, and a simulation check compares the register with count and
queue_position on every cycle out of reset. With the step candidate
removed, the check failed the estimator testbench at 2.9 us. The check
and the timing unit's are held until the unit's first reset (ad4a2e8),
because the top-level testbench clocks clk_dp before the datapath reset
arrives, and every CI scenario had stopped on it at 62 us. Both checks
are left out of synthesis, so the figures of d86c8e2 hold for ad4a2e8.

At d86c8e2 the branch with the AGC and the I/Q correction meets 128 MHz
on all three seeds, with 3.2 % margin on the worst, and its worst paths
are listed below. The whole branch takes 15,267 LUT4, 11,649 FF, 15 EBR
and 30 MULT18 (`scripts/utilisation.py`).

```
Info: Max frequency for clock 'clk_dp': 132.43 MHz (PASS at 128.00 MHz)
Info: Max frequency for clock 'clk_dp': 132.14 MHz (PASS at 128.00 MHz)
Info: Max frequency for clock 'clk_dp': 137.01 MHz (PASS at 128.00 MHz)
```

| Seed | Fmax | Worst path |
|---|---|---|
| 1 | 132.43 MHz | AGC load_at into block_count, 7.55 ns |
| 2 | 132.14 MHz | timing unit res_sequence into freq_at, 7.57 ns |
| 3 | 137.01 MHz | estimator count into queue_ready, 7.30 ns |

The third seed of d8244a8 was stopped during placement to free a slot for
the next build. Each change keeps the next state of every register, so no
record, window or sym_done moves by a cycle. Every change kept the
estimator testbench bit-exact (PASS) and the branch testbench at 9 of 9
cases, deadline_95 and deadline_96 included. The top-level CI scenarios
at ad4a2e8 gave 40 passed and 1 failed, with interferer_tone a listed
miss. The failure is eye_lane_check, which passes but is listed in
known_misses.txt, and it does the same on main at b28ca67 without these
changes.

A formal equivalence check of the estimator of d8244a8 against that of
5d18b3a with Yosys (equiv_make, equiv_simple, equiv_induct) was stopped
after about ten minutes, still in the induction over the mapped memories,
so the equivalence rests on the testbenches and the two simulation
checks. The search start compare also set seed 2 of the whole design in
run 11. The metric compare into the enables of best_metric, which set
seed 4 there, did not set the worst path of any seed here and was not
changed. Seed 4 of the branch was not run, and the whole design was not
placed again.

## Peak compare registered

Place and route 12 of the whole design (runs/pnr-12.md, commit 37d5146)
missed clk_dp on seeds 1 and 4. On every seed the worst path ran from the
correlator's metric through the 21-bit compare with best_metric and two
LUT levels of take logic into the clock enable of best_metric. The placer
put one of those LUTs 44 columns away, so 9.86 of the 11.34 ns were
routing. The branch run alone had never shown this path, because out of
context the branch is not spread over a 56-column region.

The fix (a861215) takes each sample into the running maximum one cycle
late. The sample waits in pending registers while it is compared with
best_metric and with the pending sample before it. Each result is ANDed
with the write condition and registered. In the next cycle the previous
sample's own decision picks one of the two results, so the enable of the
best registers is a single LUT of four registers. The candidate of a
search period or peak window is read from the same selection in the cycle
after its last sample, and the acquisition boundary takes one more place
step. The order of the samples into the maximum is unchanged, so every
decision stays at its sample and the model is not touched. In the
elaborated netlist (Yosys `proc; opt; wreduce`, timing unit alone) each
metric compare now drives one AND into a flip-flop D input, where before
it drove the take OR into the peak multiplexer select and the enable.

A simulation check keeps a second running maximum by the direct compare
and stops if the pending selection differs from it in any field after a
written sample. With the two compare results swapped in the selection, it
failed clean_p074 of the branch testbench at sample 1152, the second
sample of the first search period.

The branch was timed at 0529a3b, whose RTL equals that of 37d5146, and at
a861215, each by `rtl/branch/ooc.sh NAME 1` and nextpnr on the same
netlist with seeds 2 and 3. The results are compared in the following
table (Fmax after routing, 128 MHz target, LUT4 and FF by
`scripts/utilisation.py`).

| Build | Seed 1 | Seed 2 | Seed 3 | Timing LUT4 | Timing FF |
|---|---|---|---|---|---|
| 0529a3b, before | 139.28 MHz | 128.32 MHz | 129.02 MHz | 2,926 | 2,830 |
| a861215, registered compare | 134.50 MHz | 133.60 MHz | 136.24 MHz | 2,957 | 2,912 |

```
build/ooc/peak/nextpnr.log:Info: Max frequency for clock 'clk_dp': 134.50 MHz (PASS at 128.00 MHz)
build/ooc/peak2/nextpnr.log:Info: Max frequency for clock 'clk_dp': 133.60 MHz (PASS at 128.00 MHz)
build/ooc/peak3/nextpnr.log:Info: Max frequency for clock 'clk_dp': 136.24 MHz (PASS at 128.00 MHz)
```

The worst paths of the six runs are listed below.

| Build | Seed | Fmax | Worst path |
|---|---|---|---|
| before | 1 | 139.28 MHz | estimator index3 into the taps and minus4_re, 7.18 ns |
| before | 2 | 128.32 MHz | AGC load_armed into the gain_word enables, 7.79 ns |
| before | 3 | 129.02 MHz | timing unit sample index through the peak window logic and search_end into the cand_index enables, 7.75 ns |
| after | 1 | 134.50 MHz | estimator count into a stage 1 tag bit, 7.43 ns |
| after | 2 | 133.60 MHz | the same, 7.49 ns |
| after | 3 | 136.24 MHz | the same, 7.34 ns |

The path of seed 3 before is of the same kind. Its sample index compares
set in_search and in_peak, and search_end then enabled the candidate
registers directly. The candidate is now enabled by search_done and the
first measurement step, which are registers, so this path is gone as well.
No timing unit path is the worst of any seed after the change. The timing
unit gains 31 LUT4 for the second compare and 82 FF for the pending sample.

The timing unit alone was also synthesised with `read_slang --top timing`
and placed by nextpnr out of context on seed 1, at 0529a3b and at
a861215, because `rtl/branch/ooc.sh NAME SEED timing` stops in Yosys with
``ERROR: Module `timing' not found!``. Before the change its worst path ran from
peak through the peak window logic and search_end into the cand_re
enables (151.13 MHz). After it, the worst path is the correlator's block
RAM read into store_read6 (164.53 MHz), with 4.44 ns of the 6.07 ns in
the RAM output.

The branch testbench passed 9 of 9 cases and 7 of 7 with `--wrapper`.
The top-level CI scenarios (`tests/tb/top/run.py --ci --allow-known --jobs
2`, merged with main at 9901fe8) gave 42 passed and 0 failed in 18 min 42
s. Two cases of the branch testbench also passed in Icarus.

The whole design was not placed again here, so the effect on run 12's
seeds is not yet measured. The remaining index compares of the state
machine (search_end, measure_now and boundary_now) still reach clock
enables through two or three LUT levels, and they were not changed.

## Window part of the guard test

The window part of the guard test (timing section 4.3.12) adds three small
accumulators, the segment compares and the rounded products carried to the
correlator's output stage. The first build compared the segment places from
the sample index at the output stage and fed the accumulators in the same
cycle, and seed 1 reached only 119.47 MHz, with the index subtract through
in_copy and in_segment into the accumulators worst. The places are now
compared one stage early, as the window start is (f7173a6). The branch was
then timed by `rtl/branch/ooc.sh branch_sN N` for seeds 1 to 3.

| Build | Seed 1 | Seed 2 | Seed 3 | Timing LUT4 | Timing FF |
|---|---|---|---|---|---|
| a861215, before | 134.50 MHz | 133.60 MHz | 136.24 MHz | 2,957 | 2,912 |
| f7173a6, window part | 130.34 MHz | 127.73 MHz | 128.01 MHz | 3,206 | 3,106 |

```
build/ooc/branch_s1/nextpnr.log:Info: Max frequency for clock 'clk_dp': 130.34 MHz (PASS at 128.00 MHz)
build/ooc/branch_s2/nextpnr.log:ERROR: Max frequency for clock 'clk_dp': 127.73 MHz (FAIL at 128.00 MHz)
build/ooc/branch_s3/nextpnr.log:Info: Max frequency for clock 'clk_dp': 128.01 MHz (PASS at 128.00 MHz)
```

The worst paths are listed below. None of them runs through the new logic.

| Seed | Fmax | Worst path |
|---|---|---|
| 1 | 130.34 MHz | AGC in_restart into block_count, 7.68 ns, 5.17 ns of it routing |
| 2 | 127.73 MHz | estimator count through take and queue_ready into the stage tag, 7.83 ns, 5.71 ns routing |
| 3 | 128.01 MHz | timing unit res_sequence into freq_next, 7.82 ns, 6.34 ns routing |

Seed 2 misses 128 MHz by 0.27 MHz on the estimator's own path, which met
the target with 0.3 ns to spare before. The branch grew by 249 LUT4 and
194 FF in the timing unit, and routing now takes 67 % to 81 % of each
worst path, so the loss comes from placement, not from new logic depth. The estimator
path was not changed here. The whole design was not placed again.

## Window part against unrelated pairs

The window part now sums the energy of r - d over 64 reference pairs as
well and makes three compares (section 4.3.12). The branch was timed by
`rtl/branch/ooc.sh branch_sN N` for seeds 1 to 3 on the RTL of 1cc3b0a.

| Build | Seed 1 | Seed 2 | Seed 3 | Timing LUT4 | Timing FF |
|---|---|---|---|---|---|
| f7173a6, window part against P | 130.34 MHz | 127.73 MHz | 128.01 MHz | 3,206 | 3,106 |
| 1cc3b0a, window part against Q | 128.93 MHz | 132.05 MHz | 119.08 MHz | 3,553 | 3,153 |

```
build/ooc/branch_s1/nextpnr.log:Info: Max frequency for clock 'clk_dp': 128.93 MHz (PASS at 128.00 MHz)
build/ooc/branch_s2/nextpnr.log:Info: Max frequency for clock 'clk_dp': 132.05 MHz (PASS at 128.00 MHz)
build/ooc/branch_s3/nextpnr.log:ERROR: Max frequency for clock 'clk_dp': 119.08 MHz (FAIL at 128.00 MHz)
```

The worst paths are listed below. None of them runs through the new
logic.

| Seed | Fmax | Worst path |
|---|---|---|
| 1 | 128.93 MHz | estimator magnitude_boundary into shift, 7.76 ns, 5.74 ns of it routing |
| 2 | 132.05 MHz | timing unit waiting through the state decode and angle_done into freq_at, 7.57 ns, 5.92 ns routing |
| 3 | 119.08 MHz | timing unit res_sequence through res_valid, res_pilot_good and angle_done into freq_at, 8.39 ns, 6.74 ns routing |

Seed 3 misses 128 MHz by 8.9 MHz on the timing unit's result path, the
same path that was worst on seed 3 at f7173a6 (7.82 ns, 6.34 ns routing),
so seeds 1 and 2 meet the target and seed 3 does not. This is a known
miss. The result path was not changed here, and no attempt was made to
shorten it. The reference sums add 347 LUT4 and 47 FF to the timing unit,
more than the window part against P took, because the three compares of
up to 26 bits and the two offset compares are built from carry chains.

## Feed decode, result and boundary compares

The release-candidate run timed the branch at 2ae2809 by `rtl/branch/ooc.sh
branch_sN N` for seeds 1 to 3 and missed 128 MHz on all three (121.11,
118.55 and 119.03 MHz), but kept no worst path. The branch RTL of e6cb0f3
equals that of 2ae2809, and the same three runs there gave the same
figures. On every seed the worst path ran from the estimator's count
through take, the abort terms and the feed decode into a bit of the stage 1
tag, ten LUT levels in all.

```
Info:   clk-to-q  0.40  0.40 Source estimate.count_TRELLIS_FF_Q_3.Q
Info:      logic  0.18  1.35 Source estimate.take_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1.F
Info:      logic  0.18  4.07 Source estimate.abort_LUT4_A.F
Info:      logic  0.18  4.41 Source estimate.feed_TRELLIS_FF_Q_CE_LUT4_Z_B_LUT4_Z.F
Info:      logic  0.18  8.14 Source estimate.entry_LUT4_Z_2.F
Info:      setup  0.00  8.26 Source estimate.tag_TRELLIS_FF_Q_352.DI
Info: 2.19 ns logic, 6.06 ns routing
```

The chain had two causes. in_progress was the 11-bit compare of count with
IDLE, and take, the token and leave_queue all started from it. The entry
selects use_buffer and queue_wait were then formed through leave_queue,
which carries the token and its abort terms even where queue_ready makes
them irrelevant. The first fix (6fd1ae7) keeps in_progress as a register
beside count, writes the two selects per queue_ready from registers and the
registered inputs, and registers the queue's compare with position 720 from
the same candidates as queue_ready. The new selects equal the old ones for
every value of their eleven inputs, checked by enumeration. The same
commit compares the timing unit's result sample and the result's symbol
counter a cycle early, from the next values, because that path set seed 3
at 1cc3b0a.

The second round took the new worst paths of seeds 1 and 2. Seed 1 ran from
result_here through the result decision into freq_at (7.54 ns, 5.89 ns of
it routing), with one hop of 1.93 ns from column 64 to column 25, where the
request registers sit beside the front end. Seed 2 ran from the AGC's
in_valid through load_now and load_code into the enable of gain_word. The
fix (5590ade) requests the search's integer word a cycle after its result
sample, from a registered strobe, and the AGC compares its load sample a
cycle early from the inputs that become in_index and load_at. The word
still applies at b(5), hundreds of samples later. Both paths were gone,
but seeds 1 and 2 fell to about 130.5 MHz on the boundary compare, which
ran through boundary_now and the restart decision into the loss registers.
The third fix (86593c6) compares the boundary sample a cycle early as well,
blocked in the cycle after a write of next_boundary.

Each change keeps the next state of every register, except that the
integer word's request to the front end leaves one cycle later for the
same sample, so the model was not changed. A simulation check compares
each early compare and each new register with its direct form on every
cycle after the first reset (timing unit, estimator and AGC).

Every round ran `rtl/branch/ooc.sh NAME N` for seeds 1 to 3 side by side,
with NAME base_sN, fix1_sN, fix2_sN and fix3_sN. The runs are compared in
the following table (Fmax after routing, 128 MHz target, LUT4 and FF of
the whole branch by `scripts/utilisation.py`, seed 1).

| Build | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF |
|---|---|---|---|---|---|
| e6cb0f3, before | 121.11 MHz | 118.55 MHz | 119.03 MHz | 15,440 | 11,945 |
| 6fd1ae7, feed selects, result compares | 132.57 MHz | 132.00 MHz | 135.28 MHz | 15,452 | 11,950 |
| 5590ade, request and AGC load | 130.53 MHz | 130.58 MHz | 137.19 MHz | 15,425 | 11,976 |
| 86593c6, boundary compare | 138.48 MHz | 133.55 MHz | 137.49 MHz | 15,405 | 11,978 |

```
build/ooc/fix3_s1/nextpnr.log:Info: Max frequency for clock 'clk_dp': 138.48 MHz (PASS at 128.00 MHz)
build/ooc/fix3_s2/nextpnr.log:Info: Max frequency for clock 'clk_dp': 133.55 MHz (PASS at 128.00 MHz)
build/ooc/fix3_s3/nextpnr.log:Info: Max frequency for clock 'clk_dp': 137.49 MHz (PASS at 128.00 MHz)
```

The worst path of each run is listed below, with its LUT levels and its
share of routing.

| Build | Seed | Fmax | Worst path |
|---|---|---|---|
| e6cb0f3 | 1 | 121.11 MHz | estimator count through take, abort and the feed decode into a stage 1 tag bit, 8.26 ns, 10 LUT, 6.06 ns routing |
| e6cb0f3 | 2 | 118.55 MHz | the same into the set-reset of a tag bit, 8.44 ns, 10 LUT, 5.95 ns routing |
| e6cb0f3 | 3 | 119.03 MHz | the same, 8.40 ns, 10 LUT, 6.21 ns routing |
| 6fd1ae7 | 1 | 132.57 MHz | timing unit result_here through the result decision into freq_at, 7.54 ns, 7 LUT, 5.89 ns routing |
| 6fd1ae7 | 2 | 132.00 MHz | AGC in_valid through load_now and load_code into the gain_word enable, 7.58 ns, 8 LUT, 5.74 ns routing |
| 6fd1ae7 | 3 | 135.28 MHz | timing unit next_boundary through the copy and segment offset adders into segment_match, 7.39 ns, carry chains, 4.29 ns routing |
| 5590ade | 1 | 130.53 MHz | timing unit waiting through locked and boundary_now into the loss_clear set-reset, 7.66 ns, 7 LUT, 5.72 ns routing |
| 5590ade | 2 | 130.58 MHz | timing unit next_boundary through the boundary compare into the loss_abort_sequence enable, 7.66 ns, 7 LUT, 6.00 ns routing |
| 5590ade | 3 | 137.19 MHz | as 6fd1ae7 seed 3, 7.29 ns, 4.18 ns routing |
| 86593c6 | 1 | 138.48 MHz | estimator magnitude_boundary through final_magnitude into shift, 7.22 ns, 4.57 ns routing |
| 86593c6 | 2 | 133.55 MHz | estimator count through the search index adder into a stage 1 tag bit, 7.49 ns, 4.86 ns routing |
| 86593c6 | 3 | 137.49 MHz | front end s7_delta_q through filled into signs, 7.27 ns, 5.13 ns routing |

At 86593c6 no timing unit path is the worst of any seed, and the branch
keeps 4.3 % above 128 MHz on its worst seed. Routing still takes 63 % to
71 % of each worst path.

The unit testbenches (`tests/tb/run_units.py --build build/units`) passed
11 of 11 at 6fd1ae7 and again at 86593c6, and the branch testbench passed
11 of 11 and 9 of 9 with `--wrapper` at each of the three commits. The front-end
testbench passed 3 of 3 at 5590ade. The top-level CI scenarios
(`tests/tb/top/run.py --build build/tb --ci --allow-known --jobs 3`) gave
52 passed and 0 failed on the RTL of 5590ade and again on that of 86593c6,
with no listed miss, in 17 min each. `make flow-test` passed 28 of 28.

Each new simulation check was seen to fail once, on clean_p074 of the
branch testbench or on the estimator testbench, with one mutation each.

| Mutation | Check that stopped the run |
|---|---|
| result sequence compared with h_sequence[2] instead of its next value | early result sequence compare, sample 6,913 |
| boundary compared from n instead of ahead_index | early boundary compare, sample 3,456 |
| AGC load sample compared from in_index and load_at | early load compare, sample 3,422 |
| queue_low taken from the held position instead of the picked candidate | queue_low against the queue compare |

The whole design was not placed again, so the effect on clk_dp of the
release-candidate run (104.92 MHz on seed 1, against the 105.6 MHz of a
10 % margin) is not measured. Seed 4 of the branch, the Icarus runs of the
branch testbench, the unit testbenches at 5590ade other than the branch and
front-end ones, the long scenarios and a formal equivalence check of the
changed units were not run.
