..
   ===========================================================================
   design_review.rst : review findings against the plan and their cover
   ===========================================================================

Design Review
=============

The plan was reviewed before design work by working concrete cases through
it. Every finding below was shown with a failing case, and the plan was
corrected. Rows R1 to R10 come from the review of the architecture, rows R11
to R15 from a second reading of the plan against the requirements, row R16
from the top-level testbench, rows R17 to R19 from the checks of the
implementation flow, rows R21 to R24 from the camera clock scenarios and the
long runs, rows R25 to R27 from the layout of the full register map, rows
R28 to R30 from the snapshot buffer, rows R31 to R33 from the gain loop,
rows R35 to R37 from the I/Q correction, rows R38 and R39 from the lane
delays and eye scan, rows R41 to R44 from the pilot quality and interferer
work, rows R45 to R47 from the register test, row R48 from the FFT scaling
schedule, rows
R50 to R67 from a review of the changed specification, done from the
requirements and the documents alone, where a row without a fix says so,
rows R68 to R70 from the guard test's scenarios, rows R71 to R76 from a
review of the changed guard test, row R77 from the record exponents, rows
R78 to R80 from a review of their specification, rows R81 to R86 from a
review of the 256-QAM field update, rows R87 to R92 from the update's
scenarios and the scenarios below 12 dB carrier SNR, row R93 from a
trace of the correlator scale's start-up, rows R94 and R95 from the
scenarios of late acquisitions on the reference two-path channel, and row
R96 from the steady scenarios on that channel at E = 0 and 2. Fixes from R81 on are
proposals only where the row names no commit. The last column names the test or run that
shows the fix, or says plainly that it does not exist yet.

1. Findings
-----------

The findings are listed in the following table.

===  ========================================  ========  ==================================  ========================================
No.  Failing case                              Severity  Fix                                 Covered by
===  ========================================  ========  ==================================  ========================================
R1   After a camera restart or a 100 ms fade   critical  Lock state per branch. Three bad    Top-level scenarios camera_restart,
     the symbol phase is random and the                  symbols or a discontinuity flag     fade_all and guard_change (pass, every
     timing loop moves one sample a symbol,              return the branch to acquisition    frame bit-exact to the model). The
     so hundreds of wrong symbols leave with             and out of the combiner. A guard    frames of noise that left before the
     a good CRC and every branch marked                  change forces acquisition.          branch was out are now empty frames
     active.                                                                                 (R41).
R2   A healthy branch 40 samples late is       major     Admission at the symbol start from  Top-level scenario branch_offsets
     dropped and readmitted every symbol                 timestamps alone, within 48         (offsets 0, 40, 47 combined and 60
     under a 32-cycle drop rule, and the                 samples. Drop after 96 cycles (now  excluded, bit-exact, combiner FIFO peaks
     branch set depends on clock phase. A                the rules of R16). 128-deep FIFOs.  reported) and the combiner unit
     128-sample spread overflows a 64-deep               Drops in a CRC-covered trailer.     testbench.
     FIFO.
R3   A 0.742-bin carrier offset is read as     major     Integer search over plus or minus   Top-level scenarios noise_offsets (+0.74
     -0.258 bin and the receiver settles one             2 bins by correlating the pilots    bin with noise and +20 ppm),
     bin off, with random estimates and no               of two successive symbols. Capture  cfo_minus_1p6 and cfo_plus_2p4, and the
     alarm.                                              range plus or minus 2.5 bins.       estimator unit testbench at shifts -2 to
                                                                                             +2.
R4   A 250 ns capture reset loses about 24     major     Discontinuity flag on the first     Capture unit testbench, and top-level
     samples, no loss fires and the window               sample after any capture reset,     scenarios capture_reset_short and
     stays 24 samples late for about 20                  edge-clock restart or realignment.  dco_pause (100 ns pause): the lost
     symbols at full weight.                             A write-pointer stall of 6 cycles   branch leaves and the others are not
                                                         is a loss (16 in the plan).         dropped. The plan's 16-cycle stall let
                                                                                             the 100 ns pause through.
R5   An ADC clock 20 ppm fast overflows a      major     Frequency-locked ADC clocks are an  Top-level scenarios adc_wander (no
     512-sample FIFO from half full in 0.13              assumed interface figure. FIFO      loss), adc_slow_bubbles (bubbles only),
     s, and the branch is lost over and over.            starts half full with a fill        adc_fast_200ppm (alarm, loss and rejoin,
                                                         alarm. A fast clock is a specified  in CI) and adc_fast_200ppm_long (1,298
                                                         loss, a slow one gives bubbles.     frames, outside CI), and the capture
                                                                                             unit testbench at 2 % slow and fast.
R6   At E = 16 linear interpolation keeps      major     E limited to 0 to 4. Interpolator   Run records estimator-interpolator
     0.924 of the channel at the mid-points              chosen on the reference two-path    (four-tap chosen, 38.1 dB against 25.4
     (23.6 dB floor), and the twin shares the            channel. MER against the            dB for linear on the two-path channel at
     error, so the 33 dB check still passes.             transmitted symbols is reported.    E = 4) and model-figures.
R7   With every pipeline stage frozen on       minor     Only delay memories and counters    FFT unit testbench (last output 30 to 31
     invalid input, the last 39 FFT outputs              freeze. Pipeline registers carry a  cycles after the next window's last
     wait through the next guard (1.33 us).              valid bit.                          sample, limit 40) and the per-symbol
                                                                                             latency of the top-level scenarios.
R8   Six real products per carrier record      major     6 MULT18 per estimator (8 with the  Whole-design synthesis: 8 MULT18 per
     need 4,800 products a symbol against                four-tap interpolator). Gain        estimator (6 products and 2 for the gain
     4,608 multiplier cycles with four                   rescale in the pilot estimates.     rescale, the four-tap interpolator is
     multipliers.                                                                            built from shifts and adds), and the
                                                                                             top-level scenarios at full rate.
R9   The outer thirds of the device hold 48    minor     Branch regions run to columns 48    Floorplanned place and route
     MULT18 each against 52 to 60 needed by              and 78, five DSP columns a side.    (scripts/floorplan.py) and its placement
     two branches.                                                                           picture in the run records.
R10  Records of 57 to 72 bits take 2 EBR per   minor     Combiner budgeted at 12 EBR.        Whole-design synthesis: the combiner
     FIFO, leaving none for the delay memory.                                                uses 10 EBR (8 for the FIFOs, 2 for the
                                                                                             delay memory).
R11  A rejoining branch that locks 60 samples  major     The previous symbol's set is the    Combiner unit testbench (early rejoin at
     early becomes the earliest tracking                 reference. Another branch joins     -60 then -20 samples, bit-exact) and the
     branch, so the healthy branches fall                only if the set then spans at most  top-level scenario early_rejoin.
     outside its 48-sample window and are                48 samples. The earliest branch is
     excluded.                                           used only when the set is empty.
R12  Rescaling only H by the AGC gain cannot   major     H is kept unscaled and a second     Estimator unit testbench over all 64
     give both Z = a and W = 1. With g = 2, Z            copy H' = H / g^2 is stored. Z      gain codes and the model unit test that
     / W comes out as 2a or 4a, so the QAM               uses conj(H') Y and W uses          two branches at different gain codes
     thresholds are wrong.                               Re(conj(H') H), still six           give the same combined result.
                                                         products.
R13  At QPSK the payload arrives slower than   major     Fill words have their own frame-    Framer unit testbench (a QPSK frame with
     the link sends it, the framer FIFO runs             pair pattern, may appear anywhere   4,623 fill words inside it) and the top-
     dry inside a frame and nothing marks the            in a frame, and are outside the     level scenario qpsk.
     gaps.                                               payload count and the CRC.
R14  After a guard-length change every branch  major     A branch applies settings at its    Top-level scenario guard_change (pass,
     is in acquisition, so a setting that                symbol boundary only while          bit-exact, with the settings each branch
     waits for a symbol boundary never                   tracking, and at once otherwise.    saw recorded by the testbench) and the
     applies and the receiver hangs.                     Capture settings apply at once.     branch testbench.
R15  At SCLK 12 MHz, MISO changes 41.7 to      major     MISO changes right after the        Host unit testbench: reads at 12 MHz
     62.5 ns after the edge because of the               detected sampling edge, which       with the worst synchroniser phase and
     oversampling synchroniser, after the                gives a full SCLK period, with a    the assumed pad delays (worst MISO setup
     host has sampled it.                                dummy byte before read data.        7.88 ns against 5 ns).
R16  A branch that stops in mid-symbol stalls  major     A member whose head is empty is     The undisturbed expectation (no mid-
     the combiner's lockstep read for up to              dropped once another member has     symbol drop of a healthy branch in any
     96 cycles. The healthy branches' FIFOs,             held its next record for 16         trailer) in the top-level scenarios
     up to 98 records deep at a 47-sample                cycles, and a missing start record  dco_pause, lane_error,
     offset, overflow, and the healthy                   is awaited 48 cycles. A member      capture_reset_short, reset_branch and
     branches are dropped instead of the lost            whose record is present is never    early_rejoin, and the combiner unit
     one.                                                dropped for a stall. The admission  testbench's stall, missing and restart
                                                         reference lapses when every member  scenarios. The record gap check in
                                                         has been reset.                     every top-level scenario (Combiner,
                                                                                             section 7.4) checks the gaps of every
                                                                                             healthy branch against the hold limit.
R17  Capture 0's edge clock is given index 0   major     nextpnr 0.11.1 ignores BEL          scripts/edge_clocks.py in make pack (CI)
     of bank 2 when the packer meets its                 attributes on these cells, so the   and in the place and route summary, and
     IDDRX2F cells before the transmitter's.             sites are checked instead. Every    the flow test cases with the bank 2
     Its CLKDIVF then needs the right side's             pack and place compares the edge    indices swapped and capture 0's divider
     CLKDIV0, which capture 1 holds, and the             clock promotions and the            moved (both fail).
     pack fails, or a divider lands off the              ECLKSYNCB, CLKDIVF and
     pin and bank plan unnoticed.                        ECLKBRIDGECS sites with the pin
                                                         specification.
R18  A log that stops after placement, or a    major     The summary takes every figure      Flow test cases hold_race (reported and
     routed report without its timing                    from the report after the last      caught), two cut logs (both fail) and
     section, reads as zero hold violations,             'Routing complete.' line and fails  hold_unseen (nextpnr reports nothing,
     because nextpnr prints the hold count               when it is missing, when a          recorded). No independent hold analysis,
     only when it is not zero. nextpnr also              frequency line cannot be read, or   run record pnr-hold.
     misses a race onto a late capture clock.            when nextpnr exited non-zero.
R19  No testbench gives an estimator result    minor     The branch testbench places each    Branch testbench cases deadline_95 and
     within one sample of the timing unit's              result at sample b(k+2) + 95 and +  deadline_96, and the planted-fault check
     read at b(k+2) + 96, so reading one                 96. The first must match the        (F03 caught).
     sample later (planted fault F03) passes             model, the second must stop at the
     every check.                                        deadline assertion.
R21  A camera clock 100 ppm slow makes the     minor     None. The window stays inside the   Top-level scenarios sco_plus_100ppm and
     window late by 0.115 samples a symbol.              guard at E = 4 up to 100 ppm        sco_minus_100ppm (CI, two slips or more
     The error filter e + ((16 delta - e) >>             either way (timing section sweep),  per branch, bit-exact, latency limit)
     4) rounds down, so with the peak one                and every frame is bit-exact        and sco_plus_100ppm_long with the
     sample late it settles at e = 1 and                 through the slips. A rounding term  carrier drifting (148 or 149 slips per
     never slips. A late slip waits for a                in the filter would make it         branch, runs/long-runs.md).
     peak two samples late, and the first one            symmetric.
     came 13 to 16 symbols into track against
     4 to 6 for an early slip at +100 ppm.
R22  No scenario ran the camera clock far      minor     The testbench dumps every window    Expectation key slips, seen to fail with
     enough off to slip the window more than             start of each timing unit, and the  the direction reversed, with three slips
     once, and SLIPS b read zero, so a                   slips expectation counts slips      asked and with SLIPS 0 moved by two.
     missing slip would not show.                        from it in the drift's direction.
                                                         The branch now counts its slips,
                                                         and the final SLIPS b read must
                                                         agree with the dump.
R23  adc_fast_200ppm_long matched 1,287 of     major     run.py stores a digest of the RTL   The refusal seen with one RTL line
     1,298 frames once and every frame in                and testbench sources with each     changed, repeated runs at six ADC phases
     three later runs, one of them the                   build and refuses a reused build    with identical dumps, and the long runs
     unchanged tree of the same commit. The              that differs. Each run prints its   of runs/long-runs.md.
     first run reused a build with                       commit, marked dirty for a tree
     --no-build, and nothing tied that build             with edits.
     to the sources.
R24  The capture taps and the settings dump    minor     The count is updated nonblocking,   Top-level scenarios reset_branch and
     both ran at each clk_dp edge and shared             so the release line always counts   reset_datapath, whose settings dumps are
     a blocking line count, so a sample at a             the lines before the edge.          unchanged by the fix.
     release edge would land in either
     segment by process order.
R25  A burst read from SNAP_DATA steps the     major     The slave holds the address at      Host unit testbench, check
     bus address like any other, so a burst              SNAP_DATA (15 hex), and             snapshot_window: a four-word burst from
     of 4,096 words returns one buffer word              snap_taken steps the snapshot       13 hex reads 13, 14 and two buffer
     and then 16 to 7F hex over and over,                address once for every word the     words, a burst from 15 hex four words,
     24 bits of command for every sample                 host has begun to clock.            with six taken pulses.
     word if it is read one at a time.
R26  The eye-scan registers are read by        major     The counts are kept in clk_host     Host unit testbench, check
     difference from wrapping counts. A                  and cleared only by rst_host,       eye_counts_rc (reads of 100, 0 and 30,
     capture reset that cleared a count of               which also clears the bases         and a wrap from FFF0 to 5 hex read as
     200 against a base of 200 would make                (section 10.1 and the interface,    15 hex). The capture's side of the rule
     the next read return 65,336 errors.                 section 4).                         is not tested here.
R27  A burst of two words from 3C hex          minor     The base takes the fetched value    Host unit testbench, check
     fetches 3E hex during its last word. If             only when the first bit of its      eye_counts_rc_in_burst: the burst reads
     an eye-scan register cleared at the                 word has been clocked, so a         7 and 9, the next reads 1 (an error
     fetch, a host that stops after two                  fetched but unsent word clears      between fetch and taken edge) and 4
     words would lose the 4 errors of                    nothing and an error between        (the register after the burst).
     LANE_ERRORS 3 2.                                    fetch and taken edge is kept.
R28  A 0.5 % slow ADC clock gives a bubble     major     One entry per clk_dp cycle, with    Top-level scenario snapshot_branch
     about every 200 cycles, at a different              a valid bit in the spare 27th bit   (outside CI, runs/snapshot-branch.md):
     cycle in each branch. A buffer that                 of the 2,048 x 9 block RAMs, and    bubbles in every branch, every entry
     stores each branch's next 4,096                     one write address for all four      read matches the capture taps at
     samples then holds sample n of one                  buffers, so entry n of every        SNAP_TIME + n. snapshot_fill in CI
     branch some cycles after sample n of                branch is the cycle SNAP_TIME + n.  checks the same with clean clocks.
     another, and the one SNAP_TIME of the
     register map cannot describe all four.
R29  A loss-triggered ring that stops at the   minor     A loss before the ring has been     Snapshot unit testbench, check
     loss keeps, when the loss comes within              written once ends the fill at its   early_loss (tests/tb/snapshot).
     4,096 cycles of the arm, entries of an              4,096th write, so the buffers
     earlier fill beside the new ones, and               always hold cycles of this fill
     SNAP_TIME cannot say where they begin.              only.
R30  The loss trigger follows loss_event,      minor     None. The trigger is the loss of    Section 4.4.3 states it. snapshot_fill
     which a branch raises only when it                  IRQ_STATUS bits 7:4, so both name   triggers on a loss of a tracking
     leaves the track state. A branch that               the same event. A capture fault of  branch.
     cannot lock, for example one with an                an unlocked branch is seen by
     intermittent lane fault, never                      filling at once and reading the
     triggers a snapshot armed on its loss.              entries without a sample.
R31  At the level of the top-level scenarios   major     Each code has a record exponent e   strong_branches in CI (AGC on, codes 20,
     the estimator's pilot field z saturates             (rounded up from (32 - c) log2(10)  26, 32 and 52, every frame bit-exact).
     3.4 dB above that level, because the                / 10). The estimator rescales by    The field check of the top-level
     record fields are input-referred to gain            the mantissa alone, and the         testbench in every scenario, which
     code 32. A branch 6 dB stronger, held at            combiner shifts every member right  failed strong_branches on 6,400 records
     the AGC target with code 23, gives                  by the largest member exponent      with the old table. Combiner testbench
     saturated pilots, and the combined soft             less its own before the sums        case exponents. Model tests and
     values fall to zero (soft-value scale 85            (sections 6.4 and 7.5). Every       scripts/record_scale.py (MER 53.7 to
     where 65,535 is usual).                             field keeps 4.7 dB or more at       62.1 dB against the twin at codes 20 to
                                                         every code on the reference         63, at 10903f7).
                                                         two-path channel with the ADC
                                                         within 1 dB of the default target,
                                                         for QPSK, 16-QAM and 64-QAM (row
                                                         R79).
R32  The plan loads a new gain code at the     major     The code for window k is loaded at  The ADC driver's landing assertion in
     first guard sample as the timing unit               sample b(k) - 34, so the step       every agc scenario (agc_step_down at the
     sees it. The capture path (14 samples),             covers b + 9 to b + 30 for both     64-sample guard), seen to fail on a copy
     front end and correlator (18), registers            guard lengths and E = 0 to 4, with  of agc_step_down with the assumed ADC
     to the pins (3), an assumed ADC pipeline            9 to 13 samples before and at       pipeline raised from 16 to 56 samples
     of 16 samples and 50 ns of gain-stage               least 29 after.                     (tests/README.md).
     settling put the step at b + 43 to b +
     64, inside window k for the 64-sample
     guard at E = 4.
R33  The plan steps the code by one a symbol,  major     A reading of 512 unrounded sample   Top-level scenarios agc_step_up (2
     from the correlator's power at the peak,            powers early in each window,        symbols), agc_step_down (1 symbol),
     at the next boundary. A 20 dB level step            loaded for the next window, and a   agc_startup (gain settled within 1.3 to
     then takes 20 symbols with the ADC                  step of the whole error in whole    2.4 symbols), agc_fade and agc_switch,
     clipped, and a decision from the peak at            codes, with a floor below which     every frame and code bit-exact to the
     b(k+1) + 7 reaches window k + 2 at the              the code rises by 6.                model.
     earliest. The rounded products (v + 8)
     >> 4 read a level 30 dB below the target
     about 20 dB too low.
R35  The pilots are the same BPSK values in    minor     Once the step is 2^-14 or finer     scripts/iq_figures.py --plan-rule (60 to
     every symbol, so at zero carrier offset             the signs are taken on differences  73 dB with the chosen rule), the front-
     the signal is improper (mean of z^2 0.7             of samples 128 apart, over which    end unit testbench and the top-level
     % of the power), and the planned blind              the pilot waveform repeats, so the  scenario iq_imbalance, in the run record
     I/Q rule, on the sample itself, settles             pilots and the DC residual cancel.  of the I/Q correction.
     with an error that holds the image
     rejection at 48 to 52 dB (model, last 30
     of 300 symbols), short of the 60 dB or
     so that a clean 64-QAM link needs to
     lose no more than 0.5 dB of MER.
R36  The planned fixed step of 2^-16 per       major     The step starts at 2^-8 and halves  The same model run (2 to 13 symbols with
     sample gives a time constant of about               each time the update count          the chosen rule) and the top-level
     103,000 samples (89 symbols): at 1 dB               doubles, down to 2^-20, which       scenario iq_imbalance (80 symbols, terms
     and 3 degrees the image rejection stays             follows the running mean of the     read from the registers).
     above 40 dB only from symbol 160 to 225             signs.
     on (model), so no CI scenario can show
     convergence.
R37  With no signal (a fade, a stopped camera  major     No update is made while both        Model unit test
     or the idle codes after the stimulus)               values of a pair are below 16 ADC   test_no_update_without_signal, which
     the settling DC loop leaves small values            LSB.                                fails with the floor set to 0.
     of fixed sign, and the sign rule walks
     the terms away: in the model the image
     rejection fell from about 48 dB to 26 to
     31 dB over the idle samples after the
     last symbol.
R38  The plan takes the DCO as centred at the  major     Default taps of 40 and 50 match     Capture unit testbench, FCO and lane
     IDDRX2F, with every DELAYF at tap 0. The            the assumed clock path. Every tap   eyes centred at the default tap with and
     DCO reaches the IDDRX2F through                     is set from a register through the  without the bridge on both simulators,
     ECLKSYNCB and the edge clock tree                   DELAYF's dynamic interface, and     and top-level scenario eye_fco_scan
     (assumed 1.0 ns, 1.25 ns behind the                 the host finds each eye's centre    (centre 52 against the default 50). The
     bridge of ADC 2), while the data pass no            by a scan.                          clock path itself is assumed, not
     delay, so the sampling point lies 0.13                                                  measured.
     ns past a bit edge against 0.32 ns of
     setup and hold. Any clock path above
     0.248 ns uses up the margin.
R39  The crossing bound of section 12.4 is     minor     Gray values that cross from clk_rx  One capture placed alone, at most 1.42
     one destination period. The capture                 (the FIFO pointer and the eye-scan  ns on two seeds (runs/capture-ooc.md).
     FIFO's write pointer can step on                    counts) are bounded by one clk_rx   The place and route summary compares
     consecutive clk_rx cycles, 6.94 ns                  period, 6.94 ns.                    every crossing with its bound on each
     apart, so a routed skew of 8 ns between                                                 seed (runs/crossings-13.md, and the
     two of its bits, still below the clk_dp                                                 release record).
     period of 10.42 ns, lets the reader see
     the second step without the first and
     take a pointer ahead of the writes.
R41  After a fade or a camera stop a branch    major     Per-symbol pilot quality test, 2    Top-level scenarios fade_all and
     leaves only when its third bad symbol is            Re(C) > P over the pilot pairs,     camera_restart (no branch combined
     judged, so three to four frames of noise            flagged in the start record. A      between the event's symbol and the last
     leave with a good CRC and every branch              flagged branch is not combined but  partly received one), pilot_low_snr (no
     in the mask (fade_all, camera_restart).             stays admitted. No branch left      exclusion at 12 dB), estimator and
                                                         gives an empty frame (mask 0,       combiner unit testbenches (quality
                                                         scale 0).                           cases, bit-exact).
R42  A quality test on the magnitude of the    major     The test takes the real part of C,  Model test
     pilot correlation, as in the lock rule,             which a misplaced window turns      test_quality_fails_a_misplaced_window,
     passes after a camera restart. The pilot            away (Re(C) / P -0.16 to -0.06 in   the estimator unit testbench's windows
     waveform repeats every 128 samples, so              camera_restart).                    300 samples late, top-level scenario
     the pilots still correlate (abs(C) / P                                                  camera_restart.
     0.84 to 0.89), while the data carriers
     are lost.
R43  A tone at -10 dBFS on one data carrier    major     A data carrier whose FFT part lies  Top-level scenario interferer_tone
     of one branch clips a full-weight FFT               outside 2^15 is erased on its       (pass, bit-exact, no carrier with errors
     stage, and the clipping error reaches               branch, which clears the tone's     at 27adf7e), scripts/interferer_study.py
     every carrier at the tone's bin modulo              carrier. The errors in the tone's   with and without --schedules, the
     32 (21 carriers with errors, not only               residue class are removed by the    estimator unit testbench's erasure
     those near the tone). The tone's own                FFT schedule of row R48 (commit     cases, model tests in test_quality.py.
     carrier is wrong with full confidence.              3114d83), since halving in stages
                                                         3 to 7 alone still clipped stage
                                                         8.
R44  A camera restart that moves the symbol    minor     The window part of the guard test   Top-level scenario jump_p128 (no branch
     phase by a multiple of 128 samples                  (section 4.3.12) compares the last  symbol after the jump combined from a
     leaves every pilot in place, so neither             guard samples before the expected   window off its symbol, every frame
     pilot test sees it, and the data                    boundary with their copies,         bit-exact, the branches rejoin), model
     carriers are combined with wrong                    against the same energy over 64     tests in test_guard.py, branch testbench
     estimates until the guard test has                  unrelated pairs. A failed window    case jump_p128_64.
     failed three times.                                 part sets start record bits 30 and
                                                         31, so the symbol is not combined,
                                                         and counts as a bad symbol of the
                                                         lock rule when the guard
                                                         correlation is strong (M >= 0).
R45  A combiner reset during a read of DROPS:  minor     The branch, combiner and            Host unit testbench, checks
     the status crossing resets its request              transmitter status crossings keep   cmb_reset_read (DROPS, EMPTY_FRAMES and
     toggle with its source, so the reset                their held word and request toggle  OVERFLOWS read 9, 4 and 6 during the
     word crosses as a new word and DROPS,               through a source reset (cdc_bus     reset, zero after it), branch_reset_read
     EMPTY_FRAMES and OVERFLOWS read 0000                KEEP_LAST), so nothing crosses      (RESTARTS 1 and SLIPS 1 read 3 and 5
     while it lasts, where the interface says            until the first word after it. The  during the reset), branch_reset_status
     they keep their last values. A reset of             host takes each branch's reset and  and datapath_reset_status (lock state
     one branch's datapath zeroed RESTARTS b             loads no word of a branch in        and STATUS against the rule in every
     and SLIPS b in the same way. Once the               reset. BRANCH b bits 1:0 read 3     clk_host cycle, all 16 registers of the
     branch word was held, BRANCH b and                  and STATUS bit b 0 from the second  branch during and after the reset).
     STATUS showed a branch in reset as                  clk_host cycle after RESET bit 4 +  Top-level scenarios reset_branch and
     tracking.                                           b or 8 is set until the first word  reset_datapath with the key
                                                         sent after the reset lands, which   reset_status: reads from 0.25 us after
                                                         an epoch bit in the word marks      the setting write to the clearing write
                                                         (interface section 3.5).            must give lock state 3, STATUS bit b
                                                                                             clear and the last RESTARTS b and SLIPS
                                                                                             b, and the first reads after the clear
                                                                                             lock state 0. Both failed on the design
                                                                                             of 27adf7e (lock state 2, STATUS bit b
                                                                                             set) and pass at 95c82ba and in the run
                                                                                             of every scenario at 2ae2809.
R46  A capture that clears its error count     minor     None needed. The captures keep      Register test check capture_reset_count,
     (25 to 0, then 3) makes FRAME_ERRORS                their counts through their own      which now expects FFEF hex for that
     read FFEF hex for 8 errors, because the             reset (section 4.1.4), so a count   input, and top-level scenarios
     host takes the drop for a wrap.                     never steps back. A rule that took  eye_fco_scan and eye_lane_check, which
                                                         a step back as a restart, with an   reset the capture after the scan.
                                                         offset, was built and then
                                                         removed, because it was never used
                                                         and cost 928 LUT4 and 640
                                                         flip-flops (section 10.6).
R47  After the camera stream ends, every       minor     None. The filter takes every        The window dump of clean_64qam at commit
     tracking branch counts window slips on              measured symbol, so a branch slips  908fddb (early slips in the third and
     idle codes (SLIPS b reads 2 on a clean              on a lost signal until its third    fifth windows after the stream), and the
     channel), because the metric is equal               bad symbol restarts it. Section     slips key, which asks the final SLIPS b
     over the span and the first sample wins,            4.3.4 states it.                    to hold every slip between tracked
     so the error filter reads -8.                                                           windows.
R48  A tone at -10 dBFS on one data carrier    major     Halving in FFT stages 3 to 7, and   Two strong-tone model tests in
     of one branch, with erasure of its own              stage 8 kept exact in 19 bits, so   test_fft.py, one of them with stage 8
     carrier (R43), still leaves 20 carriers             only stage 9 clips (section 5.4).   at 18 bits, which must hit carrier
     at its bin modulo 32 in error, because              A tone stays local up to -8 dBFS.   -309, the schedule search (make -C
     full-weight FFT stage 4 or 6 clips. With            The SQNR on OFDM falls from 79.7    tests/tb/fft model), the FFT unit
     halving in stages 3 to 7 alone, the                 to 74.0 dB, 41 dB above the MER     testbench with every saturation point
     18-bit stage 8 still clips and hits                 target.                             driven, top-level scenario
     carrier -309, 512 bins away.                                                            interferer_tone (pass, no carrier in
                                                                                             error).
R50  An AGC holding a dominant tone at its     major     Hold level derived in FFT terms in  scripts/interferer_study.py --levels -11
     target of 15 dB below its own full scale            sections 6.15 and 13.5. The FFT     -12 -13: 10, 4 and 5 carriers with
     puts it at -11 to -13 dBFS in the FFT,              schedule of R48 keeps a tone local  errors on the model of 9ec3684, none on
     not -15 to -18, because the AGC's full              up to -8 dBFS, 3 dB above the hold  the model with the schedule of R48.
     scale is a per-axis rms of 2^15, 3.0 dB             range. No AGC back-off was made.
     above the FFT's. With the earlier FFT
     schedule that lay between the -10 and
     -14 dBFS rows of section 6.15 (4 to 18
     carriers in error), and the pilots pass,
     so the errors were combined on every
     symbol.
R51  The pilot quality test passes a window    major     Guard test of R44, with its         Scenarios jump_p128, jump_m16,
     jump with abs(D mod 128) of 20 samples              thresholds derived in section       jump_m20_guard64 (64-sample guard) and
     or less at 13.55 dB pilot SNR, 41 of                4.3.12 including the repeating      jump_p16, none combining a window off
     every 128 values. At D = 128 every pilot            pilots: a healthy symbol at 12 dB   its symbol; pilot_low_snr counts 0
     is unchanged and the symbol passes with             carrier SNR is excluded with        exclusions of 72 healthy branch symbols
     certainty, so the data are combined                 2.8e-7 (G = 128, 64-QAM), 8.2e-7    by either test;
     wrong at full confidence for up to five             (QPSK) and 3.8e-9 (G = 64), a jump  scripts/window_test_study.py;
     symbols.                                            that loses every segment pair       test_guard.py (four of its first six
                                                         passes with 1.5e-4. Blind range     tests failed with the window part taken
                                                         per D in section 4.3.12.2: early    out, and the three added for R71 to R73
                                                         jumps of 1 to 4 samples (harmless   fail on the previous rule).
                                                         at E = 4), of 5 to 15 seen in
                                                         part, and late jumps that leave
                                                         the window inside the guard (R68).
R52  A full snapshot A, then an arm of B that  major     SNAP_STATUS bit 2 (stale) is set    Snapshot unit testbench, checks
     writes the ring, then a datapath reset.             by every arm and cleared by the     stale_after_dp_reset, dp_reset and
     The state reads idle, SNAP_TIME still               full status of the last write. The  cancel (15 of 15 passed at ccae26c,
     describes A, and the buffers hold B's               datapath reset row holds only with  where the old controller failed 7, and
     samples, while section 4.4.6 promised A             the bit clear.                      18 of 18 with the three checks added at
     word for word.                                                                          9109672).
R53  The stall limit was 6 cycles in the       major     Section 4.1.6 gives the RTL's 6     Top-level scenarios dco_pause and
     parameter table and 16 in the loss table            cycles, a pause of 6 cycles or      snapshot_fill (100 ns pause, loss). The
     of section 4.1.6. At 16 a DCO pause of              more always raising a loss and one  3-cycle bound is not tested.
     100 ns raises no loss and the branch                of 3 or less never, and loss
     stays combined with its windows 10                  within 104 ns of the last word.
     samples late, while snapshot_fill
     expects a loss.
R54  gain_strobe was a one-cycle pulse that    major     The word leaves straight from the   Gain pin check of the top-level
     could change with its word on slow                  AGC register and the strobe one     testbench in every scenario, run in the
     LVCMOS33 pins spread over up to 22                  register later, two cycles wide,    five agc scenarios, snapshot_fill,
     columns, so the gain stage had no setup             so the step does not move. Section  reset_branch and clean_64qam.
     time and the port had no timing budget.             12.3 budgets setup and hold (2.22
                                                         ns margin on assumed figures).
R55  The estimator takes 8 MULT18 against the  major     Section 6.10 counts the overrun     make synth at e6cb0f3 (8 MULT18 in each
     customer's 4, and two branches of a side            against the customer's 4 (16 on     estimator, 60 in the two branches of
     take 60, all the multipliers that the               the device, with the arithmetic).   each side), scripts/utilisation.py
     side's own columns hold. The timing                 Timing range 2 to 6. Section 12.5   (section 12.5).
     unit's figure of 2 lay outside its                  gives the side budget, with 12 and
     stated range of 4 to 6.                             9 MULT18 shared with the middle.
R56  Section 12 had no resource budget, the    minor     Section 12.5 added per side and     make synth at e6cb0f3 (75,408 LUT4, 95
     unit lines were exceeded with no device             for the device. The stale sentence  EBR, 141 MULT18), section 12.5.
     total, and section 10.6 still said that             of 10.6 deleted.
     the register bus comes close to its
     budget at 3,702 LUT4 against 2,500.
R57  Four SNAP_CONTROL writes during a         minor     A write skips the acknowledged      Snapshot unit testbench, check
     datapath reset (arm, cancel, arm, arm)              sequence, so no run of writes       four_writes_in_dp_reset (the old
     bring the 2-bit sequence back to the                comes back to it.                   controller lost the arm).
     acknowledged value, so the arm is lost
     after the reset and SNAP_CONTROL bit 0
     reads 0.
R58  An arm applied less than 0.25 us before   minor     Both outcomes allowed, only for an  Snapshot unit testbench, check
     a datapath reset was "applied again" in             arm whose status had not reached    arm_near_dp_reset at 9109672 (resets 2
     section 4.4.6 and "can be applied again"            clk_host when the reset began.      to 40 cycles after the arm is applied:
     in the interface, and the outcome                                                       replayed at 26 to 109 ns, abandoned from
     depends on clock phase.                                                                 130 ns, none replayed later than 0.25
                                                                                             us, and each a whole fill or none).
R59  rst_host is asserted only with the other  minor     The interface says those rows hold  Snapshot unit testbench (host reset
     domain resets, by the board reset or a              only in the unit testbench and      alone, and check board_reset_in_fill:
     PLL A unlock, so the interface rows for             gives the outcome of a board reset  rst_dp and rst_host together in a fill,
     a host reset alone during a fill cannot             or a PLL A unlock.                  released in either order, give no full
     occur at the ports.                                                                     event, idle and stale, and keep the
                                                                                             buffers). A board reset at the pins is
                                                                                             not simulated.
R60  A loss after three bad symbols is raised  minor     None in the RTL. Sections 4.4.3     Top-level scenario snapshot_three_bad
     at b(k+5), at least 5,632 samples after             and 13.7 state what the buffers     (CI), which asks for the loss 5,650 + E
     the first bad window started, while the             then hold.                          cycles after the first bad window starts
     buffers keep the 4,096 cycles that end 2                                                and a snapshot from 533 samples into
     after the loss, so the first bad symbol                                                 symbol k + 1, with symbol k outside the
     is never in the snapshot.                                                               buffers and k + 2 inside. It failed at
                                                                                             27adf7e against the earlier figures of
                                                                                             section 4.4.3 (5,636 and 514), which
                                                                                             left out the 18 cycles from the capture
                                                                                             output to the timing unit. With the
                                                                                             section corrected it passes at 9cdfd8c
                                                                                             and in the run of every scenario at
                                                                                             2ae2809.
R61  The interface defined an empty frame by   minor     The interface uses the combiner's   Top-level scenario empty_outside_span
     every tracking branch failing, the                  rule and names this case.           (branches 0 to 2 fade while branch 3
     combiner by every admitted branch. A                                                    tracks 60 samples late, four empty
     passing branch 60 samples late is not                                                   frames, then branch 3 alone, bit-exact).
     admitted, so the combiner sends an empty
     frame that the interface forbade.
R62  The pilot pairs and the weights of P      minor     Section 6.6 lists the 49 pairs (i   Estimator unit testbench (pilot_good and
     were undefined, and with the record                 = 3 to 49 and 79 to 127, odd) and   the failure flag bit-exact against the
     field W the z of section 6.13 would be              defines W_b from the pilot's own    model).
     about 16.5, not 20.5.                               value, which the model and RTL
                                                         use, so z stands as stated.
R63  The eye scan waited 2 us after writing    minor     Wait 0.2 us plus 27.8 ns a tap, 4   Top-level scenario eye_fco_far_start at
     tap 0, but a move from tap 127 takes                us from any tap, and dwell at most  27adf7e (FCO tap of ADC 2 at 127 before
     3.73 us, so the tap-0 count held the                0.6 ms.                             the scan, 4 us wait, tap 0 counts 0,
     edge crossed on the way. A 16-bit count                                                 errors at 16 and 88, centre 52). With
     difference reads 0 after 65,536 errors                                                  the earlier wait of 2 us, tap 0 counted
     (0.683 ms).                                                                             3.
R64  The interface let a branch that is not    minor     The interface says "in the acquire  guard_change scenario for the guard.
     tracking take a guard or E change at                state".                             Top-level scenario early_change_search
     once, but a branch in search has                                                        for E (4 to 0 written between the second
     boundaries and takes it at the next one                                                 and third search windows, every branch
     (section 4.3.7).                                                                        reads search around the write, its next
                                                                                             window comes 1,156 samples after the one
                                                                                             before, frames bit-exact).
R65  Section 10.4 said that irq is the OR of   minor     Wording corrected to the OR over    Host unit testbench, check irq_mask.
     IRQ_STATUS and IRQ_MASK bit by bit,                 the bits of IRQ_STATUS AND
     which would assert irq_n for a mask bit             IRQ_MASK, which is what the RTL
     alone.                                              does.
R66  The step landing table took 14 samples    minor     Table, margins and the guard-test   The five agc scenarios (every step
     of capture latency, but the capture                 share of section 4.2.4 redone with  issued while locked lands inside its
     testbench measured up to 16. With 16 the            32 to 34 samples. The worst case    guard). The worst latency and wander
     step covers b + 9 to b + 32, the margin             can fail the peak part of one       together are not simulated.
     at G = 64 and E = 4 is 27, and up to 32             guard test, which counts toward
     of 64 guard samples are unsettled. The              the lock rule only and excludes
     fill was cited in the wrong section.                nothing (R75).
R67  Section 4.4.7 gave the spare bit of 27    minor     Sentence corrected and section 13   make lint (documents parse).
     to the valid bit, which the 26-bit entry            written.
     already holds, and the index listed an
     operation section that did not exist.
R68  A camera restart that moves the symbol    minor     None. The soft-value scale falls    Top-level scenario jump_p16 (passes,
     phase 16 samples late leaves every                  with the error (1,044 to 2,246      every frame bit-exact, frame error
     window inside its own guard, 20 samples             against 45,058 before the jump),    ratios from its link). Not counted by
     early, so neither the pilot test nor the            so these frames go out at low       any expectation.
     guard test sees it. The interpolation               confidence. Section 4.3.12 lists
     loss of that early window gives hard-               such jumps in the blind range. A
     decision error ratios of 0.118, 0.089,              test on the samples after the
     0.051 and 0.017 in the first four frames            boundary would be disturbed by the
     after the jump of jump_p16, at 30 dB                next gain step and by the echo.
     SNR, until the timing loop has walked
     the window back.
R69  The symbol whose window ends in the       minor     The window part of the guard test   Model test test_guard.py (the window cut
     silence after a camera stop, or after               fails on it, because the segment    by the jump is never combined); the
     the camera stream, passed the pilot test            lies in the silence while its       checker of every jump scenario counts
     on its partial signal and was combined              copies hold the signal, so it is    from one symbol before the jump.
     (mean soft value 0.00 in fade_all, and              no longer combined.
     one frame of the idle codes after every
     scenario).
R70  A 30 dB fade of one branch over 12 us     major     A window-part failure counts        Top-level scenario agc_fade (passes
     (agc_fade): the window part of the guard            toward the lock rule only under a   bit-exact at 1cc3b0a, mask 15 to the
     test fails its symbols while the level              peak with M >= 0 (A >= 3 P / 4),    end, removed from the listed misses),
     falls and during the fade, where the                which the symbols of a fade do not  model test
     branch is near 0 dB SNR, so the lock                reach, so the branch stays in       test_low_snr_branch_is_not_restarted.
     rule restarted it. The reacquisition on             track through the fade and is
     the 30 dB return ramp, with the AGC                 combined again after it (section
     stepping in the acquire state, landed 31            4.3.12.3). The acquisition that
     samples late, and the branch did not                lands late on a ramp was not
     track again before the stream ended.                changed.
     Before the guard test the branch stayed
     in track through the fade.
R71  Below about 8 dB carrier SNR the window   major     U is compared with the energy Q of  Model test
     part excluded most healthy symbols (68 %            64 unrelated pairs, and a failure   test_low_snr_branch_is_not_restarted (5
     at 5 dB, 19 % at 7 dB), and every                   counts toward the lock rule only    dB, fails on the previous rule), section
     failure counted as a bad symbol, so a               when 32 U >= 3 Q under a peak with  4.3.12.1 from
     healthy branch at 5 dB restarted every              M >= 0, which a healthy symbol at   scripts/window_test_study.py. No
     6.9 symbols on average, and four QPSK               5 dB mostly does not reach (mean A  top-level scenario runs below 12 dB.
     branches at 5 dB each, which worked with            / P 0.71). With that gate open,
     the peak part alone, were out most of               three lock counts in a row would
     the time.                                           come once in 50 symbols at 5 dB,
                                                         and below about 4 dB a healthy
                                                         branch can still be restarted. The
                                                         window part still excludes 55 % (G
                                                         = 128) or 36 % (G = 64) of healthy
                                                         symbols at 5 dB, because a healthy
                                                         and a jumped segment can no longer
                                                         be told apart there.
R72  An off-bin tone half a bin from the       major     The tone adds the same term to U    Model test
     grid, 8 dB below the OFDM, failed 85 %              and Q, so the window part fails     test_off_bin_tone_keeps_the_branch (-8
     of the symbols of every branch it                   only when it dominates. At half a   dB, half a bin, two restarts and nothing
     reached and restarted the branch every              bin a tone 8 dB below the OFDM now  combined on the previous rule), tone
     third symbol, so every frame went out               excludes 20 % of the symbols and    table of scripts/window_test_study.py.
     empty, where section 6.15 promised only             counts toward the lock rule in 1.4  No top-level scenario has an off-bin
     a lower pilot SNR.                                  %. A tone of -6 dB still excludes   tone.
                                                         96 % and counts in 56 %, so it
                                                         restarts the branch within a few
                                                         symbols. That is a known weakness
                                                         (section 4.3.12.3).
R73  An on-bin tone that holds a branch's AGC  major     Q is formed from r - d as U is, so  Model test
     cancels in U but adds to P, so a jump of            a component that repeats every      test_jump_of_128_under_a_whole_bin_tone
     128 samples passed the window part with             1,024 samples cancels in both, and  (+3 dB, five windows off their symbol
     95 % at +6 dB and with certainty at +10             the jump fails as on a clean        combined on the previous rule). No
     dB, while the tone holds the peak part              channel (it passes with 1.5e-4 per  top-level scenario, and tones of +6 and
     and the pilot test passes, and such a               symbol and counts toward the lock   +10 dB were not run.
     branch was combined wrong at full                   rule with 1.00).
     confidence for about 48 symbols.
R74  The jump figures left out that the        minor     Section 4.3.12 derived again with   scripts/window_test_study.py at 1cc3b0a
     pilots repeat every 128 samples. With               rho (0.178 for 64-QAM, 0.222 for    (tables of section 4.3.12). The rates
     the 128-sample guard an unrelated pair              QPSK, from the transmitter model)   were not measured by simulation.
     has mean 2 (1 - rho + s2), so a jump of             for G = 128 and 0 for G = 64. Q
     -16 passed with 4.2e-3 at 12 dB, not                carries the same pilot term as the
     6.5e-4, and one that loses every pair               segment. Figures and blind range
     with 1.5e-4, not 8.1e-6. The peak part              corrected.
     sees late jumps only from 90, not 76,
     and the pilot test fails them from E + D
     of 21, not D of 21.
R75  With G = 64, +8 samples of FIFO wander    minor     None now. A failed peak part        Section 4.3.12.3 from the study script,
     and a 30 dB step up at 12 dB, 32 of 64              excludes the symbol, because a      the five agc scenarios (pass). The worst
     guard samples are taken at the old gain,            late jump of 104 to 124 samples     latency and wander together are not
     A / P = 0.477, the peak part fails, and             with the 128-sample guard passes    simulated.
     guard_pass, which needed both parts,                the pilot test and the window part
     left out a symbol whose window had                  (section 4.3.12.2), so this worst
     settled.                                            case leaves one settled symbol
                                                         out. A step up of 10 dB or more
                                                         halves Q for one symbol, which
                                                         excludes a healthy symbol at 12 dB
                                                         with 2.1e-3 (G = 64) or 1.6e-2 (G
                                                         = 128), stated in section
                                                         4.3.12.3.
R76  Section 3.5 listed a guard descriptor     minor     Section 3.5 says the result         make lint (documents parse).
     field that no port carries; section                 reaches the estimator on its own.
     4.3.12 summed a stored power 1,024                  Section 4.3.12 sums each copy's
     samples back that section 4.3.2 keeps               power as the copy passes, so the
     for G samples only; section 7.5 used E              timing unit keeps its 2 MULT18.
     for the largest exponent, already the               Rows R44, R51, R66 and R70
     early window; rows R44 and R51 gave no              rewritten. The letter of section
     fix and R66 was stale.                              7.5 was not changed and is open.
R77  A level step of 20 dB on one branch       minor     None. The saturation lasts until    Field check of the top-level testbench
     gives one or two symbols of saturated               the step lands, within two symbols  (TB FIELDS line of each scenario).
     records before the AGC's new code lands,            (section 4.2.4.8). The field check  agc_step_up and agc_fade pass bit-exact
     because the AGC reads the first 512                 leaves out every symbol followed    with hard-decision error ratios of 0 and
     samples of a window and loads the code              by a gain change within two         0.005. With the record shift of 13 (row
     for the next one. agc_step_up has 237               symbols and counts them.            R79) the excused records fell to 18 and
     such records and agc_fade 542. Those                                                    4 (CI scenario set at a02d8ac).
     symbols are combined unless their pilots
     fail.
R78  Manual codes 0 to 19 took the exponent    minor     Both tables hold every code, with   Combiner testbench case low_codes
     and mantissa of code 20, so a branch at             e up to +11 (section 6.4). Shifts   (shifts 15 to 21, bit-exact), which
     manual code 10 with its input 22 dB                 reach 21, and a shift above 16      failed with 1,805 errors on the
     above the code-32 level was weighted 10             gives zero, so the alignment's      alignment of adb4e2c. The estimator
     dB too low, which beside a branch at +12            factor stays within one MULT18      testbench's sweep of every gain code.
     dB costs about 1 dB against maximum                 operand (section 7.5).              Model tests of the tables and of the
     ratio. The GAIN b entry did not say so.                                                 alignment.
R79  QPSK pilots lie 0.94 dB above 64-QAM      minor     The product shift is 13, which      Top-level scenario qpsk_two_path in CI
     pilots at one ADC level, and on the                 lowers every record by 3 dB. The    with the field check.
     reference two-path channel the strongest            margins are given per modulation    scripts/record_scale.py, whose margin
     pilots rise about 2.6 dB above the mean,            on the clean and the two-path       check fails below the 1 dB dead band
     so at the scenarios' level and code 32              channel (section 6.4). The          (run at 10903f7, 2.7 dB or more).
     the QPSK pilot field reached its limit              smallest, QPSK pilots on the        256-QAM was not run.
     (45 saturated records in qpsk_two_path              two-path channel, is 2.7 dB at the
     in the model with the shift of 12). The             scenarios' level and 1.7 dB with
     margins were stated for 64-QAM alone.               the ADC at the edge of the dead
                                                         band.
R80  The record exponent follows the gain      major     Each symbol takes a record shift L  tests/model/test_record_shift.py, 28
     code, that is the total input and not               of 0 to 15 from the leading one of  tests that each fail on the former rule.
     the wanted signal. Branches 1 to 3                  its pilot parts, sent in bits       scripts/record_scale.py manual rows at
     automatic at code 63 (e = -10) and                  29:26 of the start record. The      1ba5cc2: 54.77 to 56.47 dB at codes 32,
     branch 0 at manual code 20 (e = +4) with            record exponent is e(c) - L         34 and 35 against 37.90 to 39.15 dB with
     the same input shift branches 1 to 3                (section 6.4.1). A weak branch's    L held at 0, and MISSED at codes 20 to
     right by 14, and their pilot W falls                records return to the target's      34 for the timing unit; at 9f75402 every
     below 1 LSB. An interferer that holds a             range, and a stronger member is     manual row met (row R90). Combiner
     branch's AGC does the same.                         shifted right by at most 4. The     testbench case record_shifts in both
                                                         timing unit's part at codes 20 to   builds and the estimator testbench's
                                                         34 is row R90. The tone case was    record shift segment, bit-exact, which
                                                         not run.                            failed with the shift bits ignored
                                                                                             (2,385 errors) and with the coarse shift
                                                                                             left out. CI scenario set at 5cfcf97, 52
                                                                                             of 52 bit-exact, with shifted symbols in
                                                                                             every branch of the scenarios checked.
R81  256-QAM with the 64-sample guard on a     major     Limit stated. Section 4.3.10 gives  Top-level scenario
     clean channel, with the camera clock 100            256-QAM a camera clock tolerance    qam256_sco_plus_100ppm_clean (not in CI,
     ppm fast and the 0.3-bin carrier offset             of plus or minus 20 ppm, with the   ber_max 0), which fails at 832958d with
     of sco_plus_100ppm. The window follows              interference arithmetic, and QPSK   an error ratio of 3.3e-2 and is listed
     the clock by whole-sample slips, so the             to 64-QAM keep 100 ppm. A           as a miss. scripts/scenario_mer.py gives
     sampling drifts by 0.1 sample within                fractional resampler in each        the model figures.
     each symbol and leaves intercarrier                 branch would lift the limit and
     interference that rises with carrier                was not built (about 32 MULT18
     frequency. The model's MER is 24.9 dB               against 15 free).
     (21.2 dB on carriers -400 to -301), the
     same in the float twin. Of 50,400 soft
     values 483 have the wrong sign and 824
     are zero, and on the design 3.3e-2 of a
     frame's hard decisions are wrong or
     zero, every frame bit-exact. The same
     case at 20 ppm gives 33.8 dB and no
     wrong decision in 9 symbols, at 40 ppm 8
     wrong bits. The specification gives
     256-QAM no MER target and no clock
     offset limit.
R82  A carrier offset of +2.4 bins places      minor     The estimator erases, in every      Top-level scenarios cfo_minus_1p95 and
     data carriers -2 and -3 within 0.6 bin              tracking symbol, the data carriers  cfo_minus_1p967_one_branch (CI), which
     of the ADC's DC. The DC loop of section             within 2 bins of the ADC's DC, or   fail at a4bdc05 with carrier +2 wrong at
     4.2.2 (8,192 samples) follows their                 the one carrier on the bin when     magnitude 7 and pass at c37bcfa and
     energy, and its wander returns at DC, so            the DC lies within 1/16 bin of a    be8462c. At be8462c qam256_cfo_plus_2p4
     on a clean channel the two carriers fall            bin, from NCO word bits 16 to 10    (not in CI, ber_max 0) reads 0 on
     to 12.0 and 15.0 dB MER in the model. At            in the descriptor (sections 4.2.2   carriers -4 to -1 in every frame, and
     256-QAM with the 64-sample guard 25 of              and 6.15), so the combiner takes    qam256_cfo_plus_0p5 on carriers -2, -1
     39,200 soft values have the wrong sign,             them from the other branches, and   and +1, both with no wrong sign, so both
     and on the design 1.1e-3 of a frame's               a carrier that every branch erases  stay listed misses. Model tests
     hard decisions are wrong or zero, every             reads 0 (c37bcfa, be8462c).         test_dc_erasure.py, and the sweep of
     frame bit-exact. -1.6 bins hits carriers                                                section 6.15.
     +1 and +2 in the same way, and 64-QAM
     loses 2 bits in 7 symbols at +2.4 bins.
     Section 4.2.2 places the loop's corner
     well below the first carrier, which
     holds only without a carrier offset.
R83  256-QAM with the 64-sample guard on the   minor     None. Proposed: take the noise for  Top-level scenario qam256_two_path_clean (not
     reference two-path channel without                  the soft scale from the data        in CI, ber_max 0), which fails at
     noise, E = 4, gain codes of two_path.               carriers' distance to their         832958d with an error ratio of 4.4e-2
     The soft scale reads the pilot SNR as               decided levels instead of the       and is listed as a miss.
     24.0 dB, near the 25.9 dB floor that                leave-one-out pilots, or at least   scripts/scenario_mer.py gives the model
     section 6.12 gives for the cubic across             drop one bit fewer at 256-QAM, and  figures.
     16 carriers, while the data carriers                state the soft values against the
     reach 31.7 dB MER, so every soft value              true log-likelihood ratio for
     is about 7.7 dB low. For one scale the              256-QAM in section 7.8.
     smallest metric at 256-QAM is a quarter
     of that at 64-QAM, so 4.5 % of the soft
     values (1,756 of 39,200) and 10 % of
     b(3) and b(7) are zero, with no wrong
     sign in the model. On the design 4.4e-2
     of a frame's hard decisions are zero or
     wrong, every frame bit-exact. 64-QAM on
     the same channel has no zero.
R84  reset_combiner and reset_transmitter at   minor     The frame checker (commit dc6e7ff)  Top-level scenarios
     256-QAM with the 64-sample guard, where             accepts at most one frame cut in    qam256_reset_combiner and
     frames fill 87 % of the link, so the                each reset window, closed with the  qam256_reset_transmitter, now in CI,
     reset at 110 us lands inside a frame.               complemented CRC after at least     which pass at acd825f with every decoded
     The link follows section 8.6 (after                 two fill words for a combiner       frame bit-exact (FRAMES 15 and
     rst_cmb the frame is closed with the                reset and without a CRC for a       FILL_WORDS 3,086 read and counted in the
     complemented CRC when the next frame                transmitter reset, whose last word  combiner case), and eight model tests in
     starts, 2,764 fill words later, after               was sent inside the window that     test_frames, among them a cut outside
     rst_tx it stops without a CRC), but the             the RESET writes give. A cut of     every reset window, a cut with a good
     testbench rejects both. cofdm.frames                another form, with a good CRC or    CRC and a second cut in one window, each
     takes a cut frame only inside a                     outside every window fails.         seen to fail once against a broken rule.
     transmitter reset, expect.py takes none,            expect.py takes the same rule,
     and the count check wants FRAMES and                counts FRAMES and FILL_WORDS with
     FILL_WORDS of good frames (15 and 3,086             the frames closed by the
     read against 14 and 302). At 64-QAM the             complemented CRC, and after a
     same resets fall between frames, so no              transmitter reset from the reset
     top-level run checks a reset in                     on.
     mid-frame.
R85  A carrier offset of +0.5 bin (46.9 kHz),  major     Fixed in commit 4380909. The loop   Model test
     inside the capture range of section                 error F(k) + theta - F(k+1) is      test_half_bin_offset_keeps_lock, now
     4.3.10. The fractional loop of section              wrapped into plus or minus half a   without the expected-failure mark
     4.3.5 does not wrap its error at half a             bin (its low 14 bits) before the    (passes at 4380909, fails at 32fbdbb),
     bin, so its first estimates average the             gain of 1/4, in the model and the   beside
     two aliases of the offset (-0.498, then             RTL, and F carries into the         test_offset_beside_a_half_bin_keeps_lock.
     -0.249 bin) and the branch enters track             integer part of the 24-bit word     Branch testbench case half_p050 (+0.5
     with its NCO word at +0.606 bin. In the             (section 4.3.5). The acquisition    bin, 20 dB, bit-exact in both modes,
     branch model at 20 dB SNR the branch                estimate may take either alias of   fails against the unwrapped RTL).
     then loses lock twice in 20 symbols, and            a half bin, and the integer search  tests/tb/branch/sweep.py --symbols 60
     tests/tb/branch/sweep.py gives 2 losses             completes it. At +0.5 bin the       gives no loss at -1.5, -0.5, +0.5 and
     in 60 symbols at +0.5 and +2.5 bins and             branch enters track at +0.5003 bin  +1.5 bins. At +2.5 and -2.5 bins, the
     1 at -1.5. Every branch sees the same               (model test, 20 dB). The timing     edge of the capture range (section
     offset. On a clean channel at 256-QAM               unit takes 22 LUT4 and 20 FF        4.3.10), the branch still loses lock 2
     with the 64-sample guard the first seven            fewer.                              and 4 times. Top-level scenario
     combined symbols have 12.2 to 27.0 dB                                                   qam256_cfo_plus_0p5 is bit-exact and
     MER, because the loop closes a quarter                                                  starts at 34.8 dB MER, but still fails
     of the error per symbol, and 3 frames                                                   on carrier -1 next to the ADC's DC (row
     match no sent symbol, every frame                                                       R82) and stays listed as a miss.
     bit-exact. +0.49 and +1.505 bins are
     clean.
R86  agc_fade (branch 3 down 30 dB at 110 us   major     None. Proposed: find why the        Top-level scenario qam256_agc_fade (not
     and back at 146 us, E = 0) with the                 recovery steps of the gain loop     in CI), which fails at 832958d with
     64-sample guard. Section 4.3.12 says the            cost three symbols at the           final mask 7 and is listed as a miss.
     branch stays in track through this fade             64-sample guard (step landing       The copies at 64-QAM with the 64-sample
     and is combined again after it. With the            against the shorter guard, section  guard and at 256-QAM with the 128-sample
     64-sample guard it loses lock at sample             4.2.4.5), keep the branch in track  guard pass.
     17,003, 52 samples after the AGC's step             through them as at the 128-sample   At 2cf8f97 it passes, every branch
     to code 22 hex on the way back (sample              guard, and reject a reacquired      combined at the end, after the change
     16,951). At 256-QAM it reacquires with              window that lies more than the      of R94. The run was not traced.
     its windows 34 samples later than the               timing loop's 8-sample reach from
     other branches' and is left out of every            the combined set instead of
     frame to the end of the run (masks ffff             tracking it there.
     then 7 from the fifth frame on), every
     frame bit-exact. At 64-QAM with the
     64-sample guard it reacquires in line
     and is out for 13 frames, and at 256-QAM
     with the 128-sample guard it stays in. A
     40-symbol copy of the 256-QAM case
     reacquired in line, so the late landing
     depends on the data.
R87  256-QAM with the 64-sample guard, a       major     Fixed in commits 6a084a9 and        Top-level scenarios
     camera restart at 100.3 us that puts the            1110c39. Three tracked symbols in   qam256_camera_restart (not in CI) and
     symbols 29 samples late. The offset lies            a row that fail the pilot quality   camera_restart_guard64 (in CI) pass at
     in the guard test's blind range (section            test 2 Re(C) > P restart the        1110c39, every frame bit-exact, and
     4.3.12.2), so the pilot test rejected               branch, on a count kept apart from  every other CI result line equals
     every symbol but nothing counted toward             the guard test's bad count          259cdd5. Branch case jump_p29_64 (fails
     a restart, and every frame after the                (section 4.3.7). The estimator      with pilot_pass tied to 1),
     restart was empty to the end of the run             sends the test's result on          tests/tb/branch/pilot_restart.py, 8 of 8
     (15 symbols). A 64-QAM copy behaved the             pilot_pass from a register beside   and 2 of 2, and
     same.                                               its accumulator, and its magnitude  tests/model/test_pilot_restart.py, 10 of
                                                         test is gone. Section 4.3.12.4      whose 36 tests fail on the model of
                                                         derives the limit of 3 (a healthy   259cdd5.
                                                         QPSK branch at 5 dB on the two-
                                                         path channel restarts with a
                                                         chance of 8.6 x 10^-26 per
                                                         symbol). Open: the branch placed
                                                         alone misses 128 MHz on seeds 2
                                                         and 3 (section 4.3.10).
R88  strong_branches at 256-QAM. Branch 0 (+9  minor     None. Proposed: after a clipped     Top-level scenario
     dB, clipped at first) settles at code               reading, step by the measured       qam256_strong_branches (in CI, a listed
     21, 0.5 to 1.2 dB above the target                  level once the clip clears instead  miss at 593a82c).
     inside the AGC's dead band of 1 dB, and             of waiting for the dead band's
     read noise steps it to code 20 only at              edge.
     symbol 11, after the 4 symbols that the
     scenario allows. A 64-QAM copy with a
     lead-in 2.5 us longer does the same, so
     the cause is the AGC's step rule after a
     clip, not 256-QAM.
R89  A 64-sample guard, ADC phase wander of    major     None. Cause not traced in the RTL   Top-level scenarios step_at_fifo_top
     70 ns (inside the 83 ns that section                (a FIFO overflow is likely).        (not in CI, fails at 469c3f0, a listed
     4.1.5 allows) and a 30 dB gain step on              Proposed: trace the fill level at   miss) and step_at_fifo_high (passes at
     two branches at the top of a wander                 the loss and restate the wander     33 ns wander).
     phase. The capture of every branch was              margin from it.
     lost once the ADC edges had moved 37 to
     44 ns early, so the upward margin of the
     capture FIFO is about 4 samples and not
     7. Separately, a one-code AGC step on
     branch 3 reached samples inside a window
     at 257 us, with or without the wander.
R90  Branch 0 at manual gain code 20 to 34     major     Fixed in commits ecb62bc, 9891fa5   scripts/record_scale.py at 9f75402:
     beside three branches at code 63 on the             and 9f75402. A correlator scale s   codes 20 to 35 give 44.35 to 56.70 dB,
     same input. With the record shift of row            of 0 to 4 shifts fe left before     no saturated record, branch 0 in 9 of 9
     R80 no record saturates, but branch 0               the rounding (section 4.3.2.1).     combined symbols, every row met (8 of 9
     never reaches tracking at codes 20 to 31            Every acquisition block read in     at 6426308, first block not read). CI
     and fails the guard or pilot test in                manual mode, the first of an epoch  scenarios manual_code_20 and
     most symbols at 32 to 34, because the               included, chooses it by the octave  manual_code_34 pass at f272f92, every
     guard correlator's 8-bit samples                    of the block sum, it changes only   frame bit-exact.
     (round(fe/256), section 4.3.2) fall to              with a restart, and it is 0 in      tests/model/test_correlator_scale.py,
     about 1 LSB that far below the target.              automatic mode, where a pending     101 tests at f272f92, 16 of them fail
                                                         scale restart is dropped. Every     without the dropped restart; 27 of the
                                                         code from 20 to 35 takes s = 4      82 at 9891fa5 failed with the first
                                                         (19.0 dB of quantisation SNR at     block left out. Branch testbench cases
                                                         code 20) and branch 0 restarts at   weak_m43 (s = 4) and weak_m20 (s = 3),
                                                         sample 527. Open: a branch weak at  bit-exact, weak_m43 failed with the
                                                         reset under the AGC is rescaled     scale left out of the correlator;
                                                         and restarted again when automatic  tests/tb/branch/reduce_check.sv for
                                                         mode reaches it                     every fe and s. Branch out of context
                                                         (step_at_fifo_high missed a frame   132.36 to 141.82 MHz at aae9926
                                                         by row R93).                        (runs/correlator-scale.md).
R91  jump_p128 with seed 181, and a jump of    major     The search state pulls the          Top-level scenarios jump_p128_seed181
     +128 with a tone 10 dB below the OFDM.              boundary in when two successive     and tone_jump_p128 (not in CI), which
     After the reacquisition the acquisition             symbols both put a strong peak 2    failed at 469c3f0 and pass at c9e3312
     peak of a single search period lands up             or more samples before the          and a0ae2ac, and two_path_e0_seed249,
     to 7 samples late at 30 dB, so branch               predicted one, by the nearer of     two_path_e0_seed267,
     0's first windows start 1 to 3 samples              the two, up to 8 samples each       early_change_search, sco_plus_100ppm and
     past their body and are combined. The               (section 4.3.3, commits c9e3312     tone_jump_m16, which pass at a0ae2ac;
     same seed without the tone fails the                and a0ae2ac). A single symbol's     tests/tb/branch/run.py, whose
     same way.                                           peak moved boundaries that were in  disc_window and drift_p100 fail with the
                                                         place (early_change_search,         pull-in left out of the RTL at
                                                         tone_jump_m16, sco_plus_100ppm at   c9e3312;
                                                         c9e3312).                           scripts/acquisition_peak_study.py
                                                                                             --track;
                                                                                             reset_branch_late_peak in CI, a branch
                                                                                             datapath reset whose acquisition lands
                                                                                             its windows 9 samples past their body,
                                                                                             failed on the RTL of 70e3983 (loss
                                                                                             count 1) and passes at cdc0a42
                                                                                             (runs/reset-reacquisition.md).
R92  QPSK at 8, 5 and 3 dB carrier SNR with    minor     None. Proposed: derive the rates    Top-level scenarios low_snr_8db,
     the input at the AGC target. The guard              with the correlation of             low_snr_5db, low_snr_5db_guard64 and
     test excludes 7.5 % of healthy branch               neighbouring samples, and hold out  low_snr_3db (not in CI, listed misses at
     symbols at 8 dB and 64 % at 5 dB, where             a window that the window part       469c3f0), low_snr_5db_short in CI.
     section 4.3.12.1 derives 5.6 % and 60 %,            finds late at low SNR.
     and 40 % at 5 dB with the 64-sample
     guard against 36 % (43 % before row
     R93). The derivation treats the 16
     compared sample pairs as
     independent, while neighbouring samples
     are correlated. At 3 dB one window that
     starts two samples past its body is
     combined.
R93  step_at_fifo_high: branch 1 at 12 dB      major     Fixed in commit 7b34d11 (section    tests/model/test_window_reference.py, 7
     carrier SNR with the 64-sample guard is             4.3.12): the copy sum is held at    tests written from section 4.3.12 apart
     left out of frame 25. The timing loop               its last copy, b(k) - 17, in a      from the fix, 2 of them failed on the
     slipped its window one sample early, so             register of its own, and Q is       model before it (Q 7,342 against
     the copies of the next symbol started at            formed from it, in the model and    15,434). Top-level step_at_fifo_high
     b(k+1) - 80 = b(k) + 1,007, the last                the RTL.                            passes at 70e3983, 168 frames, and
     reference pair of symbol k, and the                                                     low_snr_5db_guard64 excludes 246 of 616
     running copy sum restarted before Q was                                                 healthy symbols, 266 before
     formed. Q held one copy's power (3,317                                                  (runs/window-reference.md).
     against about 8,400), u = 0.3135 against
     5/16, and the symbol was not combined.
     Every early slip with the 64-sample
     guard halved Q.
R94  The reference two-path channel at 36 dB,  major     The segment is the last 16 samples  Top-level scenarios
     256-QAM, E = 4. The data move each                  of the window, and a tail compare,  two_path_qam256_seed449,
     symbol's peak by several samples the                U - 8 H > 63 with H the energy of   two_path_qam256_reset_seed215,
     same way on every branch, so an                     the first 8 pairs, takes out a      two_path_e0_guard64_seed12 and
     acquisition 9 to 15 samples late is not             window past its body and moves the  two_path_e0_guard128_seed7 (CI), which
     pulled in (the peaks of successive                  next boundary 4 samples in          fail on the RTL of 6c49ad4 and pass at
     symbols read +7, -7, +7) and the                    (sections 4.3.3, 4.3.4 and 4.3.12,  2cf8f97; model tests
     branches track with windows up to 9                 commits 1eb31d9 to c272046).        test_tail_compare.py and
     samples past their body, 33 to 127 wrong                                                test_pull_in.py;
     signs a frame. The segment of the window                                                scripts/tail_test_study.py and
     part lay at e - 20 to e - 5 at every E,                                                 late_window_study.py
     so it passed a window up to 5 samples                                                   (runs/late-window-tail.md).
     past its body at E = 4 and did not reach
     the last samples of a window at E below
     4, where the same cause gave wrong signs
     at E = 0.
R95  The reference two-path channel at 36 dB,  minor     None. Proposed: interpolate across  scripts/scenario_mer.py on
     256-QAM, every window in its guard. Data            the gap from the pilots at -16,     two_path_qam256_seed449; the two 256-QAM
     carriers -7 to +7 interpolate across the            -8, +8 and +16.                     late-window scenarios count wrong signs
     16-carrier gap between the pilots at -8                                                 from carrier 8 out and report carriers
     and +8, where the 16-sample echo turns                                                  -7 to +7 (README, known issues).
     the channel by 90 degrees, and reach 20
     to 24 dB MER against about 31 dB
     elsewhere, in the bit-exact model and in
     its twin alike, so single soft values of
     magnitude 1 have the wrong sign.
R96  The reference two-path channel at 30 dB,  major     The filter takes a late error of 4  Top-level scenarios
     E = 0 and 2, a steady channel under the             or more as 3, E = 0 and 1 place     steady_e0_guard64_seed59,
     AGC. One data-driven peak 8 samples late            the window as E = 2 (section        steady_e0_guard128_seed58 and
     raised e past half a sample and slipped             4.3.4, commit 7fc33ef), and no      steady_e2_guard128_seed307 (CI), which
     every branch late at once, and a                    copy is summed in the cycle after   fail on the RTL of 2cf8f97 and pass at
     branch's tracked boundary settled up to             a boundary (a166e7a).               5a818c8; two_path_e0_seed223 passes;
     about 1.5 samples late, so windows                                                      model tests test_window_placement.py;
     started past their body, the tail                                                       scripts/steady_two_path_study.py, 0 of
     compare left them out, and at E = 0 a                                                   80 runs failing against 15
     whole symbol was lost (frame sent                                                       (runs/window-place.md).
     empty). After a move of 4 samples in,
     the RTL also added a stray copy sample
     to the finishing window's U, which the
     model did not.
===  ========================================  ========  ==================================  ========================================
