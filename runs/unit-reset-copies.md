# A reset copy for each unit of the branch

## Cause

On seed 3 of 515593a clk_dp reached 104.55 MHz against 96, a margin of
8.9 % (runs/closure-515593a.md). scripts/setup_paths.py found two
endpoints over 9.470 ns, both on one path:

```
 0.395  gen_reset[1].branch_pipe.rst_out_TRELLIS_FF_Q.Q
 4.560  gen_branch[1].datapath.unit.restart_LUT4_D.C
 6.230  gen_branch[1].datapath.unit.cordic.update_LUT4_D_1_Z_LUT4_Z.F
 9.447  gen_branch[1].datapath.unit.cordic.step_..._LUT4_B_Z_LUT4_Z.F
 9.565  gen_branch[1].datapath.unit.cordic.step_..._TRELLIS_FF_Q_8.DI
```

One reset_pipe at the top level drove the reset of a whole branch (front
end, AGC, timing unit, FFT, estimator and the branch's own registers), of
the combiner's record FIFO write side and of the host's status crossing.
That register lies outside every floorplan region, and its net reached the
timing unit after 4.17 ns. There the reset joins the cancel of the guard
angle and passes five LUT levels into the x and y registers.

In the whole-design netlist of 515593a the branch reset reaches the
registers of the timing unit through up to five LUT levels and those of
the estimator through up to six, so the same path can form in any unit of
any branch, on any seed.

## Fix

The branch takes the reset request itself and makes six copies of two
stages each (front end, AGC, timing unit, FFT, estimator, and the branch's
own registers), so each copy is placed among its own loads and inside the
branch's region (6c49ad4). Every copy has the depth of the capture's copy
and of the combiner's record FIFO copy, so every register sees the reset
in the same cycle as before. The top-level copy now feeds only the
combiner's record FIFO and the host's status crossing.

| Figure (whole-design synthesis of the ci step) | 515593a | 6c49ad4 |
|---|---|---|
| LUT4 | 77,030 | 77,061 |
| FF | 61,239 | 61,287 |
| Packing, TRELLIS_COMB of 83,640 | 81,191 | 81,222 |

scripts/branch_reset_equiv.sh proves the branch of 6c49ad4 sequentially
equivalent to that of 515593a behind one two-stage reset_pipe, as the top
level fed it (143,271 equivalence cells, none unproven). With the timing
unit's copy planted at three stages, three cells are left unproven and the
script fails. lint, the 12 unit testbenches and make ci pass on 6c49ad4.

## Result

The release run of 6c49ad4 passed every step (runs/closure-6c49ad4.md).

| Seed | clk_dp at 515593a (MHz) | clk_dp at 6c49ad4 (MHz) | Least margin of any clock at 6c49ad4 |
|---|---|---|---|
| 2 | 116.43 | 117.18 | 22.1 % (clk_dp) |
| 1 | 118.92 | 112.82 | 17.5 % (clk_dp) |
| 3 | 104.55 | 116.44 | 19.5 % (clk_cmb) |
| 4 | 110.56 | 115.18 | 20.0 % (clk_dp) |

The branch placed alone (`rtl/branch/ooc.sh`, 128 MHz, the reset request
as a port) reached 138.35, 131.18 and 129.12 MHz on seeds 1 to 3 at
6c49ad4, against 131.39, 136.24 and 139.59 MHz at 36be833.
