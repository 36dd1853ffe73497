# Whole design with the pilot count and the held copy sum

Commit 70e3983 merges the pilot count of row R87 (runs/pilot-restart.md)
and the held copy sum of row R93 (runs/window-reference.md) onto the RTL
of aae9926. Both change the timing unit, the first the estimator too, and
the branch placed alone then reached 126.18, 123.62 and 123.70 MHz on
seeds 1 to 3 against the aim of 128 MHz, so the whole design was placed
and routed again before either went into main. `make seeds` ran in a fresh
clone of 70e3983, the four seeds side by side on one core each, beside the
CI run and the long scenarios. Every seed routed, in about 113 minutes for
seed 4 and 118 to 122 minutes for the others, and ecppack packed all four.

The summary of the run (build/pnr/seeds.txt) is excerpted below.

```
  clock                 target       seed2       seed1       seed3       seed4
  clk_tx                 144.0      187.06      166.11      171.67      168.46
  clk_host                48.0      119.22      116.32      116.92      111.81
  clk_rx[3]              144.0      191.39      174.13      176.96      184.26
  clk_rx[2]              144.0      191.94      186.71      178.99      202.59
  clk_rx[1]              144.0      194.70      182.68      197.47      178.38
  clk_rx[0]              144.0      220.85      209.29      210.88      212.40
  clk_dp                  96.0      115.63      106.87      115.21      108.86
  clk_cmb                 84.0      104.24      103.18      108.60      104.58
  clk_ref_24              24.0      225.07      229.31      219.97      235.74
  hold violations                        0           0           0           0

  hold slack, ns         allow       seed2       seed1       seed3       seed4
  ...
  clk_dp                  0.40     0.263 S     0.263 S     0.263 S     0.359 S
  clk_cmb                 0.40     0.359 S     0.359 S     0.359 S     0.359 S
  ...
  C12 clk_rx[2] -> clk_host cdc_sync              6.94        2.63        3.10        3.18        2.32     3.76
  ...
  verdict                             PASS        PASS        PASS        PASS
NOT SHOWN: hold slack against the assumed clock skew allowance on seed2, seed1, seed3, seed4 (S above); the verdict takes hold from nextpnr's own analysis
PASS: the committed seed (seed2) and 3 of 3 others meet every clock with no hold violation and every crossing within its bound
```

| Clock | Target (MHz) | aae9926, worst of four seeds | 70e3983, worst of four seeds | Margin at 70e3983 |
|---|---|---|---|---|
| clk_dp | 96 | 112.20 | 106.87 (seed 1) | 11.3 % |
| clk_cmb | 84 | 104.99 | 103.18 (seed 1) | 22.8 % |
| clk_tx | 144 | 182.82 | 166.11 (seed 1) | 15.4 % |
| clk_rx[0] to [3] | 144 | 176.49 | 174.13 (seed 1, clk_rx[3]) | 20.9 % |
| clk_host | 48 | 111.36 | 111.81 (seed 4) | 133 % |
| least crossing margin | | 3.11 ns (C12) | 3.76 ns (C12, clk_rx[2]) | |
| packing | | 81,198 TRELLIS_COMB (97 %) | 80,878 of 83,640 TRELLIS_COMB (96 %) | |

Every clock keeps the 10 % margin on every seed. The least margin fell
from 16.9 % to 11.3 %, on clk_dp of seed 1, whose worst path runs from
the full flag of combiner FIFO 2 through the estimator of branch 2 into
the reset of end_pending, 7.24 of 9.36 ns in routing, with the last net
crossing from (45,28) to (24,51). The worst clk_tx path of seed 1 is the
host's status crossing in the clk_tx domain, 5.09 of 6.03 ns in routing
across 34 columns. Neither path passes through the logic that the two
fixes changed, so the drop is put down to placement, which was not shown
further.

Hold is as before. nextpnr finds no hold violation, and the slack from the
routed SDF is 0.263 ns on clk_dp of seeds 2, 1 and 3 (the FFT's
distributed RAM write address) and 0.359 to 0.363 ns elsewhere, below the
assumed skew allowance of 0.40 ns, so hold against skew is not shown.

The placement picture of seed 2 was replaced by that of a later run (pictures/placement-5a818c8.png), so that one picture is kept.
