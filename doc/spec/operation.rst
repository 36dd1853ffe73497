..
   ===========================================================================
   operation.rst : bring-up and running of the receiver
   ===========================================================================

13. Operation
=============

The receiver runs without host action once its clocks have locked. Every
register resets to a working setting (64-QAM, 128-sample guard, early window
E = 4, all four branches enabled, manual gain code 32, I/Q correction
running), so each branch acquires the camera's signal on its own and joins
the combiner when it tracks. The host changes settings, watches the status
and counts, and uses the snapshot buffer and the eye scan for diagnosis.
This section gives the order of events and refers to the unit sections for
their rules.

13.1 Bring-up
-------------

After configuration every domain is held in reset until both PLLs lock, and
each capture then runs its sync sequence (section 4.1.7). A capture aligns
on FCO and delivers its first sample with the discontinuity flag, which
starts the branch's acquisition. A branch reaches the track state about
8,063 samples (84 µs) after its epoch (section 4.3.10), and its start
records are admitted from its next symbol (section 7.3). Frames leave the
link from the first combined symbol. Until then the link carries fill words
only.

The host's usual first steps are listed in the following table. None is
needed for the receiver to run.

====  ==================================================  =================
Step  Action                                              Reference
====  ==================================================  =================
1     read ID (CF05 hex) and STATUS bits 13:12 (both      interface 3.2
      PLLs locked)
2     run the eye scan of each ADC if the board's clock   interface 3.4
      path is not yet known
3     write CONTROL for modulation, guard and E, and AGC  interface 3.2
      b for automatic gain
4     write IRQ_MASK for the events the host handles      interface 3.2
5     wait for STATUS bits 3:0 (tracking) and 7:4         interface 3.2
      (combined)
====  ==================================================  =================

13.2 Branch States
------------------

Each branch is in one of three lock states (section 4.3.7), read in
BRANCH b bits 1:0. The states and what moves a branch between them are
listed in the following table.

=========  ==========================  ====================================
State      Branch activity             Left by
=========  ==========================  ====================================
acquire    guard correlation over one  a peak, to search
           search period, AGC steps
           at once
search     two windows for the         a shift, to track, or no shift by
           integer carrier search      b(5), to acquire
track      every window sent to the    any restart, to acquire, with a
           combiner                    pulse of loss_event
=========  ==========================  ====================================

A restart is caused by a discontinuity flag, a capture loss, a low branch
enable bit, a guard-length change, three bad symbols in a row or three
tracked symbols in a row that fail the pilot test, and returns the branch
to acquire at once (section 4.3.7). RESTARTS b counts the returns and the
loss count in BRANCH b counts the losses from track.

13.3 Loss and Rejoin
--------------------

A branch that loses its bit clock or its lane alignment raises a capture
loss within 104 ns of the last word written (section 4.1.6), leaves track
and sends no further start record. The combiner drops it in mid-symbol
when another member has held a record for 16 cycles, or after 96 cycles
of stall (section 7.4), so the symbol in flight carries the drop in its
trailer and the next symbol is decided without the branch. When the capture has realigned, the branch acquires again and
rejoins if its timestamp lies within 48 samples of the admitted set. The
other branches are not disturbed. The scenarios dco_pause, reset_capture
and early_rejoin show both steps.

13.4 Pilot Quality and Empty Frames
-----------------------------------

Every tracking symbol passes the pilot quality test of section 6.13 and
the guard test of section 4.3.12 before its data carriers are combined. A
branch whose symbol fails stays admitted and in the reference, but the
symbol is not combined (section 7.3). When
every admitted branch fails, for example in a fade, the combiner sends an
empty frame with branch mask 0 and scale 0 (section 7.9), the host counts
it in EMPTY_FRAMES, and IRQ_STATUS bit 11 is set. A branch that fails
repeatedly leaves by the lock rule, which counts a failed peak part and a
window part that fails under a strong guard correlation as bad symbols, or
after three tracked symbols in a row that fail the pilot test. A branch
whose symbols fail only the window part, as at low SNR or under an off-bin
tone, stays in track. The pilot test does not see a jump of the symbol
phase near a multiple of 128 samples (section 6.13), and the guard test
sees every such jump except early jumps of up to 15 samples and late jumps
of up to 89 samples (39 with the 64-sample guard) that leave the window
inside the guard (section 4.3.12.2). Of the late jumps inside the guard
at E = 4, those of 1 to 16 samples are combined. Those of 17 to 103
samples fail the pilot test, and those of 104 to 124, which only the
128-sample guard allows, pass it and fail the peak part of the guard test.
Either way the symbols are not combined, and the branch restarts after
three of them (sections 4.3.7 and 4.3.12.4).

13.5 Gain and I/Q Correction at Start-up
----------------------------------------

In automatic mode the AGC steps at once in the acquire state, reading the
level over blocks of 512 samples, and from the first boundary it loads each
code 34 samples before a boundary, so that the step lands in a guard
interval (sections 4.2.4.4 and 4.2.4.5). A level 25 dB below the target
settled within 1.3 symbols in agc_startup. A dominant interferer is held
at the same target as the signal, which puts it at -11 to -13 dBFS in the
FFT (section 6.15). The DC estimates and the blind I/Q terms start from zero
after a branch reset and at the flagged first sample after every capture
loss, and converge from the data (sections 4.2.2 and 4.2.5). From the first
boundary on, the DC estimate is held and updated once a symbol from the
guard and its copy, and every restart hands it back to the loop.
The host can freeze both with IQ_CONTROL b bit 0, for example during a
snapshot, or hold the I/Q terms at zero with bit 1.

13.6 Mode Changes
-----------------

Every register write reaches its domain before the next SPI write can
(Interface document, section 4), and is taken at the point listed in the
following table.

======================  =================================================
Write                   Effect
======================  =================================================
CONTROL modulation      taken by the combiner at its next symbol decision,
                        and shown in that frame's header (section 7.3)
CONTROL guard 64        every branch returns to acquire at its next
                        boundary in search or track, at once in acquire
                        (section 4.3.7)
CONTROL E               taken at the next boundary in search or track, at
                        once in acquire
CONTROL branch enable   a low bit restarts the branch in every cycle and
                        the combiner discards its records. A high bit lets
                        it acquire and rejoin
GAIN b, AGC b           mode and GAIN b taken at the load sample 34
                        samples before a boundary, at once in acquire, and
                        the target at the end of the next level reading
                        (section 4.2.4.4)
IQ_CONTROL b            applied from the first sample that enters the front
                        end after it arrives (section 4.2.5)
RESET bits              the domain is held in reset while its bit is 1
                        (section 2.2)
DELAY registers         the cell moves one tap every 27.8 ns to the new
                        value (section 4.1.4)
======================  =================================================

Outcomes of writes that meet other requests are given in the Interface
document, section 4.

13.7 Snapshot
-------------

The host arms a fill with SNAP_CONTROL (section 4.4.3). With bit 1 clear
the buffers take the next 4,096 cycles of every branch. With bit 1 set they
run as a ring until a branch of the mask leaves track, and then hold the
4,096 cycles that end two cycles after that loss. Note that a loss by three
bad symbols is raised five symbols after the first of them, so its cause
lies before the buffers. The host waits for SNAP_STATUS to read full (or
for IRQ_STATUS bit 10), reads SNAP_TIME, and reads each branch in one burst
of 8,192 words from SNAP_DATA. A snapshot read later, after a cancel or a
datapath reset, is valid only while SNAP_STATUS bit 2 (stale) reads 0.

13.8 Eye Scan
-------------

The eye scan of interface section 3.4 is run one ADC at a time, with that
branch disabled in CONTROL, so the other three keep the link running. After
the scan the capture is reset so that the words realign at the new taps,
and the branch rejoins through acquisition as in section 13.3. The scan
needs a wait of 4 µs after the first move and a dwell of at most 0.6 ms at
every tap.
