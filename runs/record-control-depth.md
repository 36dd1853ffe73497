# Estimator record control behind the combiner's full flag

## Cause

On seed 1 of 11ab515 clk_dp reached 97.52 MHz against 96, a margin of
1.6 %. scripts/setup_paths.py, run on that seed's routed SDF with each
clock's period less 10 %, found one endpoint under the margin in the whole
design:

```
clk_dp: 1 endpoints over 9.470 ns
   10.254 ns  gen_branch[0].datapath.estimate.end_pending_TRELLIS_FF_Q/LSR
clk_cmb: 0 endpoints over 10.823 ns
clk_tx: 0 endpoints over 6.313 ns
clk_rx[0]: 0 endpoints over 6.313 ns     (and clk_rx[1] to clk_rx[3])
clk_host: 0 endpoints over 18.939 ns
```

The next clk_dp endpoint, an FFT rotator register, was at 8.868 ns. The
slow path starts at the read reset synchroniser of branch 0's record FIFO
in the combiner, leaves the FIFO as wfull, and crosses the device to the
estimator (3.17 ns of route). There it passes seven LUT levels of the
record control and ends at the LSR of end_pending (1.77 ns of route).

```
 0.395  combiner.g_fifo[0].u_fifo.u_rrst.q_TRELLIS_FF_Q/Q
 1.369  combiner.g_fifo[0].u_fifo.wfull_LUT4_Z/F
 4.537  gen_branch[0].datapath.estimate.rec_full_LUT4_C/C
 8.199  gen_branch[0].datapath.estimate.end_pending_TRELLIS_FF_Q_LSR_LUT4_Z/F
 9.967  gen_branch[0].datapath.estimate.end_pending_TRELLIS_FF_Q/LSR
```

Synthesis had turned the clear of end_pending into a synchronous reset of
its own, so no other register could share its slice, and the placer put it
20 columns and 14 rows from its LUT. The same structure is in all four
estimators. On seeds 2, 3 and 4 these paths placed well, and no clk_dp
endpoint of those seeds was over 8.8 ns.

## Fix

The record control (36be833) forms its next state twice, once for a kept
and once for a lost record, and rec_full only selects one of the two. The
two outcomes are kept nets. Without the keep, ABC folded rec_full back
into the deep logic and it still reached the registers through five
levels. With it, end_pending has no LSR of its own and takes its reset in
its LUT.

scripts/far_inputs.py counts the LUT levels from rec_full to every
register it reaches in each estimator of the synthesised netlist. It runs
in make ci, with a limit of three levels.

| Netlist | rec_full to a register, LUT levels | far_inputs.py |
|---|---|---|
| 11ab515 (RTL of 16e1bf8) | 4 to 7 (8 in branch 3), 7 to the LSR of end_pending | fails |
| 36be833 | 1 to 3, 3 at error_valid and error_start | passes |

scripts/equiv.sh proves the estimator of 36be833 sequentially equivalent
to that of 16e1bf8 (61,059 equivalence cells, none unproven). With the
lost-record case of an end record planted to drop no event, one cell is
left unproven and the script fails.

| Figure (whole-design synthesis) | 16e1bf8 | 36be833 |
|---|---|---|
| Estimator LUT4 (CCU2C as two) | 4,755 | 4,763 |
| Estimator FF | 3,415 | 3,415 |
| Whole design LUT4 | 76,978 | 77,005 |
| Packing, TRELLIS_COMB of 83,640 | 81,139 | 81,166 |

The 12 unit testbenches, make flow-test, lint, synthesis and packing pass
on 36be833. The branch placed alone (`rtl/branch/ooc.sh`, 128 MHz) reached
139.59 MHz on seed 3, against 131.54 MHz at 9558dd6.

## Not checked here

The whole design was not placed in this record. Its layout is in the
release run of the same RTL (runs/closure-3108abe.md).
