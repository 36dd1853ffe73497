..
   ===========================================================================
   interface.rst : device ports, output link and host registers
   ===========================================================================

Demodulator Interface
=====================

This document specifies what is seen at the device pins and through the host
registers, fully enough to verify the device from its ports. Internal
formats and unit behaviour are in the specification (doc/spec).

1. Ports
--------

1.1 Port list
^^^^^^^^^^^^^

The device top level (module top) has the ports below. Each LVDS pair is one
port named for its positive pin. Vectors are indexed by branch b and lane l.

================  =====  ===  ================================================
Port              Width  Dir  Function
================  =====  ===  ================================================
clk_ref_24        1      in   24 MHz board reference
board_reset_n     1      in   board reset, active low
adc_dco           4      in   bit clock of ADC b (LVDS)
adc_fco           4      in   frame clock of ADC b (LVDS)
adc_data          16     in   lane l of ADC b at index 4b + l, lanes 0 and 1
                              of channel A then lanes 0 and 1 of channel B
                              (LVDS)
tx_data           4      out  output data lanes (LVDS)
tx_clk            1      out  output clock pair (LVDS)
tx_frame          1      out  output frame pair (LVDS)
gain_word         24     out  gain code of branch b at bits 6b+5 to 6b
gain_strobe       4      out  gain word strobe of branch b
spi_sclk          1      in   host SPI clock
spi_cs_n          1      in   host SPI chip select, active low
spi_mosi          1      in   host SPI data in
spi_miso          1      out  host SPI data out, high impedance while
                              spi_cs_n is high
irq_n             1      out  interrupt, active low
================  =====  ===  ================================================

Every LVDS input has 100 ohm differential termination on the die. The ADC lane
format is given in the specification, section 3.3. While its branch has a
symbol boundary, a gain word changes 34 samples before the boundary, so that
the step reaches the ADC inside the guard interval under the assumed board
figures of the specification, section 4.2.4.5. In the acquire state it changes
at once. gain_strobe rises one clk_dp cycle after its word has changed, stays
high for two cycles, and the word holds until at least one cycle after the
strobe has fallen, except when a reset of the branch loads 20 hex. The strobe
also rises once when the branch leaves reset, for that word. The timing at the
external gain stage is budgeted in the specification, section 12.3.

1.2 Pins
^^^^^^^^

Every port bit is placed as follows. The table is written by
scripts/pins.py from the device database, and constraints/pins.lpf carries
the same placement with the I/O type of every port.

.. pin table begin

==============  ====  ======  ====  ========  ========  =========  ==============================
Port            Ball  N ball  Bank  PIO       Function  Direction  I/O standard
==============  ====  ======  ====  ========  ========  =========  ==============================
adc_dco[0]      J20   K20     2     R44C126C  PCLKT2_0  in         LVDS DIFFRESISTOR=100
adc_fco[0]      F20   G20     2     R38C126C            in         LVDS DIFFRESISTOR=100
adc_data[0]     J17   J16     2     R20C126C            in         LVDS DIFFRESISTOR=100
adc_data[1]     G16   H16     2     R17C126C            in         LVDS DIFFRESISTOR=100
adc_data[2]     E18   F18     2     R14C126C            in         LVDS DIFFRESISTOR=100
adc_data[3]     E16   F16     2     R11C126C            in         LVDS DIFFRESISTOR=100
adc_dco[1]      L19   M19     3     R47C126C  PCLKT3_0  in         LVDS DIFFRESISTOR=100
adc_fco[1]      N18   P17     3     R53C126C            in         LVDS DIFFRESISTOR=100
adc_data[4]     R16   R17     3     R56C126C            in         LVDS DIFFRESISTOR=100
adc_data[5]     P19   P18     3     R83C126C            in         LVDS DIFFRESISTOR=100
adc_data[6]     T20   U20     3     R86C126C            in         LVDS DIFFRESISTOR=100
adc_data[7]     U19   T18     3     R89C126C            in         LVDS DIFFRESISTOR=100
adc_dco[2]      F2    E2      7     R44C0C    PCLKT7_0  in         LVDS DIFFRESISTOR=100
adc_fco[2]      D2    E1      7     R38C0C              in         LVDS DIFFRESISTOR=100
adc_data[8]     E5    F5      7     R20C0C              in         LVDS DIFFRESISTOR=100
adc_data[9]     C3    D3      7     R17C0C              in         LVDS DIFFRESISTOR=100
adc_data[10]    A3    B3      7     R14C0C              in         LVDS DIFFRESISTOR=100
adc_data[11]    B5    C5      7     R11C0C              in         LVDS DIFFRESISTOR=100
adc_dco[3]      H2    G1      6     R47C0C    PCLKT6_0  in         LVDS DIFFRESISTOR=100
adc_fco[3]      H1    K1      6     R53C0C              in         LVDS DIFFRESISTOR=100
adc_data[12]    L4    L5      6     R56C0C              in         LVDS DIFFRESISTOR=100
adc_data[13]    N4    P5      6     R83C0C              in         LVDS DIFFRESISTOR=100
adc_data[14]    L3    L2      6     R86C0C              in         LVDS DIFFRESISTOR=100
adc_data[15]    L1    N1      6     R89C0C              in         LVDS DIFFRESISTOR=100
tx_data[0]      D18   E17     2     R14C126A            out        LVDS
tx_data[1]      F17   G18     2     R17C126A            out        LVDS
tx_data[2]      H18   H17     2     R20C126A            out        LVDS
tx_data[3]      K16   K17     2     R29C126A            out        LVDS
tx_clk          C20   D19     2     R35C126A            out        LVDS
tx_frame        E20   F19     2     R38C126A            out        LVDS
clk_ref_24      B12           1     R0C71A    PCLKT1_0  in         LVCMOS33
spi_sclk        A12           1     R0C76A              in         LVCMOS33
spi_cs_n        A13           1     R0C76B              in         LVCMOS33 PULLMODE=UP
spi_mosi        B13           1     R0C78A              in         LVCMOS33
spi_miso        C13           1     R0C78B              out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
irq_n           D13           1     R0C80A              out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
board_reset_n   E13           1     R0C80B              in         LVCMOS33 PULLMODE=UP
gain_word[0]    A14           1     R0C83A              out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[1]    C14           1     R0C83B              out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[2]    D14           1     R0C85A              out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[3]    E14           1     R0C85B              out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[4]    A15           1     R0C103A             out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[5]    B15           1     R0C105A             out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_strobe[0]  C15           1     R0C105B             out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[6]    D15           1     R0C107A             out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[7]    E15           1     R0C107B             out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[8]    A16           1     R0C110A             out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[9]    B16           1     R0C110B             out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[10]   C16           1     R0C112A             out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[11]   D16           1     R0C112B             out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_strobe[1]  B17           1     R0C114A             out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[12]   E6            0     R0C6A               out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[13]   D6            0     R0C6B               out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[14]   E7            0     R0C9A               out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[15]   D7            0     R0C9B               out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[16]   C6            0     R0C11A              out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[17]   C7            0     R0C11B              out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_strobe[2]  E8            0     R0C13A              out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[18]   D8            0     R0C13B              out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[19]   C8            0     R0C15A              out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[20]   B8            0     R0C15B              out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[21]   A7            0     R0C18A              out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[22]   A8            0     R0C18B              out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_word[23]   D9            0     R0C20A              out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
gain_strobe[3]  E9            0     R0C20B              out        LVCMOS33 DRIVE=8 SLEWRATE=SLOW
==============  ====  ======  ====  ========  ========  =========  ==============================

.. pin table end

2. Output link
--------------

The transmitter drives four data lanes, a clock pair and a frame pair at
576 Mb/s. One link word lasts four bit times (one 144 MHz cycle). Lane n sends
bits 15 - 4n down to 12 - 4n of the 16-bit word, most significant bit first,
so one soft value travels on one lane in one word. The clock pair sends 1010
in every word (288 MHz, edge-aligned with the data). The frame pair marks the
kind of every word and gives the receiver its word boundary, because it rises
at the start of every word.

==========  ==============================================================
Frame pair  Word
==========  ==============================================================
1110        first word of a frame
1100        any other word of a frame
1000        fill word, data 0000 hex, outside every frame count and CRC
==========  ==============================================================

Fill words are sent between frames and wherever the framer has no word ready
inside a frame, so the payload stays contiguous in frame words.

A frame carries one symbol. Its frame words follow in this order.

=========  ===============================================================
Word       Content
=========  ===============================================================
0, 1       sync, 1ACF hex and FC1D hex
2          combined symbol counter
3          bits 15:14 modulation (section 3.2), bit 13 guard, bits 3:0
           branch mask
4          soft-value scale
5          payload length in words, 350 m
6 ...      payload, four soft values per word, first value in bits 15:12
then 5     trailer: drop mask in bits 3:0, then first data carrier without
           branch 0, 1, 2 and 3 (FFFF hex when it was not dropped)
then 2     CRC-32, bits 31:16 then 15:0
=========  ===============================================================

Bits that the table does not list are zero.

A frame with branch mask 0 is an empty frame. It is sent for a symbol
in which every admitted branch failed the pilot quality test or the guard
test, for example during a fade or after a camera restart, and carries scale 0 and zero soft values. A branch that
passes but lies outside the admitted set (more than 48 samples from it, as
the specification's section 7.3 rules) does not prevent an empty frame.

The CRC is CRC-32 as used by IEEE 802.3 (polynomial 04C11DB7 hex, reflected,
initial value and final XOR FFFFFFFF hex) over the frame words from the first
sync word to the last trailer word, each word taken as two bytes, high byte
first. It equals zlib's crc32 of those bytes.


3. Host port
------------

3.1 Protocol
^^^^^^^^^^^^

The host port is an SPI slave in mode 0 (SCLK idle low, both sides sample on
the rising edge), SCLK up to 12 MHz, oversampled by clk_host. A transaction
starts with CS_N falling and begins with a command byte, most significant bit
first: bit 7 is 1 for a read and 0 for a write, and bits 6:0 are the
register address. A write is followed by 16 data bits. A read is followed by
one dummy byte and then 16 data bits on MISO. While CS_N stays low, further
16-bit words go to or come from the next addresses (section 3.3). MISO
changes right after the slave detects a rising SCLK edge, which gives the
host one full SCLK period to sample it, and is high impedance while CS_N is
high.

The timing of the host port, with its assumed board figures, is derived in
the specification, section 10.3.

3.2 Registers
^^^^^^^^^^^^^

Every register is 16 bits wide. Bits not listed read as zero and ignore
writes, and addresses that are not listed read as zero and ignore writes.
RO is read-only, RW read-write, W1C cleared by writing 1 to a bit and RC
cleared by the read. A count is a 16-bit count that wraps, kept in the
domain of its events and cleared by that domain's reset, unless the table
says otherwise. The domain of each count is named in the table (combiner,
transmitter, branch). A status value or count reaches its register within
0.25 µs of the event. The reset values are those read after a host reset.
Read-only registers return them until the first status word lands, at most
0.25 µs later, except STATUS bits 13:8, which follow the PLL locks and the
DCO monitors at once.

The global registers follow.

=======  ================  ====  =======  ====================================
Address  Name              Type  Reset    Bits
=======  ================  ====  =======  ====================================
00       ID                RO    CF05     device identifier
01       CONTROL           RW    0F42     1:0 modulation, 2 guard 64,
                                          6:4 early window E (writes above 4
                                          are held at 4; E = 0 and 1 place
                                          the window as E = 2), 11:8 branch
                                          enable
02       RESET             RW    0000     3:0 capture b, 7:4 datapath branch
                                          b, 8 whole datapath, 9 combiner,
                                          10 transmitter (each held in reset
                                          while its bit is 1)
03       STATUS            RO    0000     3:0 branch tracking (0 for a branch
                                          in reset, section 3.5), 7:4 branch
                                          in the last combined symbol, 11:8
                                          DCO active, 12 PLL A lock, 13 PLL B
                                          lock
04       IRQ_STATUS        W1C   0000     3:0 capture FIFO fill alarm, 7:4
                                          branch loss, 8 framer overflow,
                                          9 combiner FIFO overflow, 10
                                          snapshot full, 11 empty frame sent
                                          (a header with no branch)
05       SYMBOLS           RO    0000     combined symbol counter of the
                                          last header (combiner)
06       SCALE             RO    0000     soft-value scale of the last header
                                          (combiner)
07       IRQ_MASK          RW    0000     11:0 enable of the IRQ_STATUS bit of
                                          the same number. irq_n is low while
                                          any enabled status bit is set.
08       DROPS             RO    0000     mid-symbol branch drops, one for
                                          every bit of a trailer's drop mask
                                          (count, combiner)
09       EMPTY_FRAMES      RO    0000     headers with no branch in the mask
                                          (count, combiner)
0A       FRAMES            RO    0000     frames whose last CRC word was sent
                                          (count, transmitter)
0B       FILL_WORDS        RO    0000     fill words sent after the first
                                          word of a frame and before its last
                                          CRC word (count, transmitter)
0C       OVERFLOWS         RO    0000     symbols lost to a framer overflow
                                          (count, combiner)
0D       TEST_PATTERN      RW    0000     11:0 word that every ADC in lane
                                          check sends on both channels
0E       LANE_CHECK        RW    0000     3:0 lane check on, bit a for ADC a
10       SNAP_CONTROL      RW    0000     0 arm (reads 1 while armed or
                                          filling), 1 trigger on branch loss,
                                          7:4 branches whose loss triggers
11       SNAP_STATUS       RO    0000     1:0 state (0 idle, 1 armed, 2
                                          filling, 3 full), 2 stale (the
                                          buffers may differ from the
                                          snapshot of SNAP_TIME), 7:4
                                          branches whose loss triggered
                                          the fill
12       SNAP_TIME_LOW     RO    0000     timestamp of the first sample, 15:0
13       SNAP_TIME_HIGH    RO    0000     timestamp of the first sample,
                                          7:0 holding bits 23:16
14       SNAP_ADDRESS      RW    0000     14:13 branch, 12:1 sample, 0 word
                                          of the sample
15       SNAP_DATA         RO             data window, see section 3.3
=======  ================  ====  =======  ====================================

The modulation field of CONTROL (bits 1:0) selects the modulation of the
data carriers, and the frame header (word 3, bits 15:14) reports the
modulation that the combiner used, with the codes in the following table.

====  ===========  ==============================================
Code  Release 1.1  Release 1.0
====  ===========  ==============================================
0     QPSK         QPSK
1     16-QAM       16-QAM
2     64-QAM       64-QAM
3     256-QAM      64-QAM, and the frame header reports code 2
====  ===========  ==============================================

Release 1.0 was built without the 256-QAM demapper, so it demapped code 3
as 64-QAM and sent 1,050 payload words. Release 1.1 sends 1,400 payload
words for code 3, and the other codes behave as in release 1.0.

Each ADC a has eight lane registers at 20 + 8a, listed in the following
table. The tap defaults are derived in the specification, section 12.3.

=======  ================  ====  =======  ====================================
Address  Name              Type  Reset    Bits
=======  ================  ====  =======  ====================================
20+8a    DELAY_01 a        RW    see      6:0 DELAYF tap of lane 0, 14:8 tap
                                 12.3     of lane 1
21+8a    DELAY_23 a        RW    see      6:0 DELAYF tap of lane 2, 14:8 tap
                                 12.3     of lane 3
22+8a    DELAY_FCO a       RW    see      6:0 DELAYF tap of FCO
                                 12.3
23+8a    FRAME_ERRORS a    RC    0000     FCO words that broke the frame
                                          pattern since the last read
24+8a    LANE_ERRORS a 0   RC    0000     words of lane 0 that differed from
                                          TEST_PATTERN since the last read,
                                          counted while LANE_CHECK a is on
25+8a    LANE_ERRORS a 1   RC    0000     the same for lane 1
26+8a    LANE_ERRORS a 2   RC    0000     the same for lane 2
27+8a    LANE_ERRORS a 3   RC    0000     the same for lane 3
=======  ================  ====  =======  ====================================

Each branch b has sixteen registers at 40 + 16b, listed in the following
table.

=======  ================  ====  =======  ====================================
Address  Name              Type  Reset    Bits
=======  ================  ====  =======  ====================================
40+16b   BRANCH b          RO    0000     1:0 lock state (0 acquire, 1
                                          search, 2 track, 3 in reset,
                                          section 3.5), 15:8 loss count
                                          (saturates at 255, host domain)
41+16b   RESTARTS b        RO    0000     returns to acquisition from a found
                                          symbol boundary (count, branch)
42+16b   CAPTURE_FILL b    RO    0000     capture FIFO fill level, 0 while
                                          capture b is in reset
43+16b   COMBINER_FILL b   RC    0000     highest combiner FIFO fill level
                                          since the last read
44+16b   CARRIER_BINS b    RO    0000     carrier offset in whole bins,
                                          signed, the NCO word over 2^14
                                          rounded to nearest, half up
45+16b   CARRIER_FRAC b    RO    0000     carrier offset less CARRIER_BINS,
                                          signed, in 2^-14 bin (-8192 to
                                          8191)
46+16b   SLIPS b           RO    0000     window slips of one sample (count,
                                          branch)
47+16b   PILOT_SNR b       RO    0000     9:0 pilot SNR estimate of the last
                                          symbol in 0.25 dB
48+16b   GAIN b            RW    0020     5:0 manual gain code, 0 to 63,
                                          every code rescaled
49+16b   AGC b             RW    1E00     0 automatic gain, 15:8 target
                                          level in 0.5 dB below full scale
4A+16b   GAIN_CODE b       RO    0020     5:0 gain code in force
4B+16b   IQ_CONTROL b      RW    0000     0 freeze the I/Q and DC terms,
                                          1 hold the I/Q terms at zero
4C+16b   IQ_GAIN b         RO    0000     I/Q gain term, signed, in 2^-16
4D+16b   IQ_PHASE b        RO    0000     I/Q phase term, signed, in 2^-16
4E+16b   DC_I b            RO    0000     DC estimate of I, signed, in 1/16
                                          ADC LSB
4F+16b   DC_Q b            RO    0000     DC estimate of Q, signed, in 1/16
                                          ADC LSB
=======  ================  ====  =======  ====================================

3.3 Bursts and the snapshot window
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In a burst the register address steps by one after every word, except at
SNAP_DATA, where it stays. Every read of SNAP_DATA returns the word that
SNAP_ADDRESS points at and then steps SNAP_ADDRESS by one, so a burst from
SNAP_DATA reads consecutive words of one branch's buffer. SNAP_ADDRESS
wraps from 7FFF hex to 0000 hex.

A snapshot holds 4,096 consecutive clk_dp cycles of every branch. Sample n
of every branch is the capture output of the cycle whose timestamp is
SNAP_TIME + n, modulo 2^24, so the four branches can be compared sample for
sample. A cycle in which the capture unit delivered no sample (a bubble or a
loss) is kept with its valid bit clear. The two words of a sample are given
in the following table, and every other bit reads as zero.

=====  =====  ================================================================
Word   Bits   Content
=====  =====  ================================================================
0      15     discontinuity flag of the sample
0      14     valid, a sample was delivered in this cycle
0      11:0   I code, 12-bit two's complement
1      11:0   Q code, 12-bit two's complement
=====  =====  ================================================================

A write of SNAP_CONTROL with bit 0 set arms a fill. With bit 1 clear the
fill takes the next 4,096 cycles. With bit 1 set the buffers run as a ring
until a branch named in bits 7:4 leaves the track state, and then hold the
4,096 cycles that end two cycles after that loss. All four branches stop in
the same cycle. A write with bit 0 clear cancels the fill. SNAP_STATUS reads
full and IRQ_STATUS bit 10 is set when the fill ends. SNAP_TIME and the
buffers are a snapshot while SNAP_STATUS bit 2 (stale) reads 0. Every arm
sets the bit and the next full status clears it, so a snapshot stays
readable through a cancel or a datapath reset only if no arm was written
after it. The bit also reads 1 after reset until the first snapshot is
full. The fill is specified in the specification, section 4.4.

3.4 Eye scan
^^^^^^^^^^^^

The host finds the centre of every lane's eye by moving its DELAYF tap
across the range and counting the words that break at each tap. A tap moved
across a bit edge shifts that lane by one bit, so the branch must be out of
the combiner while its taps are scanned. The scan of one ADC a runs as
follows.

1. Clear the branch enable bit of a in CONTROL.
2. Write tap 0 into the tap register, wait at least 4 µs and read the count
   register once, to discard the words broken by that first move.
3. For each tap t from 0 to 127 in steps of s, write t, wait a dwell time of
   at least 1 µs and at most 0.6 ms, and read the count register, whose
   value is the count of tap t.
4. Take the longest run of taps with a count of zero that has a tap with a
   count above zero at each end. The centre is halfway between those two
   taps, accurate to within one step s. Write it into the tap register.

A move takes 0.2 µs to reach the capture and 27.8 ns per tap, so a wait
of 0.2 µs + 27.8 ns x (tap distance) is enough for any move, and 4 µs from
any tap. The count read at a tap also holds the words taken at the previous
tap before the move landed, so an edge shows at the first tap past it in the
direction of the scan. A count register is the difference of two 16-bit
counts and reads 0 after exactly 65,536 broken words, which a lane outside
its eye reaches in 0.683 ms at 96 M words/s. The dwell limit of 0.6 ms
keeps every count below that.

For FCO the tap register is DELAY_FCO a and the count register FRAME_ERRORS
a. A move of FCO across a bit edge gives at least eight frame errors at the
tap it reaches, after which the capture realigns on FCO, so the counts mark
the edges while the taps in between count zero.

For data lane l the ADC must send its test pattern on both channels (set up
through the ADC's own interface), with the same 12-bit word in TEST_PATTERN
and bit a of LANE_CHECK set. The tap register is DELAY_01 a or DELAY_23 a,
whose other field keeps its value, and the count register LANE_ERRORS a l.
A data lane counts errors at every tap outside its eye. The pattern must
put both ones and zeros on every lane, or a lane shifted by one bit still
matches it.

Afterwards the host clears LANE_CHECK bit a, returns the ADC to conversions,
resets the capture (RESET bit a) so that the words realign with every lane at
its centre, and sets the branch enable bit again. The first sample after the
capture reset carries the discontinuity flag, at which the front end drops the
DC and I/Q terms that it took from the test pattern (specification, section
4.2.2), and the branch rejoins after acquisition. The procedure assumes that
the lanes of one ADC are skewed by well under half a unit interval (35 taps)
against each other, so that every centre lies in the same bit. A lane whose
eye shows only one edge has its centre 35 taps from that edge, on the side
that lies within 35 taps of the FCO centre.

A capture reset loads every DELAYF of ADC a with its default tap, and the
cell then steps back to its register value. The delay load is timed in the
following table, in cycles of the ADC's capture clock (clk_rx, half the DCO
rate, 144 MHz), counting as cycle 0 the first clk_rx cycle in which the
capture is out of reset. The cycles are derived in the specification,
section 4.1.4.

==================================  ==========================================
Event                               clk_rx cycle
==================================  ==========================================
default tap loaded (LOADN falls)    second rising edge after the capture
                                    reset is asserted
load released (LOADN rises)         2
tap step towards the register       4k (k = 1, 2, ...), one tap per step,
value (MOVE rises)                  the first step once the register value
                                    has crossed into clk_rx again after the
                                    reset (about 0.2 µs)
==================================  ==========================================

3.5 Branch datapath reset
^^^^^^^^^^^^^^^^^^^^^^^^^

The datapath of branch b is held in reset while RESET bit 4 + b or bit 8 is
set, and the clock and reset controller keeps it in reset for 16 clk_ref
cycles (667 ns) after the bit is cleared, 0.7 to 0.85 µs in all from the
clearing write to the end of the reset. The branch sends no status word
while it is in reset.

BRANCH b bits 1:0 read 3 and STATUS bit b reads 0 from the second clk_host
cycle after the RESET register takes a value that sets bit 4 + b or bit 8.
They go on reading 3 and 0 until the first status word that branch b sends
after its datapath reset ends has landed in the host domain, which is at
most 0.25 µs after the end of the reset. A read fetched in the first
clk_host cycle after the reset ends therefore still returns 3 and 0. From
that word on, both follow the branch's lock state again. STATUS bit 4 + b
comes from the combiner's last header and is not affected.

The host tells the first word after the reset from every earlier one by an
epoch bit that the branch steps as it enters reset. The hold therefore ends
only after a reset that the bit has actually caused. A bit set by one SPI
write and cleared by another is always seen, because a write lasts 2 µs. A
host reset clears the RESET register and the hold with it (section 4).

The registers of branch b behave as follows while its datapath is in reset.
A value that is kept is the one that the last word before the reset
carried.

=================  ============================================================
Register           During the reset
=================  ============================================================
BRANCH b           bits 1:0 read 3, the loss count in bits 15:8 is kept
RESTARTS b         kept, and the count starts again from zero with the
                   first word after the reset
CAPTURE_FILL b     kept
COMBINER_FILL b    not kept, follows the combiner FIFO of branch b and is
                   cleared by the read as usual
CARRIER_BINS b,    kept
CARRIER_FRAC b
SLIPS b            kept, and the count starts again from zero with the
                   first word after the reset
PILOT_SNR b        kept
GAIN b, AGC b,     not affected, because they are settings held in the host
IQ_CONTROL b       domain
GAIN_CODE b        kept, although gain_word b carries 20 hex during the reset
IQ_GAIN b,         kept
IQ_PHASE b,
DC_I b, DC_Q b
=================  ============================================================

A reset of the whole datapath (bit 8) does the same to all four branches
at once.

A datapath reset is not a loss. It steps no loss count, sets no IRQ_STATUS
bit 4 + b and triggers no snapshot.

4. Concurrent requests
----------------------

Where two requests can meet on one register, resource or time slot, the
outcome is listed in the following table. Where no order is given, the order
is free and the result is the same either way.

==============================  ==============================================
Requests                        Outcome
==============================  ==============================================
an IRQ_STATUS event and a       the event wins and the bit stays set
write of 1 to its bit in the
same cycle
an event on a bit that          the bit is set in IRQ_STATUS, and irq_n goes
IRQ_MASK disables               low one clk_host cycle after the mask bit is
                                written to 1
an IRQ_MASK write and an        irq_n follows IRQ_STATUS and IRQ_MASK as they
event in the same cycle         stand after that cycle, one cycle later
a read of a count or status     the read returns the value of the last status
value and an event on it        word before the word was fetched, and an event
                                is in every read fetched 0.25 µs or more after
                                it
a read of COMBINER_FILL b and   the read returns the level before the new
a new higher fill level         peak, and the new peak is returned by the next
                                read
a read of FRAME_ERRORS a or     the read returns the count up to the fetch,
LANE_ERRORS a l and a new       and the new error is returned by the next read
error
an RC register in a burst       it is cleared when the first bit of its word
                                is clocked, so every word of the burst clears
                                its own register once
a burst read that ends on a     the RC register after the last word is not
word boundary next to an RC     cleared
register
a burst read that starts at or  the address stays at SNAP_DATA, and every
runs into SNAP_DATA             further word is the next word of the snapshot
                                buffer
a host reset in the middle of   the rest of the transaction is ignored, MISO
a transaction                   is released, every register returns to its
                                reset value, and the next transaction is
                                served once CS_N has been seen high
a reset of the combiner, the    the domain's own counts restart from zero
transmitter or a branch         (DROPS, EMPTY_FRAMES, OVERFLOWS, SYMBOLS and
datapath and its counts         SCALE with the combiner, FRAMES and
                                FILL_WORDS with the transmitter, RESTARTS b
                                and SLIPS b with the branch), and a read
                                during the reset returns the last value sent
                                before it
a reset of the combiner, the    host-domain values keep counting: the loss
transmitter or a branch and     count in BRANCH b, COMBINER_FILL b,
the host-domain values          IRQ_STATUS, FRAME_ERRORS and LANE_ERRORS are
                                cleared only by a host reset
two CONTROL writes in a row     an SPI write lasts 2 µs, longer than the
                                crossing, so every value reaches every domain
                                in order, and the domain keeps the last
a CONTROL write of the          the combiner takes the modulation at its next
modulation during a symbol      symbol start, and that frame's header shows
                                the modulation used
a CONTROL write of guard or E   a branch in search or track takes it at its
                                next symbol boundary, and a branch in the
                                acquire state takes it at once, because it
                                has no boundary to wait for
a guard-length change           every branch returns to acquisition
a write of GAIN b or AGC b      the branch takes the target at the end of
during traffic                  its next level reading. With a symbol
                                boundary it takes the mode and GAIN b at the
                                sample 34 before that boundary, and in the
                                acquire state at once (section 4.2.4.4 of
                                the specification)
a RESET bit and a host reset    the host reset clears the RESET register, so
                                the domain leaves reset with the host. The
                                hold of section 3.5 is cleared too, so a
                                branch still in reset reads the lock state of
                                its last word before the reset until its
                                first word after it
start records of two branches   the order is free, because the branch set is
in one cycle                    decided from timestamps alone
a SNAP_DATA read while the      the word as it stands, from the new fill or an
snapshot is armed or filling    earlier one, and undefined if its entry is
                                written in the same cycle
an arm between two bursts that  the new fill starts at once, later words come
read a full snapshot            from either fill, SNAP_TIME and the sample
                                order keep the old snapshot, and SNAP_STATUS
                                bit 2 reads 1 until the new one is full
an arm while armed or filling   the fill starts again under the new settings,
                                and the abandoned fill sets no IRQ_STATUS
                                bit 10
a SNAP_CONTROL write with bit   the fill stops and SNAP_STATUS reads idle, the
0 clear                         buffers keep what was written
losses of two branches of the   both bits are set in SNAP_STATUS 7:4
mask in one cycle
a loss during a fill armed      the loss is ignored
with bit 1 clear
a datapath reset during a fill  the fill is abandoned, SNAP_STATUS reads idle
                                with bit 2 (stale) set, and SNAP_TIME keeps
                                the last full snapshot, which the buffers no
                                longer hold
a datapath reset while a        SNAP_STATUS reads idle with bit 2 clear, and
snapshot is full or being       the snapshot still reads word for word from
read, with no arm written       the first access after the reset
since it became full
SNAP_CONTROL writes during a    the last command is applied when the reset
datapath reset                  ends, however many were written. An arm whose
                                status had not reached the host domain when
                                the reset began may be applied again after it,
                                which only an arm applied within 0.25 µs of
                                the reset can be, and either outcome is
                                allowed
a board reset or a loss of      every domain is reset together, the fill ends
lock of PLL A during a fill or  with no IRQ_STATUS bit 10, the buffers keep
a read                          what was written, and SNAP_STATUS reads idle
                                with bit 2 set. The host domain has no reset
                                of its own at the pins, so the snapshot rows
                                for a host reset alone (specification, section
                                4.4.6) are seen only in the unit testbench
a burst from SNAP_DATA that     the word fetched after the last one is not
ends                            taken, so SNAP_ADDRESS does not step for it
an IQ_CONTROL b write while     the front end applies the new bits from the
samples flow                    first sample that enters it in the clk_dp
                                cycle in which they arrive, and IQ_GAIN b and
                                IQ_PHASE b read zero once a sample has passed
                                with bit 1 set
a datapath reset, capture       the I/Q terms, the DC estimates and the step
reset or capture loss of        count restart from zero at the first sample
branch b and its I/Q terms      after it, so the correction converges again
                                from its first step. IQ_CONTROL b bit 0 holds
                                them through a capture reset or loss, and not
                                through a datapath reset
a read of IQ_GAIN b, IQ_PHASE   the read returns the value held in one clk_dp
b, DC_I b or DC_Q b while the   cycle, carried with the branch's other status
term moves                      by one crossing, so it can be that crossing's
                                period old
a write of a DELAY register     the cell steps on from the tap it has reached
while its lane is still moving  towards the newest value
a capture reset and the eye     FRAME_ERRORS and LANE_ERRORS are not cleared,
counts                          and the words broken by the reset and the
                                search after it are counted
a write of a DELAY register     the cell is held at its default tap until
during a capture reset          clk_rx cycle 2 after the reset, then moves to
                                the register value (section 3.4)
==============================  ==============================================
