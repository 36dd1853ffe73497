# Whole design with the estimator's record control behind rec_full

The RTL of 515593a changes that of 16e1bf8 in the estimator's record
control only. rec_full picks between two next states formed without it,
so it reaches the control registers through at most three LUT levels in
place of eight (runs/record-control-depth.md). The estimator is proven
sequentially equivalent to that of 16e1bf8.

## Run of 3108abe (failed)

`make release` in a fresh clone of 3108abe, with an empty HOME, failed on
the four-state run and the seeds. Icarus Verilog 12 stopped with an internal assertion
(elab_expr.cc:2677) at the member select of record_next[lost], so neither
scenario built. ci, coverage, gate, growth, scenarios and figures passed.
515593a selects the taken state with lost ? record_next[1] :
record_next[0].

Seeds 1, 3 and 4 routed and met every clock with 0 hold violations:

| Clock | Target (MHz) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_dp | 96 | 111.31 | 112.76 | 107.57 |
| clk_cmb | 84 | 101.68 | 102.62 | 106.09 |
| clk_tx | 144 | 190.73 | 173.70 | 178.60 |
| clk_rx, worst of four | 144 | 186.71 | 189.11 | 187.23 |
| clk_host | 48 | 120.53 | 119.09 | 121.52 |

Seed 2 did not route. The flow stopped it at its limit of 200 minutes
with 25,749 arcs still to route after 651,000 router iterations, so the
seeds step failed as well as the four-state run. The worst clk_dp path of seed
4 (9.296 ns, 12.0 % margin) ran from the front end's output register of
branch 1 over 3.49 ns of route into the saturation compare of the guard
correlator and the LSR of r_re1. These figures stand for 3108abe only,
because 515593a changes the netlist.

## Run of 515593a

`make release` in a fresh clone of 515593a, with an empty HOME:

```
step          status   minutes  command
packages        pass       0.0  python3 -m pip install --quiet --disable-pip-version-check -r scripts/python-packages.txt
frozen          pass       0.0  make frozen
ci              pass       6.1  make ci
seeds           pass      65.9  make seeds
coverage        pass      21.5  make coverage
gate            pass      20.7  make gate
icarus          pass       6.3  make icarus
growth          pass       5.3  make growth
scenarios       pass      28.2  python3 tests/tb/top/run.py --build build/tb_all --all --allow-known --jobs 4
figures         pass       0.4  make figures

release: every step passed
```

| Clock | Target (MHz) | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 96 | 116.43 | 118.92 | 104.55 | 110.56 |
| clk_cmb | 84 | 111.51 | 110.08 | 101.92 | 113.16 |
| clk_tx | 144 | 185.15 | 185.53 | 200.16 | 195.12 |
| clk_rx, worst of four | 144 | 167.73 | 183.99 | 183.28 | 173.22 |
| clk_host | 48 | 115.17 | 114.64 | 121.88 | 122.96 |

All four seeds route and meet every clock with 0 hold violations, every
crossing is within its bound (least margin 4.32 ns, C8 clk_ref_24 to
clk_rx[1] and C12 clk_rx[0] to clk_host), and ecppack packs all four. Seed
1's clk_dp went from 97.52 MHz at 11ab515 to 118.92 MHz.

The 10 % margin is met on seeds 2, 1 and 4 (15.2 % or more, clk_dp of seed
4) and missed on seed 3, whose clk_dp keeps 8.9 %. scripts/setup_paths.py
finds two endpoints over 9.470 ns on that seed, both in the same path:

```
clk_dp: 6 endpoints over 9.000 ns
    9.565 ns  gen_branch[1].datapath.unit.cordic.step_..._TRELLIS_FF_Q_8/DI
    9.565 ns  gen_branch[1].datapath.unit.cordic.step_..._TRELLIS_FF_Q_7/DI
    9.193 ns  gen_branch[3].datapath.transform.stages[7].twiddle.rotator.im_im_TRELLIS_FF_Q_12/M
```

```
 0.395  gen_reset[1].branch_pipe.rst_out_TRELLIS_FF_Q.Q
 4.560  gen_branch[1].datapath.unit.restart_LUT4_D.C
 9.447  gen_branch[1].datapath.unit.cordic.step_..._LUT4_B_Z_LUT4_Z.F   (five LUT levels)
 9.565  gen_branch[1].datapath.unit.cordic.step_..._TRELLIS_FF_Q_8.DI
```

The path starts at the one register that drives the reset of all of
branch 1 (front end, AGC, timing unit, FFT, estimator and glue). It lies
outside every floorplan region, among loads spread over the branch, the
combiner's record FIFO and the host, and its net reaches the guard angle's
control in the timing unit after 4.17 ns.

Hold against the 0.40 ns allowance is not shown: the worst slack is 0.263
ns on clk_dp of seed 4, 0.317 ns on clk_dp of seed 3 and clk_cmb of seed 1,
and 0.359 to 0.361 ns elsewhere.

| Check | Result |
|---|---|
| Packing | 81,191 of 83,640 TRELLIS_COMB (97 %), 61,239 TRELLIS_FF |
| Synthesis | 77,030 LUT4, 61,239 FF, 95 EBR, 141 MULT18 |
| Scenarios | 94 of 105 pass, 11 listed, every frame bit-exact |
| Latency | 19.03 us at guard 128 (adc_fast_200ppm_long), 17.10 us at guard 64 (qam256_branch_rejoin) |
| Coverage | 96.3 % (5,234 of 5,433 lines outside rtl/sim) |
| Netlist smoke test | clean_64qam passes, 1,104 s |
| Four-state run | clean_64qam and capture_fill_never_clocked pass on Icarus |
| Unit growth | timing unit +6.9 to +7.0 % LUT4, combiner +5.0 % LUT4 |
| Figures | 62.17 dB (64-QAM) and 59.89 dB (256-QAM) against the twin |
| CI | 402 model tests, 12 unit testbenches, 80 CI scenarios pass and 2 are listed |

The placement picture of seed 2 was replaced by that of a later run
(pictures/placement-5a818c8.png), so that one picture is kept.
