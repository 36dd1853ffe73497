# Whole design with the pull-in of two agreeing symbols and the refused-record rule

Commit 22f5eb6 changes the RTL of 24d8230 in two places. The search now
pulls a boundary in only when two successive symbols put a strong peak 2 or
more samples early, by the nearer of the two (runs/pull-in-costs.md,
a0ae2ac), and the combiner no longer counts a record that its FIFO refuses
while either side is in reset as an overflow (runs/crossing-resets.md
section 4, 7a12abd). The whole design was placed and routed once on this
RTL by `make release` in a fresh clone of 22f5eb6 with an empty HOME, which
ran every step below. No step was run apart, and the verdicts read:

```
step          status   minutes  command
packages        pass       0.0  python3 -m pip install ...
frozen          pass       0.0  make frozen
ci              pass       8.0  make ci
seeds           pass      64.9  make seeds
coverage        pass      21.5  make coverage
gate            pass      20.2  make gate
icarus          pass       6.8  make icarus
growth          pass       5.2  make growth
scenarios       pass      29.2  python3 tests/tb/top/run.py --build build/tb_all --all --allow-known --jobs 4
figures         pass       0.4  make figures

release: every step passed
```

The run is not a named release. Its verdicts stand for the RTL of
22f5eb6, which later commits leave unchanged.

## Place and route

Synthesis ended at 23:21 and the four seeds routed side by side in 53 to
66 minutes, seed 4 first. Every seed meets every clock with no hold
violation and keeps every crossing within its bound, and ecppack packed all
four. The summary (build/pnr/seeds.txt) reads, in part:

```
  clock                 target       seed2       seed1       seed3       seed4
  clk_tx                 144.0      187.69      194.67      183.18      153.68
  clk_host                48.0      119.76      117.97      112.65      120.95
  clk_rx[3]              144.0      195.27      192.68      188.25      186.22
  clk_rx[2]              144.0      195.43      181.03      190.88      188.15
  clk_rx[1]              144.0      189.68      197.98      183.55      175.28
  clk_rx[0]              144.0      205.38      196.31      215.29      205.72
  clk_dp                  96.0      113.61      113.95      113.43      113.57
  clk_cmb                 84.0       97.57       98.62      103.42      112.61
  clk_ref_24              24.0      204.50      228.10      208.68      247.16
  hold violations                        0           0           0           0
  ...
  clk_dp                  0.40     0.263 S     0.263 S     0.359 S     0.359 S
  clk_cmb                 0.40     0.359 S     0.359 S     0.359 S     0.317 S
  ...
  C12 clk_rx[2] -> clk_host cdc_sync              6.94        2.12        3.16        3.15        3.33     3.61
PASS: the committed seed (seed2) and 3 of 3 others meet every clock with no hold violation and every crossing within its bound
```

The worst of the four seeds on each clock, against 24d8230, is given in
the following table.

| Clock | Target (MHz) | 24d8230 | 22f5eb6 | Margin at 22f5eb6 |
|---|---|---|---|---|
| clk_dp | 96 | 111.66 (seed 1) | 113.43 (seed 3) | 18.1 % |
| clk_cmb | 84 | 97.99 (seed 1) | 97.57 (seed 2) | 16.1 % |
| clk_tx | 144 | 177.62 (seed 2) | 153.68 (seed 4) | 6.7 % |
| clk_rx[0] to [3] | 144 | 176.96 (seed 2) | 175.28 (seed 4, clk_rx[1]) | 21.7 % |
| clk_host | 48 | 114.51 (seed 1) | 112.65 (seed 3) | 135 % |
| least crossing margin | | 3.60 ns (C12) | 3.61 ns (C12, clk_rx[2]) | |
| packing | | 81,137 TRELLIS_COMB | 81,139 of 83,640 TRELLIS_COMB (97 %) | |

clk_tx on seed 4 misses the 10 % margin that the other seeds keep (27.2 %
or more). Its worst path is the one-bit resend loop of the transmit status
crossing in the host (host.u_tx_status, a cdc_bus on clk_tx), whose
register and next-state LUTs the placer put 43 columns apart:

```
Info:   clk-to-q  0.40  0.40 Source host.u_tx_status.resend_TRELLIS_FF_Q.Q
Info:    routing  2.59  2.99 Net host.u_tx_status.acknowledge_sync_LUT4_D_Z[0] (22,32) -> (65,21)
Info:    routing  2.55  6.22 Net host.u_tx_status.src_load_LUT4_B_C[1] (65,21) -> (22,32)
Info:      setup  0.29  6.51 Source host.u_tx_status.resend_TRELLIS_FF_Q.LSR
Info: 1.04 ns logic, 5.47 ns routing
```

Every other cell of that crossing lies within columns 61 to 68 and rows
17 to 30 in the routed netlist of seed 4. The resend register, with its own
clock, CE and LSR nets, sits in the free flip-flop of X22/Y32/SLICED, a
slice that a carry chain of branch 2's datapath fills, so at 97 % use the
placer found no nearer slot for that control set. Neither change of this
RTL touches that cell or the framer. Synthesis gives
76,976 LUT4 (92.0 %), 61,239 FF, 95 of 208 DP16KD and 141 of 156 MULT18,
against 76,966 LUT4 and 61,231 FF at 24d8230. Hold is as before: nextpnr
finds no violation, and the routed SDF gives 0.263 ns on clk_dp of seeds 2
and 1 and 0.317 ns on clk_cmb of seed 4, so hold against the assumed skew
allowance of 0.40 ns is not shown. The placement picture of seed 2 was
replaced by that of a later run (pictures/placement-5a818c8.png), so that
one picture is kept.

## Sign-off runs

| Run | Result |
|---|---|
| `make ci` | every stage passed in 8.0 min; 79 CI scenarios pass and 2 are listed (qam256_strong_branches, snapshot_three_bad); model tests 376, units 12, flow tests 54 |
| Every scenario | 93 of 104 pass and 11 are listed, 0 unlisted failures, every frame bit-exact |
| Latency | worst 19.03 us at guard 128 (adc_fast_200ppm_long) and 17.10 us at guard 64 (qam256_branch_rejoin), from the earliest masked ADC |
| Framer FIFO | high-water mark 104 of 256 (qam256_guard64_long) |
| Netlist smoke test | clean_64qam passes on the netlist, 1,081 s |
| Four-state | clean_64qam and capture_fill_never_clocked pass on Icarus |
| Coverage | 96.3 % (5,229 of 5,431 lines outside rtl/sim) |
| Growth | timing unit 3,422 to 3,660-3,663 LUT4 (+6.9 to +7.0 %), +2.3 % FF; combiner 6,051 to 6,345 LUT4 (+4.9 %), +3.3 % FF; EBR and MULT18 unchanged |
| Pins, clocks, floorplan | equal to d893fce |
| Model figures | 62.17 dB (64-QAM), 59.89 dB (256-QAM) against the twin |

The model tests of the pull-in (tests/model/test_pull_in.py, 26 tests)
were added after 22f5eb6, so `make ci` here counts 376 model tests; they
pass on the same model in 402 at 43a8dc8.

## Outside the release run

`rtl/branch/ooc.sh` placed the branch alone on seeds 1 to 3 at 9558dd6,
whose RTL is that of 22f5eb6, beside the release run: 134.37, 139.47 and
131.54 MHz against the 128 MHz aim (141.44, 132.73 and 129.68 at 24d8230).
scripts/record_scale.py at 9558dd6 met every manual row: codes 20 to 35
give 44.35 to 56.70 dB at 64-QAM with branch 0 in every combined symbol,
equal levels 61.99 to 62.09 dB, the mix 53.66 dB, and 0 saturated records.

## Not run

The estimator, combiner and timing unit were not placed alone on this RTL
apart from the combiner on seeds 1 and 2 at 7a12abd. The clk_tx path of
seed 4 was not mended, because no change of this RTL caused it and a new
layout could not be run in time.
