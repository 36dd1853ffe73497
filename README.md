# fleece-cofdm

Demodulator image for a four-antenna COFDM wireless camera receiver on the
LFE5U-85F-8BG381. Four 96 Msps ADC branches arrive over LVDS, each with its
own capture, front end, symbol timing, streaming 1,024-point FFT and pilot
channel estimator. One combiner sums the branches by maximum ratio, removes
the common phase error, demaps to 4-bit soft values and hands them to the
framer, which sends them to the decoder board over LVDS.

The specification is in doc/spec (start at doc/spec/index.rst), the device
interface in doc/interface.rst and the review findings with their cover in
doc/design_review.rst. Run records are in runs/.

## Testing

The test command is

    make ci

It lints the RTL, checks the pin plan and the documents, runs the model's
unit tests, the unit testbenches and the short top-level testbench scenarios
on Verilator, synthesises the whole design with Yosys, packs it for the
LFE5U-85F CABGA381 with nextpnr and runs the planted-fault check.
`.ci/run` installs what it needs and calls it. A scenario or planted fault
that fails today is listed with its reason in tests/tb/top/known_misses.txt
or tests/faults/known_misses.txt. CI reports it as a miss, and fails if a
listed one starts to pass or an unlisted one fails.

Full-size runs are outside CI:

    make pnr SEED=1     # place and route of the whole design, one seed
    make seeds          # the committed seed and three others, side by side
    make figures        # model figures (combined MER)
    python3 tests/tb/top/run.py --all        # every scenario, long ones too
    python3 tests/tb/top/run.py --coverage --build build/tbcov

## Status

The status table lists each target with its latest figure, the run that
made it and the commit it came from.

| Item | Target | Figure | Run | Commit | Status |
|---|---|---|---|---|---|
| Combined 64-QAM MER, bit-exact model against its floating-point twin, clean channel, four branches | 33 dB or better | 62.37 dB | `make figures`, runs/model-figures.md | 7297f1d | met |
| MER against the transmitted symbols, clean, E = 4 / E = 0 / reference two-path | reported | 53.07 / 36.36 / 38.75 dB | `make figures`, runs/model-figures.md | 7297f1d | reported |
| Pilot interpolator (review finding R6) | chosen from the model | four-tap: 38.1 dB against 25.4 dB linear on the two-path channel at E = 4 | scripts/interpolator_study.py, runs/estimator-interpolator.md | 8e74ba7 | met |
| FFT SQNR, OFDM at -12 dBFS | reported | 79.7 dB, 18-bit stages, halving in stages 3, 5, 7, 8, 9 | `python3 -m cofdm.fft --search`, runs/fft-sqnr.md | 2ff138f | reported |
| Latency, last sample at the ADC pins to last soft bit at the output pins | 24.00 us (guard 128), 22.67 us (guard 64) | 15.60 to 16.32 us (guard 128), 14.95 us (guard 64), worst per scenario | `make ci` (top-level scenarios) on a clean clone | 287b17b | met |
| Top-level scenarios, every frame bit-exact against the model, with their expectations | every scenario | 26 of 26 pass, no listed miss | `make ci` on a clean clone | 287b17b | met |
| Model unit tests | pass | 105 passed | `make ci` on a clean clone | 287b17b | met |
| Unit testbenches, bit-exact against the model where the unit has one | pass | 8 of 8 | `make ci` on a clean clone | 287b17b | met |
| Planted faults caught | every live row | 3 caught, 1 listed miss (F03), 1 equivalent | `make ci` on a clean clone | 287b17b | open |
| Whole CI on a clean clone, empty HOME | about 20 minutes | 6 min 44 s | `bash .ci/run` | 287b17b | met |
| Line coverage of the RTL by the top-level scenarios | 90 % | 95.4 % | `tests/tb/top/run.py --coverage`, tests/README.md | 873e1d5 | met |
| Every port with pin and I/O standard | all 65 ports | 65 ports, generator self-check | `scripts/pins.py --check`, in `make ci` | 287b17b | met |
| Clocks met after place and route, seed 1 | every clock, hold too | all met: clk_dp 96.13 MHz (target 96), clk_rx[0..3] 203.7, 164.4, 161.8, 175.8 (144), clk_cmb 103.8 (84), clk_tx 160.2 (144), clk_host 202.0 (48), clk_ref 199.1 (24); no hold violation listed | `make pnr SEED=1`, runs/pnr-10.md | 47ac2df | met, clk_dp with 0.1 % margin |
| Device use | fits | 63,358 of 83,640 LUTs (75.8 %), 46,487 FF, 67 of 208 EBR, 129 of 156 MULT18, 65 I/O, 2 of 4 PLL, 4 of 4 CLKDIVF, 9 of 56 global clocks | `make pnr SEED=1`, runs/pnr-10.md | 47ac2df | met |
| Bitstream packs | ecppack accepts the routed design | 5 s, not committed | `make pnr SEED=1` (ecppack), runs/pnr-10.md | 47ac2df | met |
| Out-of-context timing, a third above each clock | FFT 128 MHz, combiner 112 MHz | FFT 165.6 MHz, combiner 151.2 and 146.8 MHz (seeds 1, 2) | runs/fft-ooc.md, runs/combiner-stall.md | 2ff138f, d992c6d | met |

## Known issues

Each entry gives the reason and, for a missed target, the best figure.

Parts not built yet:

1. Snapshot buffer (4,096 raw samples per branch for the host). It has no
   registers in the map and no RTL.
2. Blind I/Q gain and phase correction in the front end, specified in
   section 4.2.5.
3. DELAYF tap control from a register. The taps are a static parameter.
4. 256-QAM. It is specified and modelled, and the combiner has it behind a
   parameter that is off in the release build (its unit testbench runs the
   256-QAM build bit-exact). The 64-sample guard is built and passes its
   scenario (guard64).
5. Release runs on the final netlist: the committed seed and three others
   (run 8's netlist was placed with all four, runs/pnr-8.md). The
   gate-level smoke test passed once on the netlist of commit c23acf3
   (clean_64qam, 12 of 12 frames bit-exact, 16 minutes, `make gate`,
   runs/gate-smoke.md), and the short four-state run on Icarus once
   (clean_64qam, no unknown value in any dump or at the pins,
   `tests/tb/top/run.py --simulator icarus`, commit 1be7846). Neither was
   repeated on the final RTL.

Missed targets and listed misses:

6. Timing closure margin. Run 10 (seed 1, 47ac2df) meets every clock, but
   clk_dp only by 0.1 % (96.13 MHz, worst path 10.40 ns from a branch's
   reset copy through the estimator's record logic). Only seed 1 was run on
   that netlist, so the release requirement of the committed seed and one
   of three others is not shown. Seeds 2 to 4 of the earlier run 8 netlist
   each missed one or two clocks by up to 6 % on reset paths that run 10's
   fixes address (runs/pnr-8.md).
7. Planted fault F03 (estimator result deadline one sample later) is not
   caught, because the branch testbench never delivers a result exactly at
   the deadline. It is listed in tests/faults/known_misses.txt.
8. Three unit testbench checks are listed misses. In the register map test
   (capture_reset_count) a capture reset clears the capture's FCO error
   count, and FRAME_ERRORS then reads 65,519 for 8 errors, because the host
   takes the drop of the count for a wrap. In the same test
   (cmb_reset_read) DROPS, EMPTY_FRAMES and OVERFLOWS read zero during a
   combiner reset, where the interface document says that a read during
   the reset returns the last value sent before it. In the snapshot testbench
   (arm_in_dp_reset) an arm written while rst_dp lasts is lost, where
   section 4.4.6 says that it is applied after the reset. They are listed
   in tests/tb/host/registers_known_misses.txt and
   tests/tb/snapshot/known_misses.txt.
9. LUT use above the architecture's estimates, which are neither padded nor
   cut: timing unit 2,913 against 1,400, estimator 3,846 against 1,600 (and
   5 EBR against 4), whole design 58,152 LUT4 against about 48,800
   (synthesis at f6d699c). The estimator's leave-one-out pilot replay costs
   one EBR and about 1.3 us of latency. The front end and the AGC take
   1,818 LUT4 against the 1,800 of their line before the I/Q correction is
   built (runs/agc-ooc.md).
10. The 256-QAM build of the combiner takes 5,496 LUT4, 4 below its budget
    of 5,500, so the field update has almost no room left in that unit.

Weaknesses found by reasoning or by the runs:

11. After a fade or a camera stop, a branch leaves only when its third bad
    symbol has been judged, at the third boundary after it, so about four
    to five frames of noise leave with a good CRC and the branch marked
    active (camera_restart and fade_all show four such frames). The
    soft-value scale follows the pilot error, so their soft values should be
    small, but that was not measured.
12. The soft-value scale comes from leave-one-out pilot estimates, whose
    interpolation error over 16 carriers floors the measured SNR at about
    25.9 dB on the reference two-path channel while the data carriers reach
    41.5 dB, so soft values are under-confident there. The 16-bit scale
    field saturates at 35.7 dB at the nominal level.
13. Acquisition takes about 84 us (seven symbols) after a restart.
14. Hold is taken from nextpnr's own timing report, which lists hold
    violations only when there are some. No independent hold analysis was
    run.
15. nextpnr does not time the clk_tx to clk_tx_edge transfer inside
    ODDRX2F. It is carried as arithmetic with assumed clock-tree figures
    (section 8.7, 0.42 ns of margin) until measured.
16. nextpnr gives every bank's first edge clock index 0. The left side packs
    only because capture 2 goes through an edge clock bridge, and the right
    side only because the transmitter takes bank 2's index 0 first, which
    depends on the packer's cell order. A change fails the pack in CI.
17. The ADC input and output link budgets (section 12.3) rest on assumed
    ADC, board and decoder figures, and the bridge delay of ADC 2 is not in
    the input budget.
18. The capture FIFO is 16 deep, so ADC phase wander must stay within plus
    or minus 8 samples (83 ns, an assumed board figure), and a slow ADC
    clock that drains it leaves the wander margin one-sided.
19. A -3 dBFS tone saturates the FFT output format under any scaling
    schedule. The largest tone that fits is at -18 dBFS.
20. The combiner drops a stalled member after another has held a record
    for 16 cycles, which assumes that a healthy branch leaves only a few
    cycles between its records. That held in every scenario, but the
    estimator's output gaps were not measured directly. Its branch_tracking
    input is unused.
21. The first result of adc_fast_200ppm_long (1,287 of 1,298 frames at
    2fa59f4) came back neither in three runs of that commit's sources, one
    of them with its testbench unchanged, nor on the present design (1,298
    of 1,298 at two sets of ADC phases). It was made on a reused build that
    nothing tied to the sources, which run.py now refuses, but that build
    no longer exists, so the cause is not proven (runs/long-runs.md).
22. The timing error filter rounds down, so a late window slip waits for a
    guard peak two samples late while an early slip needs one. At -100 ppm
    the first late slip came 13 to 16 symbols into track.
23. The estimator's record fields are input-referred to gain code 32, and
    at the level of the top-level scenarios its pilot field saturates 3.4 dB
    above that level whatever the code, so the AGC's codes 20 to 28 keep the
    ADC at its target for inputs that the estimator cannot take (design
    review R31). The AGC scenarios keep every branch within 2 dB above that
    level.
24. The gain loop's landing budget (section 4.2.4.5) rests on an assumed
    gain-stage settling time of 50 ns and an assumed ADC pipeline of 16
    samples. The top-level testbench models the same figures, so it shows
    the design against the budget and not against a board.
25. The branch with the AGC meets 128 MHz out of context on seed 1
    (133.71 MHz) and misses it on seed 2 (122.94 MHz) on the estimator's
    queue path, on which the branch of main without the AGC misses on seed
    1 (125.16 MHz, runs/agc-ooc.md). Seeds 3 and 4 were not run.

## Repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, review table |
| model/cofdm/ | reference model (Python, NumPy): transmitter, channel, bit-exact receiver and its floating-point twin, stimulus and frame checker |
| rtl/ | SystemVerilog design, rtl/sim/ the behavioural models of the ECP5 primitives (simulation only) |
| constraints/ | pin and clock constraints (LPF); pins.lpf is generated by scripts/pins.py |
| tests/ | model unit tests, testbenches, scenario files and the planted-fault table |
| scripts/ | flow, report and study scripts |
| runs/ | run records with report excerpts and placement pictures |
