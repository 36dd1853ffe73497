# Release 1.1

Release 1.1 is commit f982748: the field update, with 256-QAM and the
64-sample guard in the product build, on the pins, clocks and floorplan of
release 1.0, and the fixes of the margin and weakness round (framer word
sequencer, DELAYF controls, record shift from the pilot level, half-bin
carrier loop, cut frames in the frame checker). It was made with
`make release` in a fresh clone of f982748, build/ empty and HOME an empty
folder. The run installs the Python packages of
scripts/python-packages.txt, runs `make frozen` and `make ci`, and then
three lanes side by side: the four place and route seeds; coverage, the
netlist smoke test, the four-state run and the growth table; every
scenario with the long ones, and the model figures. Two earlier release
runs, of 0c0dc98 and 59562f9, failed a step each (section 7).

## 1. Verdicts

build/release/verdicts.txt of the run of f982748:

```
step          status   minutes  command
packages        pass       0.1  python3 -m pip install --quiet --disable-pip-version-check -r scripts/python-packages.txt
frozen          pass       0.0  make frozen
ci              pass      25.5  make ci
seeds           pass     201.7  make seeds
coverage        pass      37.3  make coverage
gate            pass      51.9  make gate
icarus          pass      10.9  make icarus
growth          pass       9.9  make growth
scenarios       pass      59.4  python3 tests/tb/top/run.py --build build/tb_all --all --allow-known --jobs 4
figures         pass       1.9  make figures

release: every step passed
```

| Step | Figure |
|---|---|
| ci | ci: every stage passed; 65 CI scenarios pass, 2 listed misses; flow tests 54 of 54 |
| seeds | the committed seed 2 and seeds 1 and 3 meet every clock with at least 14.3 % margin and 0 hold violations; seed 4 stopped at the 200-minute limit with 6,463 arcs still to route |
| coverage | 5,149 of 5,358 RTL lines outside rtl/sim (96.1 %) |
| gate | clean_64qam on the synthesised netlist, passed in 2,901 s |
| icarus | clean_64qam four-state, 1 passed |
| growth | every unit within the limit (combiner +4.4 % LUT4, timing unit -0.9 %) |
| scenarios | 71 passed, 15 listed misses, 0 failed |
| figures | 62.17 dB (64-QAM) and 59.89 dB (256-QAM) against the twin |

The ci step took 25.5 minutes against about 21 in the earlier runs,
because other simulations shared the machine during this run.

## 2. Place and route, four seeds of f982748

`make seeds` of f982748 (nextpnr 0.11.1, `--placer static`,
scripts/floorplan.py, committed seed 2 first). The figures below are read
from each seed's summary (scripts/pnr_summary.py writes it beside the
routed design).

```
  clock                 target       seed2       seed1       seed3       seed4
  clk_tx                 144.0      185.98      190.15      190.69     missing
  clk_host                48.0      118.98      112.68      119.63     missing
  clk_rx[3]              144.0      188.11      198.37      193.80     missing
  clk_rx[2]              144.0      204.58      191.79      188.43     missing
  clk_rx[1]              144.0      187.34      187.62      204.79     missing
  clk_rx[0]              144.0      182.25      190.99      194.51     missing
  clk_dp                  96.0      109.78      114.46      109.70     missing
  clk_cmb                 84.0      111.17      110.35      109.61     missing
  clk_ref_24              24.0      179.05      182.25      196.00     missing
  hold violations                        0           0           0     missing

  hold slack, ns         allow       seed2       seed1       seed3       seed4
  ...
  clk_dp                  0.40     0.263 S     0.359 S     0.359 S     missing
  ...

  crossing, ns                                   bound       seed2       seed1       seed3       seed4   margin
  C1  clk_rx[1] -> clk_dp async_fifo              6.94        0.94        1.41        2.29        none     4.65
  C12 clk_rx[0] -> clk_host cdc_sync              6.94        1.87        1.94        2.76        none     4.18
  ...
  verdict                             PASS        PASS        PASS        FAIL

seed4: nextpnr was stopped by the flow's time limit of 200 minutes
seed4: last router line: 669000 iterations, 6463 arcs still to route

NOT SHOWN: hold slack against the assumed clock skew allowance on seed2, seed1, seed3 (S above); the verdict takes hold from nextpnr's own analysis

PASS: the committed seed (seed2) and 2 of 3 others meet every clock with no hold violation and every crossing within its bound
```

These tables are build/pnr/seeds.txt of the release run. Seeds 2, 1 and 3
meet every clock with 0 hold violations and at least 14.3 % margin (clk_dp
of seeds 2 and 3), every crossing with a routed figure is within its bound
(least margin 4.18 ns, C12, clk_rx[0] to clk_host on seed 3), and ecppack
packed each of them with exit status 0. Their figures equal those of the
same seeds of 0c0dc98 to the last digit, as the netlists are the same but
for source-line attributes.

Seed 4 did not route within the flow's limit of 200 minutes of nextpnr
(section 12.7): its router still had 6,463 arcs to route after 669,000
iterations. In the run of 0c0dc98 the same seed still had 43,161 arcs to
route after about 197 minutes. In this run the four nextpnr processes ran
at raised priority (nice -10) on a machine shared with other simulations,
so the router's progress per minute differs between the runs, and this
seed may route with more time. It stays a failed seed. A trial of nextpnr's second router
(`--router router2`) on the netlist of 0c0dc98 and seed 4, placed the same
way, was stopped at the same limit at its 33rd iteration with 51,341 overused
wires, rising from 13,275 at the 15th, so it routes this seed no better.
At 97 % of the TRELLIS_COMB the spread of routing time between seeds is
wide (about 91, 115 and 146 minutes for seeds 2, 1 and 3).

The framer's word sequencer no longer limits clk_tx. Seed 1, which missed
clk_tx at 138.72 MHz in release 1.0, reaches 190.15 MHz, and the worst
clk_tx path of seed 2 now runs from the FIFO's DP16KD output into the
register after it, 1.28 ns of routing behind the 4.10 ns that nextpnr
gives every DP16KD output:

```
Info:   clk-to-q  4.10  4.10 Source framer.u_fifo.memory_cell.ram.DOA4
Info:      setup  0.00  5.38 Source framer.fifo_word_TRELLIS_FF_Q_21.M
Info: 4.10 ns logic, 1.28 ns routing
```

The DELAYF loads no longer lead clk_rx. The worst clk_rx[0] path of seed
2 runs in the capture's word aligner (word to align_state, 4.19 of 5.49 ns
in routing), and the LOADN register is fed by the bank's load register
through one local route (that pair appears only as the shortest hold path
of clk_rx[1] on seed 2 and of clk_rx[3] on seed 1).

The worst paths of clk_dp and clk_cmb on seeds 1 and 2 are listed below.

| Seed | Clock | MHz | Path | Routing |
|---|---|---|---|---|
| 2 | clk_dp | 109.78 | AGC of branch 0, acquire_start into block_count | 6.77 of 9.11 ns |
| 2 | clk_cmb | 111.17 | framer, queue_read into the soft_count enable | 6.80 of 8.99 ns |
| 1 | clk_dp | 114.46 | FFT stage 3 of branch 1, butterfly output into the twiddle rotator | 5.28 of 8.74 ns |
| 1 | clk_cmb | 110.35 | combiner exponent alignment, member_factor into the product register | 5.60 of 9.06 ns |

After packing the design takes 81,139 of 83,640 TRELLIS_COMB (97 %), 95 of
208 DP16KD and 141 of 156 MULT18X18D, against 79,678 TRELLIS_COMB at
release 1.0. The placement picture of seed 2 was replaced by that of seed 2 of aae9926
(pictures/placement-5a818c8.png), so that one picture is kept.

## 3. Hold

nextpnr reports 0 hold violations on seeds 1 to 3. Against the assumed
clock skew allowance of 0.40 ns (section 12.6) the hold slack from the
routed SDF is 0.359 to 0.361 ns on every clock but clk_dp of seed 2, which
has 0.263 ns on the FFT's distributed RAM write address (stage 5 of branch
0), the same figure as clk_dp of seed 1 of release 1.0. Hold is therefore reported as not shown.

## 4. Growth, pins, clocks and floorplan

`make frozen` printed no difference in constraints/ and in the regions and
owners of scripts/floorplan.py against d893fce:

```
constraints/ against d893fce:
  no difference
floorplan regions and owners against d893fce:
  no difference
frozen: pins, clocks and floorplan equal d893fce
```

`make growth` synthesised d893fce and f982748 by the same flow:

```
unit                                        LUT4 1.0   LUT4 1.1       %      FF 1.0     FF 1.1       %     EBR 1.0    EBR 1.1       %  MULT18 1.0 MULT18 1.1       %
timing unit, branch 0                           3488       3455    -0.9        3183       3163    -0.6           2          2    +0.0           2          2    +0.0
combiner, phase correction, demapper            6076       6343    +4.4        5012       5183    +3.4          10         10    +0.0          21         21    +0.0
demapper (combiner_demap, kept)                  525        733   +39.6         307        474   +54.4           0          0    +0.0           0          0    +0.0  (not judged)
growth: every unit within the limit
```

Branches 1 to 3 give the same timing unit figures within 12 LUT4
(section 12.5 gives the whole table).

## 5. Scenarios, coverage and figures

Every scenario ran (`run.py --all --allow-known --jobs 4`): 71 passed and
the 15 listed in tests/tb/top/known_misses.txt failed as listed, each with
every frame bit-exact against the model. The worst latency of a passing
scenario is 17.08 us at the 128-sample guard (qam256_guard128) and 17.01 us
at the 64-sample guard (qam256_branch_rejoin), against 24.00 and 22.67 us.
The framer FIFO's high-water mark is 104 of 256 entries
(qam256_branch_rejoin), and the longest record gap of a staying branch 3
clk_cmb cycles against 16.

```
longest record gap 3 clk_cmb cycles (adc_slow_bubbles), limit 16, over the 86 scenarios that ran to their end
framer FIFO high-water mark 104 of 256 entries (qam256_branch_rejoin), over the 85 scenarios that ran to their end
15 known misses, listed in tests/tb/top/known_misses.txt
71 passed, 0 failed
```

Line coverage of the RTL by the CI scenarios is 96.1 % (5,149 of 5,358
lines outside rtl/sim), with rtl/framer the lowest folder at 90.0 %. The
model figures are 62.17 dB for 64-QAM and 59.89 dB for 256-QAM against the
twin on a clean channel with four branches, against bars of 33 and
39.07 dB:

```
combined 64-QAM, clean, four branches: 62.17 dB against the twin (worst symbol 56.00 dB), limit 33.00 dB met
combined 256-QAM, clean, four branches: 59.89 dB against the twin (worst symbol 55.73 dB), limit 39.07 dB met
```

## 6. Not checked

Hold against clock skew, skew between unrelated clocks and the transfers
inside IDDRX2F and ODDRX2F (C9, C10, C13) are not checked. The cut
netlist is checked by structure on the whole design and not proven
equivalent. The framer alone misses its out-of-context aim of 192 MHz on
clk_tx (runs/framer-ooc.md). Seed 4 did not route within the flow's limit,
so the four-seed figures of the margin round have three seeds.

## 7. Earlier release runs

The run of 0c0dc98 passed every step but the four-state run, whose Icarus
build failed, so release 1.1 was not made on it. Its verdicts were read
from the step logs (build/release/*.log), because its make seeds never
ended: seed 4 was still routing when the run was stopped.

| Step | Verdict at 0c0dc98 | Minutes | Figure |
|---|---|---|---|
| packages | pass | 0.0 | |
| frozen | pass | 0.0 | constraints/ and the floorplan regions and owners equal d893fce |
| ci | pass | 21.3 | ci: every stage passed; 65 CI scenarios pass, 2 listed misses |
| seeds | not finished | | seeds 2, 1 and 3 meet every clock with at least 14.3 % margin and 0 hold violations; seed 4 still routing |
| coverage | pass | 32.3 | 5,140 of 5,349 RTL lines outside rtl/sim (96.1 %) |
| gate | pass | 36.5 | clean_64qam on the synthesised netlist, 2,004 s |
| icarus | FAIL 2 | 0.2 | iverilog exit 56: 28 errors in rtl/estimator/estimator.sv |
| growth | pass | 10.4 | every unit within the limit (combiner +4.4 % LUT4) |
| scenarios | pass | 47.8 | 71 passed, 15 listed misses, 0 failed |
| figures | pass | 0.6 | 62.17 dB (64-QAM) and 59.89 dB (256-QAM) against the twin |

The Icarus build refused the estimator's record saturation windows, which
index an unpacked array word by a loop variable inside a part-select:

```
rtl/estimator/estimator.sv:1079: error: A reference to a net or variable (`f') is not allowed in a constant expression.
rtl/estimator/estimator.sv:1079: error: Array index expressions must be constant here.
```

The record shift that added them was tested on Verilator only, and make
icarus was last run on 4332730, before it was merged. Commit 59562f9 writes
the two parts out one by one and changes nothing else. Its synthesised
netlists (build/synth/synth.json and the cut build/synth/top.json) equal
those of 0c0dc98 in every module, cell, parameter and connection, in the
same order, and differ only in the source-line attributes of the
estimator's cells (JSON compared with every src attribute removed). make
icarus passes at 59562f9 (clean_64qam, 1 passed), and so do make lint and
the estimator's unit testbench.

The release run of 59562f9 was started at once. Its make frozen and make
ci passed (ci: every stage passed, 22.3 minutes, 65 CI scenarios pass and
2 are listed misses), its coverage is 96.1 % (5,149 of 5,358 lines), and
its cut netlist equals the one built by hand at 59562f9 byte for byte. Its
scenario step failed on one scenario:

```
FAIL sco_plus_100ppm_long   checker exit time-out: no output
70 passed, 1 failed
```

The framer FIFO check that the update added to the runner reassigned the
variable that holds the scenario's time-out, so the frame checker was
given 256 s, the FIFO's depth, in place of 900 s per 14 symbols. The
checker of the 1,300-symbol scenario took longer than that on the loaded
machine of this run and passed within it in the run of 0c0dc98. Commit
75f1ff7 gives the FIFO bound its own name. The release run of 59562f9 can
therefore not pass, and it was stopped while its seeds were still
placing. The next release run was made on f982748, after 75f1ff7.
