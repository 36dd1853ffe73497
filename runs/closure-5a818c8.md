# Whole design with the late limit, the window place below E = 2 and the copy gate

The RTL of 5a818c8, the same as that of a166e7a, changes that of 2cf8f97
in the timing unit of each branch only. The timing error filter takes a
late error of 4 or more as 3, E = 0 and 1 place the window as E = 2, and
no copy of the window part is summed in the cycle after a boundary
(runs/window-place.md).

## Run of 5a818c8

`make release` in a fresh clone of 5a818c8, with an empty HOME:

```
step          status   minutes  command
packages        pass       0.0  python3 -m pip install --quiet --disable-pip-version-check -r scripts/python-packages.txt
frozen          pass       0.0  make frozen
ci              pass       6.4  make ci
seeds           pass      76.4  make seeds
coverage        pass      22.1  make coverage
gate            pass      16.1  make gate
icarus          pass       4.0  make icarus
growth          pass       3.3  make growth
scenarios       pass      22.9  python3 tests/tb/top/run.py --build build/tb_all --all --allow-known --jobs 4
figures         pass       0.3  make figures

release: every step passed
```

| Clock | Target (MHz) | Seed 2 | Seed 1 | Seed 3 | Seed 4 | Least margin |
|---|---|---|---|---|---|---|
| clk_dp | 96 | 111.27 | 113.07 | 108.54 | 114.03 | 13.1 % |
| clk_cmb | 84 | 100.14 | 100.59 | 107.64 | 100.11 | 19.2 % |
| clk_tx | 144 | 173.55 | 166.14 | 177.05 | 200.40 | 15.4 % |
| clk_rx, worst of four | 144 | 174.46 | 180.08 | 164.34 | 179.21 | 14.1 % |
| clk_host | 48 | 112.27 | 126.37 | 110.83 | 114.22 | 130.9 % |

All four seeds route and meet every clock with 0 hold violations, and
ecppack packs all four. Every clock of every seed keeps the 10 % margin,
the least being 13.1 % (clk_dp of seed 3). Every crossing is within its
bound, the least margin being 4.17 ns (C12, clk_rx[1] to clk_host, 2.77 ns
on seed 2 against 6.94 ns).

The worst paths are of the kinds the design had before:

| Seed, clock | Delay | Path |
|---|---|---|
| 3, clk_dp | 9.21 ns | FFT stage 3 butterfly output into the rotator |
| 2, clk_dp | 8.99 ns | FFT stage 5 butterfly output into the rotator |
| 1, clk_dp | 8.84 ns | estimator est_valid through the gain logic into gain_scale |
| 2, clk_cmb | 9.99 ns | combiner output operand into its multiplier |
| 4, clk_cmb | 9.99 ns | combiner member factor into its product |

None runs through the timing unit. The estimator path of seed 1 is the
one that misses 128 MHz in the branch out of context on one seed
(runs/window-place.md).

Hold against the 0.40 ns allowance is not shown: the worst slack is
0.263 ns on clk_dp of seed 3 (FFT distributed RAM write address), 0.317
ns on clk_cmb of seed 1 (combiner delay memory read address), and 0.359
to 0.361 ns elsewhere.

| Check | Result |
|---|---|
| Packing | 81,606 of 83,640 TRELLIS_COMB (97.6 %), 61,495 TRELLIS_FF |
| Synthesis | 77,419 LUT4, 61,495 FF, 95 EBR, 141 MULT18 |
| Scenarios | 106 of 117 pass, 11 listed, every frame bit-exact |
| Latency | 19.03 us at guard 128 (adc_fast_200ppm_long), 17.12 us at guard 64 (qam256_agc_fade) |
| Coverage | 96.4 % (5,259 of 5,457 lines outside rtl/sim) |
| Netlist smoke test | clean_64qam passes, 854 s |
| Four-state run | clean_64qam and capture_fill_never_clocked pass on Icarus |
| Unit growth | timing unit 3,727 to 3,733 LUT4 (+8.9 to +9.1 %) and 3,295 FF (+3.5 %), combiner +4.9 % LUT4 |
| Figures | 62.17 dB (64-QAM) and 59.89 dB (256-QAM) against the twin |
| CI | 704 model tests, 12 unit testbenches, 54 flow tests, 91 CI scenarios pass and 3 are listed |

Against e9eecae the least margin rose from 12.3 % to 13.1 % and moved
from clk_cmb of seed 4 to clk_dp of seed 3. Seeds 4, 3 and 2 finished
41, 48 and 49 minutes after nextpnr started, and seed 1 last, after 75
minutes. The placement picture of seed 2 is runs/pictures/placement-5a818c8.png.

## Listed scenarios

The run of every scenario lists 11 misses. Against e9eecae,
two_path_e0_seed223 and low_snr_5db_guard64 left the list, and
two_path_e0_guard64_seed12 (one wrong sign of magnitude 1 in a frame of
two branches before all four are combined) and low_snr_5db (395 of 616
healthy symbols excluded at 5 dB against a derived 60 %) joined it.

## Not run

scripts/record_scale.py ran on the model of 26eb6c3 and met every row
(runs/window-place.md). No proof of equivalence applies, because the
change alters behaviour; the model and the RTL are compared frame by frame
in every scenario, and the copy assertion checks every copy of the window
part in simulation.
