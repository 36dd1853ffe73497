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

    make pnr SEED=2     # place and route of the whole design, one seed
    make seeds          # the committed seed and three others, side by side;
                        # passes when seed 2 and one other meet every clock
    make figures        # model figures (combined MER)
    make gate           # cell model tests and the netlist smoke test
    make icarus         # four-state run of clean_64qam on Icarus
    make coverage       # line coverage of the RTL by the CI scenarios
    make release        # all of the above after make ci
    python3 tests/tb/top/run.py --all        # every scenario, long ones too

## Status

Latest runs (runs/release-candidate.md). Release 1.0 is not made: the
release run at 2ae2809 failed in three steps (ci for a missing pytest in
its shell, the netlist smoke test and the four-state run for two faults
fixed in 9ebf152), and the release run of 9ebf152 passed its ci step in a
fresh clone with an empty HOME but did not finish its other steps.

| Item | Target | Figure | Run | Commit | Status |
|---|---|---|---|---|---|
| Whole CI on a clean clone, empty HOME | passes, about 20 minutes | ci: every stage passed | `make release` (ci step) in a fresh clone | 9ebf152 | met |
| Clocks met after place and route, committed seed and three others | every clock, hold too, on seed 1 and one other | all met on seeds 1 to 4, 0 hold violations; worst: clk_dp 104.92 MHz (96), clk_rx 154.70 (144), clk_cmb 99.70 (84), clk_tx 167.11 (144), clk_host 114.27 (48) | `make seeds` in the release run | 2ae2809 | met |
| Timing margin on every clock and seed | 10 % | clk_dp 9.3 %, clk_rx 7.4 % on their worst seeds | `make seeds` | 2ae2809 | missed |
| Device use | fits | TRELLIS_COMB 79,801 of 83,640 (95 %), synthesis 75,408 LUT4 (90.2 %), 95 EBR, 141 MULT18 | `make synth pack` | 2ae2809 | met |
| Crossings bounded in the routed design | every listed crossing within its bound on every seed | met on all four seeds | `make seeds` | 2ae2809 | met |
| Every scenario, long ones too | bit-exact | 56 of 56 | `tests/tb/top/run.py --all` | 2ae2809 | met |
| Line coverage | 90 % | 95.9 % | `make coverage` | 2ae2809 | met |
| Combined 64-QAM MER against the twin | 33 dB | 62.17 dB | `make figures` | 2ae2809 | met |
| Field-update probe, 256-QAM combiner, two seeds | recorded | both seeds meet every clock | `make probe` | 2ae2809 | met |
| Branch out of context | 128 MHz | 138.48, 133.55, 137.49 MHz on seeds 1 to 3 (121.11, 118.55, 119.03 at 2ae2809); whole design not placed again | `rtl/branch/ooc.sh`, runs/branch-ooc.md | 86593c6 | met |
| Netlist smoke test and four-state run | pass | failed at 2ae2809, fixed in 9ebf152, not rerun | release run | 2ae2809 | open |

The table below holds the earlier figures with their runs and commits; where
a row above covers the same item, the row above is the later.


The status table lists each target with its latest figure, the run that
made it and the commit it came from. The RTL of 37d5146 is that of every
commit up to cd543a2, which differ only in testbenches and documents.
Commit a861215 (merged as 2eae312) then changed the timing unit's peak
compare, on which run 13 and the last CI run were made; the figures of
37d5146 and a299a76 are of the RTL before that change.

| Item | Target | Figure | Run | Commit | Status |
|---|---|---|---|---|---|
| Whole CI on a clean clone, empty HOME | about 20 minutes | 16 min 12 s, with other simulations sharing the machine | `bash .ci/run` in a fresh clone | 2eae312 | met |
| Top-level scenarios, every frame bit-exact against the model, with their expectations | every scenario | 42 of 42 CI scenarios pass, no listed miss | `bash .ci/run` in a fresh clone | 2eae312 | met |
| Long scenarios outside CI, two sets of ADC phases each | every frame bit-exact | adc_fast_200ppm_long and sco_plus_100ppm_long (1,300 symbols each) at two sets of ADC phases: 1,298 of 1,298 frames in all four runs | `tests/tb/top/variants.py`, runs/long-runs.md | 42fb336 | met |
| Latency, last sample at the ADC pins to last soft bit at the output pins | 24.00 us (guard 128), 22.67 us (guard 64) | 15.61 to 16.33 us (guard 128), 14.96 and 15.16 us (guard 64), worst per scenario | `make ci` (top-level scenarios) | 37d5146 | met |
| Model unit tests | pass | 134 passed | `make ci` | 37d5146 | met |
| Unit testbenches, bit-exact against the model where the unit has one | pass | 11 of 11, the register map test and the snapshot test among them | `make ci` | 37d5146 | met |
| Planted faults caught | every live row | 6 caught (F01 to F03, F05 to F07, F06 in the constraints), 1 equivalent | `make faults` in `make ci` | 37d5146 | met |
| Line coverage of the RTL by the CI scenarios | 90 % | 96.2 % (4,865 of 5,059 lines), lowest folder rtl/framer at 85.4 % | `tests/tb/top/run.py --coverage --ci --jobs 6` | 8b00e96 | met |
| Gate-level smoke test on the synthesized netlist | passes | clean_64qam passes, 12 of 12 frames bit-exact, every dump the checker reads matched | `make gate`, runs/gate-smoke.md | 8b00e96 | met |
| Four-state run on Icarus, no unknown control output after reset | passes | clean_64qam passes, no unknown value in any dump or at the pins | `make icarus`, runs/four-state.md | 8b00e96 | met |
| Clocks met after place and route, committed seed and three others | every clock, hold too, on seed 1 and one other | all met on seeds 1 to 4: clk_dp 112.42, 110.27, 111.56, 120.21 MHz (target 96), clk_rx 167.59 or more (144), clk_cmb 89.61 or more (84), clk_tx 148.43 or more (144), clk_host 87.82 or more (48); 0 hold violations in each post-route report | `make seeds`, runs/pnr-13.md | 9901fe8 (RTL of 2eae312) | met |
| Device use | fits | TRELLIS_COMB 81,664 of 83,640 (97 %), 59,113 FF, 95 of 208 EBR, 129 of 156 MULT18, 65 I/O, 2 of 4 PLL, 4 of 4 CLKDIVF, 9 of 56 global clocks; synthesis 74,631 LUT4 (89.2 %) at 37d5146 | `make seeds` (seed 1), runs/pnr-13.md | 9901fe8 | met |
| Bitstream packs | ecppack accepts the routed design | exit status 0 on all four seeds, not committed | `make seeds` (ecppack), runs/pnr-13.md | 9901fe8 | met |
| Every port with pin and I/O standard | all 65 ports | 65 ports, generator self-check | `scripts/pins.py --check`, in `make ci` | 37d5146 | met |
| Edge clocks and dividers on their planned sites | checked on every pack and place | 5 edge clocks and 10 clock cells on their planned sites; the check failed once on swapped indices | `scripts/edge_clocks.py` in `make pack` | 37d5146 | met |
| Combined 64-QAM MER, bit-exact model against its floating-point twin, clean channel, four branches | 33 dB or better | 62.22 dB | `make figures`, runs/fft-sqnr.md | 90824ae | met |
| MER against the transmitted symbols, clean, E = 4 / E = 0 / reference two-path | reported | 39.14 / 38.72 / 37.42 dB, lower than the 53.07 / 36.36 / 38.75 dB of 7297f1d at E = 4 because the blind I/Q terms are young in these 24-symbol runs | `make figures`, runs/frontend-iq.md | a8f0fa8 | reported |
| FFT SQNR, OFDM at -12 dBFS | reported | 74.0 dB, 41 dB above the 33 dB MER target | `python3 -m cofdm.fft --search`, runs/fft-sqnr.md | 3114d83 | reported |
| Strong tone on one data carrier of one branch, -10 dBFS | only carriers near the tone suffer | no carrier with errors in interferer_tone | `make ci` (interferer_tone) | 37d5146 | met |
| Pilot quality test: frames combined from a branch with failing pilots after the first symbol of a fade or camera stop | none | none in fade_all and camera_restart (3 and 4 empty frames instead); 0 exclusions of a healthy branch at 12 dB carrier SNR in pilot_low_snr | `make ci`, runs/estimator-pilot-quality.md | 37d5146 | met |
| AGC: settling from 25 dB below the target, and level steps of +20 and -20 dB on one branch | settling measured, other branches undisturbed, no step inside a tracked window | 1.3 symbols from start-up, each level step within two symbols, other branches in every frame, landing assertion silent | `make ci` (agc_startup, agc_step_up, agc_step_down, agc_fade, agc_switch) | 37d5146 | met |
| Image rejection of the blind I/Q correction after convergence, 1 dB and 3 degrees, DC of 64 and -64 LSB on every branch | 40 dB or better | 41.9 to 45.3 dB on the four branches from their registers after 80 symbols; 59.1 to 72.9 dB in the model after 300 symbols | `tests/tb/top/run.py iq_imbalance`, runs/frontend-iq.md | a1c5b64 | met |
| 64-QAM MER against the transmitted symbols with that imbalance, against the balanced channel | within 0.5 dB | 0.41 dB at most at 30 dB SNR; 1.1 to 3.6 dB on a clean channel at 12 dB back-off, where ideal terms do no better | `scripts/iq_figures.py`, runs/frontend-iq.md | a1c5b64 | met at 30 dB SNR, missed on a clean channel |
| Snapshot: first and last 64 entries of every branch after an arm in mid-traffic, reads after a host and a datapath reset, one whole branch | bit for bit against the samples at the ADC pins | every entry read matches, timestamps aligned across branches (snapshot_fill); 4,096 of 4,096 entries of one branch (snapshot_branch) | `make ci`, runs/snapshot-branch.md | 37d5146, c015f67 | met |
| Eye scan of one ADC's FCO taps while the other branches carry traffic | eye found, branch rejoins, others undisturbed | frame errors at taps 16 and 88, centre 52 against the default 50, others in every frame (eye_fco_scan); lane 0 of ADC 1 centred at 42 (eye_lane_check) | `make ci` | 37d5146 | met |
| Camera clock offset of +100 and -100 ppm | two slips or more, bit-exact, latency kept | every branch slips at least twice, every frame bit-exact, worst latency 15.84 us | `make ci` (sco_plus_100ppm, sco_minus_100ppm), runs/long-runs.md | 37d5146 | met |
| Out-of-context timing, a third above each clock | FFT 128 MHz, estimator 128 MHz, branch 128 MHz, combiner 112 MHz, capture 192 MHz, register bus 64 MHz | FFT 158.1 and 168.6 MHz, estimator 147.7 and 143.0 MHz, combiner 136.1 and 138.3 MHz, capture 194.70 and 212.77 MHz, register bus 126.7 and 120.1 MHz (seeds 1, 2), branch 134.50, 133.60 and 136.24 MHz (seeds 1 to 3) | runs/fft-ooc.md, estimator-ooc.md, combiner-ooc.md, capture-ooc.md, host-ooc.md, branch-ooc.md | 3114d83, da07650, 3645a21, 47f1c1e, b5a050e, a861215 | met |
| Pilot interpolator (review finding R6) | chosen from the model | four-tap: 38.1 dB against 25.4 dB linear on the two-path channel at E = 4 | scripts/interpolator_study.py, runs/estimator-interpolator.md | 8e74ba7 | met |

## Known issues

Each entry gives the reason and, for a missed target, the best figure.

Missed targets and listed misses:

1. Timing margin of the whole design. Run 13 (`make seeds` at 9901fe8,
   runs/pnr-13.md) meets every clock on all four seeds, but clk_cmb keeps
   only 6.7 % on its worst seed (89.61 MHz) and clk_tx 3.1 % (148.43 MHz),
   and TRELLIS_COMB stands at 97 % of the device, so a later change of any
   unit can take a seed below its clock. Run 12, on the RTL before the
   timing unit's peak compare was registered, missed clk_dp on seeds 1 and
   4 (88.20 and 87.89 MHz, runs/pnr-12.md).
2. MER within 0.5 dB of the balanced channel, with 1 dB and 3 degrees of
   I/Q imbalance on every branch, is missed on a clean channel at 12 dB
   back-off by 1.1 to 3.6 dB (runs/frontend-iq.md). The imbalance makes
   the I axis clip more, and terms that remove the imbalance exactly do no
   better. It is met at 30 dB SNR and at 18 dB back-off.
3. LUT use above the architecture's unit estimates, which are neither
   padded nor cut (synthesis at 37d5146, per unit): timing 2,906 against
   1,400, estimator 4,592 against 1,600 (and 5 EBR against 4), front end
   with I/Q correction and AGC 3,475 against 1,800, capture 804 against
   600, register bus 3,377 with the clock and reset control 309 against
   2,500. The whole design takes 74,631 LUT4 (89.2 % of the device) against
   about 48,800. About 1,300 LUT4 of the register bus serve the eye-scan
   restart rule (item 24), which a capture that keeps its counts, as these
   do, never uses. The register bus was not timed out of context again
   after it grew from 2,110 LUT4.
4. The 256-QAM build of the combiner takes 5,603 LUT4 against its budget
   of 5,500 (release build 5,388), so the field update has no room left in
   that unit (runs/combiner-ooc.md).
5. The estimator uses 8 MULT18 against the customer's 4, so the two
   branches of each side take 60 MULT18, all that the side's own columns
   hold (section 12.5).
6. No test is a listed miss today: tests/tb/top/known_misses.txt,
   tests/faults/known_misses.txt and the unit lists are empty.

Parts not built:

7. 256-QAM is specified and modelled, and the combiner has it behind a
   parameter that is off in the release build (its unit testbench runs the
   256-QAM build bit-exact, and qam256_guard64 runs outside CI). The
   64-sample guard is built and passes guard64 and agc_step_down in CI.
8. A second per-symbol test for window jumps near multiples of 128 samples
   (item 12), an AGC back-off for a dominant tone (item 19) and a trigger
   position for the snapshot (item 21) are specified as open and not built.

Weaknesses found by reasoning or by the runs:

9. Hold is taken from nextpnr's post-route timing report, and the summary
   fails a log without it. nextpnr 0.11.1 checks hold with no clock
   network skew inside a clock and none between unrelated clocks, and
   between clocks related through logic it applies the skew with the sign
   of a late launch, so a race onto a late capture clock is not reported
   (runs/pnr-hold.md, tests/flow). No independent hold analysis was run.
10. nextpnr does not time the clk_tx to clk_tx_edge transfer inside
    ODDRX2F. It is carried as arithmetic with assumed clock-tree figures
    (section 8.7, 0.42 ns of margin) until measured.
11. nextpnr gives every bank's first edge clock index 0 and replaces a BEL
    attribute on an ECLKSYNCB or CLKDIVF with its own choice, so the edge
    clock sites cannot be constrained. The sites held in eight packs with
    the netlist's cells and ports reordered, and every pack and place
    checks them against the pin specification (section 11.8) and fails on
    any difference.
12. The pilot quality test passes a jump of the symbol phase with
    abs(D mod 128) of 20 samples or less at 12 dB carrier SNR, and every
    jump of exactly 128 samples, because every pilot sits on a multiple of
    8 bins. Such symbols are combined wrong at full confidence for up to
    five symbols, until the lock rule's guard test ends them (sections 6.13
    and 13, review rows R44 and R51). After a fade, the symbol that ends
    inside the fade passes on its partial signal and is combined, with soft
    values of mean magnitude 0.00 in fade_all.
13. The soft-value scale comes from leave-one-out pilot estimates, whose
    interpolation error over 16 carriers floors the measured SNR at about
    25.9 dB on the reference two-path channel while the data carriers reach
    41.5 dB, so soft values are under-confident there. The 16-bit scale
    field saturates at 35.7 dB at the nominal level. PILOT_SNR reads high
    at low SNR.
14. Acquisition takes about 84 us (seven symbols) after a restart.
15. The ADC input, gain port and output link budgets (section 12.3) rest on
    assumed ADC, board and decoder figures. The default DELAYF taps rest on
    an assumed clock path of 1.000 ns, 0.250 ns more behind the bridge of
    ADC 2, and a 25 ps tap, none of which has a public figure, and the
    DELAYF's dynamic behaviour is assumed. The gain loop's landing budget
    rests on an assumed gain-stage settling of 50 ns and ADC pipeline of 16
    samples. The testbench models the same figures, so it shows the design
    against the budgets and not against a board. An eye scan on the board
    replaces the tap figures.
16. The capture FIFO is 16 deep, so ADC phase wander must stay within plus
    or minus 8 samples (83 ns, an assumed board figure), and a slow ADC
    clock that drains it leaves the wander margin one-sided.
17. The blind I/Q terms take their error from the data, which the four
    branches share, so on a clean channel it does not average out in the
    combiner. Over symbols 8 to 30 they give 10 dB less MER than ideal
    terms, and over symbols 90 to 120 2 dB less. A DC step moves the terms
    during the 128 samples in which the differences carry it.
18. The estimator's record fields are input-referred to gain code 32, and
    its pilot field saturates 3.4 dB above the scenarios' level whatever
    the code, so the AGC's codes 20 to 28 keep the ADC at its target for
    inputs that the estimator cannot take (review row R31). The AGC
    scenarios keep every branch within 2 dB above that level. At the worst
    capture latency and FIFO wander together, a gain step can leave just
    under half of a 64-sample guard settled, and that symbol can fail one
    guard test (section 4.2.4.6).
19. A tone above -8 dBFS on one data carrier, with OFDM at -12 dBFS under
    it, clips FFT stage 2, and the error reaches the carriers at the tone's
    bin modulo 8. The AGC holds a dominant tone at -11 to -13 dBFS, where
    the bit-exact model shows no carrier in error, but with a target more
    than 3 dB above the default (AGC b bits 15:8 below 18 hex) it holds it
    above -8 dBFS. A -3 dBFS tone saturates the FFT output under any
    schedule. An off-bin tone and a tone on a pilot were not run.
20. The combiner drops a stalled member after another has held a record
    for 16 cycles, which assumes that a healthy branch leaves only a few
    cycles between its records. That held in every scenario, but the
    estimator's output gaps were not measured directly. Its branch_tracking
    input is unused.
21. The loss trigger of the snapshot keeps the 4,096 cycles before the
    loss, so a loss after three bad symbols never shows the first of them
    (section 4.4.3, review row R60). A host reset after a datapath reset
    loses the read mapping and SNAP_TIME of a full snapshot, as specified.
22. The first result of adc_fast_200ppm_long (1,287 of 1,298 frames at
    2fa59f4) came back neither in three runs of that commit's sources nor
    on later designs. It was made on a reused build that nothing tied to
    the sources, which run.py now refuses, but that build no longer exists,
    so the cause is not proven (runs/long-runs.md).
23. The timing error filter rounds down, so a late window slip waits for a
    guard peak two samples late while an early slip needs one. At -100 ppm
    the first late slip came 13 to 16 symbols into track. After the camera
    stream ends, a tracking branch slips on the idle codes until its third
    bad symbol restarts it (section 4.3.4, review row R47).
24. The host takes an eye-scan count that steps back as restarted from
    zero. A count that dropped from 32,768 or more would still be read as
    a wrap.
25. During a reset of a branch datapath, the whole datapath, the combiner
    or the transmitter, every register that the domain feeds keeps its
    last value, the lock state in BRANCH b and STATUS bits 3:0 included,
    so a branch in reset reads as tracking until the first status word
    after it.
26. Not tested: an arm within 0.25 us of a datapath reset, an arm while a
    fill is under way, a board reset during a snapshot fill, an empty frame
    beside a passing branch outside the 48-sample span, an eye scan that
    starts far from tap 0, and an E change while a branch is in search
    (review rows R58 to R64).
27. Repeated code: model/cofdm/receiver.py carries subclasses of the timing
    and branch models that follow settings changes and resets and repeat
    parts of branch.py, and tests/tb/top/tb_top.sv has four recorder
    blocks (settings, gain, I/Q settings, windows) of the same form. Folding
    them is a change to the bit-exact model and the testbench that needs
    the full scenario set again, so it was left.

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
