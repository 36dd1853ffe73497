# Acquisition fixes

## 1. Half-bin carrier offset (review row R85)

The guard correlation gives the residual carrier offset only modulo one
bin, as theta in plus or minus half a bin. At an offset of exactly half a
bin the angle of C lies near half a turn, and noise places successive
estimates on either side of it, a whole bin (16,384 word units) apart. The
fractional loop of the timing unit formed its error F(k) + theta - F(k+1)
without a wrap, so the first update after acquisition averaged the two
aliases. At +0.5 bin and 20 dB the acquisition set F to -0.498 bin, the
first update took it to -0.249 bin, the two search windows ran at
different words, and the branch entered track at +0.606 bin and lost lock
twice in 20 symbols.

The fix takes the low 14 bits of the loop error as a signed number, which
wraps it into -8,192 .. 8,191 (plus or minus half a bin), before the gain
of 1/4. F stays 24 bits wide, and the word I x 2^14 + F wraps at 24 bits as
the NCO phase does, so F carries into the integer part when it crosses half
a bin. The acquisition estimate itself needs no change, because either
alias of a half bin is completed by the integer search. The model
(cofdm.timing) and the RTL (rtl/timing/timing.sv) were changed together in
commit 4380909, and the specification states the rule in section 4.3.5.

The runs before and after the change are listed below. "Before" is commit
32fbdbb, "after" is 4380909. The sweep rows come from `python3
tests/tb/branch/sweep.py --symbols 60 --cfo 0.5 2.5 -1.5 -0.5 1.5 -2.5`,
the MER rows from `python3 scripts/scenario_mer.py
tests/cases/qam256_cfo_plus_0p5.json`, and the resources from
`rtl/branch/ooc.sh NAME SEED` with `scripts/utilisation.py
build/ooc/NAME/branch.json --top branch --depth 1`, which counts a CCU2C as
two LUT4.

| Run | Before | After |
|---|---|---|
| test_half_bin_offset_keeps_lock (+0.5 bin, 20 dB, 20 symbols) | fails (expected failure), 2 losses, track at +0.606 bin | passes, no loss, track at +0.5003 bin |
| sweep.py --symbols 60, +0.5 bin | 2 losses | 0 losses |
| sweep.py --symbols 60, -0.5 bin | 0 losses | 0 losses |
| sweep.py --symbols 60, +1.5 bins | 0 losses | 0 losses |
| sweep.py --symbols 60, -1.5 bins | 1 loss | 0 losses |
| sweep.py --symbols 60, +2.5 bins | 2 losses | 2 losses |
| sweep.py --symbols 60, -2.5 bins | 5 losses | 4 losses |
| scenario_mer.py qam256_cfo_plus_0p5, symbols 0 to 6 | 12.2 to 27.0 dB, 4,507 wrong decisions | 34.8 to 45.4 dB, 2 wrong decisions |
| top level qam256_cfo_plus_0p5 | fails, 3 frames match no sent symbol (review row R85, commit 832958d, not rerun) | fails, error ratio 1.79e-4, 12 of 12 frames bit-exact |
| timing unit, LUT4 / FF (utilisation.py, branch out of context) | 3,474 / 3,183 | 3,452 / 3,163 |
| branch, LUT4 / FF | 15,405 / 11,978 | 15,383 / 11,958 |
| branch Fmax, seeds 1, 2, 3 (ooc.sh) | 138.48, 133.55, 137.49 MHz | 144.07, 138.29, 136.97 MHz |

The sweep lines for the fixed build are these.

```
 cfo bins  sco ppm  track at losses tracked early min early max  NCO bins
     0.50      0.0      8063      0      53      5.00      6.00    0.4993
     2.50      0.0      8063      2      39      3.00      5.00    2.5001
    -1.50      0.0      8063      0      53      4.00      5.00   -1.4985
    -0.50      0.0      8063      0      53      4.00      5.00   -0.4993
     1.50      0.0      8063      0      53      5.00      5.00    1.5006
    -2.50      0.0      8063      4      25      4.00      5.00   -2.4996
```

Offsets of plus or minus 2.5 bins still lose lock. There the acquisition
estimate may take the alias that needs an integer shift of 3, outside the
search of plus or minus 2 bins, and the branch then tracks a wrong
integer until the pilot check restarts it. That is the edge of the capture
range of section 4.3.10 and was not changed.

qam256_cfo_plus_0p5 still fails. With the loop fixed, the offset places
data carrier -1 half a bin from the ADC's DC, and the DC loop of section
4.2.2 follows its energy (23.4 dB MER on that carrier, 2 wrong decisions in
7 symbols in the model). With the DC shift of 17 proposed in row R82
(`scripts/scenario_mer.py tests/cases/qam256_cfo_plus_0p5.json --dc-shift
17`) no decision is wrong. The scenario stays in known_misses.txt with the
new reason.

The branch testbench gained case half_p050 (+0.5 bin, 20 dB, 20 symbols).
It passes in both modes at 4380909 together with every other case (12 of
12 with run.py, 10 of 10 with run.py --wrapper, 12 of 12 with run.py --sim
icarus). With the RTL of 32fbdbb and
the model of 4380909 it failed on the first fractional word (3,959 against
8,055 at sample 4,608) and with a loss that the model did not have. The
fmax figures before are seed 1 rerun at 32fbdbb (138.48 MHz) and seeds 2
and 3 from commit 86593c6, whose branch sources are the same as those of
32fbdbb (empty `git diff --stat` over rtl/frontend, rtl/timing, rtl/fft,
rtl/estimator and rtl/branch). The runs after are on the source of
4380909. The routed lines of the three seeds are these.

```
fix seed 1: Info: Max frequency for clock 'clk_dp': 144.07 MHz (PASS at 128.00 MHz)
            worst path estimate.right10_re to estimate.real_real, 6.94 ns
fix seed 2: Info: Max frequency for clock 'clk_dp': 138.29 MHz (PASS at 128.00 MHz)
            worst path front.s7_q to front.signs, 7.23 ns
fix seed 3: Info: Max frequency for clock 'clk_dp': 136.97 MHz (PASS at 128.00 MHz)
            worst path unit.next_boundary to unit.segment_match, 7.30 ns
```

The worst path of seed 3 lies in the timing unit's window part of the
guard test, which the change does not touch.

## 2. Top-level runs

The named scenarios were run with `python3 tests/tb/top/run.py --build
build/tb --jobs 2 cfo_plus_2p4 cfo_minus_1p6 noise_offsets branch_offsets
sco_plus_100ppm camera_restart clean_64qam qam256_guard64
qam256_cfo_plus_0p5 early_rejoin` at 4380909.

Nine passed and qam256_cfo_plus_0p5 failed as above, with every frame of
every scenario bit-exact to the model. The lines for the two 256-QAM
scenarios and the last line are these.

```
PASS qam256_guard64         frames 12, worst hard-decision error ratio 0.00e+00, latency 16.38 us, longest record gap 2 cycles, 41 s
FAIL qam256_cfo_plus_0p5    hard-decision error ratio 1.79e-04 above 0.00e+00
9 passed, 1 failed
```

The checker of qam256_cfo_plus_0p5 reads "frames: 12 decoded, 12 matched
the model, 12 model symbols".

The CI set was run once with `python3 tests/tb/top/run.py --build build/tb
--ci --allow-known --jobs 3` at 4380909.

It ended as follows, with manual_code_20 the one listed miss (review row
R80) and every other scenario passing its bit-exact frame check.

```
longest record gap 3 clk_cmb cycles (adc_slow_bubbles), limit 16, over the 55 scenarios that ran to their end
1 known misses, listed in tests/tb/top/known_misses.txt
54 passed, 0 failed
```

Both runs were made from a tree whose only edits beyond 4380909 were in
the documents, so run.py marked the sources dirty.

## 3. Not done

Row R82 (the DC loop beside a carrier offset) was not built. A switch of the
loop shift from 13 to 17 when the branch tracks also needs the accumulator
rescaled at the switch, a wider accumulator and a rule for DC steps after a
gain change, and no model run of such a switch exists yet (the figures of
row R82 hold the shift at 17 from reset). qam256_cfo_plus_0p5 depends on
that row now as well.

The model unit tests (`python3 -m pytest -q tests/model`, 193 passed) and
`make lint` were run at 4380909. The gate-level run and the whole-design
place and route were not run. The expected-failure mark was taken off
test_half_bin_offset_keeps_lock with its comment, and the import of pytest,
which only the mark used, went with it.
