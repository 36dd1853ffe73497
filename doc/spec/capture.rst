..
   ===========================================================================
   capture.rst : ADC capture, clock and reset controller, primitive models
   ===========================================================================

4. Branch Datapath
==================

Each branch has its own capture, front end and symbol timing, described in
this section, followed by its FFT (section 5) and channel estimator
(section 6).

4.1 Capture
-----------

Each ADC has its own capture unit, placed in the ADC's bank. The bit clock
(DCO) drives an edge clock synchroniser (ECLKSYNCB) and a divide-by-2 clock
divider (CLKDIVF), which give the 288 MHz edge clock ``clk_rx_edge`` and the
144 MHz capture clock ``clk_rx``. The frame clock (FCO) and the four data
lanes each pass an input delay (DELAYF), whose tap the host sets, into a 4:1
input gearbox (IDDRX2F). In clk_rx a fabric gearbox turns the 4-bit nibbles into 6-bit
words, aligns them on the frame clock and assembles one sample (I and Q,
formats 3.3) from every word. The samples cross to clk_dp through a
Gray-pointer FIFO, which the clk_dp reader keeps half full. Samples leave as
the stream of formats 3.4, without the timestamp, which the branch adds.

4.1.1 Ports
~~~~~~~~~~~

The ports of ``capture`` are listed in the following table.

==============  ======  ===  =========  =====================================
Port            Width   Dir  Clock      Function
==============  ======  ===  =========  =====================================
dco             1       in   -          ADC bit clock, 288 MHz (LVDS)
fco             1       in   dco        ADC frame clock (LVDS)
lane            4       in   dco        I lane 0, I lane 1, Q lane 0, Q lane
                                        1 (LVDS)
clk_ref         1       in   -          24 MHz reference
eclk_stop       1       in   clk_ref    stops the edge clock
div_reset       1       in   clk_ref    resets the clock divider
rst_rx          1       in   clk_ref    capture reset, synchronised inside
clk_rx          1       out  -          144 MHz capture clock
clk_dp          1       in   -          96 MHz datapath clock
rst_branch      1       in   clk_dp     reset of the FIFO read side
smp_valid       1       out  clk_dp     one sample this cycle
smp_disc        1       out  clk_dp     discontinuity flag
smp_i, smp_q    12      out  clk_dp     raw ADC codes
fill_level      10      out  clk_dp     FIFO fill level in samples
fill_alarm      1       out  clk_dp     fill level outside the window
loss            1       out  clk_dp     capture not delivering samples
clk_host        1       in   -          48 MHz host clock
rst_host        1       in   clk_host   host reset, source side of the tap
                                        crossing
lane_delay      5 x 7   in   clk_host   DELAYF taps of lanes 0 to 3, then
                                        FCO
test_pattern    12      in   clk_host   word of the ADC test pattern
lane_check      1       in   clk_host   count lane errors against the
                                        pattern
frame_errors    16      out  clk_host   wrapping count of frame errors
lane_errors     4 x 16  out  clk_host   wrapping count of lane errors per
                                        lane
==============  ======  ===  =========  =====================================

The parameters are given in the following table.

==============  =======  ===================================================
Parameter       Default  Meaning
==============  =======  ===================================================
BRANCH          0        branch number, for names only
FIFO_BITS       4        FIFO depth 2^FIFO_BITS (16 samples)
ALARM_MARGIN    4        fill alarm beyond half depth plus or minus this
STALL_CYCLES    6        clk_dp cycles without a write that make a loss
EDGE_BRIDGE     0        drive the ECLKSYNCB through an ECLKBRIDGECS, and
                         add the bridge's taps to the default tap
==============  =======  ===================================================

The default tap of every lane and of FCO is set in ``capture_pkg`` (40 taps,
50 with EDGE_BRIDGE), as derived in section 12.3. The host registers reset
to the same values.

The writer puts two words into the FIFO in every three clk_rx cycles, so in
normal running clk_dp sees the write pointer move at least every second
cycle. A stall of six cycles (62.5 ns) therefore means lost samples. The
plan's 16 cycles (167 ns) let a DCO pause of 100 ns, which loses about ten
samples, pass without a loss, and the branch then stayed combined with its
windows ten samples late.

4.1.2 Clocking
~~~~~~~~~~~~~~

The edge clock and the divided clock come from the DCO alone, so the capture
domain follows the ADC clock exactly. The stop and divider reset inputs are
registered in clk_ref inside the unit before they reach the clock cells.
IDDRX2F delivers per clk_rx cycle four bits, Q0 first in time, taken on both
edges of the edge clock. ALIGNWD of IDDRX2F and CLKDIVF is tied low, because
alignment is done in fabric (section 4.1.3).

Each side of the device has two CLKDIVF, one for each edge clock index, and
an edge clock of index n reaches only the CLKDIVF of index n. nextpnr 0.11.1
gives every bank's first edge clock index 0, so the two captures of one side
would both need the index 0 divider and the packer fails ("failed to route
bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI"). An edge clock bridge in front of the
synchroniser makes nextpnr choose index 1 on the left side, so capture 2
(bank 7) is built with EDGE_BRIDGE set. On the right side the transmitter
takes bank 2 index 0, capture 0 gets index 1 and capture 1 (bank 3) index 0.
That order depends on the packer's cell order, and a change shows up as the
same packing error in CI. The bridge adds insertion delay to the DCO of ADC
2 only, which the default taps of that capture absorb (section 12.3).

4.1.3 Word Alignment
~~~~~~~~~~~~~~~~~~~~

Each lane keeps the unread bits of its stream in a shift register, and one
count, common to the five lanes, says how many are unread. Every clk_rx
cycle adds four bits, and whenever six or more are unread the oldest six
form a word, so two words leave in every three clk_rx cycles. A slip drops
the oldest unread bit of every lane, which moves the word boundary one bit
later. The aligner works on the frame clock word, which must read 111000
(first bit in time on the left). Its rules are listed in the following
table.

==================  ========================================================
State               Rule
==================  ========================================================
search              wait 3 words after reset or a slip, then slip once for
                    every word that is not 111000
search              4 consecutive good words enter the aligned state
aligned             every word is written to the FIFO
aligned             8 consecutive bad words return to search (loss)
aligned             FIFO full on a write enters drain (overflow, loss)
drain               no writes until the FIFO is at or below half depth
==================  ========================================================

At most six slips are needed from any bit phase. Words with a bad frame
pattern are still written while fewer than eight have been seen in a row,
so a single bad frame word costs nothing. Note that a real bit slip of the
ADC stream therefore lets up to seven misaligned samples through before the
loss is raised, and the branch must discard the symbol in which ``loss``
rises.

4.1.4 Input Delay and Error Counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each DELAYF starts at its default tap (DEL_VALUE) and is stepped one tap at
a time, through LOADN, MOVE and DIRECTION, to the tap in its host register.
The five taps, TEST_PATTERN and the lane check bit cross from clk_host to
clk_rx as one 48-bit word by toggle handshake. The word is sent again after
every acknowledge, so a register write reaches the capture within about
0.2 µs. The tap in force is counted in fabric and CFLAG is not used. A
sequencer common to the five cells runs the four-cycle step of the following
table for every cell whose tap differs from its target.

=====  ==============================================  ========================
Cycle  Sequencer                                       At the cell
=====  ==============================================  ========================
0      compare tap and target, choose the direction    MOVE of the step before
                                                       still high
1      raise MOVE where the tap differs                MOVE low
2      hold MOVE                                       DIRECTION set (1 to
                                                       remove delay)
3      lower MOVE, count the tap one up or down        MOVE high
=====  ==============================================  ========================

LOADN, MOVE and DIRECTION of every cell leave from flip-flops of their own,
with no reset and no other load, so that the placer can put them beside the
cell. Each control therefore reaches the cell one cycle after the sequencer
sets it. One tap takes 27.8 ns, and
a move across the whole range of 127 taps 3.5 µs. DIRECTION is settled a
cycle before MOVE rises and held until it falls, which satisfies the cell
whichever edge of MOVE it acts on.

LOADN is held low while the capture is in reset, which reloads every cell
with its default, and the reset returns the count to the default as well,
so the two agree after any capture reset. The capture reset reaches LOADN
through one register per capture and the register beside the cell. LOADN
therefore falls at the second clk_rx rising edge after the capture reset is
asserted and rises two cycles after the reset ends. The sequencer leaves
the reset at cycle 3 of a step, with nothing to lower or count, so its
steps start one cycle later and no MOVE comes earlier than two cycles after
LOADN rises. The tap crossing is reset with the capture and sends the
register values again once the reset has ended (about 0.2 µs), and the
cells step towards them from the next compare. Counting the first clk_rx
cycle out of reset as cycle 0, the controls at every cell are given in the
following table.

=====  ==================================================================
Cycle  At every cell
=====  ==================================================================
0, 1   LOADN low, the cell at its default tap
2      LOADN high
4k     MOVE rises (k = 1, 2, ...) for each tap step, the first after the
       register values have crossed, with DIRECTION set in cycle 4k - 1
=====  ==================================================================

A cell whose register value lies d taps from its default reaches it
4(d - 1) cycles after its first MOVE. The load is taken in clk_rx, so a cell
whose DCO has stopped is loaded when the DCO returns, in the restart state
of the sync sequence, while the capture is still in reset (section 4.1.7).
The cell's dynamic behaviour (one tap per MOVE pulse, DIRECTION 1 removing
delay, LOADN reloading DEL_VALUE, no glitch wider than one tap when a live
lane moves) is assumed, because no public description of it was found.

A tap move is not a loss and sets no discontinuity flag, because a move
inside the eye changes no bit and would otherwise cost a reacquisition.
A move across a bit edge shifts that lane by one bit. On FCO the frame
words then break, count as frame errors, and after eight the aligner
returns to search, which is a loss followed by a flagged sample (section
4.1.6). Note that the words then realign on FCO, so the data lanes stay one
bit off their word until FCO crosses the same edge back, and nothing but a
lane check shows it. On a data lane the shift corrupts every sample of that
lane and is seen only as lane errors while the lane check is on. The host
therefore takes the branch out of the combiner before it moves taps by more
than a few, and checks the lanes before it returns the branch (interface
section 3.4).

The counts are kept in clk_rx. The frame error count steps for every FCO
word that the aligner judges and that is not 111000, which is every word in
the aligned and drain states and every word after the three settle words in
search. Counting in search means an FCO held at a bit edge, which never
completes a lock, still counts. While the lane check is on and the aligner
is aligned or draining, the count of lane l steps for every word of that
lane that differs from its part of the test pattern, given in the following
table.

=====  ===========================  =======
Lane   Pattern bits, first in time  Channel
=====  ===========================  =======
0      11, 9, 7, 5, 3, 1            I
1      10, 8, 6, 4, 2, 0            I
2      11, 9, 7, 5, 3, 1            Q
3      10, 8, 6, 4, 2, 0            Q
=====  ===========================  =======

Each count is 16 bits, wraps, and steps at most once per clk_rx cycle. The
counts carry no reset and start from zero at configuration, so a capture
reset never disturbs the host's difference of two reads, although the words
broken by the reset and the search after it are counted. Each count is
Gray-coded in clk_rx, passes a two-flop synchroniser into clk_host and is
converted back there, about 0.1 µs after its event.

4.1.5 Crossing FIFO
~~~~~~~~~~~~~~~~~~~

The FIFO holds 16 words of 25 bits (discontinuity flag, I, Q). Its depth is
set by the latency budget of 0.21 µs (20 samples) from the last bit of a
sample at the pins to smp_valid. The testbench measured 16 samples (167 ns)
at half depth 8, of which 8 are the FIFO and the rest are the gearbox,
synchronisers and the FIFO's output registers. A depth of 32 would raise
that to about 24 samples (250 ns), over the budget. The half depth gives a margin of 8 samples
(83 ns) for phase wander between the ADC clock and the reference, which is
an assumed board figure. The write side bursts two words in three clk_rx
cycles, which takes one sample of that margin.

The reader is reset by rst_branch and works as follows. After any reset or
loss it discards the first 16 words that arrive while the writer is
healthy, then waits for the fill level to reach half depth, and then pops
one word in every cycle in which the FIFO is not empty. While the writer is
unhealthy (search or drain) it flushes everything. The discard covers a DCO
pause that breaks the word alignment without a reset, because the writer
needs up to eight words to notice. The fill alarm is asserted while the
reader runs and the fill level is below 4 or above 12.

4.1.6 Discontinuity and Loss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The writer flags the first word written after a capture reset, a
realignment or an overflow, and the reader flags the first sample it
delivers after any loss. ``loss`` is a level. It is asserted by rst_branch
and by every condition in the following table, and it falls with the first
delivered sample, which always carries the flag.

=============================  ==============================================
Condition                      Detection
=============================  ==============================================
frame pattern fails for 8      writer leaves the aligned state, seen in
consecutive words              clk_dp through a synchroniser
FIFO overflow                  writer finds the FIFO full and drains
write pointer stall            a 4-bit Gray count of writes, synchronised to
                               clk_dp, unchanged for STALL_CYCLES (6)
                               cycles
capture reset or DCO loss      write pointer stall, then the flagged first
                               sample after the sync sequence
=============================  ==============================================

In normal running the write count seen in clk_dp changes at least every
second cycle, so a DCO pause adds its length to a gap of at most two
cycles. A pause of 6 clk_dp cycles (62.5 ns) or longer therefore always
raises a loss, and one of 3 cycles (31 ns) or shorter never does. loss
rises 7 clk_dp cycles after the last change of the count in clk_dp, which
is at most 10 cycles (104 ns) after the last word before the pause was
written.
The top-level scenarios dco_pause and snapshot_fill check that a 100 ns
pause takes the branch out of track.

A slower ADC clock drains the FIFO and raises the fill alarm, and the reader
then meets an empty FIFO now and then. Each such cycle is a bubble, which
every unit downstream tolerates, so it is not a loss. The FIFO never reads
past its write pointer, so it cannot underflow. A faster ADC clock raises
the alarm and ends in an overflow, which is a branch loss, after which the
FIFO starts again at half depth. Note that after a slow clock has drained
the FIFO the phase-wander margin is one-sided until the next restart.

4.1.7 Clock and Reset Controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clock_reset`` runs on clk_ref. It synchronises the board reset and both
PLL lock outputs, watches each DCO through a 5-bit counter in clk_rx whose
top bit is synchronised into clk_ref, and declares a DCO lost after 16
clk_ref cycles (667 ns) without a change of that bit. The testbench measured
833 to 875 ns from a stopped DCO to its capture reset. Every domain reset is
stretched to at least 16 clk_ref cycles and released through ``reset_sync``
in its own domain. Its outputs are listed in the following table.

=============  =========  ===========================  =========================
Output         Clock      Asserted by                  Drives
=============  =========  ===========================  =========================
eclk_stop[b]   clk_ref    sync sequence of capture b   ECLKSYNCB STOP of ADC b
div_reset[b]   clk_ref    sync sequence of capture b   CLKDIVF RST of ADC b
rst_rx[b]      clk_ref    board reset, RESET bit b,    capture b write side
                          DCO b lost, sync sequence    (gearing, aligner, FIFO
                                                       write side)
rst_branch[b]  clk_dp     board reset, PLL A unlock,   branch b, capture b
                          RESET bit 8 or bit 4+b       reader, FIFO read side
rst_dp         clk_dp     board reset, PLL A unlock,   timestamp counter, host
                          RESET bit 8                  datapath side
rst_cmb        clk_cmb    board reset, PLL B unlock,   combiner, framer write
                          RESET bit 9                  side, host combiner side
rst_tx         clk_tx     board reset, PLL A unlock,   framer read side,
                          RESET bit 10                 transmitter
rst_host       clk_host   board reset, PLL A unlock    SPI slave, registers
dco_active[b]  clk_ref    activity seen on clk_rx[b]   STATUS register bits 11:8
=============  =========  ===========================  =========================

The sync sequence of one capture steps through the states of the following
table, 16 clk_ref cycles each. A request or board reset returns it to the
first state at once, and a lost DCO in the running state does the same.

=========  =========  =========  ======  ====================================
State      eclk_stop  div_reset  rst_rx  Leaves when
=========  =========  =========  ======  ====================================
stop       1          0          1       16 cycles without a request
divider    1          1          1       16 cycles
release    1          0          1       16 cycles
restart    0          0          1       16 cycles and DCO active, or back
                                         to stop after 48 cycles
run        0          0          0       DCO lost or a request
=========  =========  =========  ======  ====================================

The DCO is judged only after the restart, because clk_rx is still while the
edge clock is stopped. The flops of the controller carry power-up values, so
every reset is asserted from configuration until both PLLs lock.

4.1.8 PLL Settings
~~~~~~~~~~~~~~~~~~

Both PLLs are instantiated in ``top`` with feedback from CLKOP and every
CPHASE at DIV - 1 (zero phase). Their settings are checked against the
limits of the ECP5 and ECP5-5G Family Data Sheet (sysCLOCK PLL Timing) in
the following table. The limits were taken from public notes that quote the
data sheet, not from the data sheet itself.

==============  ==============  ==========================  ===============
Figure          Limit           PLL A                       PLL B
==============  ==============  ==========================  ===============
CLKI            8 to 400 MHz    24 MHz                      24 MHz
CLKI_DIV        1 to 128        1                           2
PFD (MHz)       3.125 to 400    24                          12
CLKFB_DIV       1 to 80         12                          7
VCO             400 to 800 MHz  576 MHz                     672 MHz
Output divider  1 to 128        2, 4, 6, 12                 8
Output (MHz)    3.125 to 400    288, 144, 96, 48            84
==============  ==============  ==========================  ===============

4.1.9 Primitive Models
~~~~~~~~~~~~~~~~~~~~~~

The project's own behavioural models in ``rtl/sim`` stand in for the ECP5
cells in simulation. They keep the vendor module names, ports and
parameters, and Yosys maps the real cells in synthesis. Their
simplifications are listed in the following table.

============  ===============================================================
Model         Behaviour and simplifications
============  ===============================================================
EHXPLLL       The VCO is restarted at every PFD edge from the measured PFD
              period, so outputs never drift from the reference and carry
              no jitter. LOCK rises after 16 PFD periods within 1 % and falls
              when the reference is absent for two. Only FEEDBK_PATH CLKOP is
              modelled. CPHASE sets the phase in whole VCO cycles relative to
              CLKOP, and FPHASE, dynamic phase steps, trims and standby are
              not modelled. Divider ranges are checked (CLKI_DIV 1 to 128,
              CLKFB_DIV 1 to 80, output dividers 1 to 128), the VCO and PFD
              limits are not.
ECLKSYNCB     STOP is taken on the falling input edge and gates the output,
              with no insertion delay.
ECLKBRIDGECS  A clock multiplexer whose select is taken while both clocks
              are low.
CLKDIVF       DIV 2.0 and 4.0 only. RST holds the output low, the first
              rising edge follows the second input edge after release, and
              a rising ALIGNWD holds the output for one extra input cycle.
DELAYF        Transport delay of 25 ps per tap (an assumed figure), 128
              taps, reload by LOADN, one tap per MOVE rising edge
              (DIRECTION 0 adds delay), CFLAG at the end of the range in
              the direction of travel. Every input edge is scheduled on its
              own, so none is lost while another is in flight. A move takes
              effect for edges that arrive after it, with no glitch.
IDDRX2F       D is taken on both ECLK edges. At each SCLK rising edge the
              four bits taken before that instant leave on Q0 to Q3, Q0
              first in time. An ECLK edge at the same instant as the SCLK
              edge belongs to the next word. Each SCLK edge with ALIGNWD high
              slips the word by one bit. No setup or hold is checked.
ODDRX2F       D0 to D3 are latched at the SCLK rising edge and sent from the
              next ECLK rising edge, D0 first, one bit per ECLK edge.
============  ===============================================================

4.1.10 Verification
~~~~~~~~~~~~~~~~~~~

The unit testbenches run on Verilator 5.046 and Icarus 13 with
``tests/tb/capture/run.sh``, and every result below passed on both. The
capture testbench drives the DCO, FCO and four lanes bit by bit from an ADC
model with an adjustable clock offset. Its DCO carries the clock path of
section 12.3, so the default taps sit at the centre of the simulated eye.
It runs once as capture 0 and once with EDGE_BRIDGE set. Its checks are
listed in the following table.

=======================================  =====================================
Check                                    Result
=======================================  =====================================
alignment from each of 12 bit phases     aligned, one flagged sample each
fill level in steady state               9 samples, no alarm
latency, pins to smp_valid               at most 16 samples (167 ns)
5 bad frame words                        no realignment, no flag, 5 frame
                                         errors counted
16 bad frame words and a 2-bit slip      loss, realigned, one flag
1-bit slip while aligned                 loss after 145.8 ns, realigned
capture reset in mid-traffic, taps at    loss, one flagged sample after gap,
default plus and minus 3                 taps at default during the reset
                                         and at the register values after it,
                                         frame count not cleared
cell controls after that reset           LOADN falls at the second clk_rx
                                         edge of the reset and rises in
                                         cycle 2, first MOVE in cycle 12
                                         (a cycle 4k) with DIRECTION a cycle
                                         before, FCO 3 taps up 8 cycles later
DCO stopped for 30 clk_dp cycles         loss, one flagged sample after it
ADC clock 2 % slow                       alarm, bubbles, no loss
ADC clock 2 % fast                       alarm, then 10 losses in 3,000
                                         cycles
nominal clock again                      2,000 cycles clean
every tap moved 10 either way on live    no frame error, no loss, no flag
lanes
FCO eye, taps 0 to 127 one at a time     2 edges, taps 7 to 74 clean, centre
                                         40 (17 to 84 and 50 with the bridge)
test pattern with the lane check on      no lane error
7 words of lane 2 inverted               7 lane errors on lane 2, none on
                                         the others
lane 1 eye, taps 0 to 127                errors outside taps 7 to 74, centre
                                         40 (50 with the bridge)
=======================================  =====================================

The primitive testbench checks every PLL A and PLL B output against its
ratio to the measured reference (within 1 ppm), the outputs' phase to the
reference, the CLKDIVF output, an ODDRX2F to DELAYF to IDDRX2F loopback (bit
order kept, 11 bits of delay), a one-bit ALIGNWD slip, ECLKSYNCB STOP and
lock loss and recovery. The clock and reset testbench checks the power-up
order, each request alone, the 16-cycle hold of one-cycle requests, the sync
sequence order, DCO loss and recovery, PLL B loss and the board reset.

Each check was seen to fail once. Swapping the two I lanes failed every
alignment case, disabling the 8-word loss rule failed the frame fault case,
and a 24-cycle DCO window failed the 1 µs DCO check (1167 ns). With
DIRECTION tied to 0 the capture reset and tap move checks failed and the
testbench ran into its time-out. On the capture of release 1.0, whose LOADN
followed the reset without a register, both checks of the cell controls
failed (LOADN at edge 0 and in cycle 0, first MOVE in cycle 14). The earlier DELAYF model, which used an
intra-assignment delay, put the lane 1 eye centre at tap 38 on Icarus, and
a DCO delayed the same way slowed the ADC model until every alignment check
failed on Verilator.

The top-level scenario eye_fco_scan takes branch 2 out of the combiner,
scans its FCO taps from 0 to 124 in steps of 4 through DELAY_FCO 2 and
FRAME_ERRORS 2, writes the centre found, resets the capture and enables the
branch again, while branches 0, 1 and 3 must stay combined. It found frame
errors at taps 16 and 88 and set the centre to 52, against the default 50.
The scenario eye_lane_check does the same for lane 0 of ADC 1 with the ADC
sending its test pattern and the lane check on. It found lane errors at
every tap outside taps 12 to 72 and set the centre to 42, against the
default 40, and lanes 1 to 3 counted no error. Both scenarios pass in the
run of every scenario at 2ae2809.
