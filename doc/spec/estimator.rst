..
   ===========================================================================
   estimator.rst : pilot channel estimation and branch records
   ===========================================================================

6. Channel Estimation
=====================

Each branch has one ``estimator`` in the 96 MHz datapath, after its FFT. It
takes the 1,024 outputs of a window in bit-reversed order, builds the
channel estimate from the 100 pilots of the same symbol and sends the
combiner one record per active carrier (section 3.7). The pilots are output
positions 0 to 127, so the whole pilot table is written before the first
data carrier arrives at position 128. The pilots are then replayed, each
against an estimate formed from its neighbours without itself, so that its
record measures the estimation error. Every data carrier is interpolated
from the four nearest pilots, rescaled by the branch's gain and turned into
its Z and W products, one carrier per cycle. The data carriers wait in a
queue while the pilots are replayed, and the queue catches up with the FFT
before the symbol ends. The same unit runs the integer carrier search and
the pilot check for the timing unit.

6.1 Ports
---------

The ports are listed below. Every input is sampled on the rising edge of
``clk`` (clk_dp), and the reset is synchronous and active high.

===============  =====  ===  =================================================
Port             Width  Dir  Function
===============  =====  ===  =================================================
clk, rst         1      in   96 MHz datapath clock and branch reset
fft_valid        1      in   one FFT output this cycle
fft_first        1      in   output position 0 of a window
fft_re, fft_im   18     in   FFT output, signed (section 3.6)
gain             6      in   descriptor gain code, taken with fft_first
timestamp        24     in   descriptor time, taken with fft_first
sequence_number  8      in   descriptor sequence, taken with fft_first
nco_bin          7      in   bits 16 to 10 of the NCO word in force for the
                             window, taken with fft_first
track            1      in   descriptor track flag, taken with fft_first
search           1      in   run the integer search on this symbol, taken
                             with fft_first
guard_fail       1      in   the symbol failed the guard test (section
                             4.3.12), taken with the start record
abort            1      in   end the symbol in progress with an abort record
rec_valid        1      out  one record this cycle
rec_data         72     out  branch record (section 3.7)
rec_full         1      in   the record FIFO cannot take a record this cycle
drop_event       1      out  one cycle per symbol dropped or cut on rec_full
sym_done         1      out  the symbol's last output has been processed
pilot_pass       1      out  pilot quality test passed (section 6.13),
                             valid with sym_done
pilot_snr        10     out  pilot SNR of the last symbol that sent its
                             pilot records, 0.25 dB (section 6.14)
shift_valid      1      out  integer search result valid, with sym_done
shift            3      out  integer offset d, signed, -2 to +2
===============  =====  ===  =================================================

The descriptor fields are named timestamp and sequence_number because time
and sequence are SystemVerilog keywords.

6.2 Pilot Table
---------------

Pilot index i is bin / 8 (0 to 127). Every pilot is stored as
H_i = sat(c_i Y_i) per component, where c_i is its pilot value and sat
clips to the 18-bit range. The table is split into four banks by i mod 4,
so the four taps of a data carrier are read in one cycle, and has two pages,
one being written by the current symbol while the other still serves the
previous one. Each pilot is also written as a copy into bank i + 2 mod 4,
because a replayed pilot needs both i - 2 and i + 2, which share a bank.
Entry 0 stands for DC, which carries no pilot. It holds the cubic through
the pilots at -16, -8, +8 and +16::

    T = 4 (H(8) + H(-8)) - H(16) - H(-16),    H_0 = sat((85 T) >> 9)

where 85 / 512 replaces 1/6 so that the product needs two adders, and the
shift rounds down. The last
of these pilots arrives at position 127 and the first carrier that needs H_0
at position 128, which the pipeline allows for.

6.3 Interpolation
-----------------

A data carrier at bin k = 8i + j (j = 1 to 7) takes the taps p-1, p0, p1,
p2 from entries i - 1 to i + 2, modulo 128. Carriers -7 to +7 therefore
interpolate across DC through H_0. The interval from +392 to +400 (i = 49)
holds p1 in place of the missing pilot at +408, and the interval from -400
to -392 (i = 78) holds p0 in place of -408. No active carrier lies beyond
the outermost pilots. The estimate is

    H = sat(p0 + ((32 j (p1 - p0) - j (8 - j) (p-1 - p0 - p1 + p2) + 128) >> 8))

in which j / 8 and j (8 - j) / 256 are formed by one adder each. The
interpolator is the four-tap form without smoothing across pilots. The
interpolator study (run record "Pilot interpolator choice") measured it at
38.1 dB MER against the transmitted levels on the reference two-path
channel at E = 4, against 25.4 dB for linear interpolation, while a 1/4,
1/2, 1/4 smoothing filter capped either below 22 dB on that channel.

A pilot record leaves its own pilot out. Pilot i is estimated from the
cubic through the pilots i - 2, i - 1, i + 1 and i + 2, formed exactly as
the DC entry::

    T = 4 (H(i - 1) + H(i + 1)) - H(i - 2) - H(i + 2),    H = sat((85 T) >> 9)

A tap at index 0 is the DC entry. The pilots listed below have no pilot on
one side within 16 carriers, or would read their own value back through
the DC entry, so their records use their own H_i, which gives them zero
error.

=============  ============  =============================================
Pilot          Index i       Reason
=============  ============  =============================================
+8, -8         1, 127        the DC entry holds 2/3 of their own value
+392, -392     49, 79        no pilot at +408 or -408
+400, -400     50, 78        no pilot beyond the band edge
=============  ============  =============================================

The pilots at +16 and -16 use the DC entry as their outer tap, which
returns 1/36 of their own value. That is left in.

6.4 Gain Rescale and Record Scale
---------------------------------

The gain code's linear power gain g^2 relative to code 32 is an assumed
figure of the external gain stage, 1 dB per code step. The AGC holds codes
20 to 63 (section 4.2.4.3), so with the ADC at its target a branch's input
lies from 12 dB above to 31 dB below the level that code 32 gives. A record
scale that is input-referred to code 32 would then need 43 dB more range
than the 18-bit fields hold. The records therefore carry a floating scale.
Each code c has an exponent e(c), and each symbol has a record shift L
from 0 to 15, taken from the level of its own pilots (section 6.4.1). The
record fields of a symbol at code c are the input-referred values times
2^(L - e(c)), so its record exponent is e(c) - L. The estimator applies the
mantissa of the inverse gain and the shift, the start record carries L
(formats, section 3.7), and the combiner aligns the record exponents of its
members (section 7.5). With the ADC at the AGC's target L is 0.

The exponent rounds up, so that the mantissa never lifts a field above the
level of code 32::

    e(c) = ceil((32 - c) log2(10) / 10)
    G(c) = round(2^13 10^((32 - c) / 10) 2^-e(c))

for every code from 0 to 63. G lies from 4,106 to 8,192, that is 0 to 3 dB
below 2^13, and e runs from -10 to +4 over the codes that the AGC holds and
up to +11 at code 0, which only a manual code (GAIN b) can select.
Rounding e(c) to the nearest integer would centre G on 2^13 but lift the
fields by up to 1.5 dB. At the level of the top-level scenarios, 3 dB above
the AGC's default target, a QPSK pilot field on the reference two-path
channel keeps only 2.7 dB at code 32, so that lift and the AGC's dead band
of 1 dB would leave 0.2 dB. The tables
are given below. At code 32, e = 0 and G = 8,192, so that code gives the
records of the input-referred scale exactly.

====  ===  =====  ====  ===  =====  ====  ===  =====  ====  ===  =====
Code  e    G      Code  e    G      Code  e    G      Code  e    G
====  ===  =====  ====  ===  =====  ====  ===  =====  ====  ===  =====
0     11   6340   16    6    5096   32    0    8192   48    -5   6585
1     11   5036   17    5    8095   33    0    6507   49    -5   5230
2     10   8000   18    5    6430   34    0    5169   50    -5   4155
3     10   6355   19    5    5108   35    0    4106   51    -6   6600
4     10   5048   20    4    8115   36    -1   6523   52    -6   5243
5     9    8019   21    4    6446   37    -1   5181   53    -6   4165
6     9    6370   22    4    5120   38    -1   4115   54    -7   6616
7     9    5060   23    3    8134   39    -2   6538   55    -7   5255
8     8    8038   24    3    6461   40    -2   5193   56    -7   4174
9     8    6385   25    3    5132   41    -2   4125   57    -8   6632
10    8    5072   26    2    8153   42    -3   6554   58    -8   5268
11    7    8057   27    2    6476   43    -3   5206   59    -8   4184
12    7    6400   28    2    5144   44    -3   4135   60    -9   6648
13    7    5084   29    1    8173   45    -4   6569   61    -9   5280
14    6    8076   30    1    6492   46    -4   5218   62    -9   4194
15    6    6415   31    1    5157   47    -4   4145   63    -10  6663
====  ===  =====  ====  ===  =====  ====  ===  =====  ====  ===  =====

Each estimate is rescaled as H' = sat((H G 2^(L mod 4) + 4096) >> 13), and
the record fields are

    W = satu(Re(conj(H') H) >> D),    Z = sat(conj(H') Y >> D),
    D = 13 - 4 floor(L / 4)

where every shift here and in sections 6.3, 6.6 and 6.7 rounds half up
(2^(s-1) is added first) and satu clips to
0 to 2^18 - 1. Pilot and data records use the same two formulas, with H the
estimate of section 6.3 and Y the FFT output at the carrier. Z and W
therefore share one scale within a branch, Z / W is the transmitted value
relative to the pilot, and Z 2^(e(c) - L) and W 2^(e(c) - L) are
input-referred to code 32. At a pilot, c_i Z - W is the estimation error on
the record scale. The pilot check (section 6.6) and the carrier search
(section 6.7) use the same products with L = 0, because their sums are
formed before the last pilot arrives.
A data carrier that holds an interferer or lies next to the ADC's DC is
erased instead (section 6.15).

The shift of 13 is fixed by the level of the top-level scenarios, whose
ADC input lies 12 dB below full scale at code 32 (the channel back-off of
section 9.5, with full scale as in section 4.2.4.2), 3 dB above the AGC's
default target of 15 dB below full scale. Pilots are sent at a fixed
multiple of the grid step, so their share of the power depends on the
modulation, and a QPSK pilot field lies 0.94 dB above a 64-QAM one at the
same ADC level. On the reference two-path channel (second path at -6 dB
and 16 samples) the strongest pilots rise about 2.6 dB above the mean. A
shift of 12 left QPSK pilots on that channel at their limit, so the records
were lowered by 3 dB, which puts the scenarios' level where the default
target was.

The largest fields of 16 symbols on four branches at that level and code 32
are given in the following table (bit-exact model, ``python3
scripts/record_scale.py --build build/record_scale`` at commit 10903f7),
with the margin to saturation in dB of input power. No record saturated.

==========  ========  =======  =======  =======  ===========================
Modulation  Channel   Pilot z  Data z   W        Margins (dB), pilot z,
                                                 data z, W
==========  ========  =======  =======  =======  ===========================
QPSK        clean     38,044   19,396   38,255   5.4, 8.3, 8.4
QPSK        two-path  69,893   35,484   69,893   2.7, 5.7, 5.7
16-QAM      clean     32,280   24,419   32,280   6.1, 7.3, 9.1
16-QAM      two-path  57,939   43,313   57,939   3.5, 4.8, 6.6
64-QAM      clean     30,741   27,420   30,833   6.3, 6.8, 9.3
64-QAM      two-path  55,437   48,599   55,437   3.7, 4.3, 6.8
256-QAM     clean     30,926   29,323   31,522   6.3, 6.5, 9.2
256-QAM     two-path  56,110   52,607   56,110   3.7, 4.0, 6.7
==========  ========  =======  =======  =======  ===========================

The limits are 2^17 - 1 for z and 2^18 - 1 for W. The 256-QAM rows come
from the same script at commit 1ba5cc2, which gave every other row
unchanged.

With the ADC held at a target, the FFT output level does not depend on the
code, so a field at code c lies 10 log10(G(c) / 2^13) from its code-32 value,
0 to 3 dB below it. Its margin is the margin above plus that distance plus
the distance of the target below the scenarios' level. The smallest margin
of each modulation, the pilot z on the two-path channel, follows for the
codes whose G lies nearest 2^13 (the worst case) at the default target, at
the scenarios' level and at either with the ADC at the edge of the AGC's
dead band, 1 dB above the target.

==========  ===============  ===============  ================  ================
Modulation  Default target   Scenarios'       Default target,   Scenarios'
            (dB)             level (dB)       ADC 1 dB above    level, ADC 1 dB
                                              (dB)              above (dB)
==========  ===============  ===============  ================  ================
QPSK        5.7              2.7              4.7               1.7
16-QAM      6.5              3.5              5.5               2.5
64-QAM      6.7              3.7              5.7               2.7
256-QAM     6.7              3.7              5.7               2.7
==========  ===============  ===============  ================  ================

Every other code adds 0.9 to 3.0 dB (G / 2^13 of -0.90 to -3.00 dB), and a
clean channel adds about 2.6 dB more. Every field therefore stays below
saturation at every code on the reference two-path channel with the ADC
inside the AGC's dead band, at the default target and at a target up to
3 dB above it, for each modulation that was run. The codes whose G lies
within 0.11 dB of 2^13 are every third code from 2 to 32.

A branch held at the default target gives a mean pilot W of about 10,000
at code 32 (about 20,000 at the scenarios' level) and no less than half of
that at any code, so its own fields keep the resolution of code 32 within
3 dB. The lowest level in a sum is that of the combiner's weakest member
after its exponent is aligned, 2^-(E - e) of its own level. At the largest
difference of 14 (codes 20 and 63) its pilot W falls below 1 LSB, but its
share of the combined W is then 2^-14, and its rounding of at most half an
LSB a part lies about 90 dB below the strongest member's pilot, far below
the 33 dB MER target. A manual code below 20 can widen the difference to 21
(codes 0 and 63). A member more than 16 exponents below the largest is
left out of the sums (section 7.5), where its share of W would be below
2^-16.

6.4.1 Record Shift
^^^^^^^^^^^^^^^^^^

The exponent e(c) follows the gain code, so it measures a branch's total
input and not the level of its FFT output. With the AGC holding the ADC at
its target the two agree, but a branch held at a manual code far below the
one the AGC would choose has its FFT output far below the target. Its
records then fall below 1 LSB, and its e(c) is the largest of the members,
so the combiner shifted the other members' records right by up to 14. In
the worked case branches 1 to 3 are automatic at code 63 (e = -10) and
branch 0 has the same input at manual code 32 (e = 0), its ADC 31 dB below
its target. The combined MER against the twin was 37.9 dB.

Each symbol therefore takes a record shift L from its own pilots, which
brings its records back to the range of the target. The estimator forms
the OR of the real and imaginary parts of the symbol's 100 pilots as they
arrive, each part taken as x or -x - 1 (17 bits), and finds its leading
one p. The last pilot arrives at position 127, one cycle before the start
slot, so L is known before the first record is formed and holds until the
next symbol's start slot. L is chosen as follows.

==============  ===  ==============  ===
Leading one p   L    Leading one p   L
==============  ===  ==============  ===
12 to 16        0    8               10
11              4    7               12
10              6    6               14
9               8    5 or less, 0    15
==============  ===  ==============  ===

With the largest part below 2^(p+1), the squared magnitude of a pilot lies
below 2^(2p+3) and G is at most 2^13, so a pilot W whose estimate does not
exceed the pilots lies below 2^(2p - 10 + L), that is below 2^16 for L = 26
- 2p. Pilot z is bounded in the same way, and data carriers lie below the
pilots on every channel and modulation of the margin table above (256-QAM
included), so a shifted record keeps about 3 dB to its field limit. An
estimate exceeds its largest pilot by at most about two times (the cubic and
the four-tap filter of section 6.3), so H' stays below 2^(p + 6) and never
saturates for p of 11 or less. For p of 6 to 11 the largest pilot W of a
symbol lies from 2^12 to 2^16 whatever the code, so its own fields keep at
least 12 bits. A symbol at p of 12 or more keeps L = 0 and the records
above, which every symbol with the ADC inside the AGC's dead band does,
since its pilot parts reach about 2^13.5 at the default target.

The record exponent e(c) - L then follows the symbol's input-referred power
to within the range of its fields, and the largest exponent among the
members goes to the strongest, up to that range. A member that is weaker but
whose W sits low in its range can still hold the largest exponent. The
stronger member is then shifted right by no more than the ratio of the two
largest pilot W, at most 4 bits, and keeps its largest pilot W at or above
the weaker member's, that is above 2^12. A level step on a branch that the
AGC has not yet answered (section 4.2.4.8) changes L in the same symbol,
because L comes from that symbol's pilots. A step down is shifted back into
range, and a step up saturates as before, because L never shifts right.

The manual-code case was run on the bit-exact model with branch 0 at every
manual code from 20 to 35 beside three branches at code 63 with the same
input (``python3 scripts/record_scale.py --build build/record_scale`` at
commit 9891fa5, 16 symbols, seed 1, 64-QAM unless named). The table gives
the combined MER against the twin over the four-branch symbols with the
record shift and with L held at 0, and the combined symbols that held
branch 0. No record saturated in any row.

============  ==========  ============  ============  ===============
Manual code   Branch 0    MER, record   MER, L = 0    Branch 0
              ADC below   shift (dB)    (dB)          combined
              (dB)
============  ==========  ============  ============  ===============
20            43          44.35         7.94          9 of 9
21            42          45.25         7.99          9 of 9
22            41          46.12         7.86          9 of 9
23            40          47.01         16.22         9 of 9
24            39          47.88         16.08         9 of 9
25            38          48.76         15.98         9 of 9
26            37          50.13         22.94         9 of 9
27            36          50.90         22.90         9 of 9
28            35          51.75         22.95         9 of 9
29            34          52.72         27.08         9 of 9
30            33          53.55         26.93         9 of 9
31            32          54.16         26.97         9 of 9
32            31          55.00         38.75         9 of 9
33            30          56.04         38.92         9 of 9
34            29          56.35         38.84         9 of 9
35            28          56.70         39.02         9 of 9
32, 256-QAM   31          54.93         36.18         9 of 9
35, 256-QAM   28          56.89         36.29         9 of 9
============  ==========  ============  ============  ===============

In every row the guard correlator of branch 0 takes scale 4 (section
4.3.2.1) from the first acquisition block after reset, restarts at sample
527 and is combined in every combined symbol, 9 of 9, so every row meets
the script's rule (33 dB or more, no saturated record, branch 0 in every
combined symbol). When only the block of a search period was read (commit
6426308) the scale restart came at sample 1,678 and branch 0 was combined
in 8 of 9 symbols in every row. Before the scale (commit 1ba5cc2) branch 0
never reached tracking at codes 20 to 31 and was combined in 1, 0, 6 and 9
of 9 symbols at codes 32 to 35.
A tone that holds a branch's AGC was not run.

6.5 Records
-----------

A symbol whose descriptor shows track = 1 and that is not a search symbol
sends a start record, the 800 carrier records in output order (100 pilots,
then 700 data carriers, nulls dropped) and an end record. The start record
carries guard_fail in bit 30 and the quality failure in bit 31, which is
set when the symbol failed the pilot quality test (section 6.13) or the
guard test of the timing unit (section 4.3.12), and the record shift in
bits 29:26 (section 6.4.1). Other symbols send nothing. Once position 127
has arrived, the start record goes out,
then the pilot records from the replay and the data records from the queue
(section 6.9), and the end record goes out in the cycle after the last
carrier record. The start record waits with the pilots because the
combiner drops a member whose FIFO stays empty in mid-symbol while the
others have records waiting (section 7).
The special cases are listed below.

=================================  ===========================================
Case                               Records
=================================  ===========================================
abort with or before output 127    nothing
abort with output P, 128 <= P <=   records of positions below P, then abort
1023, or between P - 1 and P
abort after output 1023            ignored, the end record follows
fft_first before the previous      the previous symbol's waiting records
symbol's 1,024 outputs             are discarded, an abort record follows
                                   at once if its start record went out,
                                   and the new one starts normally
rec_full with the start record     symbol dropped, drop_event pulses
rec_full with a later record       that record is lost, the rest of the
                                   symbol is dropped, drop_event pulses, and
                                   an abort record follows once rec_full
                                   falls
=================================  ===========================================

A record presented while rec_full is high counts as lost, so the unit
never writes into a full FIFO. rec_full comes from the combiner across the
device, so the control state is formed both for a kept and for a lost
record, and rec_full only selects one. It must reach every register of the
unit through at most three LUT levels, which ``make far-inputs`` checks in
the synthesised netlist. If an abort record is still owed when the
next symbol's start record is due, the abort record takes the slot and the
new symbol is dropped as well.

A reset empties the pipeline, clears rec_valid, the record kind and the
search history. The 70 field bits of rec_data carry no reset. They are
picked from the pipeline alone and are undefined while rec_valid is low, so
rec_full reaches only the kind and the control state. The records of a symbol in flight stop without an end or abort
record, which is safe because the branch reset also empties the record
FIFO. FFT outputs are ignored until the next fft_first, which may arrive in
the first cycle after the reset ends.

6.6 Pilot Check
---------------

For every tracking symbol the unit forms, over the 49 pairs of neighbouring
pilots (a, b) = (i - 1, i) with i = 3, 5, ..., 49 and i = 79, 81, ..., 127,

    C = sum of sat(conj(H_a) H'_b >> 13),    P = sum of W_b

Pilot index i is the pilot at bin 8i, so index 0 is the DC entry and pair
(0, 1) is left out, as is pilot 50, which has no partner. H'_b is pilot b's
own table value after the gain rescale of section 6.4, and W_b is the
weight of section 6.4 formed from that value, satu(Re(conj(H'_b) H_b)
>> 13), not the record field W, which takes the neighbour estimate
(section 6.3).

C and P feed the pilot quality test of section 6.13, whose result leaves
on pilot_pass with sym_done. The timing unit counts a tracked symbol with
pilot_pass = 0 toward a restart (section 4.3.7). pilot_pass is loaded
from the sign of the quality accumulator at the symbol's last output, so
it never passes through the magnitude and search pipeline. On the
reference two-path channel at E = 4 the true ratio abs(C) / P is 0.95, and
with the carriers one or more bins off the pilots hold data and the sum no
longer adds coherently. The pairs with i odd are the ones whose second
pilot arrives 64 positions after the first, so the first is already in
the table. A search symbol has no pairs in the test and reports
pilot_pass = 0.

6.7 Integer Carrier Search
--------------------------

A symbol that has search set at fft_first is a search symbol. It sends no
records, stores its FFT outputs at bins p + d (d = -2, -1, +1, +2) for every
pilot bin p in the search store (section 6.9), and correlates them with the
values stored by the previous symbol::

    M(d) = mag(sum over pilots of sat(conj(Y_n-1(p + d)) Y_n(p + d) >> 13))

mag(x) is max(abs(re), abs(im)) plus half of min(abs(re), abs(im)),
rounded down, which reads 0 to 11.8 % high.

For d = 0 the pilot table's two pages serve as the store, so conj(H) H is
used, which equals conj(Y) Y at the pilots. The d with the largest M(d) is
returned in shift, ties going to the first in the order 0, +2, -2, +1, -1.
shift_valid is asserted only when the previous symbol was also a search
symbol and neither symbol was aborted or cut short. The bins of each offset
fall in one block of 128 output positions (d = 0 in 0 to 127, +2 in 256 to
383, -2 in 384 to 511, +1 in 512 to 639, -1 in 896 to 1021), so one sum
serves all five and is read out as the next block begins.

6.8 Latency
-----------

The pipeline from the feed to the record register is 14 cycles. A symbol's
pilot replay starts in the cycle after position 127 arrives and takes 128
cycles, so the data carriers leave up to 128 positions behind the FFT. The
queue skips the nulls and feeds one data carrier a cycle, except that it
pauses every eighth cycle while it is below position 720. The pause keeps
the records near the combiner's rate of 84 per microsecond, because at the
full rate the combiner FIFO of the earliest branch reached 127 of its 128
words with the branches 47 samples apart. With no bubbles on fft_valid the
queue meets the FFT by position 1015 at any phase of the pause, by the
arithmetic of the carrier plan. From there to the end of the symbol the
record of the output presented in cycle t goes out in cycle t + 14. The end record follows the last carrier record by one cycle, and sym_done,
shift_valid and shift are asserted 15 cycles (0.16 us) after the
symbol's last FFT output, against 16 agreed with the timing unit and the
0.25 us of the latency budget. pilot_pass is loaded one cycle earlier and
holds until the next symbol's last output.

6.9 Memories
------------

The unit uses 5 EBR. Four are the banks of the pilot table, each 256 words
of 36 bits (H or Y, 18 bits per component), with the contents listed below.

=========  =========  =====================================================
Address    Words      Content
=========  =========  =====================================================
0 to 31    32         pilot entries i / 4, page 0
32 to 63   32         pilot entries i / 4, page 1
64 to 95   32         copy of pilot i - 2 in bank i mod 4, page 0
96 to 127  32         copy, page 1
128 to     128        search store, (pilot index / 4, offset)
255
=========  =========  =====================================================

A pilot is written in the cycle after it arrives, and a search value one
cycle after its old value is read, so no word is read and written in the
same cycle.

The fifth EBR is the queue, 512 words of 36 bits. Every FFT output is
written at its position modulo 512 as it arrives. The replay reads the
pilots at 0 to 127 while the FFT writes 128 to 255, and the queue reads a
data carrier at most 128 positions behind the FFT, so no word is
overwritten before it is read. Where the queue meets the FFT, the output
goes straight to the pipeline and the word read is not used. The queue
takes the unit one EBR over the Architecture's line of 4, because the
pilot table's four read ports are busy in every replay and data cycle.

6.10 Multipliers
----------------

Each carrier, pilot or data, needs eight real 18 x 18 products: two for
H' = H G, four for conj(H') Y and two for Re(conj(H') H). At one carrier per cycle that is 8
MULT18 per branch. Linear interpolation with a stored H' would need 6, but
it needs two 72-bit banks for the same EBR count and loses 12.7 dB on the
reference two-path channel. The pilot check and the search reuse the Z
multipliers, because their symbols or positions make no Z product of their
own.

The customer's estimate for pilot channel estimation is 4 multipliers per
branch. Eight real products per carrier at one carrier per cycle cannot be
done with 4, because 800 carriers of 8 products take 6,400 products a
symbol against 4 x 1,152 = 4,608 multiplier cycles. The unit therefore uses
8 MULT18, 4 over the customer's figure on each branch and 16 over it on
the device. The Architecture's line of 6 to 8 rests on the same
arithmetic, but the overrun is counted against the customer's figure. The
budget of each side of the device is given in section 12.5.

The real products that each unit needs per item, at one item per cycle, are
derived below from the function the Architecture gives it. Each real product
of 18-bit operands takes one MULT18X18D, and a product done by shifts and
adds or by a CORDIC takes none, which is where the lower figures come from.
The synthesis report per unit must show a figure inside the range.

================  =================================  =======  ============
Unit              Real products per item             MULT18   Customer
================  =================================  =======  ============
front end         derotation 4 (0 with a CORDIC),    4 to 8   4
                  I/Q gain and phase 2, AGC power
                  2 (0 with abs sums)
timing            guard product 4 (0 from reduced-   2 to 6   2
                  width samples in LUTs), power 2
                  (0 with abs sums)
FFT               four complex twiddle products,     16       16
                  4 real each
estimator         section 6.10 above                 8        4
combiner          rotation 4, error power 2, soft    4 to 21  12
                  scale 3, exponent alignment 12
                  (0 with barrel shifters)
================  =================================  =======  ============

The timing unit's figure of 2 holds because its guard product is formed
without multipliers, from reduced-width samples in LUTs (section 4.3.10).
The combiner takes 21 in synthesis at e6cb0f3, because its exponent
alignment shifts through twelve MULT18 instead of barrel shifters, which
saved 745 LUT4 in the middle region (section 7.11).

6.11 Verification
-----------------

The unit testbench drives the RTL with 138 symbols of bit-exact FFT outputs
(transmitter, channel and FFT models), with bubbles, back-to-back symbols,
all 64 gain codes, aborts at positions 1, 127, 128, 200 (during the
replay), 333, 500, 650 (while the queue is behind) and 1023, a drop on
rec_full at the start record and one in mid-symbol, search runs at integer
offsets -2 to +2, a reset in mid-symbol followed by a search pair whose
first output arrives in the first cycle after the reset, and nine pilot
quality windows (three of noise alone, three 300 samples late and three
healthy at 10 dB carrier SNR), and five guard test symbols, four with
guard_fail set (two healthy, one aborted at position 400, one of noise
alone) and one healthy with it clear, and 16 record shift symbols whose
pilots fall one bit a symbol from about 2^13 to 2^1, which take every
shift of section 6.4.1, three of them with data carriers at 2^15 - 1 that
saturate the shifted records and one aborted at position 700. It checks
every record bit for bit against the model, the start record's flags in
bits 31 and 30 and its record shift included, the record order and
count of every symbol, every sym_done with its latency, pilot_pass and
pilot_snr, each search decision against the offset applied, that the
quality windows give the flags 1, 1, 1, 1, 1, 1, 0, 0, 0, and that no
control output is unknown after the first reset.
It runs with ``PYTHONPATH=model tests/tb/estimator/run.py --build
build/tb_estimator`` on Verilator or, with ``--simulator icarus``, on
Icarus, and ``--corrupt`` flips one expected bit and passes only if the
comparison then fails.

In every top-level scenario the testbench checks each carrier record that
the estimator presents. A pilot record must have no field at its limit. A
data record must have W below 2^18 - 1, and a z part may reach its limit
only where 7 W < 8 (2^17 - 1), that is where a 64-QAM corner (7/8 of the
pilot) would stay inside the field, so an interferer or a noisy carrier
outside the constellation is not counted. Erased carriers hold zero. Two
kinds of symbol are left out and counted as excused: a symbol followed by a
gain change at one of its branch's next two symbols, whose level the AGC
read off its target, and a symbol whose pilots failed the quality test
when its branch leaves track within the next three symbols. Records still
in doubt when the run ends are counted as errors. The testbench prints the
counts (``TB FIELDS``), and a run without that line fails.

6.12 Soft-Value Scale
---------------------

The combiner sets the soft-value scale of a symbol to 2^20 sum(W) /
sum(abs(e)^2) over the combined pilots, where e is the rotated combined
pilot less its expected value. With the pilot records of section 6.3 the
scale reads the SNR at a combined pilot as

    SNR = 10 log10(scale sum(W) / (100 2^20))

which is the mean pilot power over the mean error power when W is even
across the pilots. The error holds the pilot's own noise and the noise of
its estimate, 0.937 of a pilot's noise for the coefficients
(-85, 340, 340, -85) / 512, and the six pilots that keep their own value
add none. On AWGN at a per-carrier SNR s on each of four equal branches,
the expected figure for 64-QAM is therefore s + 1.55 dB (pilot power over
the mean carrier power) + 6.02 dB (four branches) - 2.87 dB + 0.27 dB,
that is s + 4.97 dB. This also tracks the data carriers, whose own
estimates carry between 0.64 and 0.84 of a pilot's noise.

The figures below come from the four-branch receiver model, 17 combined
64-QAM symbols per row, early window E = 4 (run record "Pilot records
against their neighbours", ``PYTHONPATH=model scripts/pilot_error_study.py
--symbols 24 --seed 7``). The data SNR is the data carriers' error against
the pilot power, measured on the bit-exact output.

==============  ========  ============  ===========  ============  ========
Channel         Expected  hdr_scale     SNR from     SNR, twin,    Data SNR
                (dB)      (median)      scale (dB)   no limit      (dB)
==============  ========  ============  ===========  ============  ========
clean           none      65535         35.7         47.6          54.3
AWGN 30 dB      35.0      55274         34.9         35.0          35.8
AWGN 20 dB      25.0      5780          25.2         25.2          25.9
AWGN 10 dB      15.0      511           15.0         15.0          16.0
two-path        none      7024          25.8         25.9          41.5
two-path 20 dB  25.0      3681          23.2         23.2          22.8
==============  ========  ============  ===========  ============  ========

Before this change every pilot record carried zero error and hdr_scale was
65535 on every row. On the clean channel the scale still reaches 65535,
because the combiner's 16-bit field ends at 35.7 dB at the nominal level.

Known weakness. On a frequency-selective channel the error of the cubic
across 16 carriers adds to the measured error. On the reference two-path
channel (second path -6 dB at 16 samples) at E = 4 it sets a floor of
25.9 dB on the SNR read from the scale, while the data carriers, which are
interpolated across 8 carriers, reach 41.5 dB. The scale is therefore
pessimistic on such a channel above about 20 dB SNR and close to right
below it.

6.13 Pilot Quality Test
-----------------------

Every tracking symbol's pilots are tested before its data carriers reach
the combiner, and a symbol that fails is not combined (section 7.3). The
test uses the pair sum C and the pair power P of section 6.6 and passes
when

    2 Re(C) > P

that is when the pilot pairs, projected on the real axis, correlate to more
than half of their power. Bit 31 of the start record is set when the test
fails, and also when the symbol failed the guard test (section 4.3.12).
The sums are complete when the last pair at position 127 leaves the
pipeline, one cycle ahead of the start record, so the flag costs no
latency. The unit keeps 2 Re(C) - P - 1 in one accumulator and takes its
sign bit.

The real part is used instead of the magnitude because the
pilot waveform repeats every 128 samples. After a camera restart or a jump
of the symbol phase the pilots still correlate, but with a phase step
phi = 2 pi 8 D / 1024 between neighbours for a window D samples off its
place, and the interpolated estimates of the data carriers are wrong. A healthy
window lies E plus the channel's delay from the body start, which turns C
by 0.2 rad at E = 4 and by about 0.34 rad on the reference two-path
channel.

The threshold follows from the statistics of 2 Re(C) - P over the N = 49
pairs. With the pilot H = h + n, noise of variance s2 per pilot, pilot
power A = abs(h)^2 and a phase step phi between neighbours, each pair
contributes a mean of A (2 cos phi - 1) - s2 and a variance of
2 A s2 (3 - 2 cos phi) + 3 s2^2. The sum is close to Gaussian, so with
the pilot SNR S = A / s2 the test fails with probability Q(z), where

    z = N (S (2 cos phi - 1) - 1) / sqrt(N (2 S (3 - 2 cos phi) + 3))

On noise alone z = -sqrt(N / 3) = -4.04, so a symbol of noise passes with
probability 2.7 x 10^-5. The specification takes 12 dB as the lowest
carrier SNR of a branch at which 64-QAM is meant to work (four such
branches combine to 18 dB). This is an assumed figure of the decoder board.
The pilots are 1.55 dB above the mean carrier power, so S = 13.55 dB there.
The probabilities of excluding a healthy branch are given in the following
table, with cos phi for E = 4.

==================================  =========  ========  ==================
Channel at 12 dB carrier SNR        cos phi    z         Exclusion
==================================  =========  ========  ==================
flat                                0.981      20.5      below 10^-90
reference two-path                  0.94       18.5      below 10^-75
==================================  =========  ========  ==================

The test excludes a healthy branch with a probability above 10^-6 only
below about 4 dB carrier SNR.

The same statistics show that the test is blind to a jump near a multiple
of 128 samples. A symbol passes on average when 2 cos phi - 1 > 1 / S,
which at S = 13.55 dB (22.65) needs cos phi above 0.522, so every jump
with abs(D mod 128) of 20 samples or less passes. These are 41 of the 128
residues of D. At D = 128 or -128 the phase step is 2 pi, every pilot is
unchanged, z = 21.8 and the symbol passes with certainty, while the window
holds 128 samples of the next symbol (D = 128) or is shifted cyclically,
which turns data carrier 8i + j by 45 degrees times j (D = -128). The
pilots read clean, so the soft-value scale would read high as well. No
test on the pilots alone can see a jump of 128 samples, because every
pilot lies on a multiple of 8 bins and turns by a multiple of 2 pi,
whichever pilots are paired. The guard test of the timing unit (section
4.3.12) compares the symbol's last guard samples with their copies at the
expected boundary, and its result sets bit 31 as well, so D = 128 is seen
before the data are combined. A late jump that leaves the window inside
the 128-sample guard with E + D of 108 to 128 passes the pilot test too.
The guard correlation at the expected boundary then pairs no guard sample
with its own copy and falls below half its power, so the peak part of the
guard test fails and the symbol is not combined either. Section 4.3.12.2
gives the jumps that neither test sees. The measured rates of the pilot
test are in the run record
"Pilot quality test and pilot SNR". A tracked symbol that fails the pilot test
reports pilot_pass = 0 as well, and three in a row restart the branch
(section 4.3.7). Until then a branch whose symbols fail stays in the
admission reference.

6.14 Pilot SNR
--------------

pilot_snr estimates the pilot SNR of a branch from the error of its pilot
records. For each pilot record e = (c z_re - W) + j z_im (section 6.4,
the sign of the imaginary part does not matter to mag), and over the 100
pilot records

    pilot_snr = clamp((385 (L(sum W) - L(sum mag(e))) + 8704) >> 10, 0, 1023)

in 0.25 dB, where mag is the estimate of section 6.6. L(x) is log2(x) in
steps of 1/64, formed as 64 n + T(f) from the position n of the leading
one and the five bits f below it, with T(f) = round(64 log2(1 + f / 32)).
L(0) is 0. 385 / 1024 stands for 80 log10(2) / 64. The constant of 8704
(2.0 dB) comes from the pilot error statistics. The error holds the
pilot's noise and 0.937 of it from the estimate, mag reads a complex
Gaussian error at 0.963 of its rms, and the six pilots of section 6.3 that
keep their own value add no error. The ratio sum W / sum mag(e) is then
sqrt(S) times 100 / (94 x 0.963 x sqrt(1.937)), which is 2.0 dB below
sqrt(S).

The sums are formed as the pilot records leave and are normalised one bit
a cycle after the last of them, so pilot_snr changes at most 34 cycles
after the last pilot record. It holds its value through symbols that send no
pilot records and reads 0 after a reset. The estimate reads high at low
SNR and is floored by the interpolation error on a frequency-selective
channel. The run record "Pilot quality test and pilot SNR" gives its mean
and spread against the true pilot SNR.

6.15 Strong Interferer
----------------------

A continuous-wave tone on one data carrier of one branch passes the front
end, the FFT, the estimator and the combiner. Every stage saturates and
none wraps, as listed in the following table.

=========================  =================================================
Stage                      Arithmetic at the tone
=========================  =================================================
FFT, full-weight stages    exact sum, saturated to 18 bits (section 5.3)
FFT, halving stages        (a + b + 1) >> 1 of 18-bit operands, which fits
FFT, twiddle products      rounded, saturated to 18 bits
estimator, Z and W         sat and satu of section 6.4
combiner, branch sum       four 18-bit fields in 20 bits, which fits
combiner, rotation         sat18 of section 7.6
combiner, demapper         metrics of at most 2^17 in 20 bits
=========================  =================================================

A data carrier of a tracking symbol whose FFT output has a part outside
-2^15 to 2^15 - 1 is erased, that is its record carries Z = 0 and W = 0,
so the combiner sums that carrier from the other branches alone. The limit
lies 11.6 dB above the largest part of a 64-QAM corner at the nominal level
(8,574), beyond the range in which the record fields of section 6.4 are
exact, so no carrier of a wanted signal that the records can carry is
erased. A tone on a data carrier is erased from -27 dBFS at any phase,
and from -30 dBFS at the most favourable one. Pilots are never erased.
The test reads three bits of each part, one stage before the products.

A data carrier of a tracking symbol that lies next to the ADC's DC is
erased in the same way, because the DC loop of section 4.2.2 damages it
where the channel estimate cannot see the damage. The DC lies at carrier
-(m + f) for the NCO word in force during the window, with m its integer
part (word bits 16 to 14, taken modulo 8, which covers the capture range of
section 4.3.10) and f its fraction, of which nco_bin holds the top four
bits (word bits 13 to 10). The carriers erased are listed in the following
table. The rule is the same at every modulation, since the estimator does
not know the modulation. Carrier 0 is the DC null and carries nothing, so
it is never among them, and no carrier is erased at zero offset.

===============  =================================
Word bits 13:10  Carriers erased
===============  =================================
0                -m
1 to 14          -m - 2 to -m + 1
15               -m - 1
===============  =================================

The loop's residual returns after the NCO as a tone at the DC. On a bin
the tone hits only the carrier under it, and off a bin it leaks into the
carriers nearby as any tone between bins does. The carriers within 2 bins
of the DC are therefore erased unless the word lies within 1/16 bin of a
whole bin, where only the carrier nearest the DC is. Carriers +1 and -1
stay combined at zero offset. A carrier that every branch erases is
combined from no branch, so each of its soft values is 0.

The bit-exact model was swept over the capture range with every branch at
the same offset, on a clean channel with the 128-sample guard, E = 4 and
the branch levels of qam256_cfo_plus_2p4, 40 frames an offset (run record
"Erasure width next to the ADC's DC", ``PYTHONPATH=model
scripts/dc_carrier_sweep.py --mod M --sweep -2.5 2.5 STEP [--seed 211]
--jobs 4``). The counts over the data carriers within 4 bins of the DC are
given in the following table for this rule (be8462c) and for the earlier
erasure of the carriers within 3/4 bin (48d39a4). The last columns give
the carriers that every branch erases in a frame and the lowest MER of a
carrier that some branch combined in every frame.

=============================  ======  ========  =======  ===========  ======  =======  =========
Sweep                          Frames  Erasure   Commit   Wrong signs  4 or    Erased   Lowest
                                                                       more    a frame  MER (dB)
=============================  ======  ========  =======  ===========  ======  =======  =========
256-QAM, 0.02 bin, seed 107    10,040  3/4 bin   48d39a4  430          145     1.20     19.8
256-QAM, 0.02 bin, seed 107    10,040  2 bins    be8462c  6            0       2.87     27.6
256-QAM, 0.02 bin, seed 211    10,040  3/4 bin   48d39a4  348          89      1.19     21.7
256-QAM, 0.02 bin, seed 211    10,040  2 bins    be8462c  3            0       2.85     27.4
64-QAM, 0.05 bin, seed 107     4,028   3/4 bin   48d39a4  1            0       1.18     21.4
64-QAM, 0.05 bin, seed 107     4,028   2 bins    be8462c  0            0       2.84     28.4
=============================  ======  ========  =======  ===========  ======  =======  =========

The wrong signs that remain at 256-QAM are of magnitude 1 and 2, on
carriers 2.2 to 2.8 bins from the DC at 27.6 to 31.3 dB MER, where 256-QAM
errs now and then on a clean channel. Every branch erases 3 or 4 carriers
where the word lies 1/16 bin or more from a whole bin, and at most 1
within it. The range is loaded from the descriptor as the symbol's first
output reaches stage 8, as a low and a high carrier (signed, 4 bits each,
equal for a single carrier), and the bin compare is registered at stage 10
and joins the erasure at stage 11.

The FFT output format carries a tone up to -18 dBFS. Above that the tone
must clip, and the FFT places the clip in its last stage, where each
output is one bin, up to -8 dBFS (section 5.4). Above -8 dBFS stage 2
clips, and the error reaches every bin congruent to the tone's bin modulo
8. A tone on a data carrier never shares that residue with a pilot, so the
pilots and the quality test are not disturbed by an on-bin tone. The
carriers that the scenario interferer_tone (tone at +203, 30 dB SNR, four
branches) showed with hard-decision errors in the bit-exact model
(``PYTHONPATH=model scripts/interferer_study.py``) are listed in the
following table.

=================  =========================================================
Tone level         Data carriers with errors
=================  =========================================================
-10 to -24 dBFS    none
-30 dBFS           +203 (4 errors in 7 symbols)
=================  =========================================================

The tone carrier itself is erased on the tone's branch from -27 dBFS and
decoded from the other three, so it shows no error from -10 to -24 dBFS.
Without the erasure its Z saturated, outweighed the other branches and
gave soft values that were wrong with full confidence. At -30 dBFS the
tone lies below the erasure limit at some phases and spoils its own
carrier, as any interferer of that size would.

The AGC of section 4.2.4 reads the power of the signal and the tone
together. Its full scale is a per-axis rms of 2^15 in front-end units
(S = 2^24, section 4.2.4.2), which is a complex rms of 2^15 sqrt(2) and so
3.0 dB above the FFT's full scale. Its default target of 15 dB below its
own full scale (AGC b reset value 1E00 hex) is therefore -12 dBFS at the
FFT input, and the dead band of section 4.2.4.3 (1 dB either way) holds a
tone that dominates the input between -11 and -13 dBFS, 5 to 7 dB above
the largest tone that the FFT output format carries. The FFT keeps such a
tone's clip in its last stage up to -8 dBFS, 3 dB above the top of that
range, so it hits no other carrier. The bit-exact model showed no carrier with
errors at -11, -12 and -13 dBFS over 7 symbols each (``PYTHONPATH=model
scripts/interferer_study.py --levels -11 -12 -13``). The pilot quality test
passes on such a branch, because the pilots are undisturbed, so the branch
stays combined, and the tone's own carrier is erased. An off-bin tone on
one branch below the level at which the window part leaves its symbols out
is combined at that branch's full weight. The data carriers within about
ten bins of it (tones 15 to 25 dB below the OFDM and DC steps of up to 300
codes) can then be decided wrong with full confidence, because the
branch weights and the soft-value scale are per symbol and not per
carrier. A DC offset step acts as such a tone at the branch's carrier
offset until the loop of section 4.2.2 has removed it. From about 8 dB below
the OFDM at half a bin it also fails the window part of the guard test, so
the branch's symbols are left out (section 4.3.12.3).
