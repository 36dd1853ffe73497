..
   ===========================================================================
   formats.rst : data formats at the unit boundaries
   ===========================================================================

3. Data Formats
===============

Every unit boundary carries one of the formats below. Widths are in bits,
signed values are two's complement, and bit 0 is the least significant bit.
Within the 96 MHz datapath a stream has a valid strobe and no back-pressure,
so every unit accepts one item in any cycle and tolerates any number of idle
cycles between items.

3.1 Carrier plan and pilots
---------------------------

FFT bin k (0 to 1023) is frequency k for k below 512 and k - 1024 otherwise.
The carriers are assigned as follows.

========================  ====================================================
Item                      Value
========================  ====================================================
Active carriers           frequencies -400 to -1 and +1 to +400 (800)
Pilots                    frequencies that are nonzero multiples of 8 within
                          the active range (100)
Data carriers             the other 700 active carriers
Nulls                     DC and every frequency above 400 in magnitude
Output position p         p = 0 to 1023, bin k = bitrev10(p)
Pilot positions           p = 0 to 127 (bins that are multiples of 8)
========================  ====================================================

The pilot sequence is PRBS9 (x^9 + x^5 + 1), register loaded with all ones,
one output bit per pilot, taken in order of increasing frequency from -400 to
+400. The output bit is the register's bit 9 (the bit shifted out), and the
register shifts in bit 9 XOR bit 5. Bit 0 gives pilot value c = +1 and bit 1
gives c = -1. The same sequence is sent in every symbol.

Data carriers are numbered d = 0 to 699 in increasing output position p.
The transmitter places the d-th QAM symbol of an OFDM symbol on data carrier
d, and soft values leave the receiver in the same order.

3.2 Modulation and soft-value convention
----------------------------------------

The modulation has m bits per axis (m = 1, 2, 3 and 4 for QPSK, 16-QAM,
64-QAM and 256-QAM). A data carrier carries 2m bits b(0) to b(2m-1). Bits
b(0) to b(m-1) select the in-phase level u_I and bits b(m) to b(2m-1) the
quadrature level u_Q, each from the odd integers -(2^m - 1) to 2^m - 1. The
carrier value is (u_I + j u_Q) times the grid step. Pilots are sent at 2^m
grid steps, so the pilot amplitude is one axis's full range and the data
levels fall at u / 2^m of it.

The Gray mapping of one axis is defined through the decision metrics that the
demapper uses. For an axis level u, let v(0) = u and
v(i) = 2^(m-i) - abs(v(i-1)) for i = 1 to m-1. Bit i of the axis is 0 when
v(i) is positive and 1 when it is negative. For m = 2 the levels +3, +1, -1
and -3 carry 01, 00, 10 and 11.

A soft value is a 4-bit two's complement number from -7 to +7. Its sign is
the hard decision (positive for bit 0, negative for bit 1), its magnitude the
confidence. The code 1000 (-8) is never sent.

3.3 ADC lanes
-------------

Each ADC is a dual 12-bit converter. Channel A carries the in-phase and
channel B the quadrature sample. The lane format is an assumed ADC figure.

=================  =========================================================
Item               Value
=================  =========================================================
Sample rate        96 Msps per channel
Sample code        12-bit two's complement
Lanes              two per channel, 576 Mb/s each, 6 bits per sample
Lane 0             D11, D9, D7, D5, D3, D1, in that order in time
Lane 1             D10, D8, D6, D4, D2, D0, in that order in time
Bit clock (DCO)    288 MHz, data change on both edges, edges centred in the
                   data eye
Frame clock (FCO)  96 MHz, high for the first three bit times of a sample
                   and low for the last three (pattern 111000)
=================  =========================================================

Each branch uses six input pairs (DCO, FCO and four data lanes), 24 in all.

3.4 Capture to datapath
-----------------------

The capture unit writes one 25-bit word per sample into its crossing FIFO:
a discontinuity flag, I[11:0] and Q[11:0]. The flag is set on the first
sample after any capture reset, edge-clock restart or word realignment.

On the 96 MHz side every sample read from the FIFO is given a timestamp, the
value of a 24-bit free-running counter of the 96 MHz clock that is common to
all branches. The counter is cleared only by a reset of the whole 96 MHz
datapath. Timestamps are compared modulo 2^24.

=============  =====  =====================================================
Signal         Width  Meaning
=============  =====  =====================================================
smp_valid      1      one sample this cycle
smp_disc       1      discontinuity flag
smp_i, smp_q   12     raw ADC codes
smp_time       24     timestamp of this sample
=============  =====  =====================================================

Inside top, the samples read from each capture FIFO stay visible to the
testbench as smp_valid[3:0], smp_disc[3:0], smp_i[b] and smp_q[b] (packed
[3:0][11:0]), beside the timestamp counter time_now[23:0], all in clk_dp.

3.5 Front end to timing and FFT
-------------------------------

The front end keeps the valid, discontinuity and timestamp of each sample
and replaces the codes with 16-bit corrected samples (fe_i, fe_q). One ADC
LSB is 16 LSB of the corrected sample, so an ADC full-scale code maps to
plus or minus 2^15.

The timing unit passes exactly 1,024 consecutive samples per window to the
FFT (win_valid, win_first on the first of them, win_i, win_q), and nothing
between windows. A window that has started is always completed. At the first
sample of each window the timing unit also pushes a symbol descriptor into
the branch's descriptor FIFO, from which the estimator pops it when the
symbol's first FFT output appears.

================  =====  ==================================================
Descriptor field  Width  Meaning
================  =====  ==================================================
time              24     timestamp of the window's first sample
gain              6      gain code in force during the window
sequence          8      branch symbol counter, for status only
track             1      the branch was tracking when the window started
nco               7      bits 16 to 10 of the NCO word in force during the
                         window, added by the branch wrapper (section 6.15)
================  =====  ==================================================

The guard test result is not a descriptor field. It is known only after
the window has ended and reaches the estimator on its own (section 4.3.9).

3.6 FFT output
--------------

The FFT emits 1,024 outputs per window in bit-reversed order (fft_valid,
fft_first at position 0, fft_re, fft_im). Outputs are 18-bit signed and scaled
so that fft = DFT(x) / 32, where DFT(x)[k] = sum over n of x[n]
exp(-j 2 pi n k / 1024), with the rounding and saturation fixed by the FFT's
own specification and the bit-exact model.

3.7 Branch record
-----------------

Each branch sends 72-bit records through its 96 to 84 MHz FIFO to the
combiner. A tracking symbol gives one start record, 800 carrier records in
output order (100 pilots, then 700 data carriers) and one end record. A
branch that loses lock in mid-symbol sends an abort record instead of the
rest. A symbol whose descriptor shows track = 0 sends nothing.

==========  ================================================================
Bits        Carrier record (kind = 0)
==========  ================================================================
71:70       kind (0 carrier, 1 start, 2 end, 3 abort)
69          pilot
68:59       bin k
58:41       z_re, real part of Z = conj(H') Y, 18-bit signed
40:23       z_im, imaginary part of Z, 18-bit signed
22:5        w = Re(conj(H') H), 18-bit unsigned
4:0         zero
==========  ================================================================

H is the branch's channel estimate at the carrier and H' = H 2^-e / g^2,
where g is the linear gain of the branch's gain code relative to the
reference code and e = e(c) - L is the symbol's record exponent, from the
code's exponent e(c) and the record shift L. Keeping H unscaled in the
product with Y and scaling only through H' puts the records of every branch
on an input-referred scale divided by 2^e, so that Z / W is the transmitted
value. The combiner takes e from the gain code and the record shift of the
start record and aligns the members' exponents before it sums them, which
keeps the sums maximum-ratio. The exponent table, the choice of L and the
shifts between these products and the record fields are given by the
estimator's specification.

==========  ================================================================
Bits        Start record (kind = 1)
==========  ================================================================
71:70       kind
69:46       time, timestamp of the window's first sample
45:40       gain code in force, which also selects the exponent of the
            symbol's carrier records
39:32       sequence
31          quality failure, the symbol failed the pilot quality test
            (section 6.13) or the guard test (section 4.3.12)
30          guard failure, the symbol failed the guard test
29:26       record shift L, 0 to 15 (section 6.4.1)
25:0        zero
==========  ================================================================

End and abort records carry only their kind, all other bits zero.

3.8 Combiner to framer
----------------------

The combiner hands the framer one symbol at a time in the 84 MHz domain.

==============  =====  ====================================================
Signal          Width  Meaning
==============  =====  ====================================================
hdr_valid       1      start of a symbol, with the fields below
hdr_count       16     combined symbol counter
hdr_mod         2      modulation (0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM)
hdr_guard       1      guard in force (0 for 128 samples, 1 for 64)
hdr_mask        4      branches combined in the symbol, 0 for an empty
                       symbol
hdr_scale       16     soft-value scale of the symbol, 0 for an empty
                       symbol
soft_valid      1      one data carrier's soft values
soft_data       32     2m soft values, b(0) in bits 31:28, then downwards
tlr_valid       1      end of a symbol, with the fields below
tlr_drop        4      branches dropped in mid-symbol
tlr_first0..3   10     first data carrier d combined without branch b
                       (1023 when it was not dropped)
==============  =====  ====================================================

3.9 Output link
---------------

The output link, its word and frame format and the CRC are specified in the
Interface document, section 2.

3.10 Naming
-----------

The clock domains and their signal prefixes are listed below. Every reset is
active high and synchronous to its own clock.

=============  =========  ==========  ======================================
Clock          Frequency  Reset       Domain
=============  =========  ==========  ======================================
clk_ref        24 MHz     rst_ref     clock and reset controller
clk_dp         96 MHz     rst_dp      branch datapaths (rst_branch[b] per
                                      branch), snapshot write
clk_host       48 MHz     rst_host    SPI slave, registers, snapshot read
clk_cmb        84 MHz     rst_cmb     combiner, framer write side
clk_tx         144 MHz    rst_tx      transmitter (clk_tx_edge 288 MHz)
clk_rx[b]      144 MHz    rst_rx[b]   capture of branch b (clk_rx_edge[b])
=============  =========  ==========  ======================================

3.11 Host port and registers
----------------------------

The SPI protocol and the register map are specified in the Interface
document, section 3.
