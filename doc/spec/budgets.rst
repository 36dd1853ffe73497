..
   ===========================================================================
   budgets.rst : latency, link, I/O timing and resource budgets
   ===========================================================================

12. Budgets
===========

12.1 Latency
------------

The specification's limit runs from a symbol's last sample at the pins of
the earliest ADC whose branch is in the frame's branch mask to its last soft
bit at the output pins, and is two symbol periods: 24.00 us
with the 128-sample guard and 22.67 us with the 64-sample guard. It holds
for every modulation, 256-QAM included, and is judged on the worst symbol of
every scenario. The last data carrier of a symbol is bin 1023, the FFT's
last output position, so the FFT's own delay of one symbol period sets most
of the total.

The steps are listed in the following table for 64-QAM with the 128-sample
guard and for 256-QAM with the 64-sample guard. The budget columns are the
allocations made when the plan was written, and the design column gives each
unit's own figure from its section, for the 128-sample guard where the two
differ.

========================================  =========  =========  ==========  =======
Step                                      Budget,    Budget,    Design      Section
                                          guard 128  guard 64
========================================  =========  =========  ==========  =======
Capture and crossing to clk_dp            0.21 us    0.21 us    0.17 us     4.1
Front end                                 0.25 us    0.25 us    7 cycles    4.2
FFT, window end to last output            12.38 us   11.71 us   12.28 us    5
                                                                (11.61 us)
Channel estimation pipeline               0.25 us    0.25 us    0.15 us     6.8
Pilot replay of the leave-one-out         none       none       about       6
estimate                                                        1.3 us
Crossing to clk_cmb, alignment, pilot     2.35 us    2.35 us    1.67 us     7.10
pass, phase loop and end backlog                                (2.10 us
                                                                with a
                                                                drop)
Demapper and framer                       0.30 us    0.30 us    in the row  7, 8
                                                                above
Link backlog                              0          1.40 us    0           8.3
Transmit serialisation                    0.11 us    0.11 us    0.11 us     8.7
Total                                     15.85 us   16.58 us   measured
Limit                                     24.00 us   22.67 us
========================================  =========  =========  ==========  =======

The leave-one-out pilot records (section 6) were added after the plan, so
the estimator holds the first record of a symbol until its last pilot has
arrived, which costs about 1.3 us that the plan did not allocate. The
combiner's unit testbench measures 1.67 us from the last record written to
the trailer for a healthy branch set, and 2.10 us when a member is dropped in
mid-symbol, three clk_cmb cycles (35.7 ns) of each for the exponent
alignment (section 7.5). The FFT figure for the 64-sample guard is
1,088 - 4 + 31 samples.

The link FIFO's write register and the registers of the framer's
transmit side (section 8.4) add one clk_cmb cycle and three clk_tx cycles,
32.7 ns (11.90 + 3 x 6.94 ns), to every symbol inside the row of the
demapper and framer. The scenario latencies measured before and after are
listed in the following table (``python3 tests/tb/top/run.py``, worst
symbol of each scenario). qam256_guard64 after the change was run at
19bb303, whose RTL is that of c791fb4.

==================  ==========  ==========  ========
Scenario            d893fce     c791fb4     Change
==================  ==========  ==========  ========
clean_64qam         15.66 us    15.70 us    0.04 us
guard64             14.98 us    15.02 us    0.04 us
mode_changes        15.86 us    15.90 us    0.04 us
reset_transmitter   15.86 us    15.90 us    0.04 us
qam256_guard64      16.38 us    16.41 us    0.03 us
lane_error          16.31 us    16.34 us    0.03 us
==================  ==========  ==========  ========

The total is measured per symbol by the top-level testbench, from the last
bit of the symbol's last sample at the pins of the earliest ADC whose
branch is in the frame's branch mask to the last soft bit at the output
pins, and a scenario fails on any symbol above the limit. The worst
symbols measured are given in the following table, with the margin to the
limit of their guard.

==========================  =======  =====================  ========  ========
Run                         Commit   Scenario               Worst     Margin
==========================  =======  =====================  ========  ========
every scenario, guard 128   f7173a6  adc_fast_200ppm_long   16.34 us  7.66 us
CI set, guard 64            1cc3b0a  jump_m20_guard64       15.17 us  7.50 us
CI set, record exponents    a02d8ac  not named              16.36 us  7.64 us
256-QAM, guard 64           71213d0  qam256_guard64         16.36 us  6.31 us
64-QAM, guard 128           074cb81  clean_64qam            15.68 us  8.32 us
256-QAM, guard 64           074cb81  qam256_guard64         16.38 us  6.29 us
==========================  =======  =====================  ========  ========

The first two rows come from the run record of the guard test of the
expected window, whose CI set at 1cc3b0a also gave 16.34 us with the
128-sample guard. The third comes from the run record of the exponent
alignment on multipliers, where the worst symbol per scenario lay from
14.98 to 16.36 us. That record does not name the scenario of the largest,
and its margin is taken against the 128-sample guard, because the
scenarios with the 64-sample guard lay more than 1 us lower in the other
runs. Only the run at a02d8ac includes the three clk_cmb cycles of the
exponent alignment (section 7.5). The first 256-QAM figure is that of
qam256_guard64 at commit 71213d0, where the top level built the 256-QAM
demapper only on request, against the budget of 16.58 us. The last two rows
come from ``python3 tests/tb/top/run.py --jobs 2 clean_64qam
qam256_guard64`` at commit 074cb81, with 256-QAM in the default build. No
scenario runs 256-QAM with the 128-sample guard. The run of every scenario
at commit 2ae2809 passed 56 of 56, so no symbol there exceeded its limit,
but its worst latency was not recorded. The smallest margin measured is 6.29 us,
at 256-QAM with the 64-sample guard.

12.2 Output link
----------------

The link carries 16 bits per clk_tx cycle, 2.304 Gb/s, which is 1,728 words
in a 12 us symbol and 1,632 words in an 11.33 us symbol. A frame takes the
payload plus 13 frame words and two fill words before the CRC, which gives
the occupancy in the following table.

==================  ===========  ============  =============  ==========
Mode                Payload      Frame words   Words per      Occupancy
                    words                      symbol
==================  ===========  ============  =============  ==========
QPSK, guard 128     350          365           1,728          21 %
16-QAM, guard 128   700          715           1,728          41 %
64-QAM, guard 128   1,050        1,065         1,728          62 %
256-QAM, guard 128  1,400        1,415         1,728          82 %
256-QAM, guard 64   1,400        1,415         1,632          87 %
==================  ===========  ============  =============  ==========

The peak is 256-QAM with the 64-sample guard. Its 700 data carriers carry
eight 4-bit soft values each, four to a word, which is 1,400 payload words.
The header (six words), the trailer (five words) and the CRC (two words) of
the frame format (Demodulator Interface, section 2) add 13 frame words, and
the two fill words before the CRC make 1,415 link words. Once per 11.33 us
symbol that is 1,415 x 16 bits / 11.33 us = 1.998 Gb/s, 86.7 % of the
link's 2.304 Gb/s, which leaves 217 words (0.306 Gb/s). The payload alone
is 1.976 Gb/s. At 64-QAM with the 128-sample guard the payload is the
customer's 1.4 Gb/s (1,050 words in 12 us) and the frame 1.420 Gb/s.

At QPSK the payload arrives slower than the link sends it, so fill words
appear inside frames (section 8.4). Within a 256-QAM symbol the combiner
delivers up to 2.688 Gb/s, faster than the link, and the framer FIFO is
sized for that backlog in section 8.3.

12.3 I/O timing
---------------

Each external interface has a timing budget below. Assumed figures are
marked, and they must be replaced by measured ones before a board release.

The ADC input is a centred source-synchronous interface at 576 Mb/s (unit
interval 1.736 ns), captured by IDDRX2F on the DCO's edge clock. The DCO
reaches the IDDRX2F through its input buffer, ECLKSYNCB and the edge clock
tree, while each lane passes its input buffer and a DELAYF. The default tap
of every DELAYF makes up the difference, so the DCO stays centred in the
eye at the IDDRX2F. The figures behind the default taps are given in the
following table.

=============================================  =========  ====================
Item                                           Value      Source
=============================================  =========  ====================
DELAYF tap                                     25 ps      assumed, no public
                                                          figure found
DCO pin to IDDRX2F clock, less lane pin to     1.000 ns   assumed, no public
IDDRX2F data at tap 0                                     figure found
ECLKBRIDGECS insertion (ADC 2 only)            0.250 ns   assumed, no public
                                                          figure found
Default tap, ADC 0, 1 and 3                    40         1.000 ns / 25 ps
Default tap, ADC 2                             50         1.250 ns / 25 ps
=============================================  =========  ====================

Neither the ECP5 family data sheet's switching figures nor the device timing
database that nextpnr uses gives the bridge's insertion delay or the edge
clock tree's delay from a PCLK pin, so all three figures are assumed. The
data sheet's figure for a centred X2 input applies to the vendor's own
centred delay setting, whose tap count is not published. Half a unit
interval is 34.7 taps, so an eye scan from tap 0 sees both edges of an eye
whose centre lies between taps 35 and 92. Both defaults do.

The budget for one side of the eye, with the default taps, is given in the
following table.

============================================  =========  ====================
Item                                          Value      Source
============================================  =========  ====================
Half unit interval                            0.868 ns   576 Mb/s
ADC data to DCO skew at the ADC pins          0.200 ns   assumed ADC figure
Board skew between a lane and its DCO         0.050 ns   assumed board figure
DCO jitter                                    0.050 ns   assumed ADC figure
Device setup (and hold), generic DDRX2 input  0.320 ns   device figure for a
with centred clock                                       centred X2 input at
                                                         400 MHz
Tap resolution                                0.013 ns   half of 25 ps
Margin                                        0.235 ns
============================================  =========  ====================

The defaults keep this margin only while the real clock path lies within
0.235 ns of the assumed one. A tap step 20 % off its nominal 25 ps moves
the 40-tap default by 0.200 ns on its own. An eye scan on the board
(interface section 3.4) measures both, and its centres replace the
defaults. In simulation the ADC driver of the top-level testbench delays
each DCO by the clock path of the table (1.000 ns, and 1.250 ns for ADC 2),
because the primitive models have no clock-path delay. The figures are
therefore checked only for consistency with the taps, not against the
device.

The output link is edge aligned: tx_clk changes with the data, and the
decoder board is expected to delay it by a quarter period. The device keeps
every output edge within 0.16 ns of the forwarded clock edge (device figure
for an aligned X2 output at 400 MHz), so the data are stable for 1.416 ns of
each 1.736 ns unit interval at the pins. The board and the decoder's input
take the rest. The transfer from clk_tx to clk_tx_edge inside ODDRX2F, which
nextpnr does not time, is carried as arithmetic in section 8.7 with 0.42 ns
of margin on assumed clock-tree figures.

The SPI budget at 12 MHz is derived in section 10.3 (2.83 ns of margin on
assumed pad and board figures). The interrupt is a level that the host
polls or takes as an edge, and has no timing budget beyond its 3.3 V level.

The gain port of each branch is a 6-bit word and a strobe on LVCMOS33 pins
with SLEWRATE=SLOW on the top edge, spread over up to 22 columns (R0C83 to
R0C105 for branch 0). The
word changes in one clk_dp cycle, the strobe rises one cycle (10.42 ns)
later and stays high for two, and the word holds for at least one cycle
after the strobe falls, except when a branch reset loads code 20 hex. The word leaves from the AGC's register in the
branch and the strobe from a register in the top level, and neither path is
constrained, so the skew between the pins of one port is an assumed figure.
The budget for the setup of the word before the strobe's rising edge, and
equally for its hold after the falling edge, is given in the following
table.

============================================  =========  ====================
Item                                          Value      Source
============================================  =========  ====================
Word to strobe edge at the register outputs   10.42 ns   one clk_dp cycle
Skew between pins of one port, routing and    3.00 ns    assumed, the routed
output buffers                                           delays are not
                                                         reported
Board skew between word and strobe traces     0.20 ns    assumed board figure
Gain stage setup (and hold) at its latch      5.00 ns    assumed figure of
                                                         the gain stage
Margin                                        2.22 ns
============================================  =========  ====================

The strobe lasts 20.83 ns at the pins against an assumed minimum pulse
width of 10 ns for the gain stage. The top-level testbench fails a run in
which a word changes while its strobe is high or in the cycle after it, or
a strobe lasts less than two cycles. The landing of a step inside the guard
interval is budgeted in section 4.2.4.5.

12.4 Crossings
--------------

nextpnr does not constrain a path between asynchronous clocks, and its
set_false_path has no effect, so each crossing of section 2.3 is bounded by
the maximum routed delay that nextpnr reports for its clock pair. A Gray
pointer or a handshake word is read correctly when that delay is below one
period of the destination clock, because then every bit has settled before
the second synchroniser stage samples it. A Gray value that can step on
consecutive source cycles needs its bits within one source period of each
other as well. That bound is 6.94 ns for the values out of clk_rx and the
read pointer out of clk_tx, and 10.42 ns for the record FIFOs' write
pointers. The crossing table of section 2.3 carries the bound of every row,
and the place and route summary (``scripts/pnr_summary.py``) reads it from
there.

nextpnr gives one figure for each clock pair, the delay of the worst path
between the two clocks, so every crossing of a pair is held to that figure.
The summary fails a run when a listed crossing has no figure or a figure at
or above its bound, and when the report holds a pair with no row in either
table of section 2.3. The transfers inside ODDRX2F (C9), IDDRX2F (C13) and
the snapshot block RAMs (C10) have no routed path, and are shown with the
arithmetic or the rule that bounds them.

On the four seeds of the release run at d893fce every timed row is within
its bound, and the smallest margin is 3.74 ns, on C8 (the clk_tx reset, 3.20 ns
against 6.94 ns, `pnr_summary.py --seeds`). The figures of every row are
kept in the release record.

12.5 Resources
--------------

The LFE5U-85F holds 83,640 LUT4, 208 EBR and 156 MULT18X18D. Each side of
the device holds two branches in the regions of the floorplan
(``scripts/floorplan.py``), and the middle columns hold the combiner. Counted
from the device's tile grid, the regions hold the resources of the
following table. The side regions overlap the middle region by 8 columns
on each side, so the columns that a side holds alone are given apart.

======================  ===========  =======  ======  ======
Region                  Columns      LUT4     EBR     MULT18
======================  ===========  =======  ======  ======
left, branches 2, 3     0 to 56      37,400   96      72
left, alone             0 to 48      31,960   80      60
middle, combiner        49 to 77     19,720   48      36
right, branches 0, 1    70 to 126    37,400   92      69
right, alone            78 to 126    31,960   80      60
======================  ===========  =======  ======  ======

The figures below come from the whole-design synthesis of commit e6cb0f3
(``make synth``, counted per instance by ``scripts/utilisation.py``, a CCU2C
as two LUT4 and a LUT RAM as four). Its RTL differs from that of commit
2ae2809 only in how the combiner's rounding is written (commit 9ebf152), and
the device totals of the two are the same.

Synthesis keeps each unit and each crossing cell as a module of its own
(``scripts/keep_units.ys``) and flattens the blocks inside them. nextpnr
0.11.1 ends every carry chain whose last carry out has a net with a
feed-out CCU2C, whether the net is read or not, so ``scripts/carry_ends.py``
cuts the carry outs that nothing reads before packing. In the synthesis of
e6cb0f3 it cut 1,332 of 12,742 connected carry outs. The whole design packs
into 79,801 TRELLIS_COMB (95 %) at commit 2ae2809, against 84,277 (101 %) at
commit e6cc3c1, which did not place. Since the correlator
scale of Timing section 4.3.2.1, synthesis maps every compare against a
constant into LUTs (``synth_ecp5 -cmp2softlogic``) instead of a carry chain
of its own. On the RTL of commit 9891fa5 that takes the packed design from
81,947 to 80,990 of the 83,640 TRELLIS_COMB, with 12,569 CCU2C against
12,863 and 50,275 LUT4 against 50,326 (``nextpnr-ecp5 --pack-only``).

The use per unit is given in the following table for branch 1, against the
customer's line for the same unit. Each unit includes its crossing cells.
The front end includes the AGC, the branch glue is the branch datapath less
its units, and the snapshot row holds one buffer and a quarter of the
controller. The customer's figures are estimates, and the design is neither
padded nor cut to meet them.

==============================  =====  ================  ================
Unit                            Count  Design, branch 1  Customer, each
                                       LUT4/EBR/MULT18   LUTs/RAMs/mult.
==============================  =====  ================  ================
capture                         4      790 / 0 / 0       600 / 1 / 0
front end with AGC              4      3,464 / 1 / 4     1,800 / 0 / 4
timing                          4      3,525 / 2 / 2     1,400 / 4 / 2
FFT                             4      3,498 / 7 / 16    4,000 / 10 / 16
estimator                       4      4,601 / 5 / 8     1,600 / 4 / 4
branch glue                     4      371 / 0 / 0       none
snapshot, buffer and a quarter  4      107 / 6 / 0       300 / 8 / 0
of the controller
combiner with its FIFOs         1      6,068 / 10 / 21   5,500 / 8 / 12
framer and transmitter          1      1,109 / 1 / 0     2,000 / 4 / 0
register bus, clock and reset   1      2,787 / 0 / 0     2,500 / 2 / 0
==============================  =====  ================  ================

The budget of each side and of the device follows in the next table. A side
is its two branches (capture, datapath and snapshot buffer), which the
floorplan places in the side region. The controller of the snapshot, the
framer and the register bus are not constrained and can sit anywhere.

===================  ==================  ==========  ==========  ==========
Budget               Item                LUT4        EBR         MULT18
===================  ==================  ==========  ==========  ==========
right side           branches 0 and 1    32,553      42          60
                     customer lines      19,400      54          52
                     region, alone       37,400,     92, 80      69, 60
                                         31,960
left side            branches 2 and 3    32,551      42          60
                     customer lines      19,400      54          52
                     region, alone       37,400,     96, 80      72, 60
                                         31,960
middle               combiner            6,068       10          21
                     customer line       5,500       8           12
                     region              19,720      48          36
device               design              75,408      95          141
                     customer lines      48,800      122         116
                     LFE5U-85F           83,640      208         156
                     share used          90.2 %      45.7 %      90.4 %
===================  ==================  ==========  ==========  ==========

The two branches of a side need 60 MULT18, all that the columns of the side
hold alone, so the multipliers of a side have no margin of their own and
any further product spills into the DSP blocks that the side shares with
the middle (12 on the left, 9 on the right). The estimator's 8 MULT18
against the customer's 4 (section 6.10) cause the whole excess of 8 per
side. The combiner takes 21 MULT18 against the customer's 12, because the
exponent alignment (section 7.5) uses 12 and the output stage 9, and leaves
15 of the middle region's 36 free. The device's excess of 25 MULT18 over
the customer's lines is thus 16 in the estimators and 9 in the combiner,
and 15 of the 156 remain.

Each side's LUT4 exceed the 31,960 of the columns that it holds alone by
about 590, so some cells of every branch are placed in the columns that it
shares with the middle region, which then holds the combiner and the
unconstrained units in 19,720 LUT4 less that spill. The LUT4 excess over
the customer's lines is 26,608 on the device. The front end, timing unit
and estimator of the four branches exceed their lines by 27,145 together
(sections 4.2.6, 4.3.10 and 6.10), which is more than the whole, because
the four FFTs lie 2,010 below their lines and the framer 891 below its
own. The combiner exceeds its line by 568 and the register bus by 287. The
captures of the four branches differ by up to 19 LUT4. The device is
90.2 % full in LUT4 after synthesis and 95 % in TRELLIS_COMB after
packing, which leaves little room for placement.

The field update may grow the timing unit and the combiner, phase
correction and demapper unit by at most a tenth against release 1.0
(d893fce). Release 1.0 already took the 64-sample guard and built the
64-QAM demapper only (QAM256 = 0), so the growth is what 256-QAM costs.
``make growth`` (``scripts/growth.py``) takes both commits from git with
git archive, synthesises each by the flow of the update commit (the
synthesis of ``make synth`` with ``scripts/keep_units.ys``, then
``scripts/carry_ends.py`` and ``scripts/utilisation.py``), and fails when
either unit grows by more than a tenth in LUT4, FF, EBR or MULT18. The
synthesis keeps the timing unit of each branch (module ``timing``) and the
combiner with its FIFOs and sub-blocks (module ``combiner``) as modules,
and flattens the demapper (``combiner_demap``) into the combiner's output
stage. The demapper's own figures therefore come from a second synthesis of
the combiner alone with ``combiner_demap`` kept as well. They are given
beside the units and not judged, because keeping the demapper stops
synthesis from sharing logic across its ports. The figures in the
following table come from the growth step of the release run of 0c0dc98
(``make growth``, 10.4 minutes), whose whole-design figures of release 1.0
equal those of its own release run.

=================================  =======  ======  ======  ===  ======  ======  ======
Unit                               Release  LUT4    FF      EBR  MULT18  LUT4    FF
                                                                         growth  growth
=================================  =======  ======  ======  ===  ======  ======  ======
Timing unit, branch 0              1.0      3,488   3,183   2    2
                                   1.1      3,455   3,163   2    2       -0.9 %  -0.6 %
Timing unit, branches 1 to 3       1.0      3,479   3,183   2    2
(each)                             1.1      3,443   3,163   2    2       -1.0 %  -0.6 %
Combiner, phase correction,        1.0      6,076   5,012   10   21
demapper                           1.1      6,343   5,183   10   21      +4.4 %  +3.4 %
Combiner synthesised alone         1.0      6,090   5,018   10   21
                                   1.1      6,364   5,190   10   21      +4.5 %  +3.4 %
Demapper alone (not judged)        1.0      525     307     0    0
                                   1.1      733     474     0    0       +40 %   +54 %
=================================  =======  ======  ======  ===  ======  ======  ======

No unit changes its EBR or MULT18. In the whole design the combiner grows
by 267 LUT4 and 171 FF, of which the fourth metric level of the demapper
takes about 200 LUT4 and 166 FF and the record shift's exponent alignment
the rest. The timing unit loses 33 to 36 LUT4 and 20 FF with the wrapped
carrier loop error of section 4.3.5. The whole design takes 76,692 LUT4
(91.7 %), 60,739 FF, 95 EBR and 141 MULT18 at 0c0dc98 (``make synth`` in
the ci step), against 75,269 LUT4 and 60,230 FF at d893fce.

12.6 Hold
---------

nextpnr 0.11.1 checks hold on each clock without any clock network delay,
and prints a hold path only when it violates. The place and route summary
therefore derives the worst hold slack of every clock from the SDF that
nextpnr writes for the routed design. The slack is the earliest arrival at
a register input from a register of the same clock, less the largest hold
figure of that input, with the minimum delays of nextpnr's timing model. It
is compared with the clock skew allowance of the following table, which
stands for the clock network skew that the analysis leaves out. A clock
whose slack lies below its allowance is reported as not shown and listed
with the known issues. The run's verdict takes hold from nextpnr's own
analysis, as the release requirements state, because the allowance has no
data sheet figure behind it.

==============================  =========  ===================================
Item                            Value      Source
==============================  =========  ===================================
Primary clock skew allowance    0.40 ns    assumed, no data sheet figure found
Edge clock skew allowance       0.20 ns    assumed, half the primary figure
==============================  =========  ===================================

The family data sheet's skew figures for the primary and edge clock networks
could not be found, so both allowances are assumed and must be replaced by
the data sheet's figures before a board release. A primary clock reaches its
registers through the centre multiplexers, a quadrant spine and a row
branch, and the spread between the earliest and the latest leaf of such a
tree is expected to be a few hundred picoseconds, so 0.40 ns is taken as its
upper end. An edge clock spans one side of the device, so half of that is
assumed. Every clock that nextpnr times runs on the primary network, the
capture and transmit clocks included, so the primary allowance applies to
each. The edge clocks drive only IDDRX2F and ODDRX2F, so no timed path uses
the edge allowance yet.

``make pnr`` and ``make seeds`` write the SDF (routed.sdf) beside each
run's log, and the summary fails a run without it. On the four seeds of the
release run at d893fce the worst hold slack is 0.358 to 0.361 ns on every
clock, and 0.263 ns on clk_dp of seed 1. Every clock of every seed is
therefore below the 0.40 ns allowance, and hold is not shown against clock
skew.

The allowance is applied to every path of a clock, also between neighbouring
registers that share a clock branch and see far less skew, so the check is
pessimistic for the short paths that set the worst slack (a synchroniser's
second stage, for example). The following are not checked: skew between
unrelated clocks, where every path is a crossing of section 2.3 and has no
hold requirement; on-chip variation beyond the spread of nextpnr's minimum
and maximum delays; the transfers inside ODDRX2F and IDDRX2F (section 8.7
and section 4.1.2); and the hold of the ports, which the budgets of section
12.3 cover.


12.7 Netlists of the Flow
-------------------------

Synthesis (``make synth``) writes the Yosys netlist of the whole design to
build/synth/synth.json. Each unit and crossing cell of
``scripts/keep_units.ys`` is a module of its own there, and Yosys gives each
kept instance a module of its own, so every module of the netlist is placed
once. ``scripts/carry_ends.py`` then writes the cut netlist,
build/synth/top.json, in which the COUT of every CCU2C that nothing reads is
tied to a constant x (section 12.5). ``make growth`` writes the netlists of
release 1.0 and of the tree in the same two steps, each in a folder of its
own under build/growth.

The netlist that each stage reads is given in the following table.

============================  ======================  ===========================
Stage                         Command                 Netlist read
============================  ======================  ===========================
Resource report               make synth              cut
Pack, clock constraint and    make pack (CI)          cut, and the packed netlist
edge clock checks                                     for the edge clock sites
Netlist crossing check        make cdc (CI)           cut
Carry-out cut check           make carry-check (CI)   before the cut and cut
LUT levels behind rec_full    make far-inputs (CI)    cut
Planted-fault check, pack     make faults (CI)        cut, of each planted copy
rows
Place and route               make pnr, make seeds    cut
Run summary (timing, routed   make pnr, make seeds    nextpnr's log, report, SDF
crossings, hold, edge                                 and routed netlist
clock sites)
Netlist smoke test            make gate               before the cut
============================  ======================  ===========================

The smoke test reads the netlist before the cut, because Verilator, Icarus
Verilog and the hierarchy pass of Yosys refuse a cell output tied to a
constant. Every other stage reads the cut netlist, which is the one that is
placed.

Each nextpnr run of ``make pnr`` and ``make seeds`` has a wall-clock limit
of 200 minutes (``PNR_LIMIT`` in the Makefile). In the release run of
0c0dc98 the slowest seed that routed took about 146 minutes, and seed 4
still had 43,161 arcs to route after about 197 minutes, with no progress
over the last 40 minutes. A run stopped at the limit leaves no routed netlist,
report or SDF. Its summary fails it with the limit and the router's last
progress line (iterations and arcs still to route), and ``make seeds``
counts it as a failed seed beside the others.

The carry-out cut check (``scripts/carry_check.py``) reads both netlists and
fails unless each of the following rules holds.

1. The cut netlist, with the net of every cut COUT given back, equals the
   netlist before the cut. Every module, port, cell, cell type, parameter,
   attribute, port direction, connection and net name is compared, objects
   by key and bit lists in order.
2. Every cut COUT is read by nothing in its module before the cut (no cell
   input, no instance input and no output port), and every connected COUT
   that nothing reads is cut.
3. Every COUT that is read across a module boundary is kept.

A module boundary is a port of a kept module at its instance. Synthesis
flattens every other module of the RTL, so the boundaries inside a unit
become nets of one module, where rule 2 sees every reader.
``scripts/carry_ends.py`` takes an output port of the module or an input of
an instance as a reader without looking across the boundary, and the check
looks across it. A COUT crosses a boundary when it leaves through an output
port and the net that the instance connects there is read in the parent, or
when it drives an input of an instance and the port's net is read inside.
The modules of the cell library (CCU2C, TRELLIS_FF, DP16KD and the rest) are
not boundaries.

A missing or unreadable file, a file that is not a Yosys JSON netlist, a
cell without a type, connections or port directions, a CCU2C without a
one-bit COUT and an instance whose ports do not match its module each fail
the check with a message that names the entry.

``make carry-check`` runs the check with ``--self-test``, which then plants
each fault of the following table in the cut netlist and requires a failure
with that fault's message. The first fault is written as a copy under
build/synth/carry_check and checked from there. The others are made in
memory and taken out again, after which the cut netlist must pass once more.

=============================================  ====  ===========================
Fault                                          Rule  Message
=============================================  ====  ===========================
COUT read in its own module by a cell other    2     read carry out cut
than the next CCU2C (a LUT4 at 3f4a5ed) cut
Kept COUT taken through a new output port of   3     read in top ...: lost
its module to a new top-level output, then
cut
Unread COUT connected again                    2     unread carry out left
                                                     connected
S0 of a CCU2C tied to x                        1     changed outside a CCU2C
                                                     COUT
Port directions of a CCU2C removed             none  no port directions
File cut after 4,096 characters                none  cannot check, JSONDecodeError
=============================================  ====  ===========================

The check of the netlists of commit 3f4a5ed (``make carry-check``) gave the
figures of the following table, on a machine that other jobs were loading.

======================================  ==========
Item                                    Value
======================================  ==========
Design modules                          206
CCU2C cells                             12,747
Connected carry outs                    12,747
Cut                                     1,329
Kept                                    11,418
Read across a module boundary           0
Planted faults caught                   6 of 6
Time of the check and self-test         23.7 s
Time of ``make carry-check``            31.5 s
======================================  ==========

No carry out of the whole design reaches a port of a kept module at
3f4a5ed, so rule 3 has nothing to hold there. It guards a later change that
takes a unit's output straight from a compare, and the planted crossing
shows that such a carry out is found. The check is structural. Equivalence
of the two netlists is proven only on the small designs of the flow tests,
and the TRELLIS_COMB that the cut saves are counted there and not on the
whole design.
