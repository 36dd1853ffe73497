# Whole design with a reset copy for each unit of the branch

The RTL of 6c49ad4 changes that of 515593a in the branch's reset only:
each unit of a branch takes its own two-stage copy of the reset request,
made inside the branch, where one copy at the top level drove the whole
branch (runs/unit-reset-copies.md). The branch is proven sequentially
equivalent to that of 515593a behind the top level's copy.

## Run of 6c49ad4

`make release` in a fresh clone of 6c49ad4, with an empty HOME:

```
step          status   minutes  command
packages        pass       0.0  python3 -m pip install --quiet --disable-pip-version-check -r scripts/python-packages.txt
frozen          pass       0.0  make frozen
ci              pass       6.8  make ci
seeds           pass      71.2  make seeds
coverage        pass      20.2  make coverage
gate            pass      18.8  make gate
icarus          pass       5.5  make icarus
growth          pass       4.0  make growth
scenarios       pass      27.2  python3 tests/tb/top/run.py --build build/tb_all --all --allow-known --jobs 4
figures         pass       0.4  make figures

release: every step passed
```

| Clock | Target (MHz) | Seed 2 | Seed 1 | Seed 3 | Seed 4 | Least margin |
|---|---|---|---|---|---|---|
| clk_dp | 96 | 117.18 | 112.82 | 116.44 | 115.18 | 17.5 % |
| clk_cmb | 84 | 103.89 | 99.69 | 100.38 | 104.45 | 18.7 % |
| clk_tx | 144 | 187.62 | 183.86 | 182.98 | 182.52 | 26.8 % |
| clk_rx, worst of four | 144 | 181.65 | 185.91 | 183.08 | 175.38 | 21.8 % |
| clk_host | 48 | 108.71 | 118.47 | 122.14 | 118.08 | 126 % |

All four seeds route and meet every clock with 0 hold violations, and
ecppack packs all four. Every clock of every seed keeps the 10 % margin,
the least being 17.5 % (clk_dp of seed 1). Every crossing is within its
bound, the least margin being 3.63 ns (C12, clk_rx[2] to clk_host, 3.31 ns
on seed 1 against 6.94 ns).

The worst paths are now of the kinds the design had before these mends:

| Seed, clock | Delay | Route | Path |
|---|---|---|---|
| 1, clk_dp | 8.864 ns | 5.40 ns | FFT stage 5 butterfly output into the rotator's multiplier |
| 4, clk_dp | 8.682 ns | 7.21 ns | timing unit scale register into the CE of scale_next |
| 1, clk_cmb | 10.031 ns | 6.57 ns | combiner output operand into its multiplier |

Hold against the 0.40 ns allowance is not shown: the worst slack is 0.263
ns on clk_dp of seed 4, 0.358 ns on clk_dp of seed 2 and 0.359 to 0.361 ns
elsewhere.

| Check | Result |
|---|---|
| Packing | 81,222 of 83,640 TRELLIS_COMB (97 %), 61,287 TRELLIS_FF |
| Synthesis | 77,061 LUT4, 61,287 FF, 95 EBR, 141 MULT18 |
| Scenarios | 94 of 105 pass, 11 listed, every frame bit-exact |
| Latency | 19.03 us at guard 128 (adc_fast_200ppm_long), 17.10 us at guard 64 (qam256_branch_rejoin) |
| Coverage | 96.3 % (5,234 of 5,433 lines outside rtl/sim) |
| Netlist smoke test | clean_64qam passes, 1,000 s |
| Four-state run | clean_64qam and capture_fill_never_clocked pass on Icarus |
| Unit growth | timing unit +6.9 to +7.0 % LUT4, combiner +5.0 % LUT4 |
| Figures | 62.17 dB (64-QAM) and 59.89 dB (256-QAM) against the twin |
| CI | 402 model tests, 12 unit testbenches, 80 CI scenarios pass and 2 are listed |

The placement picture of seed 2 was replaced by that of a later run
(pictures/placement-5a818c8.png), so that one picture is kept.

## Not run

record_scale.py was not run again (last run at 9558dd6, on the RTL of
22f5eb6). The estimator of 515593a is proven sequentially equivalent to
that of 16e1bf8, and the branch of 6c49ad4 to that of 515593a behind the
top level's reset copy.
