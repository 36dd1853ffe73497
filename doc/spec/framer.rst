..
   ===========================================================================
   framer.rst : framer and LVDS transmitter
   ===========================================================================

8. Framer and Transmitter
=========================

The framer turns each combined symbol from the combiner (section 3.8) into
one frame of the output link (section 3.9) and sends it through the
transmitter. Its write side runs on clk_cmb. It packs header, soft values
and trailer into link FIFO entries of two 16-bit frame words. The link FIFO
(``async_fifo``, 256 entries of 36 bits, one EBR) carries them to clk_tx.
The transmit side sends one link word in every clk_tx cycle, computes the
CRC-32 over the frame words as they leave and appends it, and sends fill
words between frames and wherever no word is ready inside a frame. The
transmitter (``lvds_tx``) serialises each link word through six ODDRX2F
cells, four data lanes, the clock pair and the frame pair.

8.1 Ports
---------

The ports of ``framer`` are listed in the following table. The combiner
inputs are those of section 3.8, and at most one of hdr_valid, soft_valid
and tlr_valid may be asserted in a cycle.

=============  ======  ===  =======  =========================================
Port           Width   Dir  Clock    Function
=============  ======  ===  =======  =========================================
clk_cmb        1       in   -        84 MHz combiner clock
rst_cmb        1       in   clk_cmb  write side reset
hdr_valid      1       in   clk_cmb  symbol start, with hdr_count, hdr_mod,
                                     hdr_guard, hdr_mask and hdr_scale
soft_valid     1       in   clk_cmb  one data carrier's soft values in
                                     soft_data, b(0) in bits 31:28
tlr_valid      1       in   clk_cmb  symbol end, with tlr_drop and tlr_first
overflow       1       out  clk_cmb  one pulse for every frame lost or cut
clk_tx         1       in   -        144 MHz transmit clock
rst_tx         1       in   clk_tx   transmit side reset
link_data      16      out  clk_tx   link word
link_frame     4       out  clk_tx   frame pair pattern of the link word
frame_sent     1       out  clk_tx   with the last CRC word of every frame
fill_sent      1       out  clk_tx   with every fill word after the first
                                     word of a frame and before its last CRC
                                     word
=============  ======  ===  =======  =========================================

The ports of ``lvds_tx`` are listed in the following table. tx_eclk_stop is
an addition to the module list of the top level and drives the STOP input of
the bank 2 ECLKSYNCB that gives clk_tx_edge.

=============  ======  ===  =======  =========================================
Port           Width   Dir  Clock    Function
=============  ======  ===  =======  =========================================
clk_tx         1       in   -        144 MHz SCLK, PLL A CLKOS
clk_tx_edge    1       in   -        288 MHz ECLK, PLL A CLKOP via ECLKSYNCB
rst_tx         1       in   clk_tx   transmitter reset
link_data      16      in   clk_tx   link word
link_frame     4       in   clk_tx   frame pair pattern
tx_data        4       out  -        data lanes (LVDS)
tx_clk         1       out  -        clock pair, 1010 in every word (LVDS)
tx_frame       1       out  -        frame pair (LVDS)
tx_eclk_stop   1       out  clk_tx   stops clk_tx_edge during the reset
                                     sequence
=============  ======  ===  =======  =========================================

8.2 Write Side
--------------

Every input strobe becomes one event in a 16-entry queue. A sequencer takes
events from the queue and writes at most one FIFO entry per cycle. A header
takes three cycles (sync words, count and mode, scale and payload length),
a soft event one cycle and a trailer three cycles. The queue absorbs the
two extra cycles of every header and trailer. Soft values are
packed in order, four to a word, into a 64-bit window, and an entry is
written whenever eight or more values are held. The payload of 700 x 2m
values fills whole entries in every mode. Bits of soft_data below the 2m
values in use are ignored.

Each FIFO entry holds two frame words and four flags, as listed in the
following table. Word A is sent first.

=======  =======  ========================================================
Bits     Name     Meaning
=======  =======  ========================================================
35       first    word A is the first word of a frame
34       last     the frame ends with this entry, the CRC follows
33       half     only word A is valid
32       abort    no words, the frame in progress is cut
31:16    word A   frame word
15:0     word B   frame word
=======  =======  ========================================================

A frame takes three header entries, 175m payload entries and three trailer
entries, the last of them half full. The trailer's first-carrier words carry
FFFF hex where tlr_first is 1023 and the carrier number otherwise.

8.3 FIFO Sizing
---------------

The link carries 16 bits in every clk_tx cycle, 2.304 Gb/s. During the data
part of a symbol the combiner delivers up to one carrier per clk_cmb cycle.
At 256-QAM that is 32 bits per cycle, 2.688 Gb/s, so the FIFO grows by 384
Mb/s while the combiner catches up. In the worst case the whole payload of
700 carriers arrives at that rate, which takes 8.33 µs, and the FIFO then
holds 700 x 32 - 8.33 µs x 2.304 Gb/s = 3,200 bits. At 64-QAM the combiner
delivers at most 24 bits per cycle, 2.016 Gb/s, which is below the link
rate, so no backlog builds.

The FIFO is sized at 256 entries of 32 data bits, 8,192 bits, which is 2.5
times the worst backlog and fits one EBR in its 512 x 36 mode. The testbench
scenario with a 256-QAM symbol at the full combiner rate peaked at 104
entries (3,328 bits) at commit c791fb4, from ``python3 tests/tb/framer/run.py
nominal``. A
256-QAM frame occupies 1,415 link words (1,413 frame words and two fill
words before the CRC), 9.83 µs of link time, against a symbol period of
11.33 µs with the 64-sample guard.

8.4 Transmit Side and Fill Words
--------------------------------

The link FIFO is built with the registered option of ``async_fifo``. An
entry is written to the EBR from registers beside it a cycle after the
write side takes it, and the read side compares the pointers from
registers, so a new entry is seen one clk_tx cycle later. The FIFO's head
word is held in the EBR's output register. nextpnr times the EBR outputs
as unregistered in every mode, so the path from the EBR to its first
flip-flop still counts 4.10 ns of clock-to-output in its reports.

The transmit side is a chain of registers, listed in the following table.

======================  ======================================================
Register                Content
======================  ======================================================
fifo_word               the FIFO's head word, loaded in every cycle
entry, spare            two-entry skid buffer, the sequencer decodes entry
next_data               data half of the next link word, chosen by
                        second_word alone
next-word selects       entry word, CRC bits 31:16, CRC bits 15:0, each
                        one-hot, with the frame pattern and the count flags
link_data, link_frame   link word, loaded through two LUT levels
======================  ======================================================

The read enable is a register. It is asserted while the skid buffer has
room for one more entry beside the word in flight in fifo_word, and a word
is counted when the FIFO is not empty as well. A stream of two-word entries
is therefore sent without fill words. A pop in a cycle in which the FIFO
reports empty because one of its sides is in reset takes a word that is
never used, because the FIFO discards its whole content in the next cycle.
The spare register refills entry on a pop.

The sequencer decides each link word a cycle before it is sent, from the
entry register and its own state, and sends, in every clk_tx cycle, one of
the following.

========================  ====================================================
Link word                 When
========================  ====================================================
first word (1110)         word A of an entry flagged first, while no frame is
                          in progress
frame word (1100)         the next word of the frame in progress
fill word (1000, 0000)    no frame is in progress, or the next entry of the
                          frame in progress has not arrived
fill word                 twice after the last frame word, before the CRC
CRC words (1100)          bits 31:16, then 15:0
========================  ====================================================

Fill words inside a frame occur whenever the combiner delivers slower than
the link, which is always the case at QPSK and 16-QAM. The payload stays
contiguous in frame words because fill words are outside every frame count.
A new frame can start in the cycle after the last CRC word, so frames are
not always separated by fill words.

8.5 CRC
-------

The CRC-32 of section 3.9 is computed over the frame words as they leave,
16 bits per clk_tx cycle. Because the CRC is linear, the part that depends
on a word is computed from the link register in the cycle after the word is
sent and added to the state in the next cycle. This keeps the CRC logic out
of the path from the FIFO to the link register, and it is the reason for
the two fill words before the CRC words. The CRC register rests at its
initial value while no frame is in progress.

A frame that is cut ends with the bitwise complement of its correct CRC,
computed over the words that were actually sent, so it can never pass the
receiver's check.

8.6 Overflow and Resets
-----------------------

The link budget leaves no overflow at 64-QAM or at 256-QAM with one symbol
in the FIFO. When an entry nevertheless finds the FIFO full, the frame is
lost from that entry on. The rules are given in the following table. In
every case overflow pulses once for each frame lost or cut.

===============================  ============================================
Case                             Frame on the link
===============================  ============================================
header entry finds the FIFO      nothing of the frame is sent
full
later entry finds the FIFO       the words already queued are sent, then an
full                             abort entry closes the frame with the
                                 complemented CRC
header arrives before the        the frame in progress is closed as above
previous trailer
event lost to a full queue or    the frame in progress is closed as above,
two strobes in one cycle         and events are ignored until the next header
rst_tx asserted                  the FIFO is emptied, the frame being sent is
                                 cut with fill words and no CRC, and every
                                 frame with entries in the FIFO is lost
rst_cmb asserted                 the frame being sent is closed with the
                                 complemented CRC when the next frame starts,
                                 and overflow does not pulse
===============================  ============================================

While either side is in reset the FIFO takes no entry and reports empty to
the reader. It reports full to the writer throughout a read-side reset and
from the second cycle of a write-side reset, whose first cycle the writer
spends in the same reset, so no entry is taken by logic in reset. The write side sees
rst_tx through a synchroniser and counts the frame it was writing and any
complete frame whose last entry was still queued (at most one, because a
frame is never shorter than 181 entries). After a reset of clk_tx the
transmit side discards entries until one flagged first arrives. A first
entry that arrives while a frame is in progress closes that frame as
above, which covers a reset of the write side in mid-frame. A transmitter
reset in the five cycles between the last entry leaving the FIFO and the
last CRC word cuts a frame that is not counted.

8.7 Transmitter
---------------

Each ODDRX2F sends D0 first. Lane n sends bits 15 - 4n down to 12 - 4n of
the link word, the clock pair 1010 and the frame pair the link_frame
pattern, most significant bit first. The link word is registered once in
``lvds_tx`` before the cells.

The gearbox needs its edge clock stopped while the cells leave reset, so
that every cell starts its word on the same ECLK edge. ``lvds_tx`` runs the
sequence in the following table from rst_tx. clk_tx comes straight from PLL
A and keeps running throughout.

==========================  =================================================
Cycle of clk_tx             State
==========================  =================================================
while rst_tx is asserted    tx_eclk_stop and the ODDRX2F reset asserted
8 cycles after release      ODDRX2F reset released, edge clock still stopped
24 cycles after release     tx_eclk_stop released
==========================  =================================================

The device's four CLKDIVF all serve the ADCs, so SCLK is taken from PLL A
CLKOS and not divided from the edge clock. nextpnr does not time the
transfer from SCLK to ECLK inside ODDRX2F, so the transmit I/O budget
carries it as arithmetic. All six cells share both clocks, so whichever
ECLK edge takes a word, it takes it in every cell alike and the frame pair
still marks the word boundary. The transfer fails only if the SCLK edge at
the cells falls so close to an ECLK rising edge that the cells disagree.
The figures in the following table are assumed until measured.

=============================================  =========  =================
Item                                           Value      Source
=============================================  =========  =================
ECLK period                                    3.47 ns    288 MHz
SCLK insertion after ECLK at the cells         1.0 to     assumed
                                               2.5 ns
SCLK skew across the six cells                 0.10 ns    assumed
ECLK skew across the six cells                 0.05 ns    assumed
PLL A CLKOS to CLKOP phase error               0.10 ns    assumed
Setup and hold of the internal transfer        0.30 ns    assumed
Distance of SCLK from the nearest ECLK edge    0.97 ns    3.47 - 2.5
Margin                                         0.42 ns    0.97 - 0.55
=============================================  =========  =================

This remains a known risk until the phase is measured on the board.

8.8 Resources
-------------

The whole-design synthesis (``make synth`` at commit 3fb83ee) gives
``framer`` 1,122 LUT4, 440 flip-flops and one EBR, its link FIFO included
(148 LUT4 and 137 flip-flops), and ``lvds_tx`` 11 LUT4, 28 flip-flops and
six ODDRX2F. Together they take 1,133 of the 2,000 LUTs budgeted for
framing and transmission. Their timing out of context is kept in the run
record on framer out-of-context timing with next-word registers and a
registered link FIFO.

8.9 Verification
----------------

The unit testbench drives the framer from a stimulus file made by the
reference model, decodes the link words and compares every frame with
``frame_words`` of the model, CRC included. Every fill word must carry
0000 hex and every word must carry one of the three frame patterns. The
scenarios and their results, from ``python3 tests/tb/framer/run.py``, are
listed in the following table.

==============  ===================================  =========================
Scenario        Content                              Result
==============  ===================================  =========================
nominal         64-QAM, 16-QAM with drops in the     6 frames equal to the
                trailer, QPSK at one carrier per     model, QPSK frame 4,622
                four cycles, 256-QAM at the full     fill words inside, FIFO
                rate, 64-QAM, an empty 64-QAM        peak 104 entries
                frame (mask 0, scale 0)
back_to_back    four 256-QAM symbols, the first      frames 0, 1 and 3 equal,
                three with no gap at all             frame 2 cut, 1 overflow
tx_reset        rst_tx for 80 clk_cmb cycles in      frames 0 and 2 equal,
                mid-frame, carriers still arriving   frame 1 lost, 1 overflow
tx_reset_quiet  rst_tx during a pilot pass, and      frames 0 and 3 equal,
                5 cycles after a queued 256-QAM      frames 1 and 2 lost,
                frame                                2 overflows
cmb_reset       rst_cmb in mid-frame, next header    frames 0 and 2 equal,
                in the first cycle after it          frame 1 cut, 0 overflows
lvds_tx         3,000 random words through the       2,978 words decoded from
                ODDRX2F models after the reset       the pins in order
                sequence
==============  ===================================  =========================

Simulation normally takes the FIFO's behavioural array. With
``--ram-cell`` the testbench builds the DP16KD instance that synthesis
uses, with the model of rtl/sim in place of the cell. All six scenarios
pass that way at commit c791fb4, and nominal fails when DOB0 and DOB1 are
swapped in the instance.

Each check was seen to fail on a spoiled input (``--break data``,
``fill``, ``pattern``, ``overflow``, ``starve`` and ``order``) and on two
altered copies of the RTL given with ``--rtl``. Two strobes in one cycle
and a full event queue are not exercised, because a combiner that keeps to
section 3.8 cannot produce them.

8.10 Empty Frames
-----------------

A symbol that the combiner sends with hdr_mask 0 (section 7.9) becomes an
empty frame. It has the full length of its modulation, scale 0, a payload
of zero soft values and a trailer without drops, and the framer treats it
as any other frame. Because every tracking branch keeps sending start
records through a fade, the link carries one empty frame per symbol until
the branches leave track. The frame checker (``cofdm.frames``) matches an
empty frame against the model symbol of a group that holds a branch whose
pilots failed.
