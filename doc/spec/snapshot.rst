..
   ===========================================================================
   snapshot.rst : snapshot buffer of the raw ADC samples
   ===========================================================================

4.4 Snapshot buffer
===================

The snapshot buffer lets the host read 4,096 consecutive raw samples of
every branch, as they leave the capture FIFO and before DC removal. Each
branch has its own buffer (``snapshot_buffer``), placed in the branch's
region beside its capture unit. The buffer is a true dual-port RAM of 4,096
entries, written from clk_dp through its first port and read in clk_host
through its second, so a read never touches the datapath. One fill
controller (``snapshot``) serves the four buffers. It holds the snapshot
registers of the host port, takes the arm command into clk_dp and drives a
common write enable and write address into every buffer, so the four
buffers always hold the same clk_dp cycles and one timestamp describes
them all.

A buffer stores one entry in every clk_dp cycle of a fill, whether or not
the capture unit delivers a sample in that cycle, and marks the entry with
the sample's valid bit. Entry n of every branch therefore holds the cycle
whose timestamp is SNAP_TIME + n, modulo 2^24. In normal running the capture
reader delivers a sample in every cycle, so each entry holds a sample. A
slower ADC clock leaves bubbles, and a capture loss or a branch reset leaves
a run of entries without a sample. Keeping the cycles aligned in this way
lets the host compare the antennas sample for sample even when one branch
has bubbles that the others do not. The snapshot does not change the data
path, and the bit-exact model has no part for it.

4.4.1 Ports
-----------

The ports of ``snapshot_buffer`` are listed in the following table. The
sample inputs are the capture outputs of its own branch (section 3.4).

===============  =====  ===  ========  =======================================
Port             Width  Dir  Clock     Function
===============  =====  ===  ========  =======================================
clk_dp           1      in   -         96 MHz datapath clock
smp_valid        1      in   clk_dp    a sample is present this cycle
smp_disc         1      in   clk_dp    discontinuity flag of the sample
smp_i, smp_q     12     in   clk_dp    raw ADC codes
write_enable     1      in   clk_dp    store this cycle's entry
write_address    12     in   clk_dp    entry address of the store
clk_host         1      in   -         48 MHz host clock
read_address     12     in   clk_host  entry address of the read
read_data        26     out  clk_host  entry at read_address, two cycles
                                       later (section 4.4.2)
===============  =====  ===  ========  =======================================

The entry formed from the sample inputs of a cycle in which write_enable is
high is stored at write_address. The value of read_address in clk_host cycle
n selects the entry that read_data holds in cycle n + 2. The buffer has no
reset and no other state than its RAM and pipeline registers. The RAM holds
zero after configuration, so a read before the first fill returns zero.

The ports of ``snapshot`` are listed in the following table. The host-side
inputs form the snapshot bus of the register bus (section 10), which
forwards every access to addresses 10 to 17 hex.

=====================  ======  ===  ========  ================================
Port                   Width   Dir  Clock     Function
=====================  ======  ===  ========  ================================
clk_dp                 1       in   -         96 MHz datapath clock
rst_dp                 1       in   clk_dp    whole datapath reset
time_now               24      in   clk_dp    timestamp counter (section 3.4)
loss_event             4       in   clk_dp    branch b left track, a pulse
buffer_write_enable    4       out  clk_dp    write_enable of buffer b
buffer_write_address   4 x 12  out  clk_dp    write_address of buffer b
clk_host               1       in   -         48 MHz host clock
rst_host               1       in   clk_host  host domain reset
snap_select            1       in   clk_host  bus address is 10 to 17 hex
snap_address           3       in   clk_host  bus address bits 2:0
snap_write             1       in   clk_host  write strobe, with
                                              snap_write_data
snap_write_data        16      in   clk_host  written word
snap_taken             1       in   clk_host  a SNAP_DATA word was taken by
                                              the host, so SNAP_ADDRESS steps
snap_read_data         16      out  clk_host  register at snap_address
snap_full_event        1       out  clk_host  one-cycle pulse when
                                              SNAP_STATUS becomes full
buffer_read_address    12      out  clk_host  read_address of every buffer
buffer_read_data       4 x 26  in   clk_host  read_data of buffer b
=====================  ======  ===  ========  ================================

A write takes effect only when snap_select and snap_write are both high.
snap_read_data depends only on snap_address and the unit's registers, so it
holds the addressed register at any time. For offset 5 (SNAP_DATA) it holds
the word at SNAP_ADDRESS from the fourth clk_host cycle after SNAP_ADDRESS or
the read mapping of section 4.4.4 has changed. The SPI slave fetches a word
at least 28 clk_host cycles after SNAP_ADDRESS can change, so it never sees
a stale word. Offsets 6 and 7 read as zero.

4.4.2 Entries and host words
----------------------------

An entry is 26 bits wide, in the format of the following table.

=======  =====================================================================
Bits     Content
=======  =====================================================================
25       valid, smp_valid of the cycle
24       discontinuity flag, smp_disc and smp_valid of the cycle
23:12    I code, smp_i of the cycle
11:0     Q code, smp_q of the cycle
=======  =====================================================================

The codes of an entry without a sample are whatever the capture outputs
held in that cycle and carry no meaning. The host reads each entry as two
16-bit words through SNAP_DATA, in the format of the following table.

=====  ========  =============================================================
Word   Bits      Content
=====  ========  =============================================================
0      15        discontinuity flag
0      14        a sample is present (valid)
0      11:0      I code, 12-bit two's complement
1      11:0      Q code, 12-bit two's complement
=====  ========  =============================================================

Every other bit reads as zero.

4.4.3 Fill
----------

A write to SNAP_CONTROL with bit 0 set arms a fill with the trigger that
bits 1 and 7:4 of the same word select, and a write with bit 0 clear
cancels any fill and returns the state to idle. The command reaches clk_dp
through a word crossing within 0.2 µs, and a new command always replaces
the one before it. The states of the fill, as SNAP_STATUS bits 1:0 show
them, are listed in the following table.

=====  =======  ==============================================================
Code   State    Meaning
=====  =======  ==============================================================
0      idle     no fill, nothing is written
1      armed    an arm is on its way to clk_dp, or a loss-triggered fill is
                writing its ring and waiting for a loss
2      filling  the fill is writing and will end after a known number of
                entries
3      full     the fill has ended and the buffers hold a snapshot
=====  =======  ==============================================================

SNAP_STATUS bit 2 (stale) is set by every write of SNAP_CONTROL with bit 0
set and cleared when the full status of the last write arrives, so it reads
1 whenever the buffers may hold entries that SNAP_TIME does not describe
(section 4.4.4). It also reads 1 after reset until the first snapshot is
full.

With bit 1 clear the fill starts at once. buffer_write_enable rises in the
second clk_dp cycle after the command arrives, stays high for exactly 4,096
cycles and falls, and the state is filling until the last write and full
after it.

With bit 1 set the fill writes the buffers as a ring from the second cycle
after the command arrives, and the state is armed. A loss of a branch whose
bit is set in SNAP_CONTROL bits 7:4 ends the fill. A loss is a pulse of
that branch's loss_event (section 4.3.7), which is raised when the branch
leaves the track state, so a branch that is not tracking cannot trigger. A
loss_event counts from the cycle two before the first write of the fill.
The last write of the fill is the one in the second cycle after the
loss_event pulse, if that write is at least the fill's 4,096th, and
otherwise the fill's 4,096th write, in which case the state is filling
until then. The buffers therefore always hold the 4,096 cycles that end two
cycles after the loss, or the first 4,096 cycles of the fill if the loss
came earlier. SNAP_STATUS bits 7:4 show every branch of the mask whose
loss_event was high in the triggering cycle. Losses after the trigger, and
every loss during a fill with bit 1 clear, are ignored.

The trigger position is fixed, so the snapshot holds the cause of a loss
only when the loss follows it within 4,094 cycles. A discontinuity flag, a
capture loss or a disabled branch restarts the branch at once, and the
event lies in the buffers. A restart after three bad symbols is raised at
b(k+5) for a first bad symbol k (section 4.3.7), in the cycle in which the
timing unit decides on that sample, 18 cycles after the capture delivered
it. With the 128-sample guard the loss therefore comes
5 x 1,152 - 128 + E' + 18 = 5,650 + E' cycles after the first sample of
window k, with E' = max(E, 2) as Timing section 4.3.4 places the window.
The buffers end two cycles after the loss, so they start
5,650 + E' + 2 - 4,095 - (1,024 + E') = 533 samples into symbol k + 1 and
hold the whole of symbol k + 2, and the first bad symbol is never in the
snapshot. Each slip of the boundary between window k and b(k+5) moves the
loss and the buffers by one sample, and a branch in a fade can slip
(section 4.3.4).

All four buffers take part in every fill and stop in the same cycle,
whichever branch triggered it, so the other branches hold the same cycles
as the branch that was lost. Where the lost branch's capture stopped
delivering samples, its last entries read without a sample.

At the end of the fill the controller records the timestamp of its first
entry and the address of that entry in the ring. The timestamp of entry 0
is the value of time_now in the first cycle of the 4,096 in which
buffer_write_enable was high, which is the timestamp that the branch gives
the sample of that cycle. buffer_write_address advances by one, modulo
4,096, after every cycle in which buffer_write_enable is high, and is the
same for the four buffers. Its value is carried from fill to fill, and the
ring position of entry 0 is the address that follows the last write. The
status then reaches clk_host within 0.25 µs, SNAP_STATUS reads full, and
snap_full_event pulses for one clk_host cycle.

4.4.4 Reading
-------------

SNAP_ADDRESS selects branch b (bits 14:13), entry n (bits 12:1) and the word
of the entry (bit 0). Every SNAP_DATA word that the host takes steps
SNAP_ADDRESS by one, from 7FFF hex back to 0000 hex, so a burst of 8,192
words from address 2000 hex x b reads the whole of branch b. A word that is
fetched but not taken, at the end of a burst, does not step the address.

The read mapping is held in clk_host. When the status of a full fill
arrives, the controller takes the ring position of entry 0 and the
timestamp of the fill, which SNAP_TIME_LOW and SNAP_TIME_HIGH then show.
buffer_read_address is the ring position plus n, modulo 4,096, registered
once, and the controller selects the branch and the word from
buffer_read_data two cycles later and registers the word. The mapping and
SNAP_TIME keep their values until the next full status arrives or the host
domain is reset. The buffers hold the snapshot that SNAP_TIME describes
exactly while the stale bit (SNAP_STATUS bit 2) reads 0, which is always
the case while the state reads full. A snapshot can therefore be read
after a cancel or a datapath reset if no arm was written since it became
full. Once an arm has been written, a read returns the word as it stands,
from the new fill or an earlier one, and the stale bit stays set until the
new fill is full, even if the fill is cancelled or abandoned by a reset. A
word read in the same cycle as its entry is written returns undefined data,
as the block RAM gives for an address that both ports access at once.

SNAP_CONTROL reads back bits 1 and 7:4 as last written. Its bit 0 reads 1
while the state is armed or filling.

4.4.5 Crossings
---------------

The crossings of the snapshot unit are listed in the following table. They
belong to rows C4 and C5 of section 2.3, except S3, which is a crossing of
its own.

====  ================  ===============  =====================================
No.   From, to          Cell             Content and bound
====  ================  ===============  =====================================
S1    clk_host, clk_dp  cdc_bus,         command (valid, sequence, last
                        11 bits          acknowledged sequence, arm,
                                         trigger on loss, branch mask),
                                         within 0.2 µs
S2    clk_dp, clk_host  cdc_bus,         status (synchronised, sequence,
                        45 bits          state, trigger mask, ring position
                                         of entry 0, timestamp), within
                                         0.25 µs
S3    clk_dp, clk_host  block RAM of     entries, written in clk_dp and read
                        each buffer      in clk_host
====  ================  ===============  =====================================

Each SNAP_CONTROL write advances a 2-bit command sequence number in clk_host,
and skips the value that clk_host last saw returned (the acknowledged
sequence). clk_dp acts on a command word whose sequence differs from the
last one it applied, and returns that sequence with its status. Until the
status carries the sequence of the last write, clk_host shows the state as armed
for an arm and idle for a cancel, so the arm bit reads 1 from the first
read after the write. A full status is reported, and snap_full_event
raised, only for the last command written. The command word also carries
the acknowledged sequence, which clk_dp takes as the one it applied when it
leaves reset (section 4.4.6). Because no write can return to that value,
any number of writes while the datapath is in reset leaves a command that
clk_dp applies when the reset ends. A plain count of two bits came back to
the acknowledged value after four writes (arm, cancel, arm, arm) and the
arm was lost.

S3 needs no synchroniser, because a word belongs to a snapshot only once
the full status of S2 has arrived, and the host learns of that through a
SNAP_STATUS read or the interrupt, which takes a whole SPI transaction of at
least 2 µs before its next SNAP_DATA fetch. nextpnr times the two ports of
the block RAM in their own clocks, and no path runs through the array.

4.4.6 Resets
------------

The unit has two resets, rst_dp for the fill controller and rst_host for
the registers. The buffers and their RAM have no reset. The effect of each
reset alone is listed in the following table.

==============  ==============================================================
Reset           Effect
==============  ==============================================================
rst_dp          The fill in progress is abandoned and the state reads idle
                within 0.25 µs. Nothing is written while the reset lasts.
                The read mapping and SNAP_TIME keep the last full snapshot.
                If no arm was written since it became full, the stale bit
                reads 0 and the snapshot can still be read word for word,
                although the timestamp counter has restarted. Otherwise
                the stale bit reads 1 and the buffers hold entries of the
                abandoned fill. After the reset clk_dp takes the
                acknowledged sequence as the one it applied, so a command
                written while the reset lasts, or shortly before it, is
                applied after it, and one that clk_host saw applied is not
                replayed. An arm whose status had not reached clk_host
                when the reset began may be applied again after it, and
                one whose status had arrived is not. The status takes at
                most 0.25 µs, so only an arm applied within 0.25 µs of the
                reset can be replayed, and then either outcome is
                allowed.
rst_branch[b]   The fill goes on. While capture b's reader is in reset its
                entries read without a sample, and its first sample after
                the reset carries the discontinuity flag.
rst_rx[b]       The fill goes on, with the entries of branch b that the
                capture loss leaves without a sample.
rst_host        SNAP_CONTROL, SNAP_ADDRESS and the read mapping return to zero
                and the stale bit to 1, and a transaction in progress is
                dropped by the SPI slave. The fill in clk_dp goes on. Until
                the first SNAP_CONTROL write after the reset, clk_host follows
                the sequence of the status and sends no command that differs
                from it, so the reset never cancels or replays a fill. It
                takes the mapping and SNAP_TIME from the status if the fill is
                full, within 0.25 µs, well before the first SPI fetch after
                the reset can happen. A fill that was already full gives no
                snap_full_event, and a fill that ends after the reset gives
                one.
==============  ==============================================================

At the device ports rst_host is asserted only together with rst_dp, by the
board reset or a loss of lock of PLL A (section 4.1.7), so the rst_host row
above is seen only in the unit testbench. At the ports both resets end any
fill without snap_full_event, SNAP_STATUS reads idle with the stale bit set
once the first status has arrived, and the buffers keep whatever was
written, which no register then describes.

Before clk_host has received its first status after a reset it sends
commands marked invalid, which clk_dp ignores. A SNAP_CONTROL write cannot
fall in that window, because the first data bit of a write needs at least
24 SCLK periods (2 µs at 12 MHz).

4.4.7 Resources
---------------

A buffer holds 4,096 entries of 26 bits, 106,496 bits, while one DP16KD
holds 18,432 bits, so no fewer than six block RAMs can hold it. The
configurations of DP16KD that give both ports their own clock are listed in
the following table with the block RAMs that 4,096 entries of 26 bits need
in each.

====================  ================  =======================  ==========
Configuration         Entries per RAM   RAMs for 26 bits         Block RAMs
====================  ================  =======================  ==========
16,384 x 1            16,384            26                       26
8,192 x 2             8,192             13                       13
4,096 x 4             4,096             7                        7
2,048 x 9             2,048             3, twice in depth        6
1,024 x 18            1,024             2, four times in depth   8
512 x 36, one write   512               1, eight times in depth  8
and one read port
====================  ================  =======================  ==========

The 2,048 x 9 configuration reaches the bound of six with 27 bits for the
26 of an entry, so one bit of each depth half is unused.
Yosys infers this configuration from the buffer's memory. Besides the block
RAMs, each buffer needs a 2:1 multiplexer of 26 bits after the two halves
in depth, and the controller needs the command and status crossings, the
fill state and the read path.

The whole-design synthesis (``make synth`` at commit 21e2e9f) gives the
figures of the following table, against the unit estimate of 300 LUTs and
eight block RAMs per branch, which is not used as a target.

=======================  =====  ====  ====  ================================
Instance                 LUT4   FF    EBR   Note
=======================  =====  ====  ====  ================================
snapshot_buffer, each    29     66    6     four instances, in the branches
snapshot                 304    331   0     crossings included
Unit, four branches      420    595   24    estimate 1,200 LUTs, 32 RAMs
=======================  =====  ====  ====  ================================

The design with the snapshot buffer was placed and routed once, on seed 1
(runs/snapshot-pnr.md). Every clock was met, clk_dp at 101.69 MHz, and no
snapshot path was the worst path of its clock.

4.4.8 Verification
------------------

The top-level scenario snapshot_fill, in CI, arms the snapshot through the
register bus in mid-traffic and reads the entries back over SPI at 12 MHz.
snapshot_branch, outside CI, reads one whole branch. Every entry read is
compared with the sample that the testbench recorded at the capture taps
for the same branch and timestamp, and an entry without a sample must fall
on a cycle in which the tap recorded none. The checks and their results
are listed in the following table.

===============================  ============================================
Check                            Result
===============================  ============================================
loss trigger (snapshot_fill)     armed on branch 2, which a 100 ns DCO pause
                                 takes out of track. SNAP_STATUS 0043 hex,
                                 last entry two cycles after the loss_event,
                                 last 16 entries of every branch match, three
                                 of branch 2 without a sample
fill at once (snapshot_fill)     first and last 64 entries of every branch
                                 match, one SNAP_TIME for all four, and
                                 IRQ_STATUS bit 10 set after each fill
read after a host reset          16 entries of branch 0 read as the first
(snapshot_fill)                  access after a 1 µs forced reset match, and
                                 IRQ_STATUS bit 10 stays clear
read after a datapath reset      16 entries of branch 3 read as the first
(snapshot_fill)                  access after the reset match, and
                                 SNAP_STATUS then reads idle
whole branch (snapshot_branch)   all 4,096 entries of branch 1 match, 21 of
                                 them bubbles of a 0.5 % slow ADC clock, and
                                 the other branches' bubbles fall on other
                                 entries
===============================  ============================================

The expectation was seen to fail on bad input, as listed in the tests
README, and on a design that set SNAP_TIME one cycle early, which failed
318 entries.

The snapshot unit testbench (tests/tb/snapshot) drives the two modules
from their ports and checks the rules of this section, among them the
early loss of section 4.4.3, the cancel write, a loss during a fill at
once, an arm written during a datapath reset, four SNAP_CONTROL writes
(arm, cancel, arm, arm) during a datapath reset, and the stale bit through
every fill, cancel and reset. Run by ``python3 tests/tb/snapshot/run.py``
at commit ccae26c, it passed all 15 checks. The same testbench on the controller without the
stale bit and the skipped sequence failed 7 of them, and the four-write
check found the arm lost (no fill after the reset, SNAP_CONTROL bit 0
reading 0). Three checks were added at commit 9109672: an arm 2 to 40 clk_dp
cycles before a datapath reset, an arm while armed or filling, and rst_dp
with rst_host during a fill, as a board reset gives them. The testbench then
passed all 18 checks. The arm was applied again after resets that came 26 to
109 ns after it, and abandoned after resets from 130 ns on.

The top-level scenario snapshot_three_bad arms a ring on a branch that is
lost after three bad symbols. Its expectation asks for the loss
5,650 + E' cycles after the window of the first bad symbol k starts and for
buffers that start 533 samples into symbol k + 1, as section 4.4.3 gives
them, so symbol k lies before the buffers and symbol k + 2 inside them.
Those figures take the windows as unmoved, so a slip of the faded branch
in the fade before its loss (section 4.3.4) moves both by one sample. The
branch slips so on the RTL of commit a0ae2ac, and the scenario fails with
5,653 and 532 (E = 4).
