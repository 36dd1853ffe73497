# Branch with the AGC out of context at 128 MHz

The whole branch, now with the AGC beside the timing unit, was synthesised
with Yosys and placed and routed by nextpnr out of context at 128 MHz, a
third above the 96 MHz datapath clock, by `rtl/branch/ooc.sh NAME SEED`.
Resources come from `scripts/utilisation.py build/ooc/NAME/branch.json
--top branch --depth 1`, which counts a CCU2C as two LUT4.

## First run

The first run (agc1, seed 1) missed 128 MHz, and its worst path was in the
AGC.

```
ERROR: Max frequency for clock 'clk_dp': 117.90 MHz (FAIL at 128.00 MHz)
Info:   clk-to-q  0.40  0.40 Source unit.state_TRELLIS_FF_Q.Q
Info:    routing  1.18  2.37 Net locked (57,12) -> (43,11)
Info:      logic  0.18  5.68 Source gain.acquire_begin_LUT4_Z.F
Info:      logic  0.29  7.99 Source gain.sum_next_CCU2C_S1_10$CCU2_COMB1.F
Info: 2.36 ns logic, 6.12 ns routing
```

The timing unit's lock state and the 16-bit compare of the acquisition
block start decided, in the same cycle, whether the 24-bit block sum began
from zero, and the sum's carry chain followed. The fix forms the sum one
cycle after its sample, with the decision registered beside the sample's
power, and takes the code and target that the reading is measured against
in the sample's own cycle, so no decision moves. The same change replaced
the 24-bit normalising shift of the reading by a 5-bit window selected by
the leading one's position.

## Second run

With that fix seed 1 met 128 MHz (agc2), but seed 3 (agc3s3) missed it in
the last stage of the reading, which rounded the error, chose the step,
subtracted it from the code and limited the result in one cycle.

```
ERROR: Max frequency for clock 'clk_dp': 118.74 MHz (FAIL at 128.00 MHz)
Info:   clk-to-q  0.40  0.40 Source gain.s5_error_TRELLIS_FF_Q_6.Q
Info:      logic  0.29  7.10 Source gain.stepped_CCU2C_S0_S1_..._CCU2C_CIN$CCU2_COMB1.F
Info:      setup  0.29  8.42 Source gain.s6_code_TRELLIS_FF_Q_5.LSR
Info: 3.42 ns logic, 5.00 ns routing
```

The step and the new code now take a stage each. The reading is needed
hundreds of samples later, except in the acquire state, where a step now
reaches gain_word nine cycles after its block's last sample instead of
seven. Seed 2 of the second design (agc2s2) missed at 123.96 MHz on a path
inside the estimator (queue position to queue inject), which the AGC does
not touch.

## Result

The runs are compared in the following table. Runs agc1 to agc2s2 were made
before main's estimator and FIFO changes were merged, agc3s3 and the final
runs after.

| Run | Seed | AGC | Fmax after routing | Worst path | AGC LUT4 | AGC FF |
|---|---|---|---|---|---|---|
| agc1 | 1 | first | 117.90 MHz | timing lock state into the AGC block sum | 491 | 276 |
| agc2 | 1 | sum a cycle later | 128.85 MHz | estimator queue position | 524 | 307 |
| agc2s2 | 2 | sum a cycle later | 123.96 MHz | estimator queue position to queue inject | 524 | 307 |
| agc3s3 | 3 | sum a cycle later | 118.74 MHz | AGC error to new code | 524 | 307 |
FINAL

The timing unit grew by 1 LUT4 and 82 FF (2,914 and 2,824 against the 2,884
and 2,742 of the last run before the AGC), for the unrounded sample power
carried to its decision stage. The AGC uses no EBR and no MULT18.
