# fleece-cofdm

Demodulator image for a four-antenna COFDM wireless camera receiver on the
LFE5U-85F-8BG381. Four 96 Msps ADC branches arrive over LVDS, each with its
own capture, front end, symbol timing, streaming 1,024-point FFT and pilot
channel estimator. One combiner sums the branches by maximum ratio, removes
the common phase error, demaps to 4-bit soft values and hands them to the
framer, which sends them to the decoder board over LVDS.

## Release 1.1

Release 1.1 is commit f982748: the field update, 256-QAM and the 64-sample
guard in the product build, with the fixes of the margin and weakness
round, on the pins, clocks and floorplan of release 1.0. `make release` in
a fresh clone of f982748, with build/ empty and an empty HOME, passed every
step (runs/release-1.1.md): frozen, ci, seeds, coverage, gate, icarus,
growth, every scenario with the long ones, and figures. The committed seed
2 and seeds 1 and 3 meet every clock. Seed 4 did not route within the
flow's 200-minute limit and is a failed seed. The status table below comes
from that run. Two earlier release runs, of 0c0dc98 and 59562f9, failed a
step each and are recorded in the same file.

Main has moved on from release 1.1. Its RTL, that of a166e7a, adds the
fixes that the Status table and the known issues below name. The latest
change the timing unit. Its filter takes a late timing error of 4 samples
or more as 3, E = 0 and E = 1 of CONTROL now place the window as E = 2
does, and no stray copy sample enters the window part after a move
(Timing section 4.3.4, review row R96). Before them came the tail compare
of the guard test's window part, which leaves out a window that starts
past its body and moves the next boundary in (section 4.3.12, row R94),
and the erasure of every data carrier within 2 bins of the ADC's DC
(Estimator section 6.15, row R82). Main is not a release. The table
"Main since release 1.1" under Status gives its figures.

Release 1.0 is commit d893fce, recorded in runs/release-1.0.md. The section
below says how to move a receiver from 1.0 to 1.1 and how to rebuild 1.0.

The hand-off is in the Four-Antenna COFDM Demodulator Specification (doc/spec,
starting at its index) and the Demodulator Interface:

| Item | Where |
|---|---|
| Ports, pins, I/O standards, registers, output link, concurrent requests | Demodulator Interface (doc/) |
| Pin and bank plan, edge clock sites | Specification, section 11, Pins and Banks |
| Clocks, resets and every clock crossing | Specification, section 2, Clocks, Resets and Crossings |
| Floorplan: regions, their use in the release run, rules for later changes | Specification, section 14, Floorplan, and the picture runs/pictures/placement-5a818c8.png (seed 2 of 5a818c8) |
| Budgets: latency, output link, I/O timing with assumed figures, crossings, resources, unit growth, hold, netlists of the flow | Specification, section 12, Budgets |
| Review findings and their cover | Design Review (doc/) |
| Run records | runs/ |

## Moving a receiver from release 1.0 to 1.1

Release 1.1 is the field update. It adds 256-QAM and keeps the pins,
clocks, floorplan, output link and register map of release 1.0
(`make frozen` checks the pins, clocks and floorplan against d893fce).

At the registers, the one change is code 3 of the CONTROL modulation field
(bits 1:0). Release 1.0 demapped it as 64-QAM, and release 1.1 demaps it as
256-QAM. The field update changes no other code, field, address or reset
value (Demodulator Interface, section 3.2).

At the output link, the pins, rates, link word, frame pair patterns and
frame format are unchanged. A frame sent at code 3 reports modulation 3 in
bits 15:14 of its mode word, where release 1.0 reported 2, and carries
1,400 payload words (eight soft values per data carrier) in place of 1,050.
A frame then takes 1,415 link words, which is 87 % of the link with the
64-sample guard and 82 % with the 128-sample guard (Specification, section
12.2).

The decoder board must accept modulation 3 in the mode word, a payload
length word of 1,400, eight soft values per carrier in the bit order of the
Specification, section 3.2, and frame data at up to 1.998 Gb/s with the
64-sample guard, so that fewer fill words lie between frames than at
64-QAM. A board that reads only codes 0 to 2 keeps working while the host
does not write code 3.

Release 1.0 is rebuilt from its own commit with the tools on PATH:

    git worktree add ../fleece-cofdm-1.0 d893fce
    cd ../fleece-cofdm-1.0
    make release        # every step, with the verdicts in build/release
    make pnr SEED=2     # the release bitstream alone, build/pnr/seed2/top.bit

## Testing

The test command is

    make ci

It lints the RTL, checks the pin plan and the documents, tests the place
and route checks and the carry-out cut on small designs (tests/flow), runs
the model's unit tests, the unit testbenches and the CI scenarios of the
top-level testbench on Verilator, synthesises the whole design with Yosys,
packs it for the LFE5U-85F CABGA381 with nextpnr, checks every clock
constraint, edge clock site and clock crossing in the netlist, checks the
carry-out cut of the netlist by structure, checks that the combiner's
full flag reaches each estimator's registers through at most three LUT
levels, and runs the planted-fault check. `.ci/run` installs what it needs and calls it. A
scenario or planted fault that fails today is listed with its reason in
tests/tb/top/known_misses.txt or tests/faults/known_misses.txt. CI reports
it as a miss, and fails if a listed one starts to pass or an unlisted one
fails. The scenario list holds three CI scenarios (qam256_strong_branches,
snapshot_three_bad and two_path_e0_guard64_seed12) and eight outside CI,
and the fault list is empty.

Full-size runs are outside CI:

    make pnr SEED=2     # place and route of the whole design, one seed
    make seeds          # the committed seed and three others, side by side;
                        # passes when seed 2 and one other meet every clock
    make growth         # unit growth of the timing unit and the combiner
                        # against release 1.0, by the same synthesis flow
    make frozen         # pins, clocks and floorplan regions against d893fce
    make figures        # model figures (combined MER, 64-QAM and 256-QAM)
    make gate           # cell model tests and the netlist smoke test
    make icarus         # four-state runs of clean_64qam and
                        # capture_fill_never_clocked on Icarus
    make coverage       # line coverage of the RTL by the CI scenarios
    make release        # make frozen and make ci, then seeds, coverage,
                        # gate, icarus, growth, every scenario and the
                        # figures, with a verdict each
    python3 tests/tb/top/run.py --all        # every scenario, long ones too

`make release` rebuilds every result of the release from the committed
files. It writes build/release/verdicts.txt and fails if any step fails.

## Status

The figures below for release 1.1 come from the release run of f982748
(runs/release-1.1.md) unless a row names another run and commit.

| Item | Target | Figure | Run | Commit | Status |
|---|---|---|---|---|---|
| Release run from a clean checkout | every step passes | every step passed: frozen, ci, seeds, coverage, gate, icarus, growth, scenarios, figures (earlier runs: 0c0dc98 failed icarus, 59562f9 failed scenarios on a runner time-out) | `make release` in a fresh clone, empty HOME | f982748 | met, release 1.1 |
| Whole CI on a clean clone, empty HOME | passes, about 20 minutes | ci: every stage passed, 25.5 min on a machine shared with other simulations (21.3 min at 0c0dc98); 65 CI scenarios pass and 2 are listed misses (manual_code_20, qam256_strong_branches) | `make release` (ci step) | f982748 | met |
| Pins, clocks and floorplan of release 1.0 | constraints/ and the floorplan regions equal d893fce | no difference | `make frozen` (release run) | f982748 | met |
| Unit growth against release 1.0, same synthesis flow | timing unit and combiner unit at most +10 % in LUT4, FF, EBR, MULT18 | combiner unit 6,076 to 6,343 LUT4 (+4.4 %) and 5,012 to 5,183 FF (+3.4 %), timing unit 3,488 to 3,455 LUT4 (-0.9 %), EBR and MULT18 unchanged; demapper alone 525 to 733 LUT4, not judged | `make growth` (release run) | f982748 against d893fce | met |
| Latency, last sample at the ADC pins to last soft bit at the output pins, every modulation | 24.00 us (guard 128), 22.67 us (guard 64) | worst 17.08 us at guard 128 (qam256_guard128) and 17.01 us at guard 64 (qam256_branch_rejoin) over every scenario that passed; the 15 listed misses print no latency | `run.py --all` (release run) | f982748 | met |
| Every scenario, long ones too, every frame bit-exact against the model | every scenario passes | 71 of 86 pass and 15 are listed misses, 0 unlisted failures; in CI 65 of 67 pass and 2 are listed; no frame differed from the model in any run; framer FIFO high-water mark 104 of 256 entries (qam256_branch_rejoin) | `run.py --all --allow-known` (release run) | f982748 | missed (15 listed) |
| Combined 64-QAM MER, bit-exact model against its floating-point twin, clean channel, four branches | 33 dB | 62.17 dB (worst symbol 56.00 dB) | `make figures` (release run) | f982748 | met |
| Combined 256-QAM MER against the twin, clean channel, four branches | 39.07 dB (section 9.2) | 59.89 dB (worst symbol 55.73 dB) | `make figures` (release run) | f982748 | met |
| Output link at the 256-QAM peak, 64-sample guard | below 2.304 Gb/s with framing | 1,415 link words a frame, 1.998 Gb/s (86.7 %) | section 12.2 arithmetic | 5cc25b5 | met |
| Record scale, model, equal codes and a mix | 33 dB against the twin, no saturated record | 62.05 to 62.09 dB for equal levels, 53.66 dB for the mix, 0 saturated records | scripts/record_scale.py, runs/record-exponent.md | 1ba5cc2 | met |
| Record scale, branch 0 at a manual code beside three at code 63 | 33 dB, no saturated record, every branch combined | code 35 met (56.47 dB); codes 32 and 34 give 54.77 and 56.42 dB with branch 0 in 1 and 6 of 9 symbols; codes 20 to 31 and 33 never combine branch 0 (guard correlator, row R90); 0 saturated records | scripts/record_scale.py, runs/record-exponent.md | 1ba5cc2 | missed |
| Clocks after place and route, committed seed and three others | every clock, hold too, on the committed seed and one other | seed 2 (committed), seed 1 and seed 3 meet every clock with 0 hold violations; worst of the three: clk_dp 109.70 MHz (96), clk_rx 182.25 (144), clk_cmb 109.61 (84), clk_tx 185.98 (144), clk_host 112.68 (48); seed 4 stopped at the 200-minute limit with 6,463 arcs still to route | `make seeds` (release run) | f982748 | met (seed 4 failed) |
| Timing margin on every clock and seed | 10 % | at least 14.3 % on every clock of seeds 2, 1 and 3 (clk_dp of seeds 2 and 3); clk_tx 29.1 to 32.4 % and clk_rx 26.6 % or more; seed 4 not routed | `make seeds` (release run) | f982748 | met on three seeds, missed on seed 4 |
| Hold against the assumed clock skew allowance | slack above 0.40 ns | 0.359 to 0.361 ns on every clock of seeds 2, 1 and 3 but clk_dp of seed 2, which has 0.263 ns (FFT distributed RAM write address) | `make seeds` (routed SDF) | f982748 | not shown |
| Every port with pin and I/O standard | all 65 ports | 65 ports, generator self-check | `scripts/pins.py --check` in `make ci` | f982748 | met |
| Every clock crossing listed and synchronised | netlist crossings equal section 2.3 | 57 crossings by clock pair and cell, every one synchronised and listed | `scripts/cdc_check.py` in `make ci` | f982748 | met |
| DELAYF controls from their own registers | every LOADN, MOVE and DIRECTION | 20 DELAYF, 0 broken rules; the check failed with 45 broken rules on the capture of d893fce | `scripts/delay_controls.py` in `make cdc` | f982748 | met |
| Carry-out cut by structure on the whole design | cut netlist equals the netlist before the cut but for unread COUTs | 1,338 of 12,781 COUTs cut, 0 read across a boundary; 6 planted faults caught | `make carry-check` in `make ci` | f982748 | met |
| Every crossing bounded in the routed design | within its bound on every seed | every listed crossing with a routed figure within its bound on seeds 2, 1 and 3, least margin 4.18 ns (C12, clk_rx[0] to clk_host) | `make seeds` (release run) | f982748 | met on three seeds |
| I/O timing budgets with assumed figures marked | every external interface | ADC input, gain port, output link, host port; assumed figures marked in section 12.3 | specification section 12.3 | f982748 | met on assumed figures |
| Line coverage of the RTL by the CI scenarios | 90 % | 96.1 % (5,149 of 5,358 lines outside rtl/sim) | `make coverage` (release run) | f982748 | met |
| Netlist smoke test | clean_64qam passes on the synthesised netlist | passes on the netlist of the 256-QAM build, 2,901 s | `make gate` (release run) | f982748 | met |
| Four-state run | no unknown control output after reset | clean_64qam passes four-state on Icarus | `make icarus` (release run) | f982748 | met |
| Bitstream packs | ecppack accepts every routed seed | exit status 0 on seeds 2, 1 and 3 (seed 4 not routed) | `make seeds` (ecppack) | f982748 | met on three seeds |
| Planted faults caught | every live row | 6 of 6 live rows caught | `make faults` in `make ci` | f982748 | met |
| Device use | fits | synthesis 76,692 LUT4 (91.7 %), 60,739 FF, 95 of 208 EBR, 141 of 156 MULT18; packing 81,139 of 83,640 TRELLIS_COMB (97 %) | `make synth pack` in `make ci` | f982748 | met |
| Branch out of context, a third above clk_dp | 128 MHz | 144.07, 138.29 and 136.97 MHz on seeds 1 to 3 | `rtl/branch/ooc.sh`, runs/acquisition-fixes.md | 4380909 | met |
| Estimator out of context | 128 MHz | 137.48, 145.41 and 145.26 MHz on seeds 1 to 3 | `scripts/estimator_ooc.sh`, runs/record-exponent.md | 5cfcf97 | met |
| Combiner out of context, a third above clk_cmb | 112 MHz | 131.56 and 133.98 MHz on seeds 1 and 2 | `scripts/combiner_ooc.sh`, runs/record-exponent.md | 5cfcf97 | met |
| Capture out of context | 192 MHz | clk_rx 208.20, 209.60 and 216.78 MHz; worst path into LOADN 1.60 ns (3.93 to 4.40 at d893fce) | `rtl/capture/ooc.sh`, runs/capture-delay-control.md | 6bc07bc | met |
| Framer out of context, a third above clk_tx | 192 MHz on clk_tx, 112 MHz on clk_cmb | clk_tx 170.39, 180.02 and 174.55 MHz; clk_cmb 141.28, 148.50 and 137.08 MHz | `rtl/framer/ooc.sh`, runs/framer-ooc.md | c791fb4 | clk_tx missed |
| Model unit tests, unit testbenches, flow tests | pass | 229 passed; 11 of 11; 54 of 54 | `make ci` (release run) | f982748 | met |

### Main since release 1.1

The figures below are those of the RTL of a166e7a (later commits change
only documents, tests, scripts outside the build and run records), from
`make release` in a fresh clone of 5a818c8 with an empty HOME
(runs/closure-5a818c8.md), unless a row names another run. Every step of
that run passed. That run is not a named release.

| Item | Target | Figure | Run | Commit | Status |
|---|---|---|---|---|---|
| Whole CI on a clean clone, empty HOME | passes, about 20 minutes | ci: every stage passed in 6.9 min with `.ci/run` on a fresh clone of a1ef1a2 (6.4 min as the ci step of the release run of 5a818c8); 91 CI scenarios pass and 3 are listed misses (qam256_strong_branches, snapshot_three_bad, two_path_e0_guard64_seed12); model tests 704, units 12, flow tests 54 | `.ci/run` in a fresh clone | a1ef1a2 | met |
| Pins, clocks and floorplan of release 1.0 | constraints/ and the floorplan regions equal d893fce | no difference | `make frozen` | 5a818c8 | met |
| Every scenario, long ones too, every frame bit-exact against the model | every scenario passes | 106 of 117 pass and 11 are listed misses, 0 unlisted failures; every frame bit-exact; framer FIFO high-water mark 104 of 256 | `run.py --all --allow-known --jobs 4` | 5a818c8 | missed (11 listed) |
| Latency, from a symbol's last sample at the earliest masked ADC's pins to its last soft bit at the output pins | 24.00 us (guard 128), 22.67 us (guard 64) | worst 19.03 us at guard 128 (adc_fast_200ppm_long, ADCs 200 ppm apart) and 17.12 us at guard 64 (qam256_agc_fade) over every scenario that passed | `run.py --all` | 5a818c8 | met |
| Windows past their body, reference two-path channel | no wrong sign, no such window combined, every branch in every frame of a steady channel | steady_e0_guard64_seed59, steady_e0_guard128_seed58 and steady_e2_guard128_seed307 (CI, CONTROL 0F06, 0F02, 0F22) pass, all three failing on 2cf8f97; two_path_qam256_seed449, two_path_qam256_reset_seed215 and two_path_e0_guard128_seed7 pass (CI), the two 256-QAM ones counting from carrier 8 out (known issue 34); two_path_e0_seed223 passes and left the list; two_path_e0_guard64_seed12 is listed for one wrong sign of magnitude 1 in a frame of two branches before all four are combined; model study 0 of 80 runs failing (known issue 29) | `run.py NAME`, scripts/steady_two_path_study.py | 5a818c8 | met but one listed |
| No confident wrong value next to the ADC's DC | no soft value of magnitude 4 or more with the wrong sign | qam256_cfo_plus_1p23, qam256_cfo_plus_2p24, qam256_cfo_minus_1p24, qam256_cfo_minus_2p24 and cfo_minus_2p24 pass (CI), all five failing on 6c49ad4; model sweeps 0 of magnitude 4 or more (runs/dc-erasure-width.md) | `run.py NAME` | 5a818c8 | met |
| Record scale, branch 0 at a manual code beside three at code 63 | 33 dB, no saturated record, every branch combined | every row met: codes 20 to 35 give 44.35 to 56.70 dB at 64-QAM with branch 0 in every combined symbol, 0 saturated records | scripts/record_scale.py | 26eb6c3 (RTL of a166e7a) | met |
| Combined MER against the twin, clean channel, four branches | 33 dB (64-QAM), 39.07 dB (256-QAM) | 62.17 dB and 59.89 dB | `make figures` | 5a818c8 | met |
| Netlist smoke test | clean_64qam passes on the synthesised netlist | passes, 854 s | `make gate` | 5a818c8 | met |
| Line coverage of the RTL by the CI scenarios | 90 % | 96.4 % (5,259 of 5,457 lines outside rtl/sim) | `make coverage` | 5a818c8 | met |
| Unit growth against release 1.0 | at most +10 % | timing unit 3,422 to 3,727-3,733 LUT4 (+8.9 to +9.1 %) and 3,183 to 3,295 FF (+3.5 %), combiner unit 6,051 to 6,350 LUT4 (+4.9 %) and +3.3 % FF, EBR and MULT18 unchanged | `make growth` | 5a818c8 against d893fce | met |
| Branch out of context, a third above clk_dp | 128 MHz | 130.57, 125.57 and 134.23 MHz on seeds 1 to 3; seed 2 misses on an estimator path (est_valid through the gain logic into gain_scale, 10 LUT levels), which the change does not touch (runs/window-place.md) | `rtl/branch/ooc.sh` | a166e7a | missed on seed 2 |
| Device use | fits | synthesis 77,419 LUT4 (92.6 %), 61,495 FF, 95 of 208 EBR, 141 of 156 MULT18; packing 81,606 of 83,640 TRELLIS_COMB (97.6 %) | `make seeds` (synth and nextpnr) | 5a818c8 | met |
| Four-state run | no unknown control output after reset | clean_64qam and capture_fill_never_clocked pass four-state on Icarus | `make icarus` | 5a818c8 | met |
| Clocks after place and route, committed seed and three others | every clock, hold too, on the committed seed and one other | seeds 2 (committed), 1, 3 and 4 meet every clock with 0 hold violations; worst of the four: clk_dp 108.54 MHz (96, seed 3), clk_rx 164.34 (144), clk_cmb 100.11 (84), clk_tx 166.14 (144), clk_host 110.83 (48); every crossing within its bound (least 4.17 ns, C12); ecppack packs all four | `make seeds` | 5a818c8 | met |
| Timing margin on every clock and seed | 10 % | 13.1 % or more on every clock of all four seeds (clk_dp of seed 3); 12.3 % at e9eecae (runs/closure-e9eecae.md) | `make seeds` | 5a818c8 | met |
| Hold against the assumed clock skew allowance | slack above 0.40 ns | 0.263 ns on clk_dp of seed 3 (FFT distributed RAM write address), 0.317 ns on clk_cmb of seed 1, 0.359 to 0.361 ns elsewhere | `make seeds` (routed SDF) | 5a818c8 | not shown |

The RTL of 6c49ad4 met every clock on all four seeds with at least
17.5 % (runs/closure-6c49ad4.md), and that of 515593a kept only 8.9 % on
clk_dp of seed 3 (runs/closure-515593a.md).

Release 1.0's figures are in runs/release-1.0.md.

## Known issues

Each entry gives the reason and, for a missed target, the best figure.
Figures name their run and commit.

Missed targets:

1. The framer placed alone misses 192 MHz on clk_tx (170.39, 180.02 and
   174.55 MHz at c791fb4, runs/framer-ooc.md). The word sequencer now loads
   link_data through two LUT levels from next-word registers, and the FIFO
   is read through the DP16KD output register and a register after it. In
   the whole design clk_tx now reaches 185.98, 190.15 and 190.69 MHz on
   seeds 2, 1 and 3 of f982748 (29.1 % or more), where seed 1 of release
   1.0 missed at 138.72 MHz. The worst clk_tx path is the RAM output into
   that register: nextpnr 0.11.1 times every DP16KD output as unregistered
   (4.10 ns), and out of context the register lands 13 to 18 rows from the
   RAM. Three other forms of the read path were placed alone and none
   reached 192 MHz on three seeds (best 180.02, 180.51 and 189.29 MHz).
2. Timing margin of 10 % on every clock and seed is met on main and not
   shown for release 1.1. On the RTL of a166e7a all four seeds of the
   release run of 5a818c8 keep 13.1 % or more on every clock, the least on
   clk_dp of seed 3 in the FFT, which that change left alone
   (runs/closure-5a818c8.md), against 12.3 % at e9eecae and 17.5 % at
   6c49ad4. Three mends led to
   that margin, each of a path that had missed on one seed, and each was a signal from a
   far register through several LUT levels. The source registers of cdc_bus
   and the toggle of cdc_pulse share the control set of their domain
   (134ed5f, 2e2b15d, 16e1bf8, runs/tx-status-placement.md), which took
   clk_tx of seed 4 from 6.7 % at 22f5eb6 to 30.4 %. The estimator's record
   control takes rec_full from the combiner's FIFO at its last LUT level
   (36be833, 515593a, runs/record-control-depth.md), which took clk_dp of
   seed 1 from 1.6 % at 11ab515 to 23.9 %. Each unit of a branch takes its
   own copy of the branch reset (6c49ad4, runs/unit-reset-copies.md), where
   clk_dp of seed 3 kept 8.9 % at 515593a. A new netlist is placed afresh,
   so a later change can bring another path of the same kind forward on
   some seed.
   Release 1.1 meets it on seeds 2, 1 and
   3 of f982748 (least 14.3 %, clk_dp). Seed 4 did not route within the
   flow's limit of 200 minutes of nextpnr: 6,463 arcs were still to route
   after 669,000 router iterations in the release run, and 43,161 after
   about 197 minutes in the run of 0c0dc98. nextpnr's second router did
   no better on that seed with the netlist of 0c0dc98 (51,341 overused
   wires at its 33rd iteration, runs/release-1.1.md). Every DELAYF control now
   comes from its own flip-flop behind one load register per capture, and
   clk_rx keeps 26.6 % or more on the three seeds, where seed 4 of release
   1.0 kept 7.4 % on the capture reset into a DELAYF load. The IDDRX2F reset
   still comes straight from the capture's reset net, the longest reset
   path to the pins left (4.79 ns on probe 3, seed 1). The device is at 97
   % of its TRELLIS_COMB (81,606 at 5a818c8), against 95 % at release 1.0.
3. Hold against clock skew is not shown. nextpnr 0.11.1 checks hold with no
   clock network skew and finds no violation on seeds 2, 1 and 3. The worst
   hold slack from the routed SDF is 0.359 to 0.361 ns on every clock but
   clk_dp of seed 2 (0.263 ns; at 6c49ad4 0.263 ns on clk_dp of seed 4 and
   0.358 ns on clk_dp of seed 2; at e9eecae 0.317 ns on clk_dp and clk_cmb
   of seed 1 and 0.358 ns or more elsewhere; at 5a818c8 0.263 ns on clk_dp
   of seed 3, 0.317 ns on clk_cmb of seed 1 and 0.359 ns or more
   elsewhere), below the clock skew
   allowance of 0.40 ns
   that section 12.6 assumes. Skew between unrelated clocks, on-chip
   variation beyond nextpnr's delay spread and the transfers inside IDDRX2F
   and ODDRX2F are not checked (runs/pnr-hold.md).
4. Manual gain codes are met on main but not in release 1.1. The
   correlator scale of Timing section 4.3.2.1 is in the RTL since aae9926
   (review rows R80 and R90, runs/correlator-scale.md): every manual row of
   record_scale.py is met (44.35 to 56.70 dB at 9558dd6, RTL of 22f5eb6), and
   manual_code_20 and manual_code_34 pass in CI. To join in the first
   combined symbol the scale is read from the first acquisition block
   after reset, while every branch is still in manual mode by AGC b's reset
   value. A branch weak at reset under the AGC is therefore rescaled and
   restarted again when automatic mode reaches it. two_path, qpsk_two_path
   and qam256_two_path start one symbol later than at f982748, because
   their first block lies in the testbench's lead-in of zero codes and sets
   s = 4, and the arrival of the signal then costs the scale restart that
   section 4.3.2.1 states (runs/start-up-traces.md). The worst latency rose
   from 17.08 to 17.56 us.
5. MER within 0.5 dB of the balanced channel, with 1 dB and 3 degrees of I/Q
   imbalance on every branch, is missed on a clean channel at 12 dB back-off
   by 1.1 to 3.6 dB (runs/frontend-iq.md, a1c5b64). The imbalance makes the
   I axis clip more. It is met at 30 dB SNR and at 18 dB back-off.
6. Resources above the architecture's unit estimates, which are neither
   padded nor cut (whole-design synthesis of the ci step at f982748, per
   branch): timing 3,455 LUT4 against 1,400, estimator 4,908 against 1,600
   and 8 MULT18 against 4, front end with AGC 3,473 against 1,800, capture
   794 against 600, and the combiner 6,343 LUT4 against 5,500 and 21 MULT18
   against 12. The whole design takes 76,692 LUT4 (91.7 %) and 141 of 156
   MULT18 against about 48,800 and 116.
Scenarios that fail, each listed in tests/tb/top/known_misses.txt (every
frame of every run matched the bit-exact model, so these are limits of the
design and not differences between RTL and model):

7. 256-QAM with the camera clock 100 ppm off leaves intercarrier
   interference at the band edge (model MER 24.9 dB, 21.2 dB on carriers
   -400 to -301) and wrong decisions (qam256_sco_plus_100ppm_clean, R81).
   The specification now gives 256-QAM a camera clock tolerance of plus or
   minus 20 ppm (section 4.3.10, 33.8 dB in the model); QPSK to 64-QAM keep
   100 ppm. A fractional resampler per branch was not built (about 32
   MULT18 against 15 free).
8. A data carrier next to the ADC's DC on a branch is damaged there,
   because the DC loop's estimate wanders with the data of the carriers
   nearest the DC and returns after the NCO as a tone at the DC, which leaks
   into the carriers beside it and which the pilots do not see. Every data
   carrier within 2 bins of the DC by the branch's NCO word is erased on
   that branch, or only the one on the bin when the DC lies within 1/16 bin
   of a bin (section 6.15, R82, be8462c), at every modulation, because the
   estimator does not know the modulation. In the model sweep over the
   capture range with every branch at one offset this left no wrong sign of
   magnitude 4 or more at 256-QAM, against 145 and 89 on two seeds with the
   3/4-bin rule of c37bcfa, and 6 and 3 of magnitude 1 and 2, on carriers
   2.2 to 2.8 bins from the DC, and none at 64-QAM, where the 3/4-bin rule
   had left confident wrong values too (cfo_minus_2p24, CI,
   runs/dc-erasure-width.md, runs/dc-256qam-scenarios.md). The price is
   2.84 to 2.87 carriers erased on every branch a frame when every branch
   shares the offset, against 1.18 to 1.20. Erased carriers read 0, so
   qam256_cfo_plus_0p5 and qam256_cfo_plus_2p4, which count a zero soft
   value as an error, stay listed (4.3e-3 and 5.7e-3). The sweeps are of
   clean channels at the 128-sample guard, and the 64-sample guard, noise,
   multipath and offsets that differ between branches were not swept. What
   limits the loop is that the DC and the data next to it are told apart
   only by averaging time. An estimate of the DC from the guard, held in
   lock, left no wrong sign in the model but did not fit the device
   (runs/dc-guard-estimate.md). At the edge of the capture range (+2.5 and
   -2.5 bins) a branch still loses lock 2 and 4 times in 60 symbols (R85).
9. On the reference two-path channel without noise, 4.5 % of 256-QAM soft
   values are zero, because the soft scale reads the pilot SNR at the 24 to
   26 dB floor of the leave-one-out estimates while the data reach 31.7 dB
   (qam256_two_path_clean, R83, section 6.12). The same holds as
   under-confidence at 64-QAM.
10. With the 64-sample guard a deep fade can knock a branch out in the gain
    loop's recovery, and at 256-QAM it reacquired 34 samples late and stayed
    out to the end of the run (qam256_agc_fade, R86, cause not found). On
    the RTL of 2cf8f97 that scenario passes with every branch combined at
    the end. The change to the window part (R94) is the only change to the
    branch's timing since, and the run was not traced.
11. A clipped strong branch can rest at the AGC dead band's edge and step
    only after 11 symbols (qam256_strong_branches in CI, R88).
12. The capture FIFO's upward wander margin is about 4 samples and not the 7
    that section 4.1.5 allows: 70 ns of wander took every branch's capture
    out once the edges had moved 37 to 44 ns early (step_at_fifo_top, R89,
    cause not traced in the RTL).
13. Below 12 dB carrier SNR the guard test excludes more healthy symbols than
    section 4.3.12.1 derives: 7.6 % at 8 dB against 5.6 % (89 of 1,176,
    interval 6.1 to 9.2 %, at a0ae2ac), and 89 % at 3 dB as derived (QPSK,
    runs/low-snr.md). At 5 dB low_snr_5db excludes 395 of 616 (64 %, interval
    60.2 to 67.9 %) against the derived 60 % and is listed, and
    low_snr_5db_guard64's interval holds the derived 36 % (release run of
    5a818c8, runs/closure-5a818c8.md).
    The derivation takes the
    compared samples as independent (R92). At 3 dB one window two samples
    late was combined (low_snr_3db). No branch restarted at 3 dB. An off-bin
    tone 6 dB below the OFDM keeps its branch in track and out of nearly
    every symbol, which section 4.3.12.3 states (tone_offbin_m6, in CI).

Parts not built:

14. An AGC back-off for a dominant tone (review row R50) and a trigger
    position for the snapshot (R60) are specified as open and not built.

Weaknesses found by reasoning or by the runs:

15. A level step of 20 dB on one branch saturates the records of one or two
    symbols, which are combined unless their pilots fail (R77). The record
    shift does not shift right, so it does not change this. The field check
    excuses and counts them (172 in agc_fade and 18 in agc_step_up at
    5cfcf97, the same 172 at 80c1128).
16. nextpnr does not time the clk_tx to clk_tx_edge transfer inside ODDRX2F.
    It is carried as arithmetic with assumed clock-tree figures (section
    8.7, 0.42 ns of margin) until measured.
17. nextpnr gives every bank's first edge clock index 0 and replaces a BEL
    attribute on an ECLKSYNCB or CLKDIVF with its own choice, so the edge
    clock sites cannot be constrained. Every pack and place checks them
    against section 11.8 and fails on any difference.
18. The ADC input, gain port and output link budgets (section 12.3) rest on
    assumed ADC, board and decoder figures, marked as assumed there. The
    default DELAYF taps rest on an assumed clock path of 1.000 ns, 0.250 ns
    more behind the bridge of ADC 2, and a 25 ps tap. The gain loop's
    landing rests on an assumed gain-stage settling of 50 ns and an ADC
    pipeline of 16 samples. The testbench models the same figures, so it
    shows the design against the budgets and not against a board.
19. Acquisition takes about 84 us (seven symbols) after a restart, so a
    branch rejoins that long after its realignment.
20. The blind I/Q terms take their error from the data, which the four
    branches share, so on a clean channel it does not average out in the
    combiner. Over symbols 8 to 30 they give 10 dB less MER than ideal
    terms, and over symbols 90 to 120 2 dB less (runs/frontend-iq.md).
21. A tone above -8 dBFS on one data carrier, with OFDM at -12 dBFS under
    it, clips FFT stage 2. The AGC holds a dominant tone at -11 to -13 dBFS,
    but with a target more than 3 dB above the default it holds it above -8
    dBFS (R50).
22. The loss trigger of the snapshot keeps the 4,096 cycles before the loss,
    so a loss after three bad symbols never shows the first of them (section
    4.4.3, R60). A host reset after a datapath reset loses the read mapping
    and SNAP_TIME of a full snapshot, as specified.
23. The timing error filter rounds down, so a late window slip waits for a
    guard peak two samples late while an early slip needs one (R21, R47),
    and it takes a late error of 4 or more as 3 (section 4.3.4).
24. During a branch datapath reset BRANCH b and STATUS read the branch as in
    reset from the second clk_host cycle after the RESET write until the
    first status word after the reset, so a read fetched in the first cycle
    can still return the live state. A board reset at the pins is not
    simulated (R59).
25. The first result of adc_fast_200ppm_long (1,287 of 1,298 frames at
    2fa59f4) came back in no later run, and the build it was made on no
    longer exists, so its cause is not proven (runs/long-runs.md).
26. The time from a branch loss to its leaving is checked as a bound, not
    measured: the loss expectation fails a scenario whose lost branch is
    still in the frame of the second symbol after the event.
27. Verilator, Icarus and Yosys's hierarchy pass refuse the 1'hx connections
    of the carry-out cut, so the netlist smoke test simulates the netlist
    before the cut. The cut is proven equivalent on the small designs of
    tests/flow and checked by structure on the whole design in CI (`make
    carry-check`), not proven equivalent there.
28. The frame checker accepts one frame cut by each combiner or transmitter
    reset in the form of section 8.6, but does not compare a cut frame's
    words with the model's frame, and its reset window's 1 us tail is the
    testbench's own figure (R84).
29. A window that starts past its body is seen by the tail compare of the
    window part, which leaves the symbol out and moves the next boundary 4
    samples in (Timing sections 4.3.3, 4.3.4 and 4.3.12, R94,
    runs/late-window-tail.md). It sees a window only where the samples of
    the next symbol stand above the noise of the segment. At 30 dB on the
    reference two-path channel, with windows placed at E = 0 itself, it took
    out 40 of 96 windows less than a sample past their body, 25 of 41 one to
    two samples past and all 20 two to five past (scripts/tail_test_study.py,
    c272046). From about 10 samples past, the first 8 pairs of the segment
    are unrelated too, and only the pass compare and the lock rule see the
    window. In one model run a search window 19 samples past its body, with
    every pair unrelated, read u = 0.246 and passed the pass compare
    (runs/restart-lateness.md). From about 13 samples late (14 with the
    64-sample guard) an acquisition can restart the branch through the lock
    rule, and nine in ten do from 22 to 31 samples late (section 4.3.3).
    E = 0 and 1 place the window as E = 2 (section 4.3.4), because a
    branch's tracked boundary can settle up to about 1.5 samples late on the
    two-path channel. In 80 model runs at E = 0 and 2 on that channel
    (scripts/steady_two_path_study.py, 957b338) 5 of 3,256 tracked windows
    started past their body, by 0.67 sample at most, and no run lost a
    branch or carried a wrong sign in the 120 us judged, against 15 runs
    and 399 windows on 4ae20ab (runs/window-place.md). A move is not
    counted in SLIPS b.
30. F is held and the symbol left out when the peak part fails (section
    4.3.5). A symbol at the start of a fade under noise whose recent samples
    are noise while its guard still holds signal can pass the peak part, and
    F then takes one noise step (0.048 bin in a model run at 30 dB, no wrong
    frame). In the worst case of row R75 (64-sample guard, worst capture
    latency and wander, a large gain step up) one settled healthy symbol is
    now left out, which was not simulated (runs/peak-part-hold.md).
31. The front end's terms restart at the flagged first sample after any
    capture loss or reset (section 4.2.2). A host that skips the capture
    reset of the lane check keeps terms learnt from the test pattern,
    because tap moves set no flag. After a restart the 8 signs already in
    the pipeline still feed the first updates, which section 4.2.5 bounds
    at 2^-5 and no run isolates (runs/frontend-restart.md).
32. The erasure next to the ADC's DC reads the NCO word at the descriptor's
    push, which rests on the word changing only at a boundary, read from the
    RTL and not asserted. Its carrier index wraps beyond about 4 bins, outside
    the capture range.
33. A branch disabled while the combiner decides a symbol's set stays in the
    set if the decision admits it, and is combined from the records it sent
    before its restart and dropped where they stop (section 7.3), so for
    that one symbol its records are not discarded. branch_disable_sweep
    (CI) and the combiner unit testbench's disable case check that every
    such symbol comes out right (runs/combiner-disable-decision.md). A
    branch reset shorter than the decision, which the combiner's port
    allows but the design's reset stretching does not produce, would not be
    remembered at COMMIT. That case was found by reading the RTL and was
    not run.
34. On the reference two-path channel the data carriers -7 to +7
    interpolate across the 16-carrier gap between the pilots at -8 and +8,
    over which the 16-sample echo turns the channel by 90 degrees, and
    reach 20 to 24 dB MER against about 31 dB elsewhere, in the bit-exact
    model and in its twin alike (scripts/scenario_mer.py on
    two_path_qam256_seed449 at 2cf8f97, R95). At 256-QAM and 36 dB single
    soft values of magnitude 1 then have the wrong sign there, with every
    window in its guard (one in two_path_qam256_seed449, four in
    two_path_qam256_reset_seed215), so those two scenarios count wrong
    signs from carrier 8 out. An interpolation that takes the pilots at
    -16 and +16 as well was not built.
35. The frame checker compares each frame with the model for the frame's
    own mask, so a branch that the RTL alone leaves out of a frame passes
    it, and it fails only where a frame becomes empty. This hid a stray copy
    sample of the RTL after a move of 4 samples in, which raised one
    window's U and left its branch out where the model kept it; it is
    mended at a166e7a and a simulation assertion now checks every copy
    (runs/window-place.md), but the checker's gap remains. The testbench
    starts the camera stream after its lead-in of 8.5 us, so a camera that
    sends from power-up is not simulated (runs/steady-two-path-scenarios.md).
36. Under the AGC from power-up with the camera stream already running, the
    first gain step of the first acquisition block (3 dB down at sample
    543) falls inside the correlator span of the first search period and
    puts its peak at the start of the period, so the first boundary lands
    20 to 36 samples late. In the model study of known issue 29, 262 of 264
    first windows with the 128-sample guard lay that late, a branch
    restarted in 65 of 80 runs against 8 with the AGC in manual mode, and
    the first frame with every branch came at a median of 181 us against
    85 us (runs/steady-two-path-study.md). The data are right once the
    branches have restarted. A stream that starts at a random phase after
    power-up was not measured, and no mend was built.

## Repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, review table |
| model/cofdm/ | reference model (Python, NumPy): transmitter, channel, bit-exact receiver and its floating-point twin, stimulus and frame checker |
| rtl/ | SystemVerilog design, rtl/sim/ the behavioural models of the ECP5 primitives (simulation only) |
| constraints/ | pin and clock constraints (LPF); pins.lpf is generated by scripts/pins.py |
| tests/ | model unit tests, testbenches, scenario files, flow cases and the planted-fault table |
| scripts/ | flow, report and study scripts |
| runs/ | run records with report excerpts and placement pictures |
