# Whole design with the tail compare and the wider erasure next to the DC

The RTL of e9eecae, the same as that of 2cf8f97, changes that of 6c49ad4
in two units of each branch. The timing unit's window part takes the
window's last 16 samples and a tail compare, which leaves out a window
that starts past its body and moves the next boundary 4 samples in
(runs/late-window-tail.md). The estimator erases every data carrier
within 2 bins of the ADC's DC, from NCO word bits 16 to 10 carried in the
descriptor (runs/dc-erasure-width.md).

## Run of e9eecae

`make release` in a fresh clone of e9eecae, with an empty HOME:

```
step          status   minutes  command
packages        pass       0.0  python3 -m pip install --quiet --disable-pip-version-check -r scripts/python-packages.txt
frozen          pass       0.0  make frozen
ci              pass       6.5  make ci
seeds           pass      90.5  make seeds
coverage        pass      21.5  make coverage
gate            pass      17.5  make gate
icarus          pass       4.5  make icarus
growth          pass       4.1  make growth
scenarios       pass      26.4  python3 tests/tb/top/run.py --build build/tb_all --all --allow-known --jobs 4
figures         pass       0.4  make figures

release: every step passed
```

| Clock | Target (MHz) | Seed 2 | Seed 1 | Seed 3 | Seed 4 | Least margin |
|---|---|---|---|---|---|---|
| clk_dp | 96 | 117.76 | 109.96 | 115.94 | 117.12 | 14.5 % |
| clk_cmb | 84 | 103.52 | 110.63 | 103.97 | 94.32 | 12.3 % |
| clk_tx | 144 | 184.74 | 194.67 | 193.24 | 188.25 | 28.3 % |
| clk_rx, worst of four | 144 | 179.15 | 190.40 | 189.93 | 167.31 | 16.2 % |
| clk_host | 48 | 121.33 | 116.95 | 117.98 | 117.04 | 143.6 % |

All four seeds route and meet every clock with 0 hold violations, and
ecppack packs all four. Every clock of every seed keeps the 10 % margin,
the least being 12.3 % (clk_cmb of seed 4). Every crossing is within its
bound, the least margin being 3.59 ns (C12, clk_rx[2] to clk_host, 3.35 ns
on seed 1 against 6.94 ns). Seed 2, the committed seed, took the longest
to route: 1,229 arcs were left after 4,056 s of routing, and it finished
about 90 minutes after the step began.

The worst paths are of the kinds the design had before, and none runs
through the window part or the erasure compare:

| Seed, clock | Delay | Path |
|---|---|---|
| 1, clk_dp | 9.09 ns | FFT stage 1 butterfly output into the rotator |
| 2, clk_dp | 8.49 ns | FFT stage 3 butterfly output into the rotator |
| 3, clk_dp | 8.63 ns | estimator w_sum into w13 |
| 4, clk_cmb | 10.60 ns | combiner output operand into its multiplier |

Hold against the 0.40 ns allowance is not shown: the worst slack is 0.317
ns on clk_dp and clk_cmb of seed 1 (correlator side register, combiner
delay memory read address), and 0.358 to 0.361 ns on the other seeds.

| Check | Result |
|---|---|
| Packing | 81,512 of 83,640 TRELLIS_COMB (97 %), 61,455 TRELLIS_FF |
| Synthesis | 77,345 LUT4, 61,455 FF, 95 EBR, 141 MULT18 |
| Scenarios | 103 of 114 pass, 11 listed, every frame bit-exact |
| Latency | 19.03 us at guard 128 (adc_fast_200ppm_long), 17.15 us at guard 64 (qam256_agc_fade) |
| Coverage | 96.3 % (5,251 of 5,450 lines outside rtl/sim) |
| Netlist smoke test | clean_64qam passes, 951 s |
| Four-state run | clean_64qam and capture_fill_never_clocked pass on Icarus |
| Unit growth | timing unit +8.3 to +9.0 % LUT4 and +3.2 % FF, combiner +4.9 % LUT4 |
| Figures | 62.17 dB (64-QAM) and 59.89 dB (256-QAM) against the twin |
| CI | 644 model tests, 12 unit testbenches, 54 flow tests, 89 CI scenarios pass and 2 are listed |

Against 6c49ad4 the least margin fell from 17.5 % to 12.3 %, on clk_cmb
of seed 4, in the combiner, which the change does not touch, so a new
placement of the whole design brought that path forward. The placement
picture of seed 2 was replaced by that of a later run (pictures/placement-5a818c8.png), so that one picture is kept.

## Failed run

A first `make release` of 70cc5d0, whose RTL is the same, stopped in its
ci step with "No space left on device": build folders of earlier runs
had filled the machine's disk. They were deleted, and the run above was
started afresh on e9eecae, which changes only a specification table.

## Not run

scripts/record_scale.py was run on the model of a60bd8c (RTL of 2cf8f97)
and met every row (codes 20 to 35 give 44.35 to 56.70 dB at 64-QAM, no
saturated record). No proof of equivalence applies, because both changes
alter behaviour; the model and the RTL are compared frame by frame in
every scenario.
