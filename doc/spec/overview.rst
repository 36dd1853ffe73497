..
   ===========================================================================
   overview.rst : demodulator overview and feature summary
   ===========================================================================

1. Overview
===========

The demodulator receives four antenna branches of a COFDM camera link and
sends 4-bit soft values for the data carriers of every OFDM symbol to the
decoder board. It runs on an LFE5U-85F, speed grade 8, in the CABGA381
package.

Each branch is a dual 12-bit ADC at 96 Msps with two LVDS lanes per channel
and its own bit and frame clocks. Each branch has its own capture, front end,
symbol timing, streaming 1,024-point FFT and pilot channel estimator, in the
96 MHz datapath clock and placed beside its ADC's pins. The branches meet in
one combiner in the 84 MHz clock, which sums them by maximum ratio, removes
the common phase error of the combined symbol, demaps it and passes the soft
values to the framer. The framer sends one frame per symbol over four LVDS
data lanes with a clock and a frame pair at 576 Mb/s.

Nothing stores a frame. The pilots of a symbol leave the FFT before any of
its data carriers, so each branch's channel estimate, the combined common
phase error and the soft-value scale are known before the first data carrier
is processed. Each symbol's last soft bit leaves within two symbol periods of
its last sample at the ADC pins (section 12.1).

1.1 Signal
----------

A symbol is 1,024 samples plus a guard of 128 or 64 samples (12 us or
11.33 us at 96 Msps). Of its 1,024 carriers, 800 are active. Every eighth
active carrier is a pilot, and the other 700 carry QPSK, 16-QAM, 64-QAM or
256-QAM as the host selects at both ends of the link. The carrier plan is
given in section 3.1.

This specification describes release 1.1, the field update, which adds
256-QAM to release 1.0 (d893fce). Release 1.0 took the 64-sample guard as
well, but it had no 256-QAM demapper and demapped a requested 256-QAM as
64-QAM (Demodulator Interface, section 3.2). Both releases have the same
pins, clocks and floorplan.

1.2 Units
---------

The units, their clocks and their place in the datapath are listed in the
following table. Resources are given with each unit's own section.

==================================  =====  ===============  =========
Unit                                Count  Clock            Section
==================================  =====  ===============  =========
LVDS capture, crossing FIFO         4      clk_rx[b],       4.1
                                           clk_dp
Front end (DC, I/Q, derotation)     4      clk_dp           4.2
Guard correlation, symbol timing    4      clk_dp           4.3
Snapshot buffer                     4      clk_dp,          4.4
                                           clk_host
Streaming 1,024-point FFT           4      clk_dp           5
Pilot channel estimation            4      clk_dp           6
Combiner, phase correction,         1      clk_cmb          7
demapper
Framer and LVDS transmitter         1      clk_cmb, clk_tx  8
Register bus                        1      clk_host         10
Clock and reset controller          1      clk_ref          2.2
==================================  =====  ===============  =========
