# Place and route 10: every clock met

Run 10 took main at 47ac2df: run 8's RTL with the combiner's record FIFO
write sides reset from the branches' own reset copies (7778348) and the
FIFO's full look-ahead kept clear of the reset terms. Synthesis 5.5 min,
58,152 LUT4. nextpnr 0.11.1, seed 1, `--placer static`, both LPF files and
the per-branch regions of scripts/floorplan.py (`make pnr SEED=1` runs the
same commands). Placement took 11.1 minutes and routing 9.0 minutes.

Every clock meets its target, and nextpnr exited without an error and
listed no hold violation.

| Clock | Target MHz | Run 8 | Run 10 | Margin |
|---|---|---|---|---|
| clk_dp | 96 | 96.02 | 96.13 | 0.1 % |
| clk_rx[0] | 144 | 166.83 | 203.67 | 41.4 % |
| clk_rx[1] | 144 | 142.25 | 164.37 | 14.1 % |
| clk_rx[2] | 144 | 172.32 | 161.84 | 12.4 % |
| clk_rx[3] | 144 | 144.86 | 175.78 | 22.1 % |
| clk_cmb | 84 | 113.34 | 103.81 | 23.6 % |
| clk_tx | 144 | 168.01 | 160.21 | 11.2 % |
| clk_host | 48 | 190.26 | 201.98 | 320.8 % |
| clk_ref | 24 | 216.97 | 199.08 | 729.5 % |

```
Info: Max frequency for clock '$glbnet$clk_dp': 96.13 MHz (PASS at 96.01 MHz)
Info: Max frequency for clock '$glbnet$clk_rx[1]': 164.37 MHz (PASS at 144.01 MHz)
Info: Program finished normally.
```

clk_dp passes with almost no margin. Its worst path, 10.40 ns, runs from
branch 2's reset copy into the estimator's record data, through its record
logic. The capture clocks' worst paths (4.9 to 6.2 ns) still start at
their reset synchronisers. Only this seed was run on this netlist, so the
release requirement of the committed seed and one of three others is not
shown yet.

The routed design packs: `ecppack top.config top.bit` took 5 s (the
bitstream is not committed).

## Crossings

The largest cross-domain maximum delays between clocks were clk_dp to
clk_rx[0] (3.37 ns, the branch reset into the capture FIFO's write-side
reset synchroniser), clk_dp to clk_rx[2] (2.98 ns), clk_cmb to clk_dp
(2.68 ns) and clk_dp to clk_cmb (1.96 ns), each well below one period of
its destination clock.

## Use

TRELLIS_COMB 63,358 of 83,640 (75.8 %), TRELLIS_FF 46,487 (55.6 %), DP16KD
67 of 208, MULT18X18D 129 of 156, TRELLIS_IO 65, EHXPLLL 2 of 4, CLKDIVF 4
of 4, ECLKSYNCB 5 of 10, ECLKBRIDGECS 1 of 2, DCCA 9 of 56.

The placement picture of this run was replaced by that of run 13
(runs/pnr-13.md), so that one picture is kept.
