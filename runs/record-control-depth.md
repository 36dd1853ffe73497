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

The record control (36be833, 515593a) forms its next state twice, once
for a kept and once for a lost record, and rec_full only selects one of
the two. The two outcomes are kept nets. Without the keep, ABC folded rec_full back
into the deep logic and it still reached the registers through five
levels. With it, end_pending has no LSR of its own and takes its reset in
its LUT.

scripts/far_inputs.py counts the LUT levels from rec_full to every
register it reaches in each estimator of the synthesised netlist. It runs
in make ci, with a limit of three levels.

| Netlist | rec_full to a register, LUT levels | far_inputs.py |
|---|---|---|
| 11ab515 (RTL of 16e1bf8) | 4 to 7 (8 in branch 3), 7 to the LSR of end_pending | fails |
| 515593a | 1 to 3, 3 at error_valid and error_start | passes |

36be833 picked the taken state as record_next[lost], which Icarus Verilog
12 could not elaborate (an internal assertion at the member select), so the
four-state step of the release run of 3108abe failed. 515593a picks it with
lost ? record_next[1] : record_next[0].

scripts/equiv.sh proves the estimator of 515593a sequentially equivalent
to that of 16e1bf8 (61,059 equivalence cells, none unproven). With the
lost-record case of an end record planted to drop no event, one cell is
left unproven and the script fails.

| Figure (whole-design synthesis) | 16e1bf8 | 36be833 | 515593a |
|---|---|---|---|
| Estimator LUT4 (CCU2C as two) | 4,755 | 4,763 | 4,767 |
| Estimator FF | 3,415 | 3,415 | 3,415 |
| Whole design LUT4 | 76,978 | 77,005 | 77,030 |
| Packing, TRELLIS_COMB of 83,640 | 81,139 | 81,166 | see runs/closure-515593a.md |

The 12 unit testbenches, make flow-test, lint, synthesis and packing
passed on 36be833, and lint, the estimator's unit testbench and both
Icarus scenarios on 515593a. The branch of 36be833 placed alone
(`rtl/branch/ooc.sh`, 128 MHz) reached 131.39, 136.24 and 139.59 MHz on
seeds 1 to 3, against 134.37, 139.47 and 131.54 MHz at 9558dd6. It was not
placed alone again at 515593a.

## Not checked here

The whole design was not placed in this record. Its layouts are in the
release runs of 3108abe and 515593a (runs/closure-515593a.md).
