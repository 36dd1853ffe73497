# Record shift from the pilot level

The record exponent e(c) followed the gain code, so it measured a branch's
total input and not the level of its FFT output. With every branch on the
AGC the two agree. A branch held at a manual code far below the code the
AGC would choose has its FFT output far below the target, so its records
fell to a few LSB while its e(c) was the largest of the members, and the
combiner shifted the other members right by up to 14 (review row R80). With
branch 0 at manual code 32 and the same input as three branches at code 63,
the combined MER against the twin was 37.90 dB.

Each symbol now takes a record shift L of 0 to 15 from the leading one p of
the OR of its pilot parts, each taken as x or -x - 1. L is 0 for p of 12 or
more and min(26 - 2p, 15) below, which keeps the largest pilot W of a
shifted symbol from 2^12 to 2^16 at any code (Channel Estimation, section
6.4.1). The low two bits of L scale the mantissa G, and the high two take
4, 8 or 12 bits off the product shift of 13. The start record carries L in
bits 29:26 and the combiner takes a member's exponent as e(c) - L. The last
pilot arrives at position 127, one cycle before the start slot, so L comes
from the same symbol and follows an AGC step at once. The pilot check sums
are formed before that and keep L = 0.

The RTL collects the pilot OR in 17 flip-flops, loads L as the start slot
enters, shifts the mantissa register when the start slot reaches stage 8
and picks one of four 20-bit windows of each product sum at stage 13, whose
bits above decide saturation. The combiner's exponents widen from 5 to 6
bits (e(c) + 25 - L).

## Manual codes

Branch 0 at a manual code beside three branches at code 63 with the same
input, 64-QAM unless named, 16 symbols, seed 1:
`PYTHONPATH=model python3 scripts/record_scale.py --build build/record_scale`
on the model of 1ba5cc2. "Before" is the same run with L held at 0, which
is the rule of 80c1128. No record saturated in any row, before or after.

| Manual code | Branch 0 ADC below the level | Before, MER | After, MER | Shifts of branch 0 | Branch 0 combined | Verdict |
|---|---|---|---|---|---|---|
| 20 to 31 | 43 to 32 dB | none | none | none | never tracks | missed |
| 32 | 31 dB | 37.90 dB | 54.77 dB | 10 | 1 of 9 symbols | missed |
| 33 | 30 dB | none | none | 8 | 0 of 9 | missed |
| 34 | 29 dB | 39.15 dB | 56.42 dB | 8 | 6 of 9 | missed |
| 35 | 28 dB | 39.09 dB | 56.47 dB | 8 | 9 of 9 | met |
| 32, 256-QAM | 31 dB | none | none | 10 | 0 of 9 | missed |
| 35, 256-QAM | 28 dB | 36.48 dB | 56.56 dB | 8 | 8 of 9 | missed |

```
32           64-QAM       31 dB   54.77    0 0,10,15       37.90       0  MISSED: branch 0 in 1 of 9 combined symbols
35           64-QAM       28 dB   56.47    0 0,8,15        39.09       0  met
35           256-QAM      28 dB   56.56    0 0,8,15        36.48       0  MISSED: branch 0 in 8 of 9 combined symbols
manual codes: MISSED, a row not met
```

The records are no longer what keeps branch 0 out. At codes 20 to 31 its
timing unit never reaches tracking, and at codes 32 to 34 its windows fail
the guard test or lie so far off that the pilot check fails (at code 33 the
pilot pair sum is about a third of the pilot power). The guard correlator
takes 8-bit samples round(fe / 256), whose axis rms of 32 LSB at the
nominal level falls to about 1 LSB 30 dB below it. With that divisor set
to 16 in the model alone (timing.CORR_SHIFT = 4 from Python, not
committed), branch 0 was combined in every symbol:

| Manual code | Correlator divisor 16, L from the pilots | Correlator divisor 16, L held at 0 |
|---|---|---|
| 20 | 44.29 dB | 7.98 dB |
| 25 | 48.77 dB | 15.97 dB |
| 33 | 55.75 dB | not run |

So the record shift is needed once the branch tracks, and the remaining
limit is the timing unit's, which this change does not touch. The script
still fails on the missed rows.

The sets at equal codes and the mix keep their figures (62.05 to 62.09 dB,
mix 53.66 dB), because every at-target symbol has p of 13 or more and takes
L = 0. The field margins gained 256-QAM rows, 3.68, 3.96 and 6.69 dB on the
two-path channel.

## Checks

The 28 tests of tests/model/test_record_shift.py fail on the model of
80c1128 (every one, run with the model files of that commit) and pass on
1ba5cc2, and the model suite passes (219 tests, `python3 -m pytest -q
tests/model`).

The combiner testbench passes 17 of 17 runs on d70a1c1 (`python3
tests/tb/combiner/run.py --build build/tb_combiner`), with the new case
record_shifts (exponents -25 to +11, shifts 0 to 36) in the release and the
256-QAM builds. With the record shift bits tied to zero in combiner.sv the
case failed in both builds:

```
release  record_shifts       8   2385     35,32,33,32     1659.5    174  174     112  FAIL
    FAIL header 1: count 1 mod 2 guard 0 mask f scale 11393, expected 1 2 0 0000000f 51239 at 33946522
```

The estimator testbench passes with a record shift segment of 16 symbols
(`PYTHONPATH=model tests/tb/estimator/run.py --build build/tb_estimator`,
138 symbols, 89,558 records). With the coarse shift tied to zero it failed:

```
  miss: record 75525: 280005280000004e80, model 28005284000284e840
estimator testbench (verilator): FAIL
```

Top-level scenarios, every frame bit-exact, on d70a1c1, on 14815a2 and
on the registered window select (`python3
tests/tb/top/run.py --build build/tb --jobs 4` with the ten named in the
task): clean_64qam, strong_branches, agc_step_up, agc_step_down, agc_fade,
qpsk_two_path, two_path, camera_restart, qam256_guard64 and mode_changes
pass. Two local scenarios with branch 0 at manual code 20 or 26 and the
other three on the AGC 12 or 20 dB below the scenarios' level (not
committed) passed with all four branches in the final frame. The model run
of the captures gives symbols with L > 0 in every branch of the scenarios
checked, before the AGC settles and outside the transmission, and in every
symbol of the manual branch:

```
strong_branches  shifted symbols per branch: 4/14 [0, 14, 15]; 4/14 [0, 12, 14, 15]; 4/14 [0, 10, 12, 15]; 3/14 [0, 6, 15]
agc_step_down    shifted symbols per branch: 2/22 [0, 8, 15]; 3/22 [0, 4, 8, 15]; 2/22 [0, 6, 15]; 2/22 [0, 8, 15]
manual_local_a   shifted symbols per branch: 14/14 [6, 8, 15]; 3/14 [0, 10, 15]; 3/14 [0, 10, 15]; 3/14 [0, 10, 15]
```

The whole CI scenario set passed on 5cfcf97, 52 of 52 with every frame
bit-exact and no listed miss (`PYTHONPATH=model python3 tests/tb/top/run.py
--build build/tb --ci --allow-known --jobs 4`), as it had on d70a1c1 and
14815a2. The
worst latency per scenario lay from 14.98 to 16.36 us and the longest
record gap was 3 clk_cmb cycles (adc_slow_bubbles). The field check
excused records in agc_fade (172) and agc_step_up (18) and in no other
scenario. agc_fade gives the same 172 on 80c1128 (`run.py --build
build/tb --jobs 1 agc_fade` from an export of that commit), so the figure
of 4 in the run record "Record margins per modulation" is no longer that of
the release RTL, and this change does not alter it.

```
52 passed, 0 failed
TB FIELDS records=70400 excused=172
```

`make lint` (Verilator lint of the whole design, pin plan, documents,
crossing list) passes on 5cfcf97.

## Resources and timing

Out-of-context synthesis and place and route of the estimator at 128 MHz
(`bash scripts/estimator_ooc.sh SEED`) and of the combiner with clk_cmb at
112 MHz and clk_dp at 128 MHz (`bash scripts/combiner_ooc.sh
build/ooc_combiner_after 1 2`). "Before" is an export of 80c1128 run the
same way, seed 1 for the estimator. LUT4 counts a carry cell as two.

| Unit | LUT4 before | LUT4 after | FF before | FF after | MULT18 | Fmax before | Fmax after |
|---|---|---|---|---|---|---|---|
| estimator | 4,585 | 4,877 | 3,360 | 3,431 | 8, 8 | 143.76 MHz (seed 1) | 137.48, 145.41, 145.26 MHz (seeds 1 to 3) |
| combiner, release build | 6,060 | 6,125 | 5,012 | 5,017 | 21, 21 | 132.75, 140.37 MHz | 131.56, 133.98 MHz |
| of which combiner_scale | 492 | 554 | 787 | 792 | 12, 12 | | |
| combiner, 256-QAM build | 6,263 | 6,322 | 5,178 | 5,183 | 21, 21 | not run | not run |

```
top  estimator                  4877     3431        5        8
Info: Max frequency for clock 'clk': 137.48 MHz (PASS at 128.00 MHz)
u_scale           combiner_scale$combin       554      792        0       12
Info: Max frequency for clock 'clk_cmb': 131.56 MHz (PASS at 112.01 MHz)
Info: Max frequency for clock 'clk_cmb': 133.98 MHz (PASS at 112.01 MHz)
```

The estimator took three steps. The first form rounded a 20-bit window
picked by a case statement with a saturation check per window, 5,102 LUT4
and 138.79 MHz on seed 1 (d70a1c1). The windows then shared one nested
check of the bits above them, with 19-bit z windows, 4,879 LUT4 and 138.81,
145.22 and 129.94 MHz on seeds 1 to 3 (14815a2). Seed 3 ran from the stage
12 tag through the window select into w13 (7.70 ns, 2.35 ns logic), so the
select is now registered from the stage 11 tag. Seeds 1 to 3 then give
137.48, 145.41 and 145.26 MHz, with the worst paths of seeds 1 and 3 in the
count decode (into the stage 1 tag on seed 1, into the pilot level's
enable on seed 3). The worst
combiner path on seed 1 is in the FIFO head buffer, not in the exponent
alignment.

Four estimators and the combiner add about 1,230 LUT4 to the whole design,
whose last packing used 79,678 of 83,640 TRELLIS_COMB (95 %). That leaves
about 2,700 by that count, and whether the design still places and routes on the
committed seed was not checked.

## Not run

The whole design was not synthesised, packed, placed or routed on this
change, so its effect on the device's TRELLIS_COMB use (95 % at d893fce) is
given by the unit runs above only. The planted-fault check, the flow tests,
the netlist smoke test, the four-state run and the Icarus run of the
estimator testbench were not run. The scenario with branch 0 at manual code
20 beside three on the AGC is written elsewhere and was not run here. A tone
that holds a branch's AGC was not run. L never shifts right, so a level
step up still saturates the records of one or two symbols (row R77).
