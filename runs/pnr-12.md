# Place and route 12: the whole design with every unit, seed 1 misses clk_dp

Run 12 places the whole design at commit 37d5146, with the snapshot buffer,
the AGC, the DC and I/Q correction, the lane delays and eye scan, the full
register map, the pilot quality test and the new FFT schedule. It was made
by `make seeds` in a fresh clone (nextpnr 0.11.1, `--placer static`, both
LPF files and scripts/floorplan.py, the four seeds side by side), and took
76 minutes on a machine shared with other simulations. Later commits up to
the one that carries this record change only testbenches and documents.

## Result

Seeds 2 and 3 meet every clock. Seeds 1 and 4 miss clk_dp by 8 %, so the
committed seed fails and the release requirement (the committed seed and
one of three others) is not met by this run. No seed reports a hold
violation, and ecppack packs all four.

```
  clock                 target       seed1       seed2       seed3       seed4
  clk_tx                 144.0      176.06      168.01      177.18      172.59
  clk_host                48.0       73.61       91.81       86.99       92.89
  clk_rx[3]              144.0      188.89      199.12      171.61      180.54
  clk_rx[2]              144.0      193.87      174.22      189.97      192.23
  clk_rx[1]              144.0      180.93      192.68      192.83      172.77
  clk_rx[0]              144.0      190.99      175.75      189.83      191.83
  clk_dp                  96.0     88.20 F      104.88       97.53     87.89 F
  clk_cmb                 84.0      103.98      101.96       94.67      107.30
  clk_ref_24              24.0      179.69      182.02      195.85      187.27
  hold violations                        0           0           0           0
  verdict                             FAIL        PASS        PASS        FAIL

FAIL: committed seed fails, 2 of 3 others pass
```

The clocks of run 11 (commit a7a2d18, before the new units) and run 12 are
compared in the following table, in MHz for the worst of the four seeds.

| Clock | Target | Run 11 | Run 12 |
|---|---|---|---|
| clk_dp | 96 | 103.56 | 87.89 |
| clk_rx, worst of four | 144 | 178.13 | 171.61 |
| clk_cmb | 84 | 109.05 | 94.67 |
| clk_tx | 144 | 151.35 | 168.01 |
| clk_host | 48 | 124.91 | 73.61 |

## Worst path

On every seed the worst clk_dp path is the same, in the timing unit of
branch 2: the guard correlator's metric, the 21-bit compare with the best
metric so far, the peak logic and the clock enable of best_metric. The
compare's result goes to a LUT that the placer puts about 45 columns away
and comes back, so 87 % of the delay is routing.

```
Info: clk-to-q  0.40  0.40 Source gen_branch[2].datapath.unit.correlator.out_metric_TRELLIS_FF_Q_14.Q
Info:  routing  3.66  7.07 Net gen_branch[2].datapath.unit.peak_valid_LUT4_A_Z_LUT4_Z_D[1] (51,5) -> (7,39)
Info:  routing  3.32 10.57 Net gen_branch[2].datapath.unit.peak_active_LUT4_B_Z_LUT4_D_Z[1] (7,39) -> (51,5)
Info:    setup  0.00 11.34 Source gen_branch[2].datapath.unit.best_metric_TRELLIS_FF_Q_7.CE
Info: 1.48 ns logic, 9.86 ns routing
```

Seeds 3 and 4 show the same path at 10.25 and 11.38 ns, and seed 2 at
9.53 ns. The cause is the fill of the device more than the logic depth:
the new units took TRELLIS_COMB from 69,564 cells in run 11 to 81,412 of
83,640 (97 %), so the placer spreads each branch over its whole 56-column
region, and a path with two LUT levels after a carry chain can cross it
twice. The branch alone out of context meets 128 MHz on three seeds
(runs/branch-ooc.md), where this path is not critical. The next step is to
make the compare feed registers only, so that its result never has to
travel.

clk_cmb's worst path on seed 3 (94.67 MHz) runs from a combiner skid
buffer's head through the alignment stage's room logic to a reset of a
lane register, also mostly routing (9.16 of 10.56 ns).

## Device use

Seed 1 used the following after packing: TRELLIS_COMB 81,412 of 83,640
(97 %), TRELLIS_FF 58,785 (70 %), DP16KD 95 of 208, MULT18X18D 129 of
156, TRELLIS_IO 65, EHXPLLL 2 of 4, CLKDIVF 4 of 4, ECLKSYNCB 5 of 10,
ECLKBRIDGECS 1 of 2, DCCA 9 of 56. Synthesis gave 74,631 LUT4 (89.2 %),
with the units as listed in section 12.5 of the specification and in
`make synth`.

The placement picture of this run was replaced by that of run 13
(runs/pnr-13.md), so that one picture is kept.

## Not met or not checked

The committed seed misses clk_dp, so the release requirement is not met
by this run. The crossings are reported as cross-domain maximum delays in
each seed's summary.txt and stay below one destination period (largest
4.63 ns from clk_dp to the asynchronous outputs on seed 2). Hold is taken
from nextpnr's report, with the limits given in runs/pnr-hold.md.
