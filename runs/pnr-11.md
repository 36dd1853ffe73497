# Place and route 11: reset off the full flags, four seeds met

Run 10 met clk_dp by 0.1 %. Its worst path ran from branch 2's reset copy
across the device into the combiner's record FIFO, through the FIFO's full
flag, back to the estimator and through six levels of its record logic into
the synchronous reset of rec_data.

```
Info:   clk-to-q  0.40  0.40 Source gen_reset[2].branch_pipe.rst_out_TRELLIS_FF_Q.Q
Info:    routing  2.14  2.53 Net rst_datapath[2] (61,13) -> (52,42)
Info:      logic  0.18  3.05 Source combiner.g_fifo[2].u_fifo.wfull_LUT4_Z.F
Info:    routing  1.30  4.36 Net rec_full[2] (52,42) -> (40,32)
Info:      logic  0.18  9.35 Source gen_branch[2].datapath.estimate.rec_data_TRELLIS_FF_Q_LSR_LUT4_Z.F
Info:      setup  0.29  10.40 Source gen_branch[2].datapath.estimate.rec_data_TRELLIS_FF_Q_54.LSR
```

The cause was the crossing FIFO's full flag, `wfull = wrst | rrst_in_w |
whold | level_full`, which put the writer's raw reset in front of all the
writer's full logic. The same term set the worst paths of the capture
clocks, from the capture reset synchroniser through the capture FIFO's
wfull, the write enable and the pointer carry chain. A seed 1 run of main at
ecf7d0d, before the fix, showed both at once: clk_dp at 101.76 MHz on the
same reset path, and clk_rx[3] and clk_rx[1] failing.

```
Info:   clk-to-q  0.40  0.40 Source gen_branch[3].capture.rx_reset.rst_out_TRELLIS_FF_Q.Q
Info:    routing  3.05  3.44 Net gen_branch[3].capture.rst_capture (51,39) -> (5,53)
Info:      logic  0.18  4.41 Source gen_branch[3].capture.crossing.wfull_LUT4_Z.F
ERROR: Max frequency for clock '$glbnet$clk_rx[3]': 138.77 MHz (FAIL at 144.01 MHz)
```

The fix (6218386) takes wrst out of wfull, so the flag leaves flip-flops
only. The FIFO refuses a write in the first cycle of wrst itself, and wfull
rises a cycle later through whold, when the writer, which shares that
reset, has been cleared. In the estimator the 70 record field bits lose
their reset and are picked from the stage 13 tag alone, and the record kind
clears them at the output, so rec_full reaches only the kind and the control
state. The magnitude registers of the search lost their reset as well. The
control state, valid bits and counters keep theirs. The crossing FIFO
testbench, the estimator and branch testbenches, the 26 CI scenarios and the
Icarus four-state run of clean_64qam (no unknown value) passed on the fix.
The framer testbench, which read put and wfull in the first cycle of
rst_cmb, was changed to read the FIFO's own write (050194f).

## Before and after

The runs are listed in the following table. Each used nextpnr 0.11.1 with
`--placer static`, both LPF files and scripts/floorplan.py, as `make
pnr-run` does. Runs 11a and 11b were started by hand with the same options,
and seeds 1 to 4 by `make seeds` on the fix merged with main at a7a2d18,
which adds the host's register map.

| Run | Commit | Seed | clk_dp | clk_rx[0] | clk_rx[1] | clk_rx[2] | clk_rx[3] | clk_cmb | clk_tx | clk_host | clk_ref | Hold |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 10 | 47ac2df | 1 | 96.13 | 203.67 | 164.37 | 161.84 | 175.78 | 103.81 | 160.21 | 201.98 | 199.08 | none listed |
| 11a, before | ecf7d0d | 1 | 101.76 | 173.91 | 142.63 F | 193.27 | 138.77 F | 107.35 | 173.46 | 203.87 | 213.77 | 0 |
| 11b, fix | 6218386 | 1 | 108.46 | 197.24 | 182.52 | 180.57 | 179.82 | 113.25 | 179.44 | 210.39 | 181.62 | 0 |
| 11, seed 1 | a7a2d18 | 1 | 112.82 | 183.05 | 195.43 | 197.28 | 201.01 | 113.30 | 151.35 | 126.31 | 208.03 | 0 |
| 11, seed 2 | a7a2d18 | 2 | 109.43 | 199.48 | 196.58 | 183.99 | 182.88 | 111.62 | 182.22 | 125.80 | 193.12 | 0 |
| 11, seed 3 | a7a2d18 | 3 | 103.56 | 197.47 | 194.93 | 187.30 | 178.13 | 109.05 | 167.84 | 124.91 | 206.70 | 0 |
| 11, seed 4 | a7a2d18 | 4 | 109.21 | 193.76 | 218.15 | 186.12 | 197.28 | 116.59 | 179.82 | 127.23 | 195.35 | 0 |

Frequencies are in MHz against targets of 96 (clk_dp), 144 (clk_rx and
clk_tx), 84 (clk_cmb), 48 (clk_host) and 24 (clk_ref), and F marks a miss.
The hold column is the count in the post-route timing report, which for
these clocks covers same-clock paths without clock skew only
(runs/pnr-hold.md).

`make seeds` ended as below, and every seed's nextpnr and ecppack exited
with status 0. The edge clock and divider sites and the 19 clock
constraints matched the pin specification in all four runs.

```
  clk_dp                  96.0      112.82      109.43      103.56      109.21
  hold violations                        0           0           0           0
  verdict                             PASS        PASS        PASS        PASS
PASS: the committed seed (seed1) and 3 of 3 others meet every clock with no hold violation
```

clk_dp now has 7.9 % margin on its worst seed, against 0.1 % before. The
capture clocks have 23.7 % or more. clk_host fell from about 200 to about
125 MHz with the host's register map, still more than twice its target.

## Worst paths

The worst same-clock paths of clk_dp and clk_cmb on each seed are listed in
the following table.

| Seed | clk_dp path | ns | clk_cmb path | ns |
|---|---|---|---|---|
| 1 | branch 2 est_abort to the estimator's queue_inject compare | 8.86 | framer frame_mod to the soft_buffer enables | 8.83 |
| 2 | branch 2 timing unit search_start to the best_metric enables | 9.13 | framer queue_pop to the framer FIFO's RAM data | 8.96 |
| 3 | branch 0 correlator out_valid to the timing unit's freq_at | 9.66 | framer frame_mod to the soft_buffer enables | 9.17 |
| 4 | branch 3 timing unit best_metric to its own enables | 9.15 | framer queue_pop to the framer FIFO's RAM data | 8.57 |

No worst path of clk_dp, clk_cmb or clk_tx starts at a reset any more. The
timing unit paths are mostly routing (7.5 to 8.2 ns of the total), an
enable fanning out over its registers. The estimator path is its feed
logic, the next-state compares of the data queue, which also sets the
branch's worst path out of context. The capture clocks' worst paths (4.6 to
5.6 ns) run inside the lane aligner and the capture FIFO's pointer logic,
except on seed 2, where clk_rx[0]'s starts at the capture reset
synchroniser (5.02 ns). clk_ref's worst path starts at the board reset
synchroniser on three seeds (5.2 ns at most, against 41.7 ns). The
transmit clock's worst path is inside the framer's skid buffer (6.6 ns on
seed 1).

The largest cross-domain maximum delays were clk_dp to clk_rx[0] (3.14 ns,
seed 1), clk_cmb to clk_dp (3.13 ns, seed 1) and clk_host to clk_cmb
(3.06 ns, seed 3), each below one period of the destination clock.

## Use

nextpnr reported the use below on seed 1 (the other seeds place the same
netlist).

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB | 65,063 | 83,640 | 77.8 % |
| TRELLIS_FF | 48,371 | 83,640 | 57.8 % |
| DP16KD | 67 | 208 | 32.2 % |
| MULT18X18D | 129 | 156 | 82.7 % |
| TRELLIS_IO | 65 | 365 | 17.8 % |
| EHXPLLL | 2 | 4 | 50.0 % |
| CLKDIVF | 4 | 4 | 100.0 % |
| ECLKSYNCB | 5 | 10 | 50.0 % |
| ECLKBRIDGECS | 1 | 2 | 50.0 % |
| DCCA | 9 | 56 | 16.1 % |

The synthesis of the same netlist gave the per unit use below
(`scripts/utilisation.py build/synth/top.json --depth 2`, a CCU2C counted
as two LUT4), with 59,824 LUT4 in all.

| Unit | Count | LUT4 | FF | EBR | MULT18 |
|---|---|---|---|---|---|
| front end | 4 | 1,317 | 706 | 0 | 4 |
| timing | 4 | 2,911 | 2,742 | 2 | 2 |
| FFT | 4 | 3,923 | 3,199 | 7 | 16 |
| estimator | 4 | 3,908 | 2,950 | 5 | 8 |
| capture | 4 | 336 to 339 | 268 | 0 | 0 |
| combiner | 1 | 5,378 | 4,219 | 10 | 9 |
| framer | 1 | 1,107 | 370 | 1 | 0 |
| host | 1 | 2,110 | 2,728 | 0 | 0 |
| clock and reset | 1 | 309 | 174 | 0 | 0 |

The estimator took 3,846 LUT4 at ecf7d0d, 3,920 at 6218386 and 3,908 after
the merge, with 2,950 flip-flops in each. The fix changed nothing else in
it, so the difference is the record field multiplexer and the output clear
that replaced the reset of rec_data.

The placement picture of this run was replaced by that of run 13
(runs/pnr-13.md), so that one picture is kept.

## Not met or not checked

The branch misses 128 MHz out of context on three seeds (125.55, 125.42 and
122.38 MHz, runs/branch-ooc.md), on the estimator's feed compares, which
were not pipelined. No independent hold analysis was run. The seeds placed
the design with the host's register map but without the snapshot buffer,
the AGC, the I/Q correction and the other units still being written, so the
final four-seed run of the whole design is still to come. All runs shared
the machine with other place and route runs, so the times (15.5 minutes of
annealing placement and 11.7 minutes of routing on seed 1, 46.5 minutes of
wall time for `make seeds`) are not those of an idle machine.
