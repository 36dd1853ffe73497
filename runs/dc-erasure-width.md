# Erasure width next to the ADC's DC

The estimator erased, on each branch, the data carriers within 3/4 bin of
the ADC's DC (Specification section 6.15, c37bcfa). That left no confident
wrong value at 64-QAM, but at 256-QAM the DC loop's wander, which returns
after the NCO as a tone at the DC, still gave wrong signs of magnitude 4 to
7 on carriers 0.75 to 1.77 bins from the DC wherever the DC lay 0.07 bin or
more from a bin (run record "Carriers next to the ADC's DC over the capture
range"). On the top level, qam256_cfo_plus_2p4 had one wrong sign on
carrier -1, 1.4 bins from the DC, at c37bcfa.

The rule R = 2 of that record is now built in the model and the RTL for
every modulation. With m the NCO word's integer part (bits 16 to 14,
modulo 8) and s its bits 13 to 10, a branch erases carrier -m at s = 0,
carrier -m - 1 at s = 15, and carriers -m - 2 to -m + 1 otherwise, never
carrier 0 (be8462c). The branch wrapper stores word bits 16 to 10 with each
descriptor in place of 16 to 12. The estimator loads a signed 4-bit low and
high carrier at tag[8].first and compares the stage 9 bin with that range,
registered at stage 10 and joined to the erasure at stage 11 as before.

## Logic levels and cost

Written as two plain compares, the range mapped in five LUT levels into
near_dc10, one more than the two target compares of 48d39a4. The compare
is therefore split into halves (upper two bits signed, lower two bits
unsigned), and the six half compares, the two bound results and the bin
window are kept as nets. The path into near_dc10 is then four LUT levels,
set by the bin window as before, and each bound takes two.

| Form of the compare, estimator alone | LUT4 | FF | LUT levels into near_dc10 |
|---|---|---|---|
| two targets (48d39a4) | 4,776 | 3,415 | 4 |
| `bin >= low && bin <= high` | 4,804 | 3,418 | 5 |
| halves, offset binary, nothing kept | 4,780 | 3,418 | 5 |
| halves, bounds and window kept | 4,787 | 3,418 | 4 |
| halves, half compares, bounds and window kept (be8462c) | 4,776 | 3,418 | 4 |

These come from Yosys with the options of scripts/synth.ys
(`synth_ecp5 -nowidelut -cmp2softlogic`) on the estimator alone, counted
by scripts/utilisation.py. The levels were counted on the netlist from
the D input of near_dc10 back to the first register. The branch was
synthesised as the synthesis step of rtl/branch/ooc.sh does, and the
estimator's own flow is scripts/estimator_ooc.sh (plain `synth_ecp5`).

| Unit, flow | LUT4 48d39a4 | LUT4 be8462c | FF 48d39a4 | FF be8462c |
|---|---|---|---|---|
| estimator in the branch, synth.ys options | 4,771 | 4,786 | 3,415 | 3,418 |
| branch, synth.ys options | 15,802 | 15,816 | 12,167 | 12,180 |
| estimator, estimator_ooc.sh | 4,835 | 4,855 | 3,415 | 3,418 |

The FF grow by 3 in the estimator, two of them the wider descriptor
field, and by 10 in the wrapper (8 in the four FIFO entries, 2 at its
output). The same estimator RTL maps to 4,776 LUT4 alone and 4,786 in the
branch, so growth of this size lies within the mapping noise.

`make pack` (whole-design synthesis with scripts/synth.ys, then nextpnr
packing) was run on both commits. The four estimators and branches are
given in order of branch 0 to 3.

| Item | 48d39a4 | be8462c |
|---|---|---|
| estimators, LUT4 | 4,767, 4,767, 4,767, 4,781 | 4,789, 4,789, 4,789, 4,776 |
| estimators, FF | 3,415 each | 3,418 each |
| branches, LUT4 | 15,813, 15,772, 15,772, 15,786 | 15,832, 15,802, 15,802, 15,789 |
| branches, FF | 12,167 each | 12,180 each |
| whole design, synthesis | 77,061 LUT4, 61,287 FF | 77,141 LUT4, 61,339 FF |
| packing | 81,222 of 83,640 TRELLIS_COMB, 61,287 TRELLIS_FF | 81,310 of 83,640 TRELLIS_COMB, 61,339 TRELLIS_FF |

The path into near_dc10 is four LUT levels in every estimator of both
netlists, and `make far-inputs` passes on be8462c (rec_full at most two
LUT levels).

## Estimator out of context

`scripts/estimator_ooc.sh SEED` for seeds 1 to 3, run side by side at
128 MHz, on the sources of 48d39a4 and of be8462c.

| Seed | 48d39a4 | be8462c | Critical path at be8462c |
|---|---|---|---|
| 1 | 148.32 MHz | 146.35 MHz | count to the search index carry chain |
| 2 | 146.78 MHz | 141.44 MHz | count to the search index carry chain |
| 3 | 140.00 MHz | 144.38 MHz | rescaled9_re to the prime_re carry chain |

```
Info: Max frequency for clock 'clk': 146.35 MHz (PASS at 128.00 MHz)
Info: Max frequency for clock 'clk': 141.44 MHz (PASS at 128.00 MHz)
Info: Max frequency for clock 'clk': 144.38 MHz (PASS at 128.00 MHz)
```

No path through the erasure compare is among the critical ones. The
packed estimator takes 5,225 TRELLIS_COMB against 5,205. The README's
figures for this flow, 137.48, 145.41 and 145.26 MHz, are of 5cfcf97.

## Branch out of context

`rtl/branch/ooc.sh branch_sSEED SEED` for seeds 1 to 3, run side by side
at 128 MHz on clk_dp. The figures of 48d39a4 equal those that the README
gives for 6c49ad4, whose RTL is the same.

| Seed | 48d39a4 | be8462c | Critical path at be8462c |
|---|---|---|---|
| 1 | 138.35 MHz | 133.07 MHz | front end s5_q into the derotation multiplier |
| 2 | 131.18 MHz | 134.59 MHz | front end output into the guard correlator's carry chain |
| 3 | 129.12 MHz | 129.55 MHz | AGC block_start into block_armed |

```
Info: Max frequency for clock 'clk_dp': 133.07 MHz (PASS at 128.00 MHz)
Info: Max frequency for clock 'clk_dp': 134.59 MHz (PASS at 128.00 MHz)
Info: Max frequency for clock 'clk_dp': 129.55 MHz (PASS at 128.00 MHz)
```

No critical path runs through the estimator. The changes of -5.28 to
+3.41 MHz come from placing a new netlist, because the RTL on the paths
named above is unchanged.

## Checks

`make model-test` passed 558 tests, of which the 156 of
tests/model/test_dc_erasure.py are new. Each new test failed on at least
one bad rule given from outside the model (the rule of 48d39a4, the range
-m - 3 to -m + 2, the range at every fraction, carrier 0 kept, the
fraction read from word bits 13:11, the list ignored by the records), as
tests/model/README.md lists. `make unit-test` passed its 12 units.
The branch testbench with the wrapper (`tests/tb/branch/run.py
--wrapper`), whose 13 cases compare every record with the model at carrier
offsets from -1.6 to +2.4 bins, passed all 13, and failed all 13 at the
first differing record when the model of 48d39a4 was put back beside the
new RTL. The estimator testbench passed on Icarus.

## Scenarios

`python3 tests/tb/top/run.py --build build/tb --ci --allow-known --jobs 4`
on be8462c gave 80 passed, 0 failed and the 2 listed misses of 48d39a4
(qam256_strong_branches, snapshot_three_bad). The scenarios next to the
DC are given below, every frame bit-exact. Zeros are soft values of
carriers that every branch erased.

| Scenario | Offset (bins) | be8462c |
|---|---|---|
| cfo_minus_1p95 | -1.95 all | pass, carrier +2 reads 0, no wrong sign |
| cfo_minus_1p967_one_branch | -1.967 on branch 0 | pass, no zero, no wrong sign |
| cfo_minus_1p6 | -1.6 all | pass, carriers +1 to +3 read 0, no wrong sign |
| cfo_plus_2p4 | +2.4 all | pass, carriers -4 to -1 read 0, no wrong sign |
| noise_offsets | +0.74 all | pass, carriers -2, -1 and +1 read 0, no wrong sign |
| qam256_cfo_plus_0p5 | +0.5 all | listed miss, carriers -2, -1 and +1 read 0 (4.29e-3), no wrong sign (1.43e-3 at c37bcfa, carrier -1) |
| qam256_cfo_plus_2p4 | +2.4 all | listed miss, carriers -4 to -1 read 0 (5.71e-3), no wrong sign (3.04e-3 and one wrong sign on carrier -1 at c37bcfa) |
| qam256_sco_plus_100ppm_clean | +0.3 all | listed miss, 3.73e-2 from the clock offset, carriers -2, -1 and +1 read 0, no wrong sign within 8 bins of the DC |

The three listed misses keep their cause, and their reasons in
tests/tb/top/known_misses.txt give the new figures.

The scenarios outside CI with a carrier offset were run as well
(`run.py --allow-known --jobs 4`): jump_p128_seed181,
qam256_camera_restart, tone_jump_m16, tone_jump_p128, low_snr_5db,
low_snr_5db_guard64 and qam256_guard64_long pass, and low_snr_3db,
low_snr_8db and two_path_e0_seed223 fail as their listed reasons state
(the first two at +0.2 bin, where the erasure now takes carriers -2, -1
and +1 of every branch, the last at -0.041 bin, where it takes none).

## Sweeps

`PYTHONPATH=model scripts/dc_carrier_sweep.py --mod M --sweep -2.5 2.5
STEP [--seed 211] --jobs 4`, every branch at the same offset, clean
channel, 128-sample guard, E = 4, 40 frames an offset, counted over the
data carriers within 4 bins of the DC. The 3/4-bin rows were run again on
48d39a4 in place of taking the figures of the earlier record, which came
from the model of 00bd8e0 (430 wrong signs against its 430, 145 of
magnitude 4 or more against its 150).

| Sweep | Erasure | Commit | Wrong signs | 4 or more | Largest | Offsets with one | Zeros | Erased a frame | Lowest MER (dB) |
|---|---|---|---|---|---|---|---|---|---|
| 256-QAM, 0.02 bin, seed 107 | 3/4 bin | 48d39a4 | 430 | 145 | 7 | 90 | 96,877 | 1.20 | 19.8 |
| 256-QAM, 0.02 bin, seed 107 | 2 bins | be8462c | 6 | 0 | 2 | 4 | 230,410 | 2.87 | 27.6 |
| 256-QAM, 0.02 bin, seed 211 | 3/4 bin | 48d39a4 | 348 | 89 | 7 | 108 | 96,849 | 1.19 | 21.7 |
| 256-QAM, 0.02 bin, seed 211 | 2 bins | be8462c | 3 | 0 | 1 | 3 | 230,407 | 2.85 | 27.4 |
| 64-QAM, 0.05 bin, seed 107 | 3/4 bin | 48d39a4 | 1 | 0 | 2 | 1 | 28,764 | 1.18 | 21.4 |
| 64-QAM, 0.05 bin, seed 107 | 2 bins | be8462c | 0 | 0 | | 0 | 68,832 | 2.84 | 28.4 |

The seed 107 sweep of be8462c gave the totals of the rule R = 2 in the
earlier record, and its wrong signs at the same offsets. Every wrong sign
left lies on a carrier more than 2 bins from the DC, as the script lists
them for seed 107 and seed 211.

```
| Offset | Carrier | Distance | Frames | Values | Zeros | Wrong | Magnitudes 1 to 7 | Frames wrong | MER (dB) |
| +0.780 | -3 | -2.220 | 40 | 320 | 0 | 1 | 1 0 0 0 0 0 0 | 1 | 28.6 |
| +1.620 | -4 | -2.380 | 40 | 320 | 1 | 2 | 0 2 0 0 0 0 0 | 2 | 27.6 |
| +1.620 | +1 | +2.620 | 40 | 320 | 0 | 1 | 0 1 0 0 0 0 0 | 1 | 28.7 |
| +1.640 | +1 | +2.640 | 40 | 320 | 0 | 1 | 1 0 0 0 0 0 0 | 1 | 28.6 |
| +1.760 | +1 | +2.760 | 40 | 320 | 0 | 1 | 1 0 0 0 0 0 0 | 1 | 29.9 |
```

```
| Offset | Carrier | Distance | Frames | Values | Zeros | Wrong | Magnitudes 1 to 7 | Frames wrong | MER (dB) |
| -1.560 | -1 | -2.560 | 40 | 320 | 0 | 1 | 1 0 0 0 0 0 0 | 1 | 29.3 |
| -0.640 | -2 | -2.640 | 40 | 320 | 0 | 1 | 1 0 0 0 0 0 0 | 1 | 29.5 |
| +0.620 | -3 | -2.380 | 40 | 320 | 0 | 1 | 1 0 0 0 0 0 0 | 1 | 31.3 |
```

The price is the carriers erased on every branch when every branch shares
the offset, 2.84 to 2.87 a frame across the capture range against 1.18 to
1.20, or 3 or 4 carriers at every offset whose word lies 1/16 bin or more
from a whole bin. That holds at 64-QAM too, where the 3/4-bin rule already
left no wrong sign of magnitude 4 or more, because the estimator does not
know the modulation.

## Not run

No place and route of the whole design was run, so clk_dp in the full
layout is measured only on the branch placed alone. The sweeps are clean
channels at the 128-sample guard with every branch at one offset, on two
seeds at 256-QAM and one at 64-QAM. The 64-sample guard, noise, multipath,
a DC offset at the ADC and offsets that differ between branches were not
swept. No top-level scenario of the 256-QAM case at +1.18 to +1.25 bins
was added. The scenarios that count a zero soft value as an error still
fail whenever every branch shares an offset away from a bin, now on 3 or 4
carriers in place of 1 or 2.
