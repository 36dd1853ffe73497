# Erasure of the carriers next to the ADC's DC

A carrier offset of o bins places the ADC's DC at carrier -o after the NCO.
A data carrier that lies within about a bin of it moves the DC loop's
estimate (Front end section 4.2.2, shift 13) within each symbol, and the
wander and the residual DC return on the FFT bins next to -o. The pilots,
8 bins away, do not see it, so the channel estimate does not follow it and
the carrier was decided wrong at full confidence. At a4bdc05 every branch at
-1.95 bins gave carrier +2 the wrong sign, always at magnitude 7.

The estimator now erases (Z = W = 0) the data carriers of every tracking
symbol that lie within 3/4 bin of the ADC's DC (Specification section 6.15).
The branch wrapper stores bits 16 to 12 of the front end's NCO word with
each descriptor, and the estimator compares the stage 9 bin with two targets
loaded from the descriptor, -m - 1 unless word bits 13:12 are 0 and -m unless
they are 3, m being word bits 16 to 14. The compare is registered at stage
10 and ORed into the erasure at stage 11, a two-input term on a register, so
no path gains a logic level. The model does the same in `Estimator.symbol`
from the NCO word in force at the window's first sample (c37bcfa).

The limit is 3/4 bin and not 1 bin. With 1 bin, carrier +1 or -1 lies within
the limit at every offset near zero, so every branch of every clean scenario
would erase one carrier and the clean scenarios that ask for no wrong or zero
soft value (clean_64qam, qpsk, qam16, guard64 and others) would fail. At zero
offset carriers +1 and -1 decode without error, and at +2.4 bins carrier -3,
0.6 bin from the DC, falls to 15.0 dB MER (review row R82), so 3/4 bin lies
between the two.

## Scenarios

Every result below is from `python3 tests/tb/top/run.py NAME` (with
`--allow-known` for the listed misses), before on the sources of a4bdc05 and
after on c37bcfa, every frame bit-exact against the model.

| Scenario | a4bdc05 | c37bcfa |
|---|---|---|
| cfo_minus_1p95 | FAIL, carrier +2 wrong 5 times in 10 frames, magnitude 7 | PASS, carrier +2 reads 0, error ratio 1.43e-3 (zeros) |
| cfo_minus_1p967_one_branch | FAIL, carrier +2 wrong 3 times, magnitude 7 | PASS, no wrong or zero value |
| qam256_cfo_plus_0p5 | listed miss | listed miss, carrier -1 reads 0, no wrong sign, 1.43e-3 |
| qam256_cfo_plus_2p4 | listed miss | listed miss, carriers -2 and -3 read 0, 1 wrong sign on carrier -1 in 1 of 8 frames, 3.04e-3 |
| qam256_sco_plus_100ppm_clean | listed miss | listed miss, carrier -1 (0.7 bin from the DC) reads 0, 3.45e-2 |
| CI set (`--jobs 3 --allow-known`) | | 75 passed, 2 failed, 2 listed misses |

The two failures of the CI set, two_path_e0_seed249 and two_path_e0_seed267,
fail alike on a4bdc05 (same frames and sign counts), because their cause is
the late acquisition peak of Timing section 4.3.3, which this change does
not touch.

## Cost

Yosys 0.69 `synth_ecp5 -nowidelut -cmp2softlogic` with scripts/keep_units.ys
on the branch alone (the synthesis step of rtl/branch/ooc.sh), counted by
scripts/utilisation.py, per branch.

| Unit | LUT4 a4bdc05 | LUT4 c37bcfa | FF a4bdc05 | FF c37bcfa |
|---|---|---|---|---|
| estimator | 4,744 | 4,763 | 3,402 | 3,415 |
| timing | 3,624 | 3,649 | 3,242 | 3,242 |
| frontend | 2,935 | 2,956 | 1,492 | 1,492 |
| branch wrapper alone | 377 | 395 | 369 | 394 |
| branch | 15,732 | 15,816 | 12,103 | 12,141 |

The timing unit and the front end are unchanged in the RTL, so their 25
and 21 LUT4 are mapping noise. Over four branches the whole branch grows by
336 LUT4 and 152 FF, of which 148 LUT4 and 152 FF are the estimator and the
wrapper.

## Timing

scripts/estimator_ooc.sh (seed 1, 128 MHz, out of context) routed the
estimator at 145.73 MHz on a4bdc05 and 148.08 MHz on c37bcfa.

```
Info: Max frequency for clock 'clk': 148.08 MHz (PASS at 128.00 MHz)
```

`make unit-test` gave 12 passed, 0 failed, `make model-test` 376 passed and
`make lint` ended without error, on c37bcfa.

## Not run

No place and route of the top level was run, so the timing of clk_dp in the
full design with the change is not measured, and the estimator was routed
on one seed only. No model unit test of the erasure exists yet.
