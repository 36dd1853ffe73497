# Branch out of context at 128 MHz

One whole branch (front end, timing unit, fft1024, estimator and the
descriptor FIFO of branch.sv) was synthesised with Yosys and placed and
routed by nextpnr in out-of-context mode at 128 MHz, a third above the
96 MHz datapath clock.

Command: `rtl/branch/ooc.sh NAME SEED` (whole branch), or
`rtl/branch/ooc.sh NAME SEED timing` for the timing unit alone. Resources
come from `scripts/utilisation.py build/ooc/NAME/branch.json --top branch
--depth 1`, which counts a CCU2C as two LUT4.

## First run

The first run of the wrapper failed by a wide margin.

```
ERROR: Max frequency for clock 'clk_dp': 48.31 MHz (FAIL at 128.00 MHz)
Info:   clk-to-q  0.40  0.40 Source unit.correlator.magnitude8_TRELLIS_FF_Q_2.Q
...
Info:      logic  0.35  13.22 Source unit.error_next_LUT4_Z_D_..._CCU2C_COUT$CCU2_COMB1.FCO
```

The cause was the timing unit's state machine, which took the metric
subtraction, the peak compare, the timing-error filter, the slip and the
next boundary in one cycle. None of these results is needed at the next
sample, because the next event is at least 60 samples away, so the fix was
to spread them over a few cycles without changing any sample rule.

## Fixes

Each step was run on the timing unit alone, and then on the whole branch.
The worst path of each run and the change that removed it are listed below.

| Run | Top | Fmax after routing | Worst path | Fix that followed |
|---|---|---|---|---|
| first | branch | 48.31 MHz | metric to next boundary in one cycle | metric registered, acquisition and measurement over several cycles |
| unit 1 | timing | 59.84 MHz | 8 x 8 shift-and-add product, 16.7 ns | product summed in two halves |
| unit 2 | timing | 94.16 MHz | filtered error to the peak window | slip and boundary in separate cycles |
| unit 3 | timing | 107.65 MHz | block RAM output (4.26 ns) to the running sums | RAM read two stages ahead, output registered |
| unit 4 | timing | 115.33 MHz | half product adders | rows added in pairs, quads, whole |
| unit 5 | timing | 125.45 MHz | CORDIC barrel shifter into its adder | shift and add in separate cycles |
| unit 6 | timing | 124.01 MHz | epoch compare to the stored-product mask | epoch matched as the sample enters |
| unit 7 | timing | 136.91 MHz | met | |
| second | branch | 103.50 MHz | restart decision fanning out to the CORDIC | restart applied one cycle after its sample |
| unit 8 | timing | 155.93 MHz | met | |
| final, seed 1 | branch | 95.48 MHz | FFT out_first across the device into the estimator decode | FFT outputs registered in branch.sv |
| reg, seed 1 | branch | 128.98 MHz | sine table into the cosine sign | table given its own stage |
| reg, seed 2 | branch | 122.61 MHz | NCO request compare into the phase adder | compare made a cycle ahead |
| fe, seed 1 | branch | 131.20 MHz | met | |
| fe, seed 2 | branch | 135.30 MHz | met | |
| fe, seed 3 | branch | 126.81 MHz | sample index to the window start compare and win_active | start compared one stage early |
| last, seeds 1 to 4 | branch | 133.07 to 142.51 MHz | met | |

The unit runs synthesised the timing unit alone with the same tools,
flattened, which `rtl/branch/ooc.sh NAME SEED timing` now repeats with the
hierarchy kept. Every change kept the testbench bit-exact
(`tests/tb/branch/run.py` and `--wrapper`, 7 of 7 cases).

## Result

At commit 85d9b78 the whole branch meets 128 MHz after routing on all four
seeds, run two at a time.

```
build/ooc/last1/nextpnr.log:Info: Max frequency for clock 'clk_dp': 142.51 MHz (PASS at 128.00 MHz)
build/ooc/last2/nextpnr.log:Info: Max frequency for clock 'clk_dp': 138.29 MHz (PASS at 128.00 MHz)
build/ooc/last3/nextpnr.log:Info: Max frequency for clock 'clk_dp': 141.80 MHz (PASS at 128.00 MHz)
build/ooc/last4/nextpnr.log:Info: Max frequency for clock 'clk_dp': 133.07 MHz (PASS at 128.00 MHz)
```

The placement estimate was below 128 MHz on seeds 2 and 4 (123.32 and
125.42 MHz), and routing recovered it. The worst remaining paths are listed
below.

| Seed | Fmax | Worst path |
|---|---|---|
| 1 | 142.51 MHz | search start compare into the candidate enables, 7.02 ns |
| 2 | 138.29 MHz | estimator magnitude into its shift output, 7.23 ns |
| 3 | 141.80 MHz | registered fft_first into the estimator's first tag stage, 7.05 ns |
| 4 | 133.07 MHz | sample index into the loss sequence enables, 7.51 ns |

The resources before and after are listed below, with the Architecture's
estimate for each unit.

| Unit | LUT4 first | LUT4 final | FF final | EBR | MULT18 | Architecture LUTs, EBR, MULT18 |
|---|---|---|---|---|---|---|
| front end | 1,347 | 1,309 | 706 | 0 | 4 | 1,800, 0, 4 |
| timing | 2,987 | 2,884 | 2,742 | 2 | 2 | 1,400, 4, 2 |
| fft1024 | 3,926 | 3,925 | 3,199 | 7 | 16 | 4,000, 10, 16 |
| estimator | 4,670 | 3,286 | 2,803 | 4 | 8 | 1,600, 4, 6 to 8 |
| branch total | 13,248 | 11,724 | 9,697 | 13 | 30 | 8,800, 18, 28 to 30 |

The estimator's own figure fell between the two runs because its RTL
changed on main, not because of this work. nextpnr reports 12,722
TRELLIS_COMB, 9,697 TRELLIS_FF, 13 DP16KD and 30 MULT18X18D for the final
branch.

## What is not met or not checked

The timing unit uses 2,884 LUT4 against the 1,400 of its line, 2.1 times
the estimate. Its largest parts are the correlator (1,367, of which the four
8 x 8 LUT products take about half) and the CORDIC (541). Moving the cross
products into MULT18 blocks would break the floorplan's 60 multipliers per
side. This is listed as a miss and not eased.

The four seeds ran out of context, so the figures leave out the placement of
four branches and the combiner together. No hold analysis and no I/O timing
apply to an out-of-context run.

## After the reset fix

The branch was timed again at 6218386, with the estimator's record fields
off rec_full and its magnitude registers without reset, by `rtl/branch/ooc.sh
fix1 1` and nextpnr on the same netlist with seeds 2 and 3. It misses
128 MHz on all three.

```
ERROR: Max frequency for clock 'clk_dp': 125.55 MHz (FAIL at 128.00 MHz)
ERROR: Max frequency for clock 'clk_dp': 125.42 MHz (FAIL at 128.00 MHz)
ERROR: Max frequency for clock 'clk_dp': 122.38 MHz (FAIL at 128.00 MHz)
```

The worst paths of the three seeds are listed below.

| Seed | Fmax | Worst path |
|---|---|---|
| 1 | 125.55 MHz | est_first through the queue position into the queue_inject compare, 7.97 ns |
| 2 | 125.42 MHz | the same, 7.97 ns |
| 3 | 122.38 MHz | est_first into the queue_ready compare, 8.17 ns |

The estimator's pilot replay and data queue were added after the last run
of the branch (85d9b78). They met 128 MHz in the estimator's own
out-of-context runs (runs/estimator-ooc.md), but in the branch their
next-state compares take five LUT levels and a carry chain after the
registered FFT outputs and miss it. The same logic sets the worst clk_dp path of the
whole design after the fix (runs/pnr-11.md). It was not pipelined, so the
out-of-context margin is a listed miss.
