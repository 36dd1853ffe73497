# Release 1.0

Release 1.0 is commit d893fce. `make release` was run in a fresh clone of
it, with build/ empty and HOME an empty folder. The run installs the Python
packages of scripts/python-packages.txt, runs `make ci`, and then three
lanes side by side: the four place and route seeds; coverage, the netlist
smoke test and the four-state run; every scenario with the long ones, and
the model figures.

## 1. Verdicts

Every step passed, so release 1.0 is made (build/release/verdicts.txt).

```
commit d893fce9df95126b28d8ada0b02dbe37e522cd75

step          status   minutes  command
packages        pass       0.0  python3 -m pip install --quiet --disable-pip-version-check -r scripts/python-packages.txt
ci              pass      16.0  make ci
seeds           pass     192.0  make seeds
coverage        pass      27.0  make coverage
gate            pass      42.3  make gate
icarus          pass      10.5  make icarus
scenarios       pass      38.8  python3 tests/tb/top/run.py --build build/tb_all --all --allow-known --jobs 4
figures         pass       0.5  make figures

release: every step passed
```

The run before it, on 64b2c38, has the same RTL, constraints and flow with
seed 1 committed. Its verdicts were read from its step logs, because it was
stopped before it wrote verdicts.txt, and are given below.

| Step | Verdict at 64b2c38 | Figure |
|---|---|---|
| packages | pass | |
| ci | pass | ci: every stage passed, 18.3 minutes |
| seeds | fail, stopped | seed 1 misses clk_tx; seeds 2 and 3 meet every clock; seed 4 was still routing when the run was stopped |
| coverage | pass | 5,039 of 5,252 RTL lines (95.9 %) |
| gate | pass | clean_64qam on the synthesised netlist, 2,348 s |
| icarus | pass | clean_64qam four-state, 1 passed |
| scenarios | pass | 56 passed, 0 failed |
| figures | pass | 62.17 dB against the twin |

## 2. Committed seed

Seed 1 of 64b2c38 missed clk_tx, and seeds 2 and 3 met every clock, seed 2
with 18.5 % or more.

```
  clock                 target       seed2       seed1       seed3
  clk_tx                 144.0      180.80    138.72 F      162.84
seed1: clock clk_tx fails: 138.72 MHz against 144.01 MHz
```

The worst clk_tx path of seed 1 runs in the framer's word sequencer:

```
Info:    routing  1.86  2.26 Net framer.skid_high[32] (66,29) -> (68,8)
Info:      logic  0.18  2.44 Source framer.second_word_next_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
...
Info:    routing  0.98  6.28 Net framer.send_data_LUT4_Z_5_D_LUT4_Z_1_D[3] (68,7) -> (65,4)
Info:      setup  0.00  7.21 Source framer.link_data_TRELLIS_FF_Q_14.DI
Info: 1.65 ns logic, 5.55 ns routing
```

The skid register that holds the entry flags was placed 21 rows from the
decode, and six LUT levels follow it. The framer has no placement region
(section 14.1), and the same sequencer path is the worst clk_tx path of
seeds 2 and 3 as well (5.53 and 6.14 ns). Seed 2 became the committed seed
in d893fce, and `make seeds` judges the first seed of its list as the
committed one. No RTL or constraint changed, so each seed of d893fce places
and routes the netlist of 64b2c38 again. Seed 1's miss stays in the
README's known issues with this cause.

## 3. Place and route, four seeds

`make seeds` of d893fce (nextpnr 0.11.1, `--placer static`,
scripts/floorplan.py), summary of scripts/pnr_summary.py with the
committed seed 2 first. An S marks a hold slack below the assumed clock
skew allowance (section 12.6). Seeds 1 to 3 routed to the same designs as
in the run of 64b2c38 (the routed netlist of seed 3 is identical byte for
byte, and the clock figures of seeds 1 and 2 are the same).

```
  clock                 target       seed2       seed1       seed3       seed4
  clk_tx                 144.0      180.80    138.72 F      162.84      172.80
  clk_host                48.0      123.98      118.60      121.49      122.43
  clk_rx[3]              144.0      179.57      201.78      167.87      154.63
  clk_rx[2]              144.0      200.72      197.55      192.94      179.08
  clk_rx[1]              144.0      181.00      188.15      175.01      168.61
  clk_rx[0]              144.0      198.85      195.12      177.68      195.85
  clk_dp                  96.0      114.86      118.57      111.06      111.30
  clk_cmb                 84.0       99.51      104.56      110.41      106.01
  clk_ref_24              24.0      191.20      167.73      214.36      185.19
  hold violations                        0           0           0           0

  hold slack, ns         allow       seed2       seed1       seed3       seed4
  clk_tx                  0.40     0.359 S     0.361 S     0.359 S     0.359 S
  clk_host                0.40     0.359 S     0.359 S     0.359 S     0.359 S
  clk_rx[3]               0.40     0.361 S     0.359 S     0.361 S     0.359 S
  clk_rx[2]               0.40     0.359 S     0.359 S     0.359 S     0.359 S
  clk_rx[1]               0.40     0.359 S     0.359 S     0.359 S     0.361 S
  clk_rx[0]               0.40     0.359 S     0.361 S     0.359 S     0.359 S
  clk_dp                  0.40     0.358 S     0.263 S     0.359 S     0.359 S
  clk_cmb                 0.40     0.359 S     0.359 S     0.359 S     0.359 S
  clk_ref_24              0.40     0.359 S     0.361 S     0.359 S     0.359 S

  crossing, ns                                   bound       seed2       seed1       seed3       seed4   margin
  C1  clk_rx[0] -> clk_dp async_fifo              6.94        1.13        1.12        0.96        1.00     5.81
  C1  clk_rx[1] -> clk_dp async_fifo              6.94        1.29        1.15        1.44        1.11     5.50
  C1  clk_rx[2] -> clk_dp async_fifo              6.94        1.12        1.41        1.38        1.35     5.53
  C1  clk_rx[3] -> clk_dp async_fifo              6.94        1.12        1.59        1.20        1.43     5.35
  C1  clk_dp -> clk_rx[0] async_fifo              6.94        1.34        1.11        1.94        2.60     4.34
  C1  clk_dp -> clk_rx[1] async_fifo              6.94        0.92        1.45        0.95        1.25     5.49
  C1  clk_dp -> clk_rx[2] async_fifo              6.94        1.41        1.12        1.16        1.45     5.49
  C1  clk_dp -> clk_rx[3] async_fifo              6.94        1.02        1.23        1.13        1.13     5.71
  C1  clk_rx[0] -> clk_dp cdc_sync                6.94        1.13        1.12        0.96        1.00     5.81
  C1  clk_rx[1] -> clk_dp cdc_sync                6.94        1.29        1.15        1.44        1.11     5.50
  C1  clk_rx[2] -> clk_dp cdc_sync                6.94        1.12        1.41        1.38        1.35     5.53
  C1  clk_rx[3] -> clk_dp cdc_sync                6.94        1.12        1.59        1.20        1.43     5.35
  C2  clk_dp -> clk_cmb async_fifo               10.42        1.63        1.65        2.46        2.62     7.80
  C2  clk_cmb -> clk_dp async_fifo               10.42        3.42        3.85        3.81        3.44     6.57
  C3  clk_cmb -> clk_tx async_fifo                6.94        1.84        1.39        1.40        1.18     5.10
  C3  clk_tx -> clk_cmb async_fifo                6.94        1.64        2.03        1.39        1.42     4.91
  C3  clk_tx -> clk_cmb cdc_sync                 11.90        1.64        2.03        1.39        1.42     9.87
  C4  clk_host -> clk_dp cdc_bus                 10.42        2.35        1.88        2.14        1.91     8.07
  C4  clk_dp -> clk_host cdc_bus                 20.83        2.45        4.12        4.46        3.49    16.37
  C4  clk_host -> clk_cmb cdc_bus                11.90        1.42        2.27        1.42        1.65     9.63
  C4  clk_cmb -> clk_host cdc_bus                20.83        1.58        2.11        2.87        1.60    17.96
  C4  clk_host -> clk_ref_24 cdc_sync            41.67        1.39        1.45        1.26        1.33    40.22
  C5  clk_dp -> clk_host cdc_bus                 20.83        2.45        4.12        4.46        3.49    16.37
  C5  clk_host -> clk_dp cdc_bus                 10.42        2.35        1.88        2.14        1.91     8.07
  C5  clk_cmb -> clk_host cdc_bus                20.83        1.58        2.11        2.87        1.60    17.96
  C5  clk_host -> clk_cmb cdc_bus                11.90        1.42        2.27        1.42        1.65     9.63
  C5  clk_tx -> clk_host cdc_bus                 20.83        1.37        1.57        1.39        1.38    19.26
  C5  clk_host -> clk_tx cdc_bus                  6.94        1.16        1.88        1.17        1.90     5.04
  C5  clk_ref_24 -> clk_host cdc_sync            20.83        1.41        2.07        1.36        1.47    18.76
  C6  clk_dp -> clk_cmb cdc_sync                 11.90        1.63        1.65        2.46        2.62     9.28
  C6  clk_dp -> clk_cmb cdc_pulse                11.90        1.63        1.65        2.46        2.62     9.28
  C7  clk_rx[0] -> clk_ref_24 cdc_sync           41.67        0.94        0.94        0.91        1.01    40.66
  C7  clk_rx[1] -> clk_ref_24 cdc_sync           41.67        1.11        1.45        0.76        0.91    40.22
  C7  clk_rx[2] -> clk_ref_24 cdc_sync           41.67        0.91        1.41        0.91        0.78    40.26
  C7  clk_rx[3] -> clk_ref_24 cdc_sync           41.67        0.77        2.32        1.20        1.05    39.35
  C8  clk_ref_24 -> clk_dp reset_sync            10.42        2.33        2.54        2.76        2.60     7.66
  C8  clk_ref_24 -> clk_cmb reset_sync           11.90        1.59        2.60        2.58        1.58     9.30
  C8  clk_ref_24 -> clk_tx reset_sync             6.94        2.78        3.20        1.62        1.16     3.74
  C8  clk_ref_24 -> clk_host reset_sync          20.83        1.41        2.07        1.36        1.47    18.76
  C8  clk_ref_24 -> clk_rx[0] reset_sync          6.94        2.54        2.36        1.41        1.37     4.40
  C8  clk_ref_24 -> clk_rx[1] reset_sync          6.94        1.87        1.34        1.85        1.66     5.07
  C8  clk_ref_24 -> clk_rx[2] reset_sync          6.94        1.56        1.61        1.37        1.17     5.33
  C8  clk_ref_24 -> clk_rx[3] reset_sync          6.94        1.39        1.32        1.39        1.38     5.55
  C9  clk_tx -> clk_tx_edge ODDRX2F              not timed by nextpnr, 0.42 ns margin on assumed figures (section 8.7)
  C10 clk_dp -> clk_host DP16KD                  not timed by nextpnr (section 4.4.5)
  C11 clk_host -> clk_rx[0] cdc_bus               6.94        1.99        1.71        1.84        1.67     4.95
  C11 clk_host -> clk_rx[1] cdc_bus               6.94        1.41        1.18        1.64        1.84     5.10
  C11 clk_host -> clk_rx[2] cdc_bus               6.94        1.69        1.90        1.64        1.97     4.97
  C11 clk_host -> clk_rx[3] cdc_bus               6.94        1.87        1.63        1.50        1.44     5.07
  C11 clk_rx[0] -> clk_host cdc_bus              20.83        1.95        3.12        2.23        1.77    17.71
  C11 clk_rx[1] -> clk_host cdc_bus              20.83        2.42        2.24        1.84        2.88    17.95
  C11 clk_rx[2] -> clk_host cdc_bus              20.83        1.66        1.64        1.67        2.08    18.75
  C11 clk_rx[3] -> clk_host cdc_bus              20.83        2.00        1.44        2.14        1.94    18.69
  C12 clk_rx[0] -> clk_host cdc_sync              6.94        1.95        3.12        2.23        1.77     3.82
  C12 clk_rx[1] -> clk_host cdc_sync              6.94        2.42        2.24        1.84        2.88     4.06
  C12 clk_rx[2] -> clk_host cdc_sync              6.94        1.66        1.64        1.67        2.08     4.86
  C12 clk_rx[3] -> clk_host cdc_sync              6.94        2.00        1.44        2.14        1.94     4.80
  C13 clk_rx_edge[0] -> clk_rx[0] IDDRX2F        not timed by nextpnr (section 4.1.2)
  C13 clk_rx_edge[1] -> clk_rx[1] IDDRX2F        not timed by nextpnr (section 4.1.2)
  C13 clk_rx_edge[2] -> clk_rx[2] IDDRX2F        not timed by nextpnr (section 4.1.2)
  C13 clk_rx_edge[3] -> clk_rx[3] IDDRX2F        not timed by nextpnr (section 4.1.2)
  verdict                             PASS        FAIL        PASS        PASS

seed1: nextpnr exited with status 1
seed1: clock clk_tx fails: 138.72 MHz against 144.01 MHz

NOT SHOWN: hold slack against the assumed clock skew allowance on seed2, seed1, seed3, seed4 (S above); the verdict takes hold from nextpnr's own analysis

PASS: the committed seed (seed2) and 2 of 3 others meet every clock with no hold violation and every crossing within its bound
```

Every listed crossing is within its bound on the four seeds, the least
margin 3.74 ns on C8 (the clk_tx reset, 3.20 ns on seed 1 against 6.94 ns).
ecppack packed each of the four routed seeds with exit status 0. After
packing the design takes 79,678 of 83,640 TRELLIS_COMB (95 %), 95 of 208
DP16KD and 141 of 156 MULT18X18D.

The picture of this placement was replaced by that of seed 2 of the
release run of 0c0dc98, and later by that of seed 2 of aae9926
(pictures/placement-5a818c8.png), so that one placement picture is kept.

## 4. Worst paths

The worst path of each clock below 20 % above its target on seeds 1 to 4
is listed below.

| Seed | Clock | MHz | Path | Routing |
|---|---|---|---|---|
| 2 | clk_cmb | 99.51 | combiner output stage, operand_re into the product register | 6.59 of 10.05 ns |
| 2 | clk_dp | 114.86 | FFT stage 7 of branch 3, butterfly output into the twiddle rotator | 5.24 of 8.70 ns |
| 1 | clk_tx | 138.72 | framer word sequencer, skid_high into link_data | 5.55 of 7.21 ns |
| 3 | clk_tx | 162.84 | framer word sequencer, skid_high into link_data | 4.49 of 6.14 ns |
| 3 | clk_dp | 111.06 | timing unit of branch 0, restart into the loss_clear_sequence enable | 7.35 of 9.00 ns |
| 3 | clk_rx[3] | 167.87 | capture reset of branch 3 into a DELAYF LOADN at the pins | 5.28 of 5.96 ns |
| 4 | clk_rx[3] | 154.63 | capture reset of branch 3 into the FCO DELAYF LOADN at the pins | 5.79 of 6.47 ns |

Routing takes 60 % to 89 % of every path in the table.

## 5. Hold

nextpnr reports no hold violation on any seed. It checks hold inside each
clock with no clock network skew (runs/pnr-hold.md). The summary derives
each clock's worst hold slack from the routed SDF and compares it with a
skew allowance of 0.40 ns for the primary clock network and 0.20 ns for the
edge clocks. Both figures are assumed, because no data sheet figure for the
skew of either network was found. The primary figure stands for the spread
from the centre multiplexers through a quadrant spine and a row branch to
the leaves, taken as a few hundred picoseconds at most, and an edge clock
spans half as far. The worst slack is 0.358 to 0.361 ns on every clock of
seeds 2, 3 and 4, and 0.263 ns on clk_dp of seed 1, so every clock stands
below the primary allowance. The worst paths are mostly a synchroniser's
or a reset pipe's first stage into its second, neighbours that share a
clock branch and see far less skew, so the comparison is pessimistic for
them. Hold is reported as not shown, not as met. Not checked: skew between
unrelated clocks (every such path is a crossing of section 2.3 with no hold
requirement), on-chip variation beyond nextpnr's delay spread, and the
transfers inside IDDRX2F and ODDRX2F.

## 6. Other steps

- Each step below passed at d893fce as at 64b2c38, with the figures given
  (the RTL and tests are the same).
- ci: lint, pin and document checks, 49 of 49 flow cases, 191 model tests,
  11 of 11 unit testbenches, the loop-back self-test, 52 of 52 CI
  scenarios, synthesis (75,269 LUT4, 60,230 FF, 95 EBR, 141 MULT18),
  packing, the clock constraint and edge clock checks, the netlist
  crossing check (57 crossings by clock pair and cell, every one
  synchronised and listed in section 2.3) and 6 of 6 live planted faults
  caught.
- scenarios: 56 of 56 pass bit-exact. Worst latency 16.36 us at guard 128
  (empty_outside_span, limit 24.00 us) and 16.38 us at guard 64
  (qam256_guard64 on the 256-QAM build, limit 22.67 us). Longest record gap
  3 clk_cmb cycles (adc_slow_bubbles) against the limit of 16.
  pilot_low_snr excluded 0 of 72 healthy branch symbols by either test
  (2.0e-5 expected). jump_p128 and jump_m16 combined no window off its
  symbol. strong_branches settled at codes 20, 26, 32 and 52 with no record
  at a field limit.
- figures: combined 64-QAM on a clean channel with four branches, 62.17 dB
  against the twin (worst symbol 56.00 dB, limit 33 dB).
- gate: clean_64qam passed on the Yosys netlist (before the carry-out cut),
  2,336 s for the testbench build and the run.
- icarus: clean_64qam passed four-state on Icarus, with no x or z in any
  dump or at the pins.

## 7. Field-update probe

The 256-QAM build was placed and routed on the release RTL (64b2c38) on
seeds 1 and 2, and both met every clock (runs/probe-256qam.md, probe 3).

## 8. Candidate run at e6cb0f3

`make release` was first run in a fresh clone of e6cb0f3 (the RTL of
2ae2809 with the combiner's rounding written for Icarus), with an empty
HOME, while the branch timing fixes were still being made. Every step
passed, so the two steps that had failed at 2ae2809 (the netlist smoke test
and the four-state run) pass with the fixes of 9ebf152, and every seed drew
its placement picture.

```
commit e6cb0f35678c6a04ae65444fdfd619a691a993bf

step          status   minutes  command
packages        pass       0.0  python3 -m pip install --quiet --disable-pip-version-check -r scripts/python-packages.txt
ci              pass      14.5  make ci
seeds           pass     138.0  make seeds
coverage        pass      29.5  make coverage
gate            pass      41.5  make gate
icarus          pass      13.0  make icarus
scenarios       pass      41.2  python3 tests/tb/top/run.py --build build/tb_all --all --allow-known --jobs 4
figures         pass       0.4  make figures

release: every step passed
```

Its clk_dp reached only 100.32 and 102.08 MHz on seeds 1 and 2 (4.5 % and
6.3 % above 96 MHz). On seeds 1, 2 and 4 the worst clk_dp path ran in the
timing unit of branch 0 or 2 from smp_valid through start_now and
progress_after into the clock enable of loss_clear_sequence, with 7.31 to
8.31 ns of its 9 to 10 ns in routing across the branch region. The branch
timing fixes of 86593c6 were merged after this run, so the release was run
again on 64b2c38 and d893fce.

## 9. Not run or not met

- Seed 1 misses clk_tx (section 2), so the committed seed is 2.
- The 10 % margin aim is met on every clock of seeds 2 and 3, and missed
  on seed 4 by clk_rx[3] (154.63 MHz, 7.4 %) and on seed 1 by clk_tx.
- Hold is not shown against the assumed clock skew (section 5).
- The transfers inside ODDRX2F (C9) and IDDRX2F (C13) and the snapshot
  block RAM read (C10) have no routed figure. C9 rests on the arithmetic of
  section 8.7 with assumed clock-tree figures.
- No bitstream was loaded into a device, and no figure here comes from a
  board.
