# Leading-edge timing error measurements at E = 0

The timing error of Timing section 4.3.4 is the place of the first largest
M in the 17-sample span. On the reference two-path channel M falls 0.47
of a sample's power per sample after the symbol end and 0.75 before it, so
that peak lands late and the loop holds windows past their body at E = 0
(runs/tracking-bias.md, README known issue 29). This study compares
measurements that place the window by the leading edge of M instead, and
the present measurement with a filter that rounds to nearest (known issue
23). Nothing in the design or the model was changed. None of the
candidates meets all three aims of section 5.

## 1. Measurements

Every candidate is fixed from the measured shape of M before any run, and
none was adjusted afterwards. The step of M from one sample to the next
has an rms of 0.93 to 1.10 of P/128 at every SNR and on both channels
(table of section 3.1), so the threshold is two such steps, P/64, where P
is the power sum at the largest M. P is used in place of M itself because
the largest M is below zero at 5 dB (-3.8 and -2.6 of P/128 on average)
while its noise stays a fixed share of P. The slopes are those of
runs/tracking-bias.md. Each measurement gives the filter input in
sixteenths of a sample, as the RTL does, and the filter, slip rule and
pull-in of section 4.3.3 are otherwise those of the model.

The candidates are listed in the following table.

| Name | Filter input |
|---|---|
| product | first largest M, less the predicted end (the design) |
| product nearest | the same, filter e = e + ((16 delta - e + 8) >> 4) |
| edge plain | first sample with M at or above the largest M less P/64 |
| edge | edge plain plus 43/16 samples, the threshold over the early slope (2 / 0.75) |
| midpoint | middle of the first and last samples above the edge threshold, less the echo term 13/16 samples, half the difference of the two crossing distances 2 / 0.47 and 2 / 0.75 |
| slope fit | crossing of the least-squares lines through the 4 samples either side of the first largest M, the peak left out |

## 2. Runs

Every run below is from commit 115d88c with scripts/tracking_edge_study.py
of that commit, the model and RTL being those of 96e4abb. The commands
were:

    python3 scripts/tracking_edge_study.py rows --streams 8 --symbols 200 --jobs 3
    python3 scripts/tracking_edge_study.py model --seeds 12 --drift-seeds 8 --symbols 24 --jobs 3
    python3 tests/tb/top/run.py --allow-known --jobs 2 sco_plus_100ppm sco_minus_100ppm
    python3 scripts/tracking_edge_study.py capture --jobs 1

rows forms M and P from one branch's ADC codes and runs the loop offline
from the true symbol end, as tracking_error_study.py does (8 streams of
200 symbols a row, no carrier offset, no AGC). model runs the bit-exact
branch model with the filter input replaced. capture runs that model on
the streams captured in the two top-level runs above, which both passed:

    PASS sco_plus_100ppm        frames 28, ... slips with/against 2/0,2/1,2/0,2/0, ...
    PASS sco_minus_100ppm       frames 36, ... slips with/against 2/0,2/0,2/0,2/0, ...

model and capture fail unless the product measurement, passed through the
replacement, places every window exactly where the model and the design
did. Both printed that it does (114 model runs, 8 captured branches). With
the product measurement moved by one sample, both checks failed (model: 4
of 4 runs, capture: every branch).

## 3. Results

### 3.1 Noise of M

The rms step of M over the span and the mean of its largest value, in
P/128, are given in the following table from the rows run (1,584 spans a
cell).

| Channel | Clean | 30 dB | 12 dB | 5 dB |
|---|---|---|---|---|
| two-path, step rms | 0.96 | 0.93 | 0.99 | 1.09 |
| flat, step rms | 0.96 | 0.96 | 1.01 | 1.10 |
| two-path, largest M mean | +30.3 | +29.9 | +21.5 | -3.8 |
| flat, largest M mean | +32.2 | +32.1 | +23.6 | -2.6 |

### 3.2 Window at E = 0

The window start against the body start after 16 tracked symbols (1,456
windows a cell, rows run) is given in the following table as the mean, the
95th percentile and the share that starts a sample or more past the body
start. A window less than a sample past the fractional body start begins
at the body's first sample, so that share is the one past its body.

| Measurement | Two-path clean | Two-path 30 dB | Two-path 12 dB | Two-path 5 dB | Flat clean | Flat 30 dB | Flat 12 dB | Flat 5 dB |
|---|---|---|---|---|---|---|---|---|
| product | +0.45, +1.30, 16.6 % | +0.53, +1.36, 21.2 % | +0.58, +1.54, 27.3 % | +0.71, +1.71, 28.8 % | -0.48, +0.30, 0.0 % | -0.42, +0.27, 0.1 % | -0.49, +0.27, 0.0 % | -0.52, +0.38, 0.3 % |
| product nearest | +1.01, +1.90, 50.3 % | +1.05, +2.04, 54.9 % | +1.15, +2.39, 59.1 % | +1.35, +2.69, 62.6 % | +0.04, +0.30, 0.9 % | +0.13, +0.57, 1.8 % | +0.07, +0.83, 3.2 % | +0.10, +1.12, 12.0 % |
| edge plain | -3.02, -2.10, 0.0 % | -2.93, -1.96, 0.0 % | -3.12, -2.19, 0.0 % | -4.34, -2.58, 0.0 % | -3.32, -2.70, 0.0 % | -3.27, -2.59, 0.0 % | -3.40, -2.36, 0.0 % | -4.61, -3.37, 0.0 % |
| edge | -0.18, +0.51, 0.1 % | -0.22, +0.48, 1.4 % | -0.26, +0.49, 3.6 % | -0.96, +0.42, 0.6 % | -0.65, +0.26, 0.0 % | -0.60, +0.30, 0.0 % | -0.66, +0.23, 0.0 % | -1.56, -0.54, 0.0 % |
| midpoint | -0.41, +0.34, 0.0 % | -0.28, +0.36, 0.1 % | -0.41, +0.49, 1.6 % | -0.60, +0.42, 0.3 % | -1.29, -0.74, 0.0 % | -1.23, -0.59, 0.0 % | -1.24, -0.73, 0.0 % | -1.48, -0.62, 0.0 % |
| slope fit | +0.14, +1.27, 11.0 % | +0.17, +1.22, 11.3 % | +0.35, +1.54, 18.8 % | +0.70, +1.90, 32.3 % | -0.57, +0.16, 0.0 % | -0.46, +0.30, 0.0 % | -0.47, +0.27, 0.3 % | -0.52, +0.63, 2.3 % |

The model run from power-up (four branches, 12 streams of 24 symbols a
row, carrier offset within 0.2 bin, branch delays within 10 samples)
includes the first tracked windows, which acquisition places and no
tracking measurement can move in the run's length. The share of tracked
windows a sample or more past their body is given in the following table.

| Measurement | Two-path clean | 30 dB | 12 dB | 5 dB | Flat mean, clean / 30 / 12 dB |
|---|---|---|---|---|---|
| product | 13.8 % | 10.9 % | 14.5 % | 40.9 % | -0.12 / -0.39 / -0.72 |
| product nearest | 25.1 % | 15.7 % | 19.9 % | 45.3 % | +0.04 / -0.22 / -0.48 |
| edge plain | 0.5 % | 2.5 % | 2.7 % | 27.2 % | -1.70 / -1.91 / -2.33 |
| edge | 3.4 % | 6.9 % | 8.2 % | 32.9 % | -0.36 / -0.61 / -1.00 |
| midpoint | 4.3 % | 6.1 % | 9.8 % | 32.9 % | -0.70 / -0.97 / -1.24 |
| slope fit | 10.9 % | 9.7 % | 11.3 % | 37.4 % | -0.30 / -0.47 / -0.86 |

### 3.3 Lag under a camera clock offset

The window start against the body start after 16 symbols at 30 dB (rows
run, 1,456 windows a cell) is given in the following table as the mean
with the 5th and 95th percentiles. A positive offset of the camera clock
moves the symbols early at the ADC, so a lagging window lies late.

| Measurement | Flat +100 ppm | Flat -100 ppm | Flat +200 ppm | Flat -200 ppm | Two-path +100 ppm | Two-path -100 ppm | Two-path +200 ppm | Two-path -200 ppm |
|---|---|---|---|---|---|---|---|---|
| product | +1.53 (+0.83, +2.20) | -2.39 (-3.01, -1.71) | +3.28 (+2.53, +3.95) | -4.17 (-4.88, -3.27) | +2.66 (+1.76, +3.63) | -1.51 (-2.32, -0.67) | +4.50 (+3.31, +5.74) | -3.51 (-4.36, -2.53) |
| product nearest | +1.99 (+1.26, +2.66) | -1.85 (-2.48, -1.16) | +3.77 (+2.96, +4.45) | -3.63 (-4.35, -2.80) | +3.14 (+2.16, +4.13) | -0.94 (-1.74, -0.07) | +4.99 (+3.74, +6.20) | -2.93 (-3.76, -2.05) |
| edge plain | -1.26 (-2.03, -0.50) | -5.17 (-6.06, -4.01) | +0.59 (-0.18, +1.30) | -7.18 (-8.35, -5.57) | -0.92 (-1.76, -0.06) | -4.93 (-5.90, -3.95) | +1.08 (+0.22, +1.91) | -7.02 (-8.06, -5.43) |
| edge | +1.42 (+0.59, +2.22) | -2.51 (-3.32, -1.72) | +3.46 (+2.63, +4.19) | -4.46 (-5.42, -3.35) | +1.83 (+0.96, +2.67) | -2.15 (-3.00, -1.32) | +4.00 (+2.96, +4.89) | -4.17 (-5.12, -3.16) |
| midpoint | +0.74 (+0.05, +1.41) | -3.24 (-3.96, -2.40) | +2.58 (+1.87, +3.28) | -5.43 (-6.27, -4.17) | +1.84 (+0.98, +2.70) | -2.56 (-3.32, -1.72) | +4.09 (+2.87, +5.17) | -5.07 (-5.98, -3.57) |
| slope fit | +1.49 (+0.72, +2.23) | -2.41 (-3.19, -1.62) | +3.39 (+2.48, +4.22) | -4.25 (-5.09, -3.19) | +2.48 (+1.31, +3.67) | -1.75 (-2.78, -0.72) | +4.33 (+2.95, +5.80) | -3.75 (-4.75, -2.64) |

The loop's lag of 16 times the drift per symbol (1.84 samples at 100 ppm)
is the same for every candidate. Only the bias moves it, which is the
window position of section 3.2 at zero drift.

### 3.4 Slips on the drift streams

The net slips with and against the drift per branch, counted as the
testbench counts them, are given in the following table for the captured
streams of the two scenarios (capture run). Both scenarios ask 2 or more
with the drift on every branch.

| Measurement | sco_plus_100ppm, branches 0 to 3 | sco_minus_100ppm, branches 0 to 3 |
|---|---|---|
| design (RTL run) | 2/0, 2/1, 2/0, 2/0 | 2/0, 2/0, 2/0, 2/0 |
| product | 2/0, 2/1, 2/0, 2/0 | 2/0, 2/0, 2/0, 2/0 |
| product nearest | 2/0, 2/0, 2/0, 2/0 | 3/0, 2/0, 2/0, 2/0 |
| edge plain | 5/0, 5/0, 5/0, 5/0 | 0/3, 0/3, 0/2, 0/3 |
| edge | 3/0, 3/0, 3/1, 3/0 | 2/1, 2/1, 2/1, 2/1 |
| midpoint | 3/0, 3/0, 3/0, 3/0 | 2/1, 2/1, 1/1, 2/1 |
| slope fit | 2/1, 2/1, 2/0, 2/0 | 2/0, 2/1, 2/0, 2/1 |

The same scenarios were also run in the model from their stimulus, which
has no lead-in of idle codes, at the scenario's own seed and at 8 other
seeds (7000 to 7007). The following table gives the net slips with the
drift per branch at the scenario's seed, and the branches of the other
seeds that net fewer than the 2 asked (model run).

| Measurement | sco_plus_100ppm | sco_minus_100ppm | Other seeds +100 ppm, below 2 | Other seeds -100 ppm, below 2 |
|---|---|---|---|---|
| product | 2, 2, 2, 2 | 3, 3, 2, 4 | 13 of 32 | 2 of 32 |
| product nearest | 2, 2, 2, 2 | 3, 3, 2, 5 | 18 of 32 | 0 of 32 |
| edge plain | 5, 5, 5, 5 | 1, 1, 0, 2 | 0 of 32 | 26 of 32 |
| edge | 3, 3, 3, 3 | 3, 3, 2, 5 | 13 of 32 | 2 of 32 |
| midpoint | 3, 3, 3, 3 | 3, 3, 1, 4 | 9 of 32 | 15 of 32 |
| slope fit | 2, 2, 2, 2 | 3, 3, 2, 5 | 14 of 32 | 2 of 32 |

The product measurement nets fewer than 2 slips on 13 of 32 branches of
other seeds at +100 ppm in the model, so the count of 2 in
sco_plus_100ppm is held by a small margin and moves with the data of the
stream. In the rows run, 37 measurements from a window on its symbol,
the first 4 without slips, netted 2 or more with the drift in 184
stretches a cell as given in the following table.

| Measurement | Two-path +100 ppm | Two-path -100 ppm | Flat +100 ppm | Flat -100 ppm |
|---|---|---|---|---|
| product | 69 % | 100 % | 100 % | 94 % |
| product nearest | 41 % | 100 % | 100 % | 100 % |
| edge plain | 100 % | 0 % | 100 % | 0 % |
| edge | 99 % | 96 % | 100 % | 83 % |
| midpoint | 99 % | 90 % | 100 % | 23 % |
| slope fit | 73 % | 98 % | 100 % | 90 % |

The edge holds the slow camera clock on the flat channel less often than
the product (83 % against 94 % of stretches).

## 4. Logic

The measurement now keeps a running largest M and its index while the
span passes, and the filter takes the result at b(k+1) + 8. Round to
nearest sets bit 3 of 16 delta, whose low four bits are zero, so it adds
no adder. The timing unit synthesised alone (`synth_ecp5 -nowidelut
-cmp2softlogic -top timing` on `-f rtl/sources.f`, RTL of 96e4abb, and a
copy with that one change) gave:

| Cell | 96e4abb | product nearest |
|---|---|---|
| LUT4 | 2,076 | 2,069 |
| CCU2C | 795 | 795 |
| TRELLIS_FF | 3,256 | 3,256 |
| DP16KD | 2 | 2 |
| MULT18X18D | 2 | 2 |

The edge and the midpoint need the largest M before the first sample
above its threshold can be told, so the span's 17 values of M (21 bits)
must be stored and read again, one per sample, after the span. The search
is a second pass of 17 samples with one 21-bit compare against a
registered threshold, which moves the filter input from b(k+1) + 8 to
about b(k+1) + 25, still far ahead of b(k+2). The power at the largest M
must be kept beside it (18 bits). scripts/tracking_edge_sketch.sv holds
that added logic alone: store, power register, threshold, second pass and
first and last index. It is a sizing sketch, not in rtl/, and it was
neither simulated nor placed. `synth_ecp5 -nowidelut -cmp2softlogic -top
tracking_edge_sketch` on it (commit of this record) gave 54 LUT4, 31
CCU2C, 62 TRELLIS_FF and 12 TRELLIS_DPR16X4, the store as distributed
RAM. For the four branches that is 216 LUT4, 124 CCU2C (248 TRELLIS_COMB),
248 FF and 48 distributed RAM cells, whose slices come on top. 2,501
TRELLIS_COMB were free in the packing of 22f5eb6 (81,139 of 83,640,
runs/closure-22f5eb6.md). The midpoint adds a 6-bit sum to the same
logic. The two constants (43/16 and
13/16) fold into the low bits and the existing subtraction of delta.

The slope fit needs the same store and pass, and in addition two sums per
side over 4 samples (weights -3, -1, 1 and 3 and a plain sum, about 25
bits each) and a division of the intercept difference by the slope
difference to 4 fraction bits. A serial divider takes about 10 more
samples. It was not sketched. By arithmetic it adds about 100 FF and 50
CCU2C for the sums and 60 FF and 13 CCU2C for the divider to the edge's
figures.

## 5. Verdict

The aims were windows at or before their body at E = 0 on the two-path
channel from 12 dB up, unchanged slip counts on the drift streams, and
flat-channel windows within half a sample of where they are now. The
following table judges each candidate on the rows run (section 3.2,
clean to 12 dB) and the captured streams (section 3.4).

| Measurement | Two-path windows a sample or more past the body | Drift slip counts | Flat mean moved by | Verdict |
|---|---|---|---|---|
| product | 16.6 to 27.3 % | as the design | 0 | misses the first aim |
| product nearest | 50.3 to 59.1 % | changed (3/0 on branch 0 of sco_minus_100ppm) | +0.52 to +0.56 | misses all three |
| edge plain | 0.0 % | sco_minus_100ppm 0 net on every branch, fails | -2.84 to -2.91 | misses the last two |
| edge | 0.1 to 3.6 % | changed (3/0 and 2/1), both scenarios still pass | -0.17 to -0.18 (-1.04 at 5 dB) | misses the first two |
| midpoint | 0.0 to 1.6 % | sco_minus_100ppm 1/1 on branch 2, fails | -0.75 to -0.81 | misses all three |
| slope fit | 11.0 to 18.8 % | net unchanged, 1 more slip against on 3 branches | -0.09 to +0.02 | misses the first, and the counts against the drift change |

No candidate meets all three, so no measurement is proposed for the
design. The edge comes closest. It takes the two-path windows that lie a
sample or more past their body from 16.6 to 27.3 % down to 0.1 to 3.6 %,
keeps the flat windows within 0.18 samples at 12 dB and up, and keeps
both drift scenarios passing, but with other slip counts. A larger
back-off than 43/16 would move the flat windows earlier by the same
amount as the two-path ones. Round to nearest alone makes things worse on the two-path channel,
because it removes the half-sample early bias that now partly offsets the
late peak. From power-up the first tracked windows stay where acquisition
and its pull-in put them, so even the edge left 3.4 to 8.2 % of tracked
windows a sample or more past their body on the two-path channel in the
model runs.

## 6. Not run

No candidate was built in the RTL or the model, so no top-level scenario
ran with one. two_path_e0_seed223, tone_jump_m16 and the CI scenarios
were not run. The pull-in of the search still takes the first largest M
in every candidate. The rows run leaves out the front end (no carrier
offset, correlator scale 0, no AGC). The model runs from stimulus leave
out the testbench's lead-in. Only the captured streams give the
scenarios' own counts. The sketch's timing on clk_dp and its placement
at 97 % of the logic cells were not checked, and the slope fit's logic is
an estimate by arithmetic.
