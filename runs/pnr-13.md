# Place and route 13: the peak compare feeds registers, four seeds met

Run 12 missed clk_dp on seeds 1 and 4 (88.20 and 87.89 MHz) on one path,
the same on every seed: branch 2's timing unit compared the correlator
metric with the best metric so far, and the result went through the peak
logic into the clock enable of best_metric, reaching a LUT about 45 columns
away on the way (runs/pnr-12.md). The fix (a861215) takes each sample into
the running maximum one cycle late. While it waits, its metric is compared
with the best metric and with the sample before it, each result is
registered, and the next cycle picks one of the two, so the enable of
best_metric is one LUT of registers. The candidate is read one cycle after
its search period or peak window ends, and every decision still falls on
the same sample, so the model is unchanged. A simulation check keeps a
second running maximum by the direct compare and compares every field after
each sample. It failed at sample 1152 of the branch case clean_p074 with
the two compare results swapped. The branch testbench (9 cases and 7
through the wrapper) and the 42 CI scenarios passed, and CI through
`.ci/run` passed on a fresh clone of 2eae312 in 16 min 12 s.

Run 13 is `make seeds` in a fresh clone of 9901fe8, whose RTL equals that
of 2eae312 (nextpnr 0.11.1, `--placer static`, both LPF files and
scripts/floorplan.py, the four seeds side by side). It took 77 minutes on a
machine shared with other simulations.

## Result

Every seed meets every clock, with no hold violation, and ecppack packs all
four. The release requirement (the committed seed and one of three others)
is met.

```
  clock                 target       seed1       seed2       seed3       seed4
  clk_tx                 144.0      177.65      169.00      148.43      176.30
  clk_host                48.0       90.05       95.48       88.00       87.82
  clk_rx[3]              144.0      181.03      179.24      175.13      167.59
  clk_rx[2]              144.0      182.35      183.35      175.04      187.34
  clk_rx[1]              144.0      171.85      197.63      189.29      189.50
  clk_rx[0]              144.0      197.86      196.62      204.50      197.75
  clk_dp                  96.0      112.42      110.27      111.56      120.21
  clk_cmb                 84.0      102.63       95.34       89.61      102.71
  clk_ref_24              24.0      194.70      198.89      183.12      214.18
  hold violations                        0           0           0           0
  verdict                             PASS        PASS        PASS        PASS

PASS: the committed seed (seed1) and 3 of 3 others meet every clock with no hold violation
```

The worst seed of each clock is compared with run 12 in the following
table, in MHz.

| Clock | Target | Run 12 (37d5146) | Run 13 (9901fe8) |
|---|---|---|---|
| clk_dp | 96 | 87.89 | 110.27 |
| clk_rx, worst of four | 144 | 171.61 | 167.59 |
| clk_cmb | 84 | 94.67 | 89.61 |
| clk_tx | 144 | 168.01 | 148.43 |
| clk_host | 48 | 73.61 | 87.82 |

## Worst paths

The timing unit no longer sets clk_dp on any seed. The worst clk_dp paths
are now ordinary arithmetic in the front end and the FFT, with about 60 %
of the delay in routing.

```
seed 1  gen_branch[1].datapath.front.s5_q -> front.qc                               8.90 ns
seed 2  gen_branch[1].datapath.transform.stages[7].butterfly -> twiddle.rotator    9.07 ns
seed 3  combiner.g_fifo[1].u_fifo.level_full -> gen_branch[1].datapath.estimate.end_pending (LSR)   8.96 ns
seed 4  gen_branch[3].datapath.transform.stages[7].butterfly -> twiddle.rotator    8.32 ns
```

clk_cmb is the tightest clock at 89.61 MHz on seed 3 (6.7 % margin). Its
path runs from a combiner skid buffer's head through the alignment stage's
room logic to the reset of a lane register, 9.76 of 11.16 ns in routing,
the path that run 12 showed as well. clk_tx falls to 148.43 MHz on seed 3
(3.1 % margin).

## Device use

Seed 1 used the following after packing: TRELLIS_COMB 81,664 of 83,640
(97 %), TRELLIS_FF 59,113 (70 %), DP16KD 95 of 208, MULT18X18D 129 of
156, and the I/O, PLL and clock cells of run 12.

The placement picture of this run was replaced by that of a later run (pictures/placement-5a818c8.png).

## Not met or not checked

clk_cmb and clk_tx keep less than a tenth of margin on their worst seeds,
and the device is full, so a later change of any unit can take a seed
back below its clock. The crossings are reported as cross-domain maximum
delays in each seed's summary.txt. Hold is taken from nextpnr's report,
with the limits given in runs/pnr-hold.md. The netlist smoke test passed
on this RTL (runs/gate-smoke.md).
