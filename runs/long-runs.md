# Long runs: the adc_fast_200ppm_long result that did not come back, and +100 ppm with carrier drift

One run of adc_fast_200ppm_long (ADC 3 200 ppm fast, 1,300 symbols) at commit 2fa59f4 matched 1,287 of 1,298 frames with the bit-exact model. A rerun of that commit with a settings dump added to the testbench matched all 1,298 (runs/frame-checker.md, section 4). The runs below look for the cause, and then record the long camera clock offset run.

## 1. Runs

Every run below ended with its checker's line `frames: 1298 decoded, 1298 matched the model, 1298 model symbols`. The runs are listed in the following table.

| Run | Sources | ADC phases (ps) | Frames matched | Branch 3 losses | Frames with a drop of branch 3 | Simulation |
|---|---|---|---|---|---|---|
| first record | 2fa59f4, build reused with `--no-build` | 0, 450, 880, 1290 | 1,287 of 1,298 | 50 (3200 hex) | not recorded | 509 s |
| earlier rerun | `git archive 2fa59f4`, settings dump added | 0, 450, 880, 1290 | 1,298 of 1,298 | 50 (3200 hex) | not recorded | |
| A | `git archive 2fa59f4` as committed | 0, 450, 880, 1290 | 1,298 of 1,298 | 50 (3200 hex) | 41 | 489 s |
| B | ecf7d0d | 0, 450, 880, 1290 | 1,298 of 1,298 | 60 (3C01 hex) | 45 | 410 s |
| C | c927bcc | 868, 1318, 12, 422 | 1,298 of 1,298 | 61 (3D00 hex) | 45 | 804 s |

Run A is `python3 tests/tb/top/run.py --jobs 1 adc_fast_200ppm` inside the unpacked tree of 2fa59f4, so its testbench, model and checker are those of the first record, with nothing added. Its final reads match the first record (BRANCH 3 at 3200 hex, ALARM at 0088 hex). Run B is `python3 tests/tb/top/run.py --build build/long_a --no-build --jobs 1 adc_fast_200ppm_long` on a testbench built from ecf7d0d. Run C is `python3 tests/tb/top/variants.py adc_fast_200ppm_long --build build/variants2 --jobs 1 --phases 868,1318,12,422` on a fresh build, with every ADC phase moved by 868 ps (half a sample). Runs B and C were made on a loaded machine, so their simulation times are not comparable with the first record.

The 40-symbol adc_fast_200ppm was also run at six sets of ADC phases, each twice, by `python3 tests/tb/top/variants.py adc_fast_200ppm --build build/variants --jobs 1 --repeat 2 --phases 0,450,880,1290 --phases 173,623,1053,1463 --phases 347,797,1227,101 --phases 520,970,1400,274 --phases 868,1318,12,422 --phases 1215,1665,359,769`. All twelve passed bit-exact, with one or two mid-symbol drops of branch 3 each, and each repeat left every dump (link, registers, captures, settings and window starts) identical to its first run:

```
SAME adc_fast_200ppm_p0_r1            against r0: every dump identical
...
SAME adc_fast_200ppm_p5_r1            against r0: every dump identical
12 runs, 0 failed
```

## 2. What was ruled out

The checks below were made, and none gives a run-to-run difference.

| Suspect | Finding |
|---|---|
| Verilator threads | The testbench is built without `--threads`, and every sim.log reports `on 1 threads`. Repeats give identical dumps. |
| Blocking assignments shared between clocked processes | One was found. The capture taps counted lines with `captured[b]++` while the settings dump read the count at the same clk_dp edge for its release lines. Both run at the edge, so the count seen depended on process order. It now updates nonblocking. The race needs a sample at a release edge, and the capture FIFO is held in reset up to that edge, so it did not touch these runs. No other testbench variable is written in one clocked process and read in another. |
| Order of initial blocks | The dump files are opened at time 0, before the first clk_dp edge, which comes after PLL lock. The ADC drivers and the host read their configuration before their first edge. |
| Coincident clock edges | The IDDRX2F model marks the time of its last ECLK sample and takes the same bits whichever of ECLK and SCLK is evaluated first. The ADC driver places DCO edges half a bit from every data edge. |
| Randomness in the model and the stimulus | Every random draw comes from `numpy.random.default_rng(seed)` with the scenario's seed. Nothing uses global random state, hashing of strings or the order of a set. |
| Float differences | The bit-exact chain is integer. Its rounded tables (NCO sine, FFT twiddles, gain table, CORDIC angles and start value) lie at least 0.0033 LSB from a rounding boundary, so a last-place difference in sin, cos or pow between NumPy builds or processors cannot change an entry. The model runs on the captured streams, so the stimulus does not enter the comparison. |
| Frame checker | The checker of 2fa59f4 matched every frame of run A, including the 41 frames with a drop of branch 3. |

## 3. Cause and fix

The sources of 2fa59f4 give 1,298 matching frames every time, and the simulation is deterministic, so the first record was not made from those sources. It says that it ran on "the earlier build of commit 2fa59f4" with `--no-build`, and run.py did not tie a reused build to the sources in the tree. The merges of dev-host, dev-combiner, dev-estimator and dev-branch into main came within a minute of 2fa59f4. The frames that differed in the first record include 546, 1145 and 1224, which are the frames in which branch 3 rejoins in run A. This points to a build of other RTL, but the build no longer exists, so it is not proven.

run.py now writes a digest of every RTL source and testbench file next to the build (obj/sources.sha256) and refuses `--no-build` when the tree no longer matches it:

```
build: the RTL or testbench sources changed since the build
0 passed, 1 failed
```

Every run also prints the commit of the tree first, marked dirty when it holds edits (`sources: c927bcc-dirty`), so a run record can name exactly what it ran. The refusal was seen with a comment line added to rtl/top/top.sv, and the missing digest of an older build was refused in the same way.

## 4. Camera clock +100 ppm with a drifting carrier (sco_plus_100ppm_long)

The camera clock runs 100 ppm fast for 1,300 symbols, and the carrier offset drifts from +0.3 bin at 0.04 bin per ms, reaching -0.32 bin at the end. The run was `python3 tests/tb/top/run.py --build build/long_sco --no-build --jobs 1 sco_plus_100ppm_long` on a testbench built from ec40500, with the channel model of 467728f. It passed:

```
PASS sco_plus_100ppm_long   frames 1298, worst hard-decision error ratio 3.10e-03, latency 15.81 us, slips with/against 148/4,149/7,149/0,149/4, 541 s
frames: 1298 decoded, 1298 matched the model, 1298 model symbols
```

Every frame held all four branches with consecutive counters. The window slipped early 148 or 149 times net on each branch, against 149 expected from 0.1152 samples of drift a symbol over 1,290 tracked symbols. Branches 0, 1 and 3 also slipped late 4, 7 and 4 times, each undone on the next symbols. The worst latency through the slips was 15.81 µs against the limit of 24.00 µs.

The timing error filter, e = e + ((16 delta - e) >> 4), rounds down. With a measured peak one sample late (delta = 1) it settles at e = 1 and never passes 8, so a late slip needs a peak two samples late, while an early slip needs only one. In the CI scenarios the first early slip at +100 ppm came 4 to 6 windows after track began, and the first late slip at -100 ppm 13 to 16 windows after it, by which time the drift had reached 1.5 to 1.8 samples. The window stays inside the guard at E = 4, as the timing section's sweep shows, so nothing was changed.

## 5. Long runs on the whole design

Both long scenarios were run again on the design with every unit (commit
42fb336, whose RTL equals that of 37d5146), each at two sets of ADC phases,
by `python3 tests/tb/top/variants.py adc_fast_200ppm_long --phases
0,450,880,1290 --phases 868,1318,12,422 --jobs 2` and `python3
tests/tb/top/variants.py sco_plus_100ppm_long --phases 0,420,910,1370
--phases 700,130,1200,300 --jobs 2`. All four runs matched every frame.

| Scenario | ADC phases (ps) | Frames matched | Worst latency | Simulation |
|---|---|---|---|---|
| adc_fast_200ppm_long | 0, 450, 880, 1290 | 1,298 of 1,298 | 16.34 us | 1,010 s |
| adc_fast_200ppm_long | 868, 1318, 12, 422 | 1,298 of 1,298 | 16.34 us | 1,002 s |
| sco_plus_100ppm_long | 0, 420, 910, 1370 | 1,298 of 1,298 | 15.84 us | 1,093 s |
| sco_plus_100ppm_long | 700, 130, 1200, 300 | 1,298 of 1,298 | 15.84 us | 1,105 s |

At +100 ppm every branch slipped early 148 or 149 times, with 1 to 6 late
slips each undone on the next symbols, as in section 4.

## 6. Not run or not checked

The first record's build and dumps no longer exist, so its eleven frames could not be compared word by word. The SLIPS registers read zero in the runs of sections 1 and 4, which were made before the branch counted its slips, so their slip counts come from the testbench's window dump alone. The long runs run outside CI, and the runs of section 5 compare each run with the model, not the two phase sets with each other.
