# Tests

The tests are in three groups. The model unit tests check the Python
reference model against the specification. The unit testbenches under
tests/tb/<unit>/ belong to their units. The top-level testbench drives the
device pins of module top from the model's stimulus and checks the output
link against the bit-exact model.

## 1. Running

Every command runs from the repository root. The top-level commands build
into build/ and leave nothing elsewhere.

The commands are listed below.

| Command | Runs |
|---|---|
| `python3 -m pytest -q tests/model` | model unit tests |
| `python3 tests/tb/top/loopback/check.py` | self-test of the testbench drivers against a loop-back fixture |
| `python3 tests/tb/top/loopback/check.py --simulator icarus --build build/loopback_icarus` | the same self-test on Icarus |
| `python3 tests/tb/top/run.py` | every CI scenario on the top level |
| `python3 tests/tb/top/run.py --all` | every scenario, the long ones too |
| `python3 tests/tb/top/run.py NAME ...` | the named scenarios |
| `python3 tests/tb/top/run.py --coverage --build build/tbcov` | the CI scenarios with line coverage, merged and summed per RTL folder |
| `python3 tests/tb/top/run.py --simulator icarus --build build/tb_icarus NAME` | one scenario, four-state on Icarus |
| `make icarus` | clean_64qam four-state on Icarus, the release's check for unknown values after reset |
| `make gate` | synthesis, the cell model tests and clean_64qam on the synthesised netlist (runs/gate-smoke.md) |
| `python3 tests/tb/top/run.py --model-link` | the checks alone, on the link that the bit-exact model sends for the captured streams |
| `python3 tests/tb/top/run.py --allow-known` | the CI scenarios, with the known misses reported apart |
| `make tb` | the CI scenarios, as CI runs them |
| `python3 tests/tb/top/variants.py NAME --phases P0,P1,P2,P3 ... --repeat 2` | one scenario at other ADC phases, each run twice and compared dump by dump |
| `python3 tests/tb/host/registers.py` | the register map test of the host unit (section 7) |

run.py builds the testbench once with Verilator, then for each scenario makes
the stimulus (`python3 -m cofdm.stimulus`), runs the simulation under a
wall-clock time-out, runs the frame checker (`python3 -m cofdm.frames`) and
the scenario's own expectations. It prints one line per scenario and ends
with "N passed, M failed". It exits non-zero on any failure, including a
missing source list, a build error, a missing or empty dump, a crash and a
time-out. Two scenarios run side by side unless `--jobs` says otherwise.
Its first line names the commit of the tree, marked dirty when the tree
holds edits. Each build stores a digest of every RTL and testbench source
(obj/sources.sha256), and `--no-build` refuses a build whose digest differs
from the tree or is missing, because a reused build of other sources once
gave a long-run result that its commit did not reproduce
(runs/long-runs.md).

variants.py writes copies of one scenario with the ADC phases given, runs
each through run.py's steps in its own build folder, and with `--repeat`
compares the link, register, capture, settings and window dumps of the
repeats byte for byte. A repeat that differs fails the run.

With `--allow-known` a failing scenario that is listed in
tests/tb/top/known_misses.txt prints MISS with its reason and does not fail
the run, and a listed scenario that passes fails it, so the list is kept
current. Without the option every failure counts.

With `--coverage` the testbench is built with Verilator's line coverage.
Every scenario writes its own coverage data, and run.py merges them with
verilator_coverage and prints the covered lines of each folder of rtl/, and
of the design without the primitive models in rtl/sim. Use a build folder of
its own, because the coverage build is slower. No coverage data fails the
run.

With `--simulator icarus` the testbench is built with Icarus (ICARUS
defined) and runs four-state. Any x or z in a dump or in the final pin levels
then fails the scenario. Icarus cannot force a bit of a port variable, so a
scenario that needs a forced reset (reset_host, capture_reset_short) fails
in this mode, and MISO is left without its pull-up because Icarus shows its
high impedance directly.

With `--model-link` the design's link is replaced by the one that the
bit-exact model (tests/tb/top/model_link.py) builds from the captured
streams, with every frame placed 16 µs after its symbol. It shows whether a
scenario's checks can pass at all, and it never counts as a run of the
design. The model link takes one configuration for the run and knows no
reset, so mode_changes, reset_datapath, reset_combiner and
reset_transmitter cannot pass in this mode.

## 2. Model unit tests

The model unit tests cover the carrier plan and pilot sequence, the Gray
mapping, the transmitter, the channel, the front end, the FFT, the framer,
the link checker, the estimator, the combiner and the AGC. They use only
the model's documented calls. tests/model/README.md lists their bounds
and the bad input that made each test fail once.

## 3. Top-level testbench

### 3.1 Structure

The testbench (tests/tb/top/tb_top.sv) instantiates module top with the
device ports of the specification and the project's ECP5 primitive models.
Its parts are listed below.

| File | Content |
|---|---|
| adc_driver.sv | one ADC: DCO, FCO and four lanes at the bit level |
| host_bfm.sv | SPI host (mode 0, 12 MHz) and the scenario sequencer |
| link_decoder.sv | output word recovery from tx_clk, tx_frame and tx_data |
| tb_top.sv | reference clock, board reset, forced resets, capture dumps |
| run.py | build, stimulus, simulation, checker and expectations per scenario |
| expect.py | scenario expectations decided from the link and the registers |
| model_link.py | the link that the bit-exact model sends for a run's captured streams |
| known_misses.txt | scenarios that fail today, with the reason |
| loopback/ | fixture and check of the drivers without the design |

Each ADC driver reads its samples from adc<b>.hex and runs its own clock
with the scenario's ppm offset, phase and sinusoidal wander applied to every
edge. The DCO edges sit in the middle of each bit at the pins and are then
delayed by the clock path that the default DELAYF taps match (1.000 ns, and
1.250 ns for ADC 2, the input timing budget of the specification), because
the primitive models have no clock-path delay. Idle codes (zero) are sent
for a lead-in before the first stimulus sample and after the last, so every
DCO runs from the start of the simulation unless an event stops it. The
lead-in is 6 µs, plus the time of the setup writes when the configuration
differs from the reset values. Every scenario time (at_us) is measured from
the first stimulus sample.

A scenario with "analogue": true closes the gain loop through the pins. Its
driver reads the samples before the ADC quantiser from adc<b>.ana and takes
each gain word with its strobe. The gain then moves linearly in dB over the
assumed settling time (50 ns), and a sample is scaled by the gain at its
sampling instant, an assumed 16 sample periods before its word ends at the
pins, before the DC offset is added and it is quantised to 12 bits. The
driver also reads the first guard sample of every symbol at its ADC from
adc<b>_symbols.txt, and reports a testbench error when a step issued while
the branch was locked reaches a sample outside b - E + 1 to b + G - E - 2
of every symbol, one sample of timing error allowed on each side of the
guard. Samples before the first symbol and after the last are not checked.
The other scenarios read 12-bit codes from adc<b>.hex, and the gain pins
then change nothing. In every scenario the testbench also watches each
branch's gain pins on clk_dp and reports a testbench error when a word
changes while its strobe is high or in the cycle after it falls, or when a
strobe lasts less than two cycles.

The pin events are applied as follows. A dco_pause holds the DCO, FCO and
lanes for the samples that start inside the pause, and those samples never
leave the pins. A lane_error inverts the four lanes and the FCO of the
samples that start inside it, which moves the frame pattern by three bits.
A test_pattern event makes the ADC send the scenario's test_pattern code on
both channels, in place of its samples, for the samples that start inside
it.

An eye scan (the scenario's eye_scans) is run by the host as the interface
document's eye-scan procedure describes, from tap 0 to 127 in the given
step with the given dwell, after a wait of 4 µs at tap 0. The host writes every tap's count and the centre
it found into eye.txt and then writes the centre into the tap register.

The host first polls ID until it reads CF05 hex, then writes CONTROL and the
GAIN registers where they differ from their reset values, and reads CONTROL
back. A reset of a domain with a RESET register bit is held from the end of
the write that sets the bit to the end of the write that clears it. A host
reset, and a capture reset shorter than 2.5 µs, are forced onto the
domain's reset net (rst_host, rst_rx[b]) instead, because the host domain
has no register bit and an SPI write lasts 2 µs. Every reset is followed at
once by a read of CONTROL, which must return the value in force. After a
forced reset CS_N falls in the same instant as the release, so the access
arrives in the first host cycle after the reset. A scenario with snapshot
expectations can make a SNAP_DATA burst the first access after a reset
instead, ahead of the CONTROL read. A scenario can also ask for register
reads at given times (`reads` in its expect block), and for reads while a
register reset is held and first after its clear (`reset_status`), which
then come ahead of the CONTROL read. The snapshot reads poll SNAP_STATUS
until it reads full, read IRQ_STATUS and clear its bit 10, then write
SNAP_ADDRESS and read each range of entries in one SNAP_DATA burst per
branch. At the end the host reads
the whole register map (00 to 0E, the four branch blocks, 10 to 15 and 20 to
3F) into registers.txt, and checks ID, CONTROL and every GAIN.

### 3.2 Files written

The testbench writes the files below into build/tb/runs/<scenario>/.

| File | Line | Content |
|---|---|---|
| link.txt | `TIME_PS F DDDD` | every link word, F the frame pattern in hex, TIME_PS the end of its last bit |
| capture<b>.txt | `T D III QQQ` | every sample at the capture taps, T the timestamp in hex |
| adc<b>_times.txt | `INDEX TIME_PS` | the end of the last bit of every stimulus sample that left the pins |
| registers.txt | `TIME_PS AA DDDD` | every register read, with the end time of its transaction |
| eye.txt | `SCAN A L TAP COUNT`, `CENTRE A L TAP` | the count of every tap of an eye scan of ADC A, lane L (4 is FCO), and the centre found (-1 for none) |
| windows<b>.txt | `TIME_PS T K` | every window start of timing unit b (desc_push), T its timestamp in hex, K its track flag |
| snapshot.txt | `TIME_PS AAAA DDDD TAG` | every SNAP_DATA word, AAAA the SNAP_ADDRESS it was read from, TAG the reset it is the first access after, or - |
| loss.txt | `T B` | every loss_event pulse of branch B, T the timestamp in hex |
| resets.txt | `TIME_PS DDDD` | every RESET write of a register reset, with the end time of its transaction |
| epochs.txt | `TIME_PS` | every release of the datapath reset, which restarts the timestamps |
| iq<b>.txt | `R F Z`, `C N F Z` | the freeze (F) and zero (Z) settings of front end b at each release from reset, and each change with the number N of samples it had taken since the release |
| settings<b>.txt | `R N G E EN CC L A TT`, `S T H H G E EN CC L A TT` | the settings that branch b's timing unit and AGC see (guard 64, E, enable, GAIN code, capture loss, AGC mode and target) at each release from reset and each change, with the last sample handled |
| gain<b>.txt | `R TIME_PS 0 CC`, `G TIME_PS T CC` | the code of branch b's gain word at each release from reset and each change, with the last sample handled (T) |
| fifo.txt | `depth D`, `peak TIME_PS N` | the depth of the framer FIFO, and each new high-water mark of its write-side level with its time, skipped while either of its resets holds the pointers (not written on the netlist) |
| sim.log | | testbench errors, the final levels of gain_word, gain_strobe and irq_n, and the closing `TB DONE errors=N` line |

The link decoder samples every bit half a bit time after the tx_clk edge
that opens it and starts a word on each rising edge of the frame pair. A word
cut short, a frame pattern other than E, C or 8 hex and a clock pattern other
than 1010 are testbench errors.

### 3.3 Expectations

The frame checker decides frames_min, final_mask, exclusive and modulations.
It also judges every frame that the next first word cuts short, by the rules
of the specification's section on overflow and resets. A combiner reset
closes the frame with at least two fill words and the complement of the CRC
over the words sent, and the next first word follows at once. A transmitter
reset ends the frame without a CRC, and fill words follow. Each reset takes
at most one cut of its own domain's form, and the cut's last word before the
close must have been sent inside the reset's window, which runs from the last
SCLK edge of the RESET write that sets the domain's bit to that of the write
that clears it, plus 1 µs (resets.txt). Every other cut fails the scenario,
a cut with a good CRC included. expect.py uses the same rule.

expect.py decodes the link once more, names the transmitted symbol of every
frame from its hard decisions, and decides the keys below. A key that the
scenario leaves out is not checked.

| Key | Check |
|---|---|
| frames_min | at least this many good frames |
| final_mask | branch mask of the last good frame |
| exclusive | branch pairs that never share a frame |
| modulations | header modulations in order, repeats merged |
| guards | header guard bits in order, repeats merged |
| loss | the branch was combined before the event, is out of the frame of the second symbol after the event, and rejoins when asked |
| rejoins | the branch leaves at least once, at a time of the design's choosing, and is combined again later |
| undisturbed | once all of these branches are combined, every later frame holds them and the symbol counter has no gap |
| outage | some transmitted symbol, from two before the event's symbol on, has no frame |
| frames_after | at least this many frames start after this time |
| combined_in | for each interval, at least count frames that name a transmitted symbol starting inside it and carry the given branch mask |
| continuous_from_us | from this time, frames follow one a symbol with consecutive counters |
| alarm_set, alarm_clear | IRQ_STATUS bits set and clear at the end |
| ber_max | highest hard-decision error ratio of a frame |
| report_fill | report the final COMBINER_FILL reads |
| eye | the scan of the ADC's lane found errors, a centre within the range, and the tap register holds it at the end |
| frame_errors_max | the final read of FRAME_ERRORS of every ADC is at most this |
| slips | each listed branch slipped its window at least min times net in the given direction (+1 late, -1 early) between tracked windows that lie inside the camera stream, and its final SLIPS b read holds every slip between tracked windows of the whole run and at most one more, decided after the last window |
| snapshot | one entry per full snapshot, in order: every entry read matches the capture tap of its branch at SNAP_TIME + n in the timestamp epoch of its full status (the sample with flag and codes, or no sample), every range asked was read, SNAP_STATUS bits 7:4, IRQ_STATUS bit 10 set in the first read after the full status, and optionally the loss branch (last entry two cycles after its loss_event, and an entry without a sample among those read), branches with a sample in every entry read or without one in some, the samples read after each reset, and the last SNAP_STATUS state and stale bit |
| iq_rejection | image rejection of every branch from its final IQ_GAIN and IQ_PHASE reads, on the given gain and phase imbalance, at least the given figure in dB |
| iq_zero | the final IQ_GAIN and IQ_PHASE reads are zero for the listed branches and not both zero for the others |
| empty_after | after a fade or camera stop at at_us, no frame between the one of the event's symbol and the last one before the next transmitted symbol combines a branch, at least one is empty, and the soft-value magnitudes of these edge frames are reported |
| tone | no data carrier farther than span bins from the tone's frequency has a hard-decision error in a named frame, and the carriers with errors are reported |
| agc_settled | every branch's last gain code change before the last symbol has been sent comes within this many symbol periods of the first stimulus sample |
| reset_status | while RESET bit 4 + b or bit 8 holds branch b, reads fetched from 0.25 µs after the setting write to the clearing write give lock state 3 in BRANCH b and bit b clear in STATUS, and RESTARTS b and SLIPS b their last reads before it; the first BRANCH b and STATUS reads after the clear give lock state 0 and bit b clear (tests/tb/top/expect_review.py) |
| early_change | every BRANCH b read within 10 µs of the E write reads search, and each branch's first window after the write follows the one before by 1,152 + old E - new E samples, every other by 1,152 (one more or less between tracked windows) |
| eye_counts | the listed taps of the scan count zero, and the taps with errors are exactly those given |
| empty_beside | an empty frame after the event, the named branch more than 48 samples after every admitted branch, tracking with a window every symbol through the empty frames, and alone in the first frame that combines after them |
| three_bad | the loss of the branch comes 5,632 + E samples after the window of the named first bad symbol k, the snapshot ends two cycles after it and starts 514 samples into symbol k + 1, window k lies before it and symbol k + 2 inside it (section 4.4.3) |
| restarts_max | RESTARTS b grows by at most this between the first two scheduled reads of every branch, or reads at most this at the first when only one is scheduled (the reads go in the reads key, before the idle codes restart every branch) |
| report_restarts | report the same counts without a limit |
| branch_share | per named branch, the share of the frames that combine a branch in which it is one lies in the given range |
| capture_fill_min | the highest CAPTURE_FILL b read of every branch is at least this |
| healthy_exclusions, interval | the frame checker's counts of healthy branch symbols that the pilot and guard tests exclude, with the two-sided Clopper-Pearson interval at this confidence, which must hold the scenario's pilot_rate and guard_rate |

Every scenario must also end with both PLLs locked and every DCO active
(STATUS bits 13 to 8). The counts of the final register dump are compared
with the link in every scenario. Each word of a read is given the time of
its fetch, 14 SCLK edges into the word before it, and a count must lie
between the link's count of events up to 1 µs before that time and its
count up to that time. FRAMES counts complete frames and those closed with
the complemented CRC, and FILL_WORDS the fill words inside them. After a
transmitter reset both count from the reset on, from the end of its window
for the lower bound and from its start for the upper one. DROPS
(set bits of the trailers' drop masks), EMPTY_FRAMES (frames with mask 0)
and SYMBOLS (the counter of one of the last two frames started by 12 µs after
the fetch) are checked unless it resets the combiner. OVERFLOWS must be 0
without a reset of either domain, and must agree with IRQ_STATUS bit 8
unless the host is reset. Every frame that names a transmitted symbol is also
held to the latency
limit of two symbol periods, measured from the symbol's last sample at the
ADC pins of the latest branch in its mask to the end of its last payload
word.

The framer FIFO's high-water mark is read from fifo.txt in every scenario
and printed with its depth (256 entries). A scenario fails when the level
reaches the depth, or the lower limit given by `--fifo-limit`, and when
fifo.txt is missing or holds an unparsed line. run.py ends with the highest
mark of the run. The netlist build has no such signal names, so it defines
NO_FRAMER_MONITOR and its scenarios report the FIFO as not monitored.

### 3.4 Failure on bad input

Each check of the testbench was seen to fail once. The loop-back self-test
failed with the lanes' bit order changed, with the sign of the ppm offset
flipped, with the link decoder's bit order reversed, with the SPI command
sent least significant bit first, with a forced reset held for half its
length, with the fixture's ID at the old value CF04 hex (spi) and with the
host model's snapshot pointer held still in a SNAP_DATA burst (snapshot). run.py failed on a missing source list, on a build error (an include
file not found), on a simulation cut by its time-out, on an unknown scenario
and on a checker failure, and refused `--no-build` after a line was added
to rtl/top/top.sv and when the digest was missing. The MISO check failed
against a loop-back SPI target that drove 0 while CS_N was high, and the Icarus run of clean_64qam
failed with "unknown value in capture0.txt" when bit 0 of the branch 0 I tap
was forced to x from 100 µs on. Each expectation key failed on the model link
when the scenario asked for the wrong outcome, as listed below.

| Key | Bad input |
|---|---|
| frames_min | 100 frames asked of clean_64qam |
| final_mask | mask 7 asked of clean_64qam |
| exclusive | branches 0 and 1 kept apart in branch_offsets |
| modulations | QPSK asked of clean_64qam |
| guards | the 128-sample guard asked of guard64 |
| loss | branch 1 named as the lost branch in dco_pause |
| undisturbed | branch 2, the paused one, named undisturbed in dco_pause |
| outage | an outage asked of dco_pause |
| frames_after | 100 frames asked after 110 µs in dco_pause |
| eye | a centre of 40 to 44, and lane 0, which was not scanned, asked of eye_fco_scan (on the design's run) |
| frame_errors_max | reset_host on the design with the host's eye-count bases cleared to zero by the host reset, which read 3 per ADC |
| continuous_from_us | continuity asked across the restart of camera_restart |
| alarm_set, alarm_clear | bit 7 asked set, and bit 6 asked clear, in dco_pause |
| ber_max | no hard-decision error asked of noise_offsets |
| latency | frames placed 30 µs after their symbols in clean_64qam |
| STATUS | PLL B lock cleared in the final STATUS read of clean_64qam |
| slips | late slips asked of sco_plus_100ppm and early ones of sco_minus_100ppm, three slips asked of sco_plus_100ppm, and SLIPS 0 moved by two in the dump of sco_plus_100ppm |
| snapshot | in snapshot_fill, stale bit 1 asked at the end, trigger 8 asked, branch 1 named as the lost branch, branch 2 asked to have a sample everywhere in the loss snapshot, 17 samples asked after the host reset, state full asked at the end, one entry more asked than read, one Q bit flipped, one valid bit cleared and one word dropped in snapshot.txt, IRQ_STATUS bit 10 cleared in the read after the second fill; and the design built with SNAP_TIME one cycle early, which failed 318 entries |
| counts | FRAMES, FILL_WORDS, DROPS, EMPTY_FRAMES, SYMBOLS and OVERFLOWS, each moved by one in the final dump of clean_64qam |
| cut frames | copies of the qam256_reset_combiner and qam256_reset_transmitter runs, one with the combiner's RESET writes moved 30 µs later ("last word outside every combiner reset") and one with the transmitter cut's last two words replaced by their good CRC ("good CRC, which no reset gives"), in the frame checker and in expect.py alike |
| empty_after | the empty frames of a fade_all run read back with mask F, as the design sent them before the pilot quality test |
| tone | interferer_tone on the design before commit 3114d83, whose FFT clipped a full-weight stage (20 carriers with errors) |
| agc_settled | settling within one symbol asked of agc_startup (it took 1.3 to 1.4 at that run) |
| reset_status | reset_branch and reset_datapath on the design of 27adf7e, whose BRANCH b reads 2 and STATUS bit b 1 in reset; both passed on copies of their registers.txt with those reads set to the rule |
| early_change | new E of 2 asked of early_change_search (window spacing 1,154 expected, 1,156 read) |
| eye_counts | eye_fco_far_start with the earlier wait of 2 µs at tap 0 (tap 0 counted 3) |
| empty_beside | branch 2 named as the passing branch in empty_outside_span |
| three_bad | snapshot_three_bad on the design of 27adf7e (a listed miss, loss 5,654 and start 533 samples against 5,636 and 514) |
| combined_in | qam256_guard_change with each guard held for 9 symbols, on the design ("1 frames of symbols from 108.0 to 210.0 us with mask f, expected at least 2") |
| framer FIFO | qam256_guard64 with `--fifo-limit 100` ("framer FIFO reached 102 entries at 94.26 us, limit 100"), and read_fifo on a fifo.txt with a spoiled line, without its depth line and missing |

The gain loop's checks failed as follows. The landing assertion failed on a
copy of agc_step_down with the 64-sample guard and the assumed ADC pipeline
raised from 16 to 56 samples ("TB ERROR adc2: gain step to 48 issued while
locked reaches sample 12027 inside a window"). With the pipeline at 48
samples, the step lands at b + 49 to b + 54 and the same copy passed. The
frame checker's comparison of gain codes failed on the dump of agc_step_up
with one code of branch 1 in gain1.txt raised from 22 to 23 hex ("branch 1
segment 0: gain codes differ at change 2"). The gain pin check failed on
agc_step_up built with the earlier pin registers, which sent each word with
a one-cycle strobe in the same cycle ("testbench: 36 errors, first: TB
ERROR gain pins 0: strobe of 1 cycle"). The stale bit key failed on
snapshot_fill with stale bit 1 asked at the end ("last SNAP_STATUS read 0,
expected stale bit 1").

The I/Q keys were seen to fail on the design's own link and registers
instead: iq_rejection when 50 dB was asked of iq_imbalance, and iq_zero
when branch 1 was named in iq_control. The frame checker failed iq_control,
with 17 of 23 frames differing, when the recorded I/Q settings (iq<b>.txt)
were left out of its model.

The correlator scale scenarios were run by `python3 tests/tb/top/run.py
manual_scale_restarts manual_scale_to_auto`. With the first acquisition
block read for the scale (f272f92, in the run of every scenario) both pass
with 11 and 25 frames, every frame bit-exact. On the RTL of 6426308 both
passed (10 and 24 frames, every frame bit-exact, restarts 0,0,0,0 at
150 µs, and RESTARTS 0 read 2 at the end of manual_scale_to_auto, one for the
change to automatic mode and one for the idle codes). On the RTL of f982748, which has no
scale, manual_scale_restarts failed with last frame mask e and
manual_scale_to_auto with "branch 0 was not combined before its loss". The
restarts_max key of manual_scale_restarts failed ("restarts [1, 0, 0, 0], at
most 0 expected") on a copy of its registers.txt with RESTARTS 0 at 150 µs
set to 0001.

## 4. Scenarios

The scenarios in tests/cases/ are listed below. A scenario without an event
is 14 symbols long. Acquisition takes about seven symbols (the bit-exact
model first combines symbol 7 of clean_64qam), so a scenario in which
branches must leave and reacquire runs for 16 to 24 symbols and places its
event at 110 µs, after the first lock. Unless the table says otherwise, every branch has its own gain
and ADC phase, and 64-QAM, the 128-sample guard and E = 4 are used.

| Scenario | CI | Shows |
|---|---|---|
| clean_64qam | yes | clean channel, four branches |
| qpsk | yes | QPSK |
| qam16 | yes | 16-QAM |
| guard64 | yes | 64-QAM with the 64-sample guard |
| qam256_guard64 | yes | 256-QAM with the 64-sample guard, clean channel |
| qam256_guard128 | yes | 256-QAM with the 128-sample guard, clean channel |
| two_path | yes | reference two-path channel at 28 dB, gain codes 32, 36, 28 and 32 |
| noise_offsets | yes | 24 dB SNR, carrier offset +0.74 bin, sample-clock offset +20 ppm, DC and I/Q errors, ADC phase wander |
| branch_offsets | yes | branch offsets 0, 40 and 47 samples combined, 60 excluded, combiner fill levels reported |
| cfo_minus_1p6 | yes | carrier offset -1.6 bins |
| cfo_plus_2p4 | yes | carrier offset +2.4 bins |
| camera_restart | yes | symbol phase jump on every branch, empty frames, leave and reacquire |
| fade_all | yes | 40 µs fade on every branch, empty frames, leave and reacquire |
| guard_change | yes | guard 128 to 64 at symbol 6, with the CONTROL write |
| capture_reset_short | yes | 250 ns forced reset of capture 1, shorter than the DCO timeout |
| dco_pause | yes | 100 ns DCO pause on branch 2 |
| lane_error | yes | 400 ns lane error on branch 2, loss and rejoin |
| early_rejoin | yes | branch 0 lost and rejoining 40 to 47 samples ahead of the others |
| adc_wander | yes | ADC phase wander up to 8 ns and one ADC 100 ppm slow, no loss and no alarm |
| mode_changes | yes | 64-QAM, QPSK, 16-QAM and 64-QAM again by CONTROL writes |
| mode_step_down | yes | 64-QAM, 16-QAM, QPSK and 64-QAM again by CONTROL writes, every branch undisturbed |
| mode_branch_enable | yes | branch 2 disabled by a CONTROL write at 110 µs and enabled again at 146 µs, leaving and rejoining with the others undisturbed |
| sco_plus_100ppm | yes | camera clock 100 ppm fast, 30 symbols, at least two early window slips on every branch |
| sco_minus_100ppm | yes | camera clock 100 ppm slow, 38 symbols, at least two late window slips on every branch |
| reset_capture | yes | capture 2 reset by register in mid-traffic |
| reset_branch | yes | datapath branch 1 reset by register for 30 µs, its sixteen registers and STATUS read while it lasts and BRANCH 1 and STATUS first after it |
| reset_datapath | yes | whole datapath reset by register for 26 µs, STATUS and BRANCH b and RESTARTS b of every branch read while it lasts, and BRANCH b and STATUS first after it |
| reset_combiner | yes | combiner reset by register |
| reset_transmitter | yes | transmitter reset by register |
| reset_host | yes | host domain reset forced for 1 µs at 16-QAM, so that CONTROL reads its reset value (64-QAM) in the first access after it |
| adc_slow_bubbles | yes | every ADC and the camera 0.5 % slow, so the capture FIFOs run dry and the datapath sees bubbles, with fill alarms and no loss |
| adc_fast_200ppm | yes | ADC 3 200 ppm fast for 40 symbols, fill alarm, overflow, loss and rejoin |
| adc_fast_200ppm_long | no | the same for 1,300 symbols (15.6 ms), a long run of the whole chain |
| eye_fco_scan | yes | branch 2 out, its FCO taps scanned in steps of 4 (errors at taps 16 and 88, centre 52), capture reset, branch back in, branches 0, 1 and 3 undisturbed |
| eye_lane_check | yes | branch 1 out, ADC 1 sending its test pattern (002 hex) with the lane check on, lane 0 taps scanned in steps of 4 (centre 42), capture reset, branch back in |
| sco_plus_100ppm_long | no | camera clock 100 ppm fast for 1,300 symbols with the carrier offset drifting from +0.3 bin at 0.04 bin per ms downwards, at least 140 early slips on every branch |
| snapshot_fill | yes | a snapshot armed to trigger on a loss of branch 2 and its last 16 entries of every branch, a snapshot filled at once in mid-traffic with its first and last 64 entries of every branch, then a host reset and a datapath reset, each followed by a SNAP_DATA burst as the first access; about 1.7 ms of simulated time, most of it SPI reads |
| snapshot_branch | no | every ADC and the camera 0.5 % slow, so every branch has bubbles, and all 4,096 entries of branch 1 with the first and last 64 of the others |
| iq_imbalance | yes | 1 dB and 3 degrees of I/Q imbalance and DC offsets of 64 and -64 LSB on every branch, 80 symbols, so that the blind correction converges, with the image rejection of every branch checked from its registers |
| iq_control | yes | the same channel, with IQ_CONTROL writes in mid-traffic: branch 0 held at zero for 100 us, branch 1 frozen and branch 2 frozen and held at zero to the end |
| pilot_low_snr | yes | every branch at 12 dB carrier SNR, the lowest at which 64-QAM is meant to work, 24 symbols, no healthy branch excluded from a frame |
| interferer_tone | yes | a tone at -10 dBFS on data carrier +203 of branch 1, errors only near the tone |
| agc_step_up | yes | automatic gain on every branch, branch 1 18 dB below the nominal level steps up by 20 dB while tracking |
| agc_step_down | yes | automatic gain on every branch, branch 2 steps down by 20 dB while tracking |
| agc_startup | yes | automatic gain from the start, branches 0 and 1 25 and 22 dB below the target at the reset code, branch 2 above it, settling within 4 symbols |
| agc_fade | yes | automatic gain on every branch, branch 3 fades by 30 dB over 12 µs and returns 24 µs later |
| agc_switch | yes | branch 0 8 dB below the nominal level switched from manual to automatic gain and back in mid-traffic |
| empty_outside_span | yes | branches 0 to 2 fade for 80 µs while branch 3, 60 samples late and outside the span, passes, so the frames are empty until branch 3 is combined alone (review row R61) |
| eye_fco_far_start | yes | branch 2 disabled, its FCO tap set to 127, then scanned in steps of 8 from tap 0 after the 4 µs wait (review row R63) |
| early_change_search | yes | E changed from 4 to 0 while every branch is in search, between its second and third windows (review row R64) |
| snapshot_three_bad | yes | a ring snapshot armed on branch 2, which fades from the start of symbol 9 and is lost after three bad symbols (review row R60) |
| low_snr_5db_short | yes | QPSK at 5 dB carrier SNR with the input at the AGC target, 14 symbols, guard-test exclusion rate of healthy symbols within its interval of the derived 0.60 |
| low_snr_8db, low_snr_5db, low_snr_5db_guard64, low_snr_3db | no | the same at 8, 5 and 3 dB for 120 to 300 symbols, measured exclusion rates against the derived ones, no window combined off its symbol (runs/low-snr.md) |
| tone_offbin_m6 | yes | tone 6 dB below the OFDM half a bin off the grid on branch 1: branch 1 in at most a quarter of the frames, no restart, the other branches undisturbed |
| tone_jump_m16, tone_jump_p128 | no | tone 10 dB below the OFDM on branch 1 with a jump of -16 or +128 on every branch, no window combined off its symbol |
| jump_p128_seed181 | no | jump_p128 with seed 181, whose reacquisition lands 7 samples late |
| step_at_fifo_high, step_at_fifo_top | no | 64-sample guard, a 30 dB gain step up on two branches at the top of a phase wander of 33 or 70 ns, no restart, the steady branches undisturbed |
| manual_code_20 | yes | branch 0 at manual gain code 20 beside three branches at code 63 on the AGC, same input, all four combined (review rows R80 and R90) |
| manual_code_34 | yes | the same at manual code 34, 14 dB stronger, which also takes correlator scale 4 (section 4.3.2.1, review row R90) |
| qam256_sco_plus_100ppm_clean | no | 256-QAM, 64-sample guard, clean, camera clock 100 ppm fast and +0.3 bin, no hard-decision error asked (review row R81, a listed miss) |
| qam256_cfo_plus_2p4 | no | 256-QAM, 64-sample guard, clean, +2.4 bins, no hard-decision error asked (review row R82, a listed miss) |
| qam256_two_path_clean | no | 256-QAM, 64-sample guard, the reference two-path channel without noise, no hard-decision error asked (review row R83, a listed miss) |
| qam256_reset_combiner | yes | reset_combiner at 256-QAM with the 64-sample guard, the reset inside a frame, which is closed with the complemented CRC (review row R84) |
| qam256_reset_transmitter | yes | reset_transmitter at 256-QAM with the 64-sample guard, the reset inside a frame, which is cut without a CRC (review row R84) |
| qam256_cfo_plus_0p5 | no | 256-QAM, 64-sample guard, clean, +0.5 bin, no hard-decision error asked (review row R85, fixed, and row R82, open, a listed miss) |
| qam256_agc_fade | no | agc_fade at 256-QAM with the 64-sample guard, every branch combined at the end (review row R86, a listed miss) |
| qam256_snr18 | yes | 256-QAM, guard 64, every branch at 18 dB carrier SNR (12 dB of 64-QAM plus the 6.1 dB that 256-QAM needs for the same symbol error rate), carrier offset +0.3 bin |
| qam256_sco_plus_100ppm | yes | 256-QAM, guard 64, camera clock 100 ppm fast and carrier offset +2.4 bins, 16 symbols |
| qam256_sco_minus_100ppm | yes | 256-QAM, guard 64, camera clock 100 ppm slow and carrier offset +2.4 bins, 16 symbols |
| qam256_two_path | yes | 256-QAM, guard 64, reference two-path channel at 28 dB, gain codes 32, 36, 28 and 32 |
| qam256_mode_changes | yes | guard 64, 64-QAM, 256-QAM from symbol 9 and 64-QAM from symbol 13 by CONTROL writes, frames continuous |
| qam256_guard_change | yes | 256-QAM, guard 128 to 64 at symbol 9 and back to 128 at symbol 20 by CONTROL writes, 31 symbols, every branch combined again after each change |
| qam256_branch_rejoin | yes | 256-QAM, guard 64, branch 0 lost by a lane error at 100 µs and rejoining 40 to 47 samples ahead of the others, which stay undisturbed |
| qam256_strong_branches | yes | strong_branches at 256-QAM (a listed miss, see known_misses.txt) |
| qam256_camera_restart | no | 256-QAM, guard 64, camera restart at 100.3 µs that puts the symbols 29 samples late, every branch to be combined again (a listed miss, see known_misses.txt) |
| qam256_guard64_long | no | 256-QAM with the 64-sample guard for 400 symbols at 30 dB, every frame at the full combiner rate, with the framer FIFO's high-water mark |
| manual_scale_restarts | no | manual_code_20 with RESTARTS b read at 150 µs, so that the scale restart of branch 0 must not be counted (review row R90) |
| manual_scale_to_auto | no | manual_code_20 for 28 symbols with branch 0 switched to automatic gain at 140 µs, which restarts it from correlator scale 4, and branch 0 rejoining at code 63 with the others undisturbed (review row R90) |

## 5. Checks not yet possible

The checks below are not made, for the reasons given.

| Check | Reason |
|---|---|
| spi_miso high impedance while CS_N is high, on Verilator | Verilator has two states, so the testbench sees only the level of a pull-up there. On Icarus the check asks for z and rejects any driven level. |
| Register access in the first cycle after a register-driven reset | The reset ends in its own domain some cycles after the clearing SPI write lands, and the next SPI command takes 2 µs, so the first access is the traffic that crosses the domain's ports, not a register read. The first BRANCH b read after a branch reset is fetched about 1.2 µs after the clear, after the first status word, so the reset state that the interface gives until that word lands is not read at the pins. |
| Smoke test on the synthesised netlist in CI | It runs (`make gate`, with the project's MULT18X18D and DP16KD models, runs/gate-smoke.md) but takes about 16 minutes, so it is a release step. Every signal that tb_top.sv reads below dut must also be declared in tests/tb/gate/top_wrapper.sv, which the smoke test checks before it builds, except those of the framer FIFO monitor, which the netlist build leaves out. |
| Four-state run in CI | `make icarus` takes about 6 minutes on one core, so it is a release step. |
| Forced resets on Icarus | Icarus cannot force a bit of a variable that a port drives, so reset_host and capture_reset_short run on Verilator only. |

## 6. Results

Every scenario, the long ones too, was run on commit f272f92 by `python3
tests/tb/top/run.py --build build/tb_all --all --allow-known --jobs 9`,
which ended with "74 passed, 1 failed" and 14 known misses. The failure,
step_at_fifo_high, is listed since (runs/correlator-scale.md), so the
same run now reads 74 passed and 15 listed misses, each failing as listed
with every frame bit-exact against the model. The same command on commit
aae9926, which registers the AGC's scale reading one cycle later, gave the
same result line for every scenario but its run time. The results are listed below, with the number of frames and the
worst latency of a frame that carries a transmitted symbol (the limit is
24 µs at the 128-sample guard and 22.67 µs at the 64-sample guard); a
listed miss prints its reason and no figures. The longest record gap of a
branch that stays combined was 3 clk_cmb cycles (adc_slow_bubbles) against
the limit of 16, and the framer FIFO's high-water mark 104 of 256 entries
(qam256_agc_fade). In the release run of f982748 (release 1.1) 71 passed
and 15 were listed, with a worst latency of 17.08 µs against 17.56 µs
here (qam256_guard128). Several scenarios now give one frame fewer (two_path,
qpsk_two_path, qam256_two_path). In two_path every branch's first window
comes 1,152 samples (one symbol) later than at f982748, in the RTL and the
model alike. A model run from the case's settings alone, without the
testbench's start-up writes, reads octave 19 in the first block and
changes no scale, so the later start is put down to the first block being
read before those writes land (Timing, section 4.3.2.1). It was not
traced further.

| Scenario | In CI | Frames | Worst latency (µs) |
|---|---|---|---|
| adc_fast_200ppm | yes | 38 | 16.36 |
| adc_fast_200ppm_long | no | 1298 | 16.35 |
| adc_slow_bubbles | yes | 14 | 15.67 |
| adc_wander | yes | 14 | 15.91 |
| agc_fade | yes | 22 | 15.92 |
| agc_startup | yes | 14 | 16.16 |
| agc_step_down | yes | 22 | 15.22 |
| agc_step_up | yes | 22 | 16.38 |
| agc_switch | yes | 22 | 16.36 |
| branch_offsets | yes | 12 | 15.98 |
| camera_restart | yes | 14 | 15.70 |
| capture_reset_short | yes | 22 | 16.35 |
| cfo_minus_1p6 | yes | 12 | 15.70 |
| cfo_plus_2p4 | yes | 12 | 15.91 |
| clean_64qam | yes | 12 | 15.70 |
| dco_pause | yes | 22 | 16.40 |
| early_change_search | yes | 12 | 15.75 |
| early_rejoin | yes | 22 | 16.17 |
| empty_outside_span | yes | 16 | 16.41 |
| eye_fco_far_start | yes | 10 | 15.85 |
| eye_fco_scan | yes | 42 | 16.13 |
| eye_lane_check | yes | 47 | 16.15 |
| fade_all | yes | 14 | 15.70 |
| guard64 | yes | 12 | 15.03 |
| guard_change | yes | 14 | 15.91 |
| interferer_tone | yes | 12 | 15.91 |
| iq_control | yes | 23 | 15.91 |
| iq_imbalance | yes | 75 | 15.70 |
| jump_m16 | yes | 16 | 15.91 |
| jump_m20_guard64 | yes | 16 | 15.23 |
| jump_p128 | yes | 16 | 15.70 |
| jump_p128_seed181 | no | listed miss |  |
| jump_p16 | yes | 24 | 15.81 |
| lane_error | yes | 22 | 16.35 |
| low_snr_3db | no | listed miss |  |
| low_snr_5db | no | listed miss |  |
| low_snr_5db_guard64 | no | listed miss |  |
| low_snr_5db_short | yes | 12 | 15.89 |
| low_snr_8db | no | listed miss |  |
| manual_code_20 | yes | 11 | 16.36 |
| manual_code_34 | yes | 11 | 16.36 |
| manual_scale_restarts | no | 11 | 16.36 |
| manual_scale_to_auto | no | 25 | 16.36 |
| mode_branch_enable | yes | 24 | 16.15 |
| mode_changes | yes | 14 | 15.91 |
| mode_step_down | yes | 14 | 15.70 |
| noise_offsets | yes | 16 | 15.93 |
| pilot_low_snr | yes | 22 | 15.90 |
| qam16 | yes | 12 | 16.47 |
| qam256_agc_fade | no | listed miss |  |
| qam256_branch_rejoin | yes | 18 | 17.01 |
| qam256_camera_restart | no | listed miss |  |
| qam256_cfo_plus_0p5 | no | listed miss |  |
| qam256_cfo_plus_2p4 | no | listed miss |  |
| qam256_guard128 | yes | 12 | 17.56 |
| qam256_guard64 | yes | 12 | 16.41 |
| qam256_guard64_long | no | 398 | 16.61 |
| qam256_guard_change | yes | 13 | 17.08 |
| qam256_mode_changes | yes | 14 | 16.41 |
| qam256_reset_combiner | yes | 1 | 16.63 |
| qam256_reset_transmitter | yes | 1 | 16.41 |
| qam256_sco_minus_100ppm | yes | 14 | 16.61 |
| qam256_sco_plus_100ppm | yes | 14 | 16.61 |
| qam256_sco_plus_100ppm_clean | no | listed miss |  |
| qam256_snr18 | yes | 12 | 16.61 |
| qam256_strong_branches | yes | listed miss |  |
| qam256_two_path | yes | 11 | 16.59 |
| qam256_two_path_clean | no | listed miss |  |
| qpsk | yes | 12 | 16.20 |
| qpsk_two_path | yes | 11 | 15.90 |
| reset_branch | yes | 22 | 16.15 |
| reset_capture | yes | 22 | 16.15 |
| reset_combiner | yes | 15 | 15.91 |
| reset_datapath | yes | 13 | 15.91 |
| reset_host | yes | 14 | 15.69 |
| reset_transmitter | yes | 15 | 15.91 |
| sco_minus_100ppm | yes | 36 | 15.91 |
| sco_plus_100ppm | yes | 28 | 15.91 |
| sco_plus_100ppm_long | no | 1298 | 15.91 |
| snapshot_branch | no | 12 | 15.67 |
| snapshot_fill | yes | 22 | 16.40 |
| snapshot_three_bad | yes | 14 | 16.40 |
| step_at_fifo_high | no | listed miss |  |
| step_at_fifo_top | no | listed miss |  |
| strong_branches | yes | 14 | 16.18 |
| tone_jump_m16 | no | 20 | 16.40 |
| tone_jump_p128 | no | listed miss |  |
| tone_offbin_m6 | yes | 14 | 15.97 |
| two_path | yes | 11 | 15.88 |

The CI scenarios were run with line coverage in the same release run by
`make coverage`. The merged line coverage, counted in Verilator's line
coverage points, is given below. The release target is 90 % of the RTL's
lines.

| Folder | Covered | Points | Coverage |
|---|---|---|---|
| rtl/branch | 82 | 90 | 91.1 % |
| rtl/capture | 163 | 164 | 99.4 % |
| rtl/combiner | 790 | 855 | 92.4 % |
| rtl/common | 108 | 108 | 100.0 % |
| rtl/estimator | 689 | 743 | 92.7 % |
| rtl/fft | 1468 | 1469 | 99.9 % |
| rtl/framer | 306 | 340 | 90.0 % |
| rtl/frontend | 400 | 415 | 96.4 % |
| rtl/host | 355 | 362 | 98.1 % |
| rtl/sim (primitive models) | 177 | 198 | 89.4 % |
| rtl/snapshot | 138 | 140 | 98.6 % |
| rtl/timing | 579 | 597 | 97.0 % |
| rtl/top | 62 | 66 | 93.9 % |
| design (rtl less rtl/sim) | 5140 | 5349 | 96.1 % |

clean_64qam passed on the synthesised netlist (`make gate`) in the same
run. Its four-state run on Icarus (`make icarus`) failed to build there,
because Icarus refused a loop index in a part-select of the estimator, and
passes at 59562f9, which writes that logic out. The earlier results are
kept in runs/release-1.0.md, runs/frame-checker.md, runs/combiner-stall.md,
runs/long-runs.md, runs/update-scenarios.md and runs/low-snr.md.

## 7. Register map test

tests/tb/host/registers_tb.sv checks the host unit against the register map,
the bursts and the concurrent-request outcomes of the interface document
(sections 3 and 4), and against the port contract of the host unit. It was
written from those documents and the unit's port list only. Every port of
the unit is driven in its own clock at its nominal rate (clk_host 48 MHz,
clk_dp 96 MHz, clk_cmb 84 MHz, clk_tx 144 MHz, clk_ref 24 MHz), the SPI host
runs mode 0 at 12 MHz, and a stand-in for the snapshot unit answers the
snapshot bus. A stand-in for the clock and reset controller asserts
dp_branch_reset b while RESET bit 4 + b or bit 8 is set and for 16 clk_ref
cycles after, as the device does, and a check can force a branch reset on
top of it. Inputs change on the falling edge of their clock, so an event
given with a reset release is sampled in the first cycle out of reset.
`python3 tests/tb/host/registers.py` builds it with Icarus and prints one
verdict per check. It fails on a build error, a missing verdict, a
simulation that ends early and a time-out, and with `--break NAME` it spoils
one expected value of the named check. A check listed in
tests/tb/host/registers_known_misses.txt prints MISS, and fails the run if
it passes.

The checks are listed in the following table.

| Check | Rule |
|---|---|
| reset_values | every address from 00 to 7F hex, less the snapshot window 10 to 17 hex, reads its reset value, the lane taps those of the unit's parameter |
| access_types | FFFF and 0000 hex written to every address without a read or write side effect, RW fields take the value and nothing else changes |
| early_limit | E written as 0 to 7 reads 0, 1, 2, 3, 4, 4, 4 and 4 |
| config_outputs | CONTROL, GAIN, AGC, IQ_CONTROL, TEST_PATTERN, LANE_CHECK and the three DELAY registers reach their outputs in their own domains |
| reset_request | RESET bits reach ref_reset_request |
| unlisted | 0F and 18 to 1F hex read zero after a write of FFFF |
| burst | a burst write and read over eight branch registers, RO ones among them, a read across the lane and branch blocks, and a read from 7F hex that wraps to 00 hex |
| snapshot_window | a burst from SNAP_ADDRESS stays at SNAP_DATA, every word taken steps the stand-in's pointer once, and SNAP_ADDRESS is then 8 on |
| irq_status_w1c | the six event sources set their bits, a write of 0 keeps them and a write of 1 clears only its bits |
| irq_mask | the interrupt follows IRQ_STATUS and IRQ_MASK, set, masked and cleared |
| event_in_clear | snapshot-full events swept over 25 cycles around the clearing write: once one stays set, every later one does |
| status | STATUS, SYMBOLS, SCALE and every branch register from its input |
| carrier_split | CARRIER_BINS and CARRIER_FRAC of the NCO words +2.5, -2.5, +2.44 and -0.55 bins, ties rounded up |
| loss_count | 260 losses read as 255, kept through a datapath reset |
| counts | DROPS counts one per dropped branch of a trailer, EMPTY_FRAMES, FRAMES, FILL_WORDS and OVERFLOWS one per event |
| count_wrap | FRAMES wraps after 65,536 |
| rc_peak | COMBINER_FILL returns the peak once, then the level |
| rc_peak_in_read | a new peak at 32 places in a read of COMBINER_FILL is returned by that read or the next |
| rc_neighbour | a burst that ends next to COMBINER_FILL or FRAME_ERRORS leaves it |
| eye_rc | FRAME_ERRORS and LANE_ERRORS return the errors since the last read, across the 16-bit wrap of the capture's count |
| capture_reset_count | a capture's count that steps back from 25 to 0 and then 3, after a read at 20, reads FFEF hex, because the host takes the counts as the captures deliver them and the captures never clear them |
| status_latency | a read fetched 0.27 µs after an event of clk_tx, clk_cmb or clk_dp holds it (FRAMES, SYMBOLS, CAPTURE_FILL) |
| eye_rc_in_read | three new lane errors at 32 places in a read of LANE_ERRORS are returned by that read or the next, once |
| rc_burst | a burst over FRAME_ERRORS and the four LANE_ERRORS of one ADC returns each count, and a second burst reads zeros |
| cmb_reset_read | a read during a combiner reset returns the counts sent before it, the counts restart after it, and FRAMES and IRQ_STATUS keep their values |
| branch_reset_read | RESTARTS 1 and SLIPS 1 read 3 and 5 while dp_branch_reset 1 is asserted and the branch's counts are zero, and 0 after it |
| first_cycle_dp | a loss during rst_dp is not taken and one in the first cycle after it is, and the settings return |
| first_cycle_cmb | a header during rst_cmb is not taken and one in the first cycle after it is, and the combiner counts restart |
| first_cycle_tx | a sent frame during rst_tx is not counted and one in the first cycle after it is |
| host_reset_in_transaction | a host reset in the first word of a burst write drops the write, MISO is released and the next transactions are served |
| first_cycle_host | CS_N falls with the release of rst_host, and ID, CONTROL and RESET read their reset values in that access, the reset requests fall and the loss counts clear |
| miso_released | the MISO enable is low while CS_N is high |

The checks at the capture side take a capture reset as the drop of the
capture's count to zero, because the host unit has no capture reset port.

The test was first run at commit 745522b by `python3 tests/tb/host/registers.py`,
which took 68 s and printed "29 passed, 0 failed, 2 known misses", and
passed in `python3 tests/tb/run_units.py` at the same commit. Every check failed with its `--break`.
The two misses were findings against the register bus. capture_reset_count
read FFEF hex for 8 errors, because the host took the drop of the
capture's count at its reset for a wrap, so the next read returned 65,519.
cmb_reset_read read 0000 for DROPS, EMPTY_FRAMES and OVERFLOWS while the
combiner was in reset, where section 4 of the interface document says that
a read during the reset returns the last value sent before it (9, 4 and 6),
because the status crossing passed its reset word across as a new word.
Both were fixed in the host unit at commit 1bfcb9a (section 10 of the
specification), and the test then printed "31 passed, 0 failed, 0 known
misses" in 70 s. capture_reset_count and cmb_reset_read each failed again
with its `--break`. The same reasoning showed that a reset of one branch's
datapath zeroed RESTARTS b and SLIPS b while it lasted, because the host
unit saw only the whole datapath reset. The unit now takes the reset of each
branch (dp_branch_reset), and the check branch_reset_read was added. It
failed with the word still loaded during the branch reset (RESTARTS 1 read
0000 for 3) and with its `--break`, and the test then printed "32 passed,
0 failed, 0 known misses".

The restart rule behind capture_reset_count was later removed, because the
captures keep their counts through their own resets (specification,
section 4.1.4) and so never used it. The check now expects FFEF hex, the
wrap that the host reads for a count that steps back. At the same time the
host began to return lock state 3 for a branch in reset until the first
word after it (interface section 3.5). A RESET bit then holds the lock state
until the branch has been through a reset, so the stand-in controller was
added. Without it, burst and status read lock state 3 after the
reset_request check, which sets every RESET bit.

The outcomes below are not checked, for the reasons given.

| Outcome | Reason |
|---|---|
| an IRQ_STATUS event wins over a clear in the same cycle | the cycle in which a write takes effect is not visible at the ports, so the sweep shows only that no event after the clear is lost |
| irq_n one clk_host cycle after an IRQ_MASK write | the cycle in which the write takes effect is not visible at the ports |
| reads of 16 and 17 hex | the register bus forwards them, so their value is the snapshot unit's |

## 8. Snapshot unit testbench

tests/tb/snapshot/snapshot_tb.sv checks the fill controller and the four
buffers against the snapshot buffer section of the specification (section
4.4), written from that section and the two port lists only. It drives the
snapshot bus as the register bus does, takes each SNAP_DATA word in the
fourth clk_host cycle after SNAP_ADDRESS changed, and records every clk_dp
cycle of every branch by its timestamp, so each entry read is compared with
the cycle SNAP_TIME + n. Branches 1 and 2 have a bubble in about one cycle
of four, and every branch has occasional discontinuity flags.
`python3 tests/tb/snapshot/run.py` builds it with Verilator and prints one
verdict per check, with the same failure rules, `--break NAME` and
known-miss list (tests/tb/snapshot/known_misses.txt) as the register map
test.

The checks are listed in the following table.

| Check | Rule |
|---|---|
| reset_state | every register reads zero after reset, except SNAP_STATUS, which reads 0004 hex (stale, no snapshot yet), and nothing is written |
| fill_at_once | one run of exactly 4,096 writes on all four buffers alike, the address stepping by one, SNAP_TIME at the first write, the arm bit read 1 at once and 0 when full, one full event |
| entries | the first and last 64 entries of every branch match their cycles, flags and codes, or show no sample |
| whole_branch | all 4,096 entries of branch 2 |
| offsets_6_7 | offsets 6 and 7 read zero |
| address_steps | SNAP_ADDRESS steps from 7FFE hex through 7FFF to 0000 and 0001, a word not taken leaves it, bit 15 is not stored |
| loss_trigger | a loss outside the mask is ignored, a loss of branches 2 and 3 with mask 1010 shows branch 3, the last write comes two cycles after the loss, losses after it are ignored |
| early_loss | a loss before the 4,096th write shows filling and ends the fill at the 4,096th write |
| loss_ignored | losses of every branch during a fill at once change nothing |
| cancel | a write with bit 0 clear stops the fill and the state reads idle with the stale bit set |
| dp_reset | a full snapshot survives rst_dp word for word with the stale bit clear, a fill under way is abandoned and leaves the bit set, nothing is written in reset, and the last command is not replayed |
| arm_in_dp_reset | an arm written while rst_dp lasts is applied after it |
| four_writes_in_dp_reset | four SNAP_CONTROL writes while rst_dp lasts (arm, cancel, arm, arm) leave the arm, which is applied once after the reset and ends full with the stale bit clear |
| stale_after_dp_reset | an arm sets the stale bit, a datapath reset that abandons its fill leaves it set with SNAP_TIME unchanged, and the next full snapshot clears it |
| host_reset | SNAP_ADDRESS and SNAP_CONTROL read zero after rst_host, the full status and SNAP_TIME are taken back within 0.25 µs, no full event for the old fill and one for the next |
| arm_near_dp_reset | rst_dp 2 to 40 clk_dp cycles after an arm is applied: either the arm is applied again after the reset, with one whole fill and one full event, or the fill is abandoned, idle and stale with SNAP_TIME kept; the first only within 0.25 µs |
| arm_while_filling | an arm while filling starts the fill again within 0.2 µs and ends full once, a ring armed again takes the new mask, and a fill at once armed again as a ring stays armed past the old end |
| board_reset_in_fill | rst_dp and rst_host together during a fill, released in either order: nothing is written, no full event, SNAP_STATUS idle and stale, SNAP_CONTROL and SNAP_ADDRESS zero, and the buffers hold the entries last written |

The testbench was run at commit ae5d646 by `python3 tests/tb/snapshot/run.py`,
which printed "12 passed, 0 failed, 1 known misses" after a build of about a
minute and 0.3 s of simulation, and passed again in
`python3 tests/tb/run_units.py` at commit 745522b. The miss is arm_in_dp_reset: an arm written
1 µs into a 2 µs datapath reset left SNAP_STATUS and SNAP_CONTROL at 0000
and started no fill, where section 4.4.6 says that it is applied after the
reset. Every check failed with its `--break` on the same build. The miss
was cleared at commit 15a8c4e, where clk_dp leaves reset with the last
sequence that clk_host saw returned instead of adopting the first command
word, which the crossing had already loaded with the new arm. Run again
at commit ba43081 by `python3 tests/tb/snapshot/run.py`, the testbench
printed "13 passed, 0 failed, 0 known misses".

The stale bit (SNAP_STATUS bit 2) and the sequence that skips the
acknowledged value were added with four_writes_in_dp_reset and
stale_after_dp_reset, and the expected SNAP_STATUS words of loss_trigger,
early_loss, cancel and dp_reset were changed to carry the stale bit. The
testbench then printed "15 passed, 0 failed, 0 known misses". Run on the
controller without the two changes it printed "8 passed, 7 failed", and
four_writes_in_dp_reset showed the arm lost (SNAP_CONTROL 0000 after the
reset, no fill).

arm_near_dp_reset, arm_while_filling and board_reset_in_fill were added at
commit 9109672, where `python3 tests/tb/snapshot/run.py` printed "18 passed,
0 failed, 0 known misses". The arm was applied again for resets 26 to 109 ns
after it and abandoned for resets 130 to 422 ns after it. Each of the three
failed with its `--break`.
