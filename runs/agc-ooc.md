# Branch with the AGC out of context at 128 MHz

The whole branch, now with the AGC beside the timing unit, was synthesised
with Yosys and placed and routed by nextpnr out of context at 128 MHz, a
third above the 96 MHz datapath clock, by `rtl/branch/ooc.sh NAME SEED`.
Resources come from `scripts/utilisation.py build/ooc/NAME/branch.json
--top branch --depth 1`, which counts a CCU2C as two LUT4. After five
changes to the AGC the design met 128 MHz on seed 1 (133.71 MHz) and missed
it on seed 2 (122.94 MHz) on a path inside the estimator, the same path on
which the branch of main without the AGC misses on seed 1. With the I/Q
correction merged into the front end, the final branch misses on seed 1 by
0.2 % (127.76 MHz), again on that estimator path.

## Runs and fixes

The first run (agc1, seed 1) missed 128 MHz on a path through the AGC.

```
ERROR: Max frequency for clock 'clk_dp': 117.90 MHz (FAIL at 128.00 MHz)
Info:   clk-to-q  0.40  0.40 Source unit.state_TRELLIS_FF_Q.Q
Info:    routing  1.18  2.37 Net locked (57,12) -> (43,11)
Info:      logic  0.18  5.68 Source gain.acquire_begin_LUT4_Z.F
Info:      logic  0.29  7.99 Source gain.sum_next_CCU2C_S1_10$CCU2_COMB1.F
Info: 2.36 ns logic, 6.12 ns routing
```

The lock state and the compare of the acquisition block start decided in
the same cycle whether the 24-bit block sum began from zero. The sum is now
formed one cycle after its sample, and the 24-bit normalising shift of the
reading became a 5-bit window selected by the leading one. Seed 3 then
missed on the last reading stage, which rounded the error, chose the step,
subtracted it and limited the code in one cycle
(`Source gain.s5_error_TRELLIS_FF_Q_6.Q` to `gain.s6_code`, 118.74 MHz), so
the step and the new code now take a stage each. The AGC's compares also
loaded the timing unit's sample index, so every AGC input is now registered
once, which moves the step one sample later (b + 9 to b + 30). Seed 2 then
missed on the end of a block, decided from the start compares and the
count in one cycle (`Source gain.in_restart_TRELLIS_FF_Q.Q` to
`gain.add_target`, 117.90 MHz), and the end is now decided from the count
alone. Seed 2 then missed inside the timing unit, from its lock state to
the search logic, and the AGC had been loading the unit's lock decode as an
output. The AGC now forms its lock flag in the branch from the unit's state
registers, so the decode has no load outside the unit. Every change kept
the AGC scenarios, the top-level CI scenarios and the branch unit testbench
bit-exact.

## Result

The runs are compared in the following table. The runs from agc3s3 on were
made after main's estimator and FIFO changes were merged, and agc8s1 after
the I/Q correction was merged. The baseline is
the branch of main at 179e636, without the AGC, from a copy of its rtl/
folder.

| Run | Seed | Design | Fmax after routing | Worst path |
|---|---|---|---|---|
| agc1 | 1 | first AGC | 117.90 MHz | timing lock state into the AGC block sum |
| agc2 | 1 | sum a cycle later | 128.85 MHz | estimator queue position |
| agc2s2 | 2 | sum a cycle later | 123.96 MHz | estimator queue position to queue inject |
| agc3s3 | 3 | sum a cycle later | 118.74 MHz | AGC error to new code |
| agc4s1 | 1 | step in its own stage | 127.24 MHz | timing search end to candidate index |
| agc4s2 | 2 | step in its own stage | 123.35 MHz | estimator count to queue |
| agc5s1 | 1 | inputs registered | 122.44 MHz | estimator queue position to queue inject |
| agc5s2 | 2 | inputs registered | 117.90 MHz | AGC block end |
| agc6s1 | 1 | block end from the count | 119.83 MHz | estimator count to queue inject |
| agc6s2 | 2 | block end from the count | 117.88 MHz | timing lock state to search start |
| agc7s1 | 1 | lock flag from the state registers | 133.71 MHz | met |
| agc7s2 | 2 | lock flag from the state registers | 122.94 MHz | estimator count to queue inject |
| agc8s1 | 1 | with the I/Q correction, load at b - 34 | 127.76 MHz | estimator count to queue inject |
| base1 | 1 | main, no AGC | 125.16 MHz | estimator queue position to queue inject |
| base2 | 2 | main, no AGC | 132.07 MHz | met |

The final AGC (agc8s1) takes 516 LUT4 and 407 FF, with no EBR and no
MULT18, and the whole branch with the I/Q correction 14,588 LUT4, 11,231
FF, 15 EBR and 30 MULT18. The timing unit takes 2,927 LUT4 and 2,826 FF,
43 and 84 more than the 2,884 and 2,742 of the last run before the AGC,
mostly for the unrounded sample power carried to its decision stage and the
restart and slip pulses merged from main.

The branch met 128 MHz on seeds 1 to 4 (133.07 to 142.51 MHz) in the run
record "Branch out of context at 128 MHz", before the estimator and FIFO
changes now on main. With those changes the estimator's queue path misses
on one seed of two both with and without the AGC (seed 1 without it, seed 2
with it), and the AGC's own paths were not the worst in the last five runs.
Seeds 2 to 4 of the final design were not run.
