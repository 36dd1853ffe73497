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

It lints the RTL, checks the pin plan and the documents, tests the place
and route checks on small designs (tests/flow), runs the model's unit
tests, the unit testbenches and the short top-level testbench scenarios on
Verilator, synthesises the whole design with Yosys, packs it for the
LFE5U-85F CABGA381 with nextpnr, checks every clock constraint and edge
clock site in the pack, and runs the planted-fault check.
`.ci/run` installs what it needs and calls it. A scenario or planted fault
that fails today is listed with its reason in tests/tb/top/known_misses.txt
or tests/faults/known_misses.txt. CI reports it as a miss, and fails if a
listed one starts to pass or an unlisted one fails.

Full-size runs are outside CI:

    make pnr SEED=1     # place and route of the whole design, one seed
    make seeds          # the committed seed and three others, side by side;
                        # passes when seed 1 and one other meet every clock
    make figures        # model figures (combined MER)
    python3 tests/tb/top/run.py --all        # every scenario, long ones too
    python3 tests/tb/top/run.py --coverage --build build/tbcov

## Status

The status table lists each target with its latest figure, the run that
made it and the commit it came from.

| Item | Target | Figure | Run | Commit | Status |
|---|---|---|---|---|---|
| Combined 64-QAM MER, bit-exact model against its floating-point twin, clean channel, four branches | 33 dB or better | 62.22 dB | `make figures`, runs/fft-sqnr.md | 90824ae | met |
| MER against the transmitted symbols, clean, E = 4 / E = 0 / reference two-path | reported | 39.14 / 38.72 / 37.42 dB, lower than the 53.07 / 36.36 / 38.75 dB of 7297f1d at E = 4 because the blind I/Q terms are young in these 24-symbol runs | `make figures`, runs/frontend-iq.md | a8f0fa8 | reported |
| Pilot interpolator (review finding R6) | chosen from the model | four-tap: 38.1 dB against 25.4 dB linear on the two-path channel at E = 4 | scripts/interpolator_study.py, runs/estimator-interpolator.md | 8e74ba7 | met |
| FFT SQNR, OFDM at -12 dBFS | reported | 74.0 dB, 41 dB above the 33 dB MER target, halving in stages 3 to 7, 18-bit stages with a 19-bit stage 8 | `python3 -m cofdm.fft --search`, runs/fft-sqnr.md | 3114d83 | reported |
| Strong tone on one data carrier of one branch, -10 dBFS | only carriers near the tone suffer | no carrier with errors in interferer_tone; no far carrier off the twin in the FFT model up to -8 dBFS | `tests/tb/top/run.py interferer_tone`, runs/fft-sqnr.md | 3114d83 | met |
| Latency, last sample at the ADC pins to last soft bit at the output pins | 24.00 us (guard 128), 22.67 us (guard 64) | 15.60 to 16.32 us (guard 128), 14.95 us (guard 64), worst per scenario | `make ci` (top-level scenarios) on a clean clone | 287b17b | met |
| Top-level scenarios, every frame bit-exact against the model, with their expectations | every scenario | 42 of 42 CI scenarios pass, no listed miss | `tests/tb/top/run.py --ci --allow-known --jobs 3` in a worktree, not `make ci` on a clean clone | 182b7ca | met |
| Model unit tests | pass | 134 passed | `python3 -m pytest -q tests/model` in a worktree | 81a2dd1 | met |
| Unit testbenches, bit-exact against the model where the unit has one | pass | 8 of 8 | `make ci` on a clean clone | 287b17b | met |
| Planted faults caught | every live row | 6 caught (F01 to F03, F05 to F07), 1 equivalent | `make faults`, tests/faults/README.md | b8ec240 | met |
| Whole CI on a clean clone, empty HOME | about 20 minutes | 6 min 44 s | `bash .ci/run` | 287b17b | met |
| Line coverage of the RTL by the top-level scenarios | 90 % | 95.7 % (AGC unit not yet merged) | `make coverage`, tests/README.md | a5c5a33 | met |
| Every port with pin and I/O standard | all 65 ports | 65 ports, generator self-check | `scripts/pins.py --check`, in `make ci` | 287b17b | met |
| Clocks met after place and route, committed seed and three others | every clock, hold too, on seed 1 and one other | all met on seeds 1 to 4: clk_dp 112.82, 109.43, 103.56, 109.21 MHz (target 96), clk_rx 178.1 or more (144), clk_cmb 109.1 or more (84), clk_tx 151.4 or more (144), clk_host 124.9 or more (48); 0 hold violations in each post-route report | `make seeds`, runs/pnr-11.md | a7a2d18 | met |
| Device use | fits | 65,063 of 83,640 LUTs (77.8 %), 48,371 FF, 67 of 208 EBR, 129 of 156 MULT18, 65 I/O, 2 of 4 PLL, 4 of 4 CLKDIVF, 9 of 56 global clocks | `make seeds` (seed 1), runs/pnr-11.md | a7a2d18 | met |
| Bitstream packs | ecppack accepts the routed design | exit status 0 on all four seeds, not committed | `make seeds` (ecppack), runs/pnr-11.md | a7a2d18 | met |
| Image rejection of the blind I/Q correction after convergence, 1 dB and 3 degrees, DC of 64 and -64 LSB on every branch | 40 dB or better | 41.9 to 45.3 dB on the four branches from their registers after 80 symbols; 59.1 to 72.9 dB in the model after 300 symbols | `tests/tb/top/run.py iq_imbalance`, runs/frontend-iq.md | a1c5b64 | met |
| 64-QAM MER against the transmitted symbols with that imbalance, against the balanced channel | within 0.5 dB | 0.41 dB at most at 30 dB SNR; 1.1 to 3.6 dB on a clean channel at 12 dB back-off, where the ideal terms do no better | `scripts/iq_figures.py`, runs/frontend-iq.md | a1c5b64 | met at 30 dB SNR, missed on a clean channel |
| Out-of-context timing, a third above each clock | FFT 128 MHz, estimator 128 MHz, branch 128 MHz, combiner 112 MHz | FFT 158.1 and 168.6 MHz, estimator 147.7 and 143.0 MHz, combiner 136.1 and 138.3 MHz (seeds 1, 2), branch 132.43, 132.14 and 137.01 MHz (seeds 1 to 3) | runs/fft-ooc.md, runs/estimator-ooc.md, runs/combiner-ooc.md, runs/branch-ooc.md | 3114d83, da07650, 3645a21, d86c8e2 | met |

## Known issues

Each entry gives the reason and, for a missed target, the best figure.

Parts not built yet:

1. Snapshot buffer (section 4.4). It is built and read back bit for bit
   in the CI scenario snapshot_fill, and one whole branch in
   snapshot_branch (runs/snapshot-branch.md), and its unit testbench
   passes 13 of 13 checks. An arm while a fill is under way is not
   exercised by any test, and it was placed and routed only once, on seed
   1 before the reset changes of commit 6218386 (runs/snapshot-pnr.md).
2. AGC (section 4.2.4). It is built and closes the loop through the gain
   pins in the five agc scenarios of CI. Its landing budget rests on assumed
   board figures, and the estimator's input range limits it (items 28 and
   29).
3. Top-level lane check. The scenario eye_lane_check finds the eye of a
   data lane through the registers. It was a listed miss, because branch 1
   alone was combined again on the idle codes after its stimulus ended. It
   passes at 568b128, after the pilot quality test and empty frames were merged, and is off
   the list of misses. Neither the first cause nor the change was traced.
4. 256-QAM. It is specified and modelled, and the combiner has it behind a
   parameter that is off in the release build (its unit testbench runs the
   256-QAM build bit-exact). The 64-sample guard is built and passes its
   scenario (guard64).
5. Release runs on the final netlist. The committed seed and three others
   met every clock on the netlist of a7a2d18 (run 11, `make seeds`,
   runs/pnr-11.md), which lacks the units still being written. On the RTL
   of the merged design the four-state run on Icarus passed (`make icarus`,
   5f2e6b4, runs/four-state.md). The gate-level smoke test (`make gate`)
   failed there: every link, register, capture, settings and window dump is
   identical to the RTL run, but the gain dump records two gain changes
   before the netlist's first reset, which the checker refuses
   (runs/gate-smoke.md, section 3.3). It passed on the netlist of a3a088a.

Missed targets and listed misses:

6. Timing closure margin. Run 11 meets every clock on all four seeds, with
   clk_dp at 103.56 to 112.82 MHz (7.9 % margin on the worst seed). Its
   worst paths are the estimator's feed compares and enables of the timing
   unit fanning out over their registers, no longer resets. The feed
   compares and the search start compare have since been registered (item
   7). The margin on the final netlist is not known yet.
7. The branch meets 128 MHz out of context, a third above clk_dp, with
   3.2 % margin on its worst seed: 132.43, 132.14 and 137.01 MHz on seeds
   1 to 3 at commit d86c8e2 with the AGC and the I/Q correction
   (`rtl/branch/ooc.sh`, runs/branch-ooc.md), against 116.78, 122.97 and
   125.60 MHz at 5d18b3a. The estimator's feed compares, stage 1 decode
   and queue bypass compare and the timing unit's search start compare
   are now formed a cycle ahead from registers. Seed 4 was not run, and
   the whole design has not been placed again with these changes.
8. No unit testbench check is a listed miss today.
9. LUT use above the architecture's estimates, which are neither padded nor
   cut: timing unit 2,913 against 1,400, estimator 3,846 against 1,600 (and
   5 EBR against 4), whole design 58,152 LUT4 against about 48,800
   (synthesis at f6d699c). The estimator's leave-one-out pilot replay costs
   one EBR and about 1.3 us of latency. The front end with the I/Q
   correction and the AGC take 3,460 LUT4 against the 1,800 of their line
   (runs/agc-ooc.md). The register bus and the clock and
   reset control take 3,702 LUT4 against 2,500 (synthesis at a3a088a),
   about 1,300 of them for the eye-scan restart rule and bases (section
   10.6). The pilot quality flag and the
   pilot SNR output took the estimator to 4,578 LUTs out of context
   (runs/estimator-ooc.md), about 2,800 more for four branches.
10. The 256-QAM build of the combiner takes 5,603 LUT4 against its budget
    of 5,500 (release build 5,396). It passed the budget at 5,591 when the
    record FIFOs grew with the look-ahead change of 47ac2df, and the pilot
    failure flag added 12 (runs/combiner-ooc.md).

Weaknesses found by reasoning or by the runs:

11. A camera restart that moves the symbol phase by a multiple of 128
    samples leaves every pilot in place, so the per-symbol pilot quality
    test cannot see it and such symbols are combined until the lock rule's
    guard test ends them (review row R44). After a fade, the symbol that
    ends inside the fade passes the quality test on its partial signal and
    is combined, with soft values of mean magnitude 0.00 in fade_all
    (runs/estimator-pilot-quality.md). The frames of noise that left before
    a branch was out are now empty frames.
12. The soft-value scale comes from leave-one-out pilot estimates, whose
    interpolation error over 16 carriers floors the measured SNR at about
    25.9 dB on the reference two-path channel while the data carriers reach
    41.5 dB, so soft values are under-confident there. The 16-bit scale
    field saturates at 35.7 dB at the nominal level.
13. Acquisition takes about 84 us (seven symbols) after a restart.
14. Hold is taken from nextpnr's post-route timing report, and the summary
    fails a log without it. nextpnr 0.11.1 checks hold with no clock
    network skew inside a clock and none between unrelated clocks, and
    between clocks related through logic it applies the skew with the sign
    of a late launch, so a race onto a late capture clock is not reported
    (runs/pnr-hold.md, tests/flow). No independent hold analysis was run.
15. nextpnr does not time the clk_tx to clk_tx_edge transfer inside
    ODDRX2F. It is carried as arithmetic with assumed clock-tree figures
    (section 8.7, 0.42 ns of margin) until measured.
16. nextpnr gives every bank's first edge clock index 0 and replaces a BEL
    attribute on an ECLKSYNCB or CLKDIVF with its own choice, so the edge
    clock sites cannot be constrained. The left side packs only because
    capture 2 goes through an edge clock bridge, and the right side only
    because the transmitter takes bank 2's index 0 first, which held in
    eight packs with the netlist's cells and ports reordered. Every pack
    and place checks the sites against the pin specification (section
    11.8) and fails on any difference.
17. The ADC input and output link budgets (section 12.3) rest on assumed
    ADC, board and decoder figures. The default DELAYF taps rest on an
    assumed clock path of 1.000 ns, 0.250 ns more behind the bridge of ADC
    2, and a 25 ps tap, none of which has a public figure. An eye scan on
    the board replaces them.
18. The capture FIFO is 16 deep, so ADC phase wander must stay within plus
    or minus 8 samples (83 ns, an assumed board figure), and a slow ADC
    clock that drains it leaves the wander margin one-sided.
19. A tone above -8 dBFS on one data carrier of one branch, with OFDM at
    -12 dBFS under it, clips FFT stage 2, and the error reaches the
    carriers at the tone's bin modulo 8 (87 of them at -7 dBFS in the FFT
    model). Up to -8 dBFS only stage 9 clips, so only the tone's own carrier
    is hit, and interferer_tone (-10 dBFS) passes with no carrier in error.
    The schedule that does this costs 5.7 dB of FFT SQNR, which stands at
    74.0 dB (runs/fft-sqnr.md, review row R48). A -3 dBFS tone saturates
    the FFT output format under any schedule. An off-bin tone and a tone on
    a pilot were not run.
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
23. The host takes an eye-scan count that steps back as restarted from
    zero. A capture that cleared a count of 32,768 or more would still be
    read as a wrap. A capture that keeps its counts through its own reset,
    as section 10.1 asks, never brings the rule into use.
24. During a reset of a branch datapath, the whole datapath, the combiner
    or the transmitter, every register that the domain feeds keeps its
    last value, the lock state in BRANCH b and STATUS bits 3:0 included.
    A branch in reset therefore reads as tracking until the first status
    word after the reset.
25. MER within 0.5 dB of the balanced channel, with 1 dB and 3 degrees of
    I/Q imbalance on every branch, is missed on a clean channel at 12 dB
    back-off by 1.1 to 3.6 dB (runs/frontend-iq.md). The imbalance makes
    the I axis clip more, and terms that remove the imbalance exactly do no
    better. It is met at 30 dB SNR and at 18 dB back-off.
26. The blind I/Q terms take their error from the data, which the four
    branches share, so on a clean channel it does not average out in the
    combiner. Over symbols 8 to 30 they give 10 dB less MER than ideal
    terms, and over symbols 90 to 120 2 dB less. In the 14-symbol scenarios
    the worst hard-decision error ratio of a frame rose in noise_offsets and
    two_path. A DC step moves the terms during the 128 samples in which the
    differences carry it.
27. The front end takes 2,930 LUT4 and one DP16KD without the AGC, against
    1,800 LUTs and no RAM estimated for the whole front end, because the
    two I/Q correction products are built in LUTs (section 4.2.6).
28. The estimator's record fields are input-referred to gain code 32, and
    at the level of the top-level scenarios its pilot field saturates 3.4 dB
    above that level whatever the code, so the AGC's codes 20 to 28 keep the
    ADC at its target for inputs that the estimator cannot take (design
    review R31). The AGC scenarios keep every branch within 2 dB above that
    level.
29. The gain loop's landing budget (section 4.2.4.5) rests on an assumed
    gain-stage settling time of 50 ns and an assumed ADC pipeline of 16
    samples. The top-level testbench models the same figures, so it shows
    the design against the budget and not against a board.
30. The branch with the AGC and the I/Q correction missed 128 MHz out of
    context on the estimator's queue path (127.76 MHz on seed 1,
    runs/agc-ooc.md). Item 7 gives the branch after that path was
    registered.
31. A dominant tone on one branch is held by the AGC at -11 to -13 dBFS in
    the FFT (section 6.15), 3 dB below the -8 dBFS above which FFT stage 2
    clips (item 19). The bit-exact model shows no carrier with errors at
    those levels (scripts/interferer_study.py, review row R50). The AGC has
    no back-off of its own, so with a target more than 3 dB above the
    default (AGC b bits 15:8 below 18 hex) a dominant tone is held above
    -8 dBFS and clips stage 2.
32. The pilot quality test passes a jump of the symbol phase with
    abs(D mod 128) of 20 samples or less at 12 dB carrier SNR, and every
    jump of exactly 128 samples, so such symbols are combined wrong at full
    confidence for up to five symbols (section 6.13, review row R51). No
    pilot test can see a 128-sample jump. A test on the data carriers' error
    or the guard is needed and is not built (item 11 is the same weakness).
33. The two branches of each side take 60 MULT18, all that the columns of
    the side hold alone, because the estimator uses 8 against the customer's
    4 (section 12.5, make synth at a299a76). Synthesis fills 89.2 % of the
    LUT4, and each side's branches exceed the columns they hold alone by
    about 100 LUT4.
34. The loss trigger of the snapshot keeps the 4,096 cycles before the loss,
    so a loss after three bad symbols never shows the first of them (section
    4.4.3, review row R60). There is no trigger position setting.
35. At the worst capture latency and FIFO wander together, a gain step can
    leave just under half of a 64-sample guard settled, and that symbol can
    fail one guard test (section 4.2.4.6).
36. Not tested: an arm within 0.25 us of a datapath reset, a board reset
    during a snapshot fill, an empty frame beside a passing branch outside
    the 48-sample span, an eye scan that starts far from tap 0, and an E
    change while a branch is in search (review rows R58 to R64).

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
