..
   ===========================================================================
   model.rst : reference model, stimulus and frame checking
   ===========================================================================

9. Reference Model
==================

The reference model is the Python package cofdm (NumPy only) under model/.
It holds the camera transmitter, a four-branch channel with the 12-bit ADC,
the receiver in a bit-exact mode and in its floating-point twin, MER
measurement, the stimulus writer for the top-level testbench and the checker
that decodes the output link. It runs from the repository root with
PYTHONPATH=model. Every result is a function of the scenario and its seed
alone.

9.1 Structure
-------------

The package contains the modules below, in data order.

=============  ==============================================================
Module         Content
=============  ==============================================================
plan           carrier plan, output order and pilot sequence (section 3.1)
qam            Gray mapping and slicing of one axis (section 3.2)
tx             transmitter: bits, levels, carriers, IFFT and guard
channel        four-branch channel, resampler and 12-bit ADC
frontend       front end of one branch
timing         guard correlation, symbol timing and early window
fft            1,024-point FFT, bit-reversed output
estimator      pilot channel estimate and branch records
branch         one branch from captured samples to records
combiner       alignment, maximum-ratio sum, phase correction and demapper
framer         frame words and CRC-32 (section 3.9)
receiver       four branches, the combiner and the framer on captured streams
mer            MER measurement and the ideal-timing float receiver
stimulus       scenario file to ADC sample files and expectations
frames         link decoder and frame checker
=============  ==============================================================

The unit models (frontend to framer) are specified in their own sections.
This section covers the modules around them.

Every unit model takes a fixed argument. With fixed=True it computes in
integers (Python int or int64 arrays) with the rounding and saturation of
the RTL, and with fixed=False the same steps run in float64 and complex128
without rounding. The twin takes its timing decisions and NCO words from
the bit-exact branch, so both see the same windows. Every decision of the
receiver is taken from the sample sequence and never from clock cycles, so
stalls, bubbles and clock phase in the RTL leave the bit-exact results
unchanged.

9.2 Bit-exact scope
-------------------

The bit-exact model and the RTL must agree bit for bit at the boundaries
listed below, for the same captured samples.

=============================  ==============================================
Boundary                       Model output
=============================  ==============================================
front end (section 3.5)        Branch front-end samples (fe_i, fe_q)
timing (section 3.5)           Branch window starts and descriptors
FFT (section 3.6)              fft_fixed outputs in bit-reversed order
branch record (section 3.7)    records of every branch symbol
combiner (section 3.8)         header fields and soft values of every symbol
output link (section 3.9)      frame_words of every symbol
=============================  ==============================================

The transmitter, the channel, the ideal-timing receiver and the twin are
floating-point. The demapper's fixed-point loss is judged by the combined
64-QAM MER of the bit-exact model against its twin on a clean channel with
four branches, which must be 33 dB or better. Because the twin shares the
channel estimator's interpolation error, the MER against the transmitted
levels is reported beside it (section 9.6).

The same loss at 256-QAM is judged against a target raised by the SNR that
256-QAM needs over 64-QAM for the same error rate. At equal mean power the
distance between neighbouring levels of square M-QAM is proportional to
1 / sqrt(M - 1), so 256-QAM needs 10 log10(255 / 63) = 6.07 dB more SNR
than 64-QAM, and its combined MER against the twin on the same channel must
be 33 + 6.07 = 39.07 dB or better. The soft-value quantisation of section
7.8 is not part of either figure, because both are taken on the equalised
values before the demapper's metrics.

9.3 Model interface
-------------------

The calls that join the modules are listed below. The configuration is a
dictionary with the keys mod (0 to 3), guard (128 or 64), early (0 to 4),
enable (4-bit mask) and gains (four 6-bit codes). Missing keys take the
reset values of the CONTROL and GAIN registers (mod 2, guard 128, early 4,
enable F hex, gains 20 hex).

=======================================  ====================================
Call                                     Result
=======================================  ====================================
plan.bitrev(p, bits=10)                  bit-reversed index (int or array)
plan.freq_of_bin(k)                      carrier frequency of bin k
plan.POSITION_BINS                       bin of each output position
plan.PILOT_FREQS, PILOT_VALUES           100 pilots by increasing frequency
plan.DATA_POSITIONS, DATA_BINS           700 data carriers, d = 0 to 699
plan.ACTIVE_POSITIONS                    800 active positions, increasing
qam.map_bits(bits, mod)                  levels u_I + j u_Q, 2m bits each
qam.axis_bits(level, m)                  bits b(0) to b(m-1) of a level
tx.transmit(symbols, mod, guard, seed)   Transmission
channel.Channel(...).run(samples, n)     four (i, q) arrays of ADC codes
receiver.Receiver(config, fixed).run     combined symbols of four streams
mer.mer_db(values, reference)            pooled MER in dB
mer.ideal_receive(codes, tx, channel)    equalised values, ideal timing
=======================================  ====================================

A Transmission holds, per symbol, the bits, the 700 levels in data-carrier
order, the 1,024 carrier values in bin order and the index of the symbol's
first guard sample, and the complex baseband stream of all symbols.

Receiver.run takes four captured streams, each a dictionary of i, q (12-bit
codes), disc (discontinuity flags) and time (24-bit timestamps) with one
entry per sample read from the capture FIFO. It keeps the branch symbols,
the combined symbols and the frame words of the run. The combiner model
demaps mod 3 as 256-QAM, as the RTL does, and with qam256=False as 64-QAM,
as release 1.0 did. A unit model that has not been
added to the package makes every call that needs it fail with the message
"bit-exact chain not available: <module>.py missing".

9.4 Transmitter
---------------

Each symbol carries 2m bits on every data carrier d, drawn from NumPy's
default generator seeded by the scenario's seed, and mapped per section 3.2.
The grid step is 2^-m, so every pilot has amplitude 1 and the data levels
lie at u / 2^m. The carriers pass through a 1,024-point inverse DFT and the
last 128 or 64 samples are sent first as the guard. Each symbol is scaled so
that its expected rms is 1.0 whatever its modulation. The modulation and the
guard can change from one symbol to the next.

9.5 Channel
-----------

The channel applies the following steps in order, the first two once for
all branches and the rest for each branch.

1. A camera restart cuts the camera stream, stays silent for the event's
   length and resumes at the start of the next whole symbol.
2. The paths are summed with their delays, gains and phases. The path gains
   are normalised to unit total power, so the back-off and the SNR hold for
   every profile.
3. Each ADC sample is taken at the camera position given by its own clock
   offset (adc_ppm), phase (phase_ps), sinusoidal wander (wander_ps,
   wander_period_us), the branch delay and the camera's clock offset
   (sco_ppm), through the resampler below.
4. The carrier offset rotates each sample by 2 pi c t / 1024, with t the
   sample's time in nominal samples and c the scenario's cfo_bins plus the
   branch's own. A drift of cfo_drift bins per ms adds pi d t^2 / 1024,
   with d the drift in bins per nominal sample.
5. The branch gain and phase are applied, and a fade zeroes the signal but
   keeps the noise.
6. Complex white Gaussian noise of variance (1024 / 800) / SNR is added, so
   that snr_db is the SNR per active carrier of a branch at 0 dB gain. A
   branch tone [level_dbfs, frequency] adds a continuous wave of frequency
   bins at the ADC sample times, whose peak on each axis is level_dbfs
   below full scale (the rms of the complex tone in the FFT's terms).
7. An I/Q imbalance of gain g dB and phase phi gives
   I' = 10^(g/40) (cos(phi/2) I - sin(phi/2) Q) and
   Q' = 10^(-g/40) (cos(phi/2) Q - sin(phi/2) I).
8. Each axis is scaled so that a unit-rms signal sits backoff_db (default
   12 dB) below the full-scale code 2048 per axis, the DC offset is added in
   LSB, and the value is rounded half up and clipped to -2048 to 2047.

The clock offsets are in ppm against the nominal 96 MHz, positive for a
fast clock. The offset between the camera and ADC b is therefore sco_ppm
minus adc_ppm.

The resampler is a Kaiser-windowed sinc of 48 taps (beta 12), with its taps
taken from a table of 4,096 fractional phases and interpolated linearly
between phases. Its rms error on a signal that fills the 800 active
carriers is -128.1 dB, as printed by PYTHONPATH=model python3 -c "from
cofdm import channel; print(channel.interpolator_error_db())" (four random
symbols at a random fractional delay, against the exact delay by DFT). The
error lies far below the 12-bit quantisation floor, so the resampler never
limits a figure.

9.6 MER and the ideal-timing receiver
-------------------------------------

MER is 10 log10 of the summed reference power over the summed error power,
pooled over the symbols given, with the equalised values on the level scale
(transmitted level u appears as u). It is reported per symbol and overall,
against the transmitted levels or against the twin's equalised values.

The ideal-timing receiver (mer.ideal_receive) takes its timing and carrier
offset from the channel itself. Each window starts early samples inside the
guard on the first path, rounded to the nearest ADC sample. Each branch
estimates its channel from the current symbol's pilots, interpolated across
frequency by the linear or the four-tap (Lagrange cubic) interpolator, and
the branches are combined by maximum ratio. It has no smoothing filter and
no phase corrector. Its combined 64-QAM MER against the transmitted levels
on four branches without noise is given below.

=========  ==  ============  ========
Channel    E   Interpolator  MER
=========  ==  ============  ========
clean      0   linear        64.46 dB
clean      0   four-tap      64.21 dB
clean      4   linear        47.40 dB
clean      4   four-tap      64.21 dB
two-path   0   linear        29.15 dB
two-path   0   four-tap      46.74 dB
two-path   4   linear        25.52 dB
two-path   4   four-tap      39.89 dB
=========  ==  ============  ========

The table was made by PYTHONPATH=model python3 -m cofdm.mer (12 symbols,
seed 1, branch phases 0, 70, 160 and 250 degrees). The two-path channel is
the reference channel with its second path at -6 dB and 16 samples. The
clean figures are set by the ADC, including clipping at the 12 dB back-off.

The figures of the bit-exact chain are made by make figures
(scripts/model_figures.py). It runs the clean channel at E = 4 and E = 0
and the two-path channel at E = 4 with 64-QAM, and the clean channel at
E = 4 with 256-QAM, each on four branches, and reports the bit-exact model
against its twin and both against the transmitted levels. A combined symbol
is measured when all four branches are in it and its MER against one of the
transmitted symbols is 15 dB or more. The script fails when a unit model is
missing, when the twin equals the bit-exact model exactly, or when a clean
E = 4 figure against the twin is below its target of section 9.2 (33 dB at
64-QAM, 39.07 dB at 256-QAM).

The figures of ``make figures`` (24 symbols, seed 1, branch phases 0, 70,
160 and 250 degrees) are given in the following table, as overall MER with
the worst symbol in parentheses.

================  =======  =======  ==================  ===========  ==========
Channel           Mod      Symbols  Bit-exact against   Against the  Twin
                                    the twin            levels       against
                                                                     levels
================  =======  =======  ==================  ===========  ==========
clean, E = 4      64-QAM   17       62.17 dB (56.00)    39.14 dB     39.17 dB
clean, E = 0      64-QAM   17       62.17 dB            39.19 dB     39.22 dB
two-path, E = 4   64-QAM   17       55.75 dB            37.06 dB     37.06 dB
clean, E = 4      256-QAM  17       59.89 dB (55.73)    35.69 dB     35.74 dB
================  =======  =======  ==================  ===========  ==========

Both targets are met, the 256-QAM one by 20.8 dB. The figures are from
commit 957b338, where E = 0 places the window as E = 2 (Timing section
4.3.4). The model of 4ae20ab, with the whole late error in the timing
filter, gave 56.33 dB and 37.42 dB on the two-path channel and
62.14 dB and 39.21 dB at E = 0. With the demapper scale of 256-QAM coarsened by 2^8
in a copy of the model, the 256-QAM figure fell to 27.63 dB and the script
failed.

9.7 Stimulus
------------

The command python3 -m cofdm.stimulus tests/cases/X.json build/cases/X reads
a scenario and writes, in the output folder, one ADC file per branch
(adc0.hex to adc3.hex) and expected.json. Each line of an ADC file holds one
sample as "III QQQ", the 12-bit two's complement codes of I and Q in three
hex digits. Every ADC file has the same number of lines. It covers the
whole camera stream, the longest delay and clock stretch, and 2,304 samples
more so that the last window is flushed.

A scenario is a JSON object with the keys below. A missing key takes its
default, and an unknown key, a missing name or symbols, or a value out of
range is an error.

================  ============  ===========================================
Key               Default       Meaning
================  ============  ===========================================
name              (required)    scenario name
symbols           (required)    symbols sent by the camera
seed              0             seed of the bits and the noise
mod               2             modulation, or a list with one per symbol
guard             128           guard samples, or a list with one per symbol
early             4             early window E of the receiver
enable            F hex         branch enable mask of the receiver
snr_db            null          SNR per active carrier, null for no noise
cfo_bins          0             carrier offset in bins
cfo_drift         0             carrier offset drift in bins per ms
sco_ppm           0             camera clock offset
paths             [[0, 0, 0]]   [delay samples, gain dB, phase degrees]
branches          four {}       per-branch settings, below
resets            []            {domain, at_us, length_ns}
writes            []            {at_us, address, data}
expect            {}            checks for the testbench and the checker
lead_samples      0             ADC samples before the camera stream starts
backoff_db        12            ADC back-off of a unit-rms signal
================  ============  ===========================================

Each entry of branches takes the keys below.

================  ========  ==============================================
Key               Default   Meaning
================  ========  ==============================================
gain_db           0         branch gain
phase_deg         0         branch phase
delay_samples     0         branch delay, integer or fractional
dc                [0, 0]    DC offset of I and Q in LSB
iq                [0, 0]    I/Q gain imbalance in dB and phase in degrees
adc_ppm           0         ADC clock offset
phase_ps          0         ADC sample phase
wander_ps         0         amplitude of the sinusoidal phase wander
wander_period_us  0         period of the wander, 0 for none
cfo_bins          0         carrier offset in bins, added to the scenario's
gain_code         20 hex    gain code reported to the receiver
events            []        {kind, at_us, length_ns}
tone              null      [level_dbfs, frequency_bins] of an interferer
================  ========  ==============================================

The event kinds are fade, restart, dco_pause and lane_error. A fade zeroes
the branch's signal. A restart acts on the camera and so on every branch,
whichever branch lists it. The dco_pause and lane_error events leave the
samples unchanged and are passed to the testbench, which applies them at
the pins. The reset domains are capture0 to capture3, branch0 to branch3,
datapath, combiner, transmitter and host. Every time (at_us) is measured
from the first sample of the ADC files, in nominal 96 MHz time. The gain
code does not change the samples, because the stimulus holds no model of
the external amplifier.

The file expected.json holds the scenario's name, symbols, seed and sample
count, the receiver configuration at the start (config), the modulation and
guard of every symbol, the start of every symbol in nominal samples (-1 for
a symbol cut by a restart), the bits of every symbol as hex (bits packed
most significant first, carrier d = 0 first), per ADC the clock offset,
phase, wander, gain code and delay, and the events, resets, writes and
expect object sorted by time.

9.8 Frame checking
------------------

The command python3 -m cofdm.frames --case build/cases/X --capture DIR
--link FILE decodes the output link captured by the testbench and checks
every frame against the bit-exact model. It exits with 0 only when every
check passes. The testbench writes the files below.

=======================  ====================================================
File                     Line format
=======================  ====================================================
DIR/capture<b>.txt       "T D III QQQ" for every sample read from the capture
                         FIFO of branch b: timestamp (hex, up to 6 digits),
                         the discontinuity flag (0 or 1) and the I and Q
                         codes
DIR/settings<b>.txt      "R N G E A CC L" when the datapath of branch b
                         leaves reset, N being the number of capture lines
                         before it, and "S T X Y G E A CC L" when a setting
                         reaches its timing unit (below)
DIR/adc0_times.txt       "INDEX TIME_PS" for every stimulus sample at the pins
                         of ADC 0, read only when a transmitter reset is
                         listed
FILE                     "T F DDDD" for every 144 MHz link word: the word's
                         time in ps (decimal), the frame pattern as one hex
                         digit (E, C or 8) and the data word
=======================  ====================================================

The setting fields are the inputs of the timing unit: G is cfg_guard64, E
is cfg_early, A is cfg_enable, CC is cfg_gain in hex and L is capture_loss.
A setting arrives on a clk_dp cycle rather than with a sample, so an S line
gives T, the timestamp of the last sample that the timing unit handled
before that cycle (------ when it has handled none since reset), and X and Y,
which are 1 when it handled a sample in that cycle and in the next. The R
line holds the settings of the last cycle in reset.

A missing or empty file, or a line that does not parse, fails the check.
Frames are decoded per section 3.9. Fill words are skipped inside and
outside frames and must carry 0000 hex. Each frame must have its sync
words, a length of 350 m, zero reserved bits, no soft value of -8, a
trailer consistent with its mask, and a correct CRC. A frame cut short by
the next first word, a frame word outside a frame and a frame left open at
the end of the link are failures.

The symbol counter must rise by one from frame to frame. It may restart at
0 once for each combiner reset listed. It may step once across each listed
transmitter reset, which loses the frames in flight (section 8.6), and one
frame may be cut short there. The reset acts from its time at the pins of
ADC 0 to 4 µs after its end, because the testbench holds a register reset
between the ends of two SPI writes of 2 µs. The step is allowed only when
the frames before and after it enclose part of that span.

9.8.1 Branch models
~~~~~~~~~~~~~~~~~~~

Each captured stream is cut at the R lines, and every part is run through
a branch model from reset. The number of R lines after the first must equal
the number of listed resets of that branch and of the whole datapath, and
the first sample after each must carry the discontinuity flag. The
timestamps may be cleared only as often as a whole datapath reset is
listed. Note that the capture FIFO can deliver samples with a cleared
timestamp before the branch itself leaves reset, so a clear of the
timestamps is not where the branch restarts.

Within a part, the branch model takes the settings of its R line and then
each S line as below. Decisions at the sample after T and later use the new
settings.

========================================  ==================================
Setting                                   Model
========================================  ==================================
E, gain code                              taken at each symbol boundary
                                          (timing section 4.3.8)
guard, branch locked                      restart at the next boundary
guard, branch in acquisition              restart after T if X is 0, then at
                                          every sample handled in the two
                                          cycles
capture loss or enable low                restart after T if X is 0, then at
                                          every sample until the line that
                                          ends it
========================================  ==================================

A capture loss stops the reads from the capture FIFO, so the front end has
taken every sample before the next flagged one when the restart reaches it.
An NCO word due at one of those samples is therefore still applied, and the
restart word follows it. The same cannot be known for a low enable, so an
enable change can differ from the RTL when it restarts the unit within 17
samples before a boundary.

When a reset ends a part, the symbol whose window was complete but whose
records were still leaving is given out whole, and the trailer of its frame
says where it was cut.

9.8.2 Matching
~~~~~~~~~~~~~~

The tracking branch symbols are grouped by the admission rule, within 48
samples of the earliest. Each frame is matched to the next group that holds
every branch of its header mask. Up to four such groups are tried after the
last matched frame, and every group is tried for the first frame. A group
whose start is more than 52 samples before the start that the combiner
expects after the last matched group is skipped without being counted. The
combiner discards such a symbol (combiner section 7.3), and after a whole
datapath reset that clears the timestamps this covers every symbol until
the new timestamps pass the old expected start.

The group is combined by the combiner model with the frame's branch set,
modulation and guard, and a header showing 256-QAM selects the 256-QAM
demapper. Each branch dropped in the trailer is cut after its first data
carrier without it and marked as aborted. A drop among the pilots gives
first = 0 however many pilots were combined, and when a reset empties the
FIFO that number depends on the clock phases. For such a frame all 100 pilots
are tried first and then every count from 0 to 99, the same count for every
branch dropped among the pilots. The model's frame, with the frame's symbol counter, must
equal the captured frame word for word. A frame that names a branch which
is not in track in the model therefore fails. A drop of a branch whose
model symbol is not aborted is printed as a note, because the model
predicts a drop only where the records stop at the branch side.

The checker decides the expect keys below. It lists every other key as
left to the testbench.

============  ==============================================================
Key           Check
============  ==============================================================
frames_min    at least this many frames matched
final_mask    branch mask of the last matched frame
exclusive     list of branch pairs never combined in the same frame
modulations   header modulations of the matched frames in order, with
              repeats merged
============  ==============================================================

9.9 Limits
----------

The combiner's reference lapses when every member of the last set has
been reset since (section 7). The checker judges that from the members of
each candidate group that belong to the last set, which must all come from
a later reset segment of their branch. A candidate group that holds only
branches outside the last set, such as a lone rejoined branch, keeps the
old reference in the checker, which the combiner may not do. The
combiner's lapse after 65,536 cycles without a decision is not followed. An enable change is followed with the
limit given in section 9.8.1, and no scenario changes the enable mask in
mid-run.
