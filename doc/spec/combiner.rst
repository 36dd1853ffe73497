..
   ===========================================================================
   combiner.rst : branch combiner, phase correction and demapper
   ===========================================================================

7. Combiner
===========

The combiner takes the carrier records of the four branches, groups each
branch's symbol with the others by timestamp, sums the members by maximum
ratio, removes the common phase error of the combined symbol and demaps its
700 data carriers to 4-bit soft values for the framer. It runs in clk_cmb
(84 MHz) except for the write side of its four record FIFOs, which runs in
clk_dp. The bit-exact model is ``cofdm.combiner`` (``combine``, and the
floating-point twin with ``fixed=False``), and the RTL matches it bit for bit
in every header, soft value and trailer.

A symbol passes through the following steps.

1. The start records at the FIFO heads are held until the branch set of the
   symbol can be decided from their timestamps (section 7.3).
2. The records of the members are read in lockstep, one carrier a cycle, and
   summed. The sums go to a delay memory, and the pilot sums feed the phase
   loop (sections 7.4 and 7.5).
3. After the last pilot, a CORDIC gives the unit vector at minus the common
   phase. The pilots are read back, turned and compared with their weights,
   which gives the error power and the soft-value scale (sections 7.6 and
   7.7).
4. The header goes out, then the data carriers are read back, turned,
   scaled, demapped and quantised (section 7.8), then the trailer.

7.1 Ports
---------

The ports are listed in the following table. The record ports are in clk_dp
and all others in clk_cmb.

================  =====  ===  ===============================================
Port              Width  Dir  Meaning
================  =====  ===  ===============================================
clk_dp            1      in   96 MHz datapath clock, FIFO write side
rst_branch        4      in   reset of branch b's datapath, empties FIFO b
                              and can lapse the reference (section 7.3)
rec_valid         4      in   record of branch b this cycle
rec_data          4x72   in   branch records, section 3.7
rec_full          4      out  FIFO b takes no record
clk_cmb           1      in   84 MHz combiner clock
rst_cmb           1      in   combiner reset
cfg_mod           2      in   modulation, taken at each symbol decision
cfg_guard64       1      in   guard of 64 samples, taken at each decision
cfg_enable        4      in   branch enable mask
hdr_valid ...     \-     out  header, soft values and trailer, section 3.8
fifo_peak         4x7    out  highest fill of FIFO b, section 7.2
fifo_overflow     1      out  a record was refused by a full FIFO
================  =====  ===  ===============================================

cfg_mod and cfg_guard64 are taken when a symbol's set is decided, so a
change made between a header and the next decision applies from the next
symbol on. cfg_enable acts at once on the records at the heads, except on a
start record that a decision in progress has taken (section 7.3).

The parameter QAM256 builds the fourth metric level of the demapper, and it
is 1 in the top level. With QAM256 = 0, as in release 1.0, a requested
256-QAM (cfg_mod = 3) is demapped as 64-QAM and reported as hdr_mod = 2.

7.2 Record FIFOs
----------------

Each branch has an ``async_fifo`` of 128 words of 72 bits (two EBR), then a
two-word head buffer in clk_cmb. The head buffer pops its FIFO from its own
state alone, so the lockstep read of four branches never reaches the FIFO's
read logic in one cycle. The kind of the head record is decoded before the
head register for the same reason. Each of the two words is loaded whenever
its slot is free, whether or not the FIFO is empty, and only its valid flag
follows the pop, so the FIFO's empty flag and the reset in it reach five
flip-flops of the buffer and not its 134 data flip-flops.

fifo_peak[b] is the highest rlevel of FIFO b between two symbol decisions,
held through the next symbol and clipped at 127. It does not count the two
words of the head buffer. fifo_overflow pulses for one cycle when a branch
has offered a record to its full FIFO while neither the branch nor the
combiner is in reset. The FIFO also refuses records while either side's
reset is seen, and such a record is not an overflow. Events closer than
eight clk_dp cycles give one pulse, because the pulse crossing takes at most
one pulse per four clk_cmb cycles.

7.3 Admission
-------------

The branch set of a symbol is decided from the start records' timestamps
alone, so the model and the RTL agree whatever the clock phases. The
timestamps are read-cycle timestamps with about one sample of jitter between
branches. All times below are in samples of 96 MHz unless given in cycles.

The reference is the set of the previous symbol without the members that it
dropped in mid-symbol. From it, the combiner expects the next start records
at E = A + 1,152 (1,088 with the 64-sample guard), where A is the earliest
timestamp of the previous set. The rule has four parts.

1. A start record earlier than E - 52 is discarded with its whole symbol.
   It cannot join a set that holds a reference member.
2. A member of the reference whose timestamp lies within E - 52 to E + 52
   is an expected member. Expected members come first in the admission
   order, each group in order of timestamp and then of branch number.
3. The first candidate in that order is admitted. Each further candidate is
   admitted only if the whole set then spans at most 48 samples.
4. With no expected member present the earliest start record is the first
   candidate. This also holds for the first symbol after reset and once
   the reference has lapsed.

The reference lapses in three cases, and start records are then neither
early nor expected. A whole-datapath reset clears the timestamps, so the
first two cases admit the symbols that follow it at once.

* Every member of the reference has had its branch reset (rst_branch[b],
  seen in clk_cmb) since the decision.
* Every member of the reference was dropped in mid-symbol, so the
  reference is empty.
* 65,536 cycles have passed without a decision.

The model marks the first branch symbol after a reset of the branch's FIFO
write side with ``reset`` and lapses the reference when the head symbol of
every reference member carries it. A start record that was classified as
early before a lapse stays discarded, which the model does not follow.

An admitted branch whose start record carries the quality failure flag
(bit 31, section 3.7) is not combined. Its symbol is discarded like that of a
branch left out, so it is neither in hdr_mask nor in the trailer, but it
keeps its place in the admission and stays in the reference for the next
symbol. Its timestamp is still that of a tracking window, so the set's
timing holds through a fade. A symbol whose admitted branches all fail
becomes an empty symbol (section 7.9). The flag is a function of the
branch's own samples, so the combined set stays the same in the model and
the RTL.

Start records of enabled branches left out of the set are discarded with
their whole symbol, and every record of a disabled branch is discarded. A
start record that reaches the head while a symbol runs is held for the next
decision if it is not early by part 1.

The set is decided from the enable mask and the start records of the
decision's first cycle. A start record that the decision has taken stays at
its head until the set is committed, even if its branch is disabled
meanwhile. An admitted branch is then a member and is dropped where its
records stop (section 7.4), as a branch disabled in mid-symbol is, and a
branch left out is discarded.

The decision waits until the information that the rule needs has arrived.
It is taken at the first cycle in which a start record is held, no expected
member is still draining its previous symbol, a descriptor slot is free, and
one of the following holds.

==================================================  =========================
Condition                                           Purpose
==================================================  =========================
Every enabled branch holds a start record           nothing more can join
Every expected member is held and the first of      a later branch within 48
them has been held for 48 cycles (54.9 samples)     samples is seen
The first held member has been held for 48 cycles,  a missing member is left
and start records for 48 cycles while the combiner  out, because it could not
was free                                            fit within 48 samples
No member is expected and start records have been   a later branch is seen,
held for 48 cycles while the combiner was free      from the earliest branch
No member is held and start records have been held  every expected member is
for 96 cycles (109.7 samples) while the combiner    missing
was free
==================================================  =========================

A missing member is not awaited beyond 48 cycles of the first held member,
because every cycle of waiting adds a record to each held FIFO, and the
lockstep read at 84 M/s recovers little of it before the symbol ends
(section 7.4). A branch held alone through the 96-cycle timeout and the
decision (about 120 cycles, 137 samples) holds at most its start record and
109 carrier records.

The margins of the rule against healthy branches are listed in the
following table, with the one-sample jitter taken against the margin.

=========================  ========  ==============================  =======
Case                       Limit     Healthy extreme                 Margin
=========================  ========  ==============================  =======
Offset 47 combined         span 48   47 plus 1 of jitter             0
Offset 60 excluded         span 48   60 less 1 of jitter             11
Expected member window     E +/- 52  spread 48, slip 1               3
Sight of a late branch     54.9      48, jitter 1, crossing 1.5      about 4
Timeout, no member held    109.7     E - 52 to E + 52, crossing 1.5  about 4
=========================  ========  ==============================  =======

A rejoining branch that locks early is never ahead of the healthy set in
the admission order, so it cannot push the set out. It joins only if its
timestamp lies within 48 samples of the whole set. The combiner takes no
lock state from the branches, because the timing of a synchronised level
against the records is not fixed. A branch that sends a start record is
tracking by section 3.7.

7.4 Symbol run
--------------

Once the set is decided, one carrier a cycle is read from every member whose
head holds a carrier record, while the delay memory has room. A member is
dropped for the rest of the symbol when its head holds an abort or end record
(which is popped) or a start record (which stays). A member whose head holds
nothing while a carrier is wanted is stalled. It is dropped when another
member has held its next record unread for 16 cycles (the hold limit), or
when it has been stalled for 96 cycles, which covers members that stall
together.

A member whose head holds a record is never dropped for a stall, so a
healthy branch is never dropped because another one stopped. The trailer
records each drop in tlr_drop[b] and gives in tlr_first[b] the first data
carrier d combined without branch b (0 for a drop among the pilots, 1023
without a drop).
When no member is left, the rest of the symbol is filled with zero carriers.
After carrier 799 the members' end records are discarded.

The hold limit is derived from the FIFO depth of 128 words and the record
rates. The estimator sends its records at about 84 M/s through most of the
symbol and at up to 96 M/s near its end, against a lockstep read of at most
84 M/s, so a backlog that a stall leaves in a healthy FIFO stays there until
the symbol ends. A stall must therefore be cut short before it adds much.
The branches 47 samples apart already take the earliest FIFO to 97 words
(``python3 tests/tb/top/run.py branch_offsets``), which leaves 31 words.

The steps from the start of a stall until the FIFO's write side sees the
next read are given in the following table, in cycles of 84 MHz unless
marked.

========================================  ============
Step                                      Cycles
========================================  ============
Hold limit                                16
Stall flag                                1
Drop, then the first lockstep read        2
Refill of the head buffer and RAM fetch   2
Read pointer crossing to clk_dp           3 of 96 MHz
Total                                     27.0 samples
========================================  ============

A branch writes at most one record a sample, so a stall adds at most 27
words, which takes the earliest FIFO to 124 of 128 words.

The hold limit also bounds the gap that a healthy branch may leave between
two of its records. A member whose record is read in cycle r is dropped
when its head stays empty from cycle r + 1 to cycle r + 16, because
hold_count reaches 14 in cycle r + 15, stalled is set from it and the drop
acts in cycle r + 16. While a member's head is empty, its head buffer and
the output stages of its FIFO are empty too, so a record reaches the head a
fixed four cycles after the first clk_cmb edge that samples its write
pointer (second synchroniser stage, RAM read, output register and head
register). The earlier record was read no sooner than it reached the head.
A member is therefore dropped only if the edges that sample two consecutive
writes of its branch lie 17 or more cycles apart.

The gap G between two consecutive records of a branch is the number of
clk_cmb edges between their clk_dp write edges, where an edge that
coincides with a write counts after it, as the synchroniser takes it. The sampling edges can lie one
cycle further apart than G, because the synchroniser can take a write that
lands close to an edge a cycle late. The gap limit follows in the table
below.

=============================================  ==========
Step                                           Cycles
=============================================  ==========
Head empty until the drop (hold limit)         16
Sampling edges of two writes at a drop         17 or more
Write taken a cycle late by the synchroniser   1
Gap limit, the least G that can drop a member  16
=============================================  ==========

A gap of 15 cycles or less never drops a member, at any phase of the two
clocks.

The top-level testbench measures G for every branch at the combiner's
record port in every scenario, reports the longest counted gap, and fails
the scenario when a counted gap reaches the gap limit. The gaps of a branch
symbol count when the symbol runs from its start record to its end record.
The gaps after the start record and before the end record count too,
although the hold limit does not need them. The testbench tells a leaving
branch from its records and its reset, and leaves out the following
symbols.

* A symbol that ends in an abort record. The estimator sends one after a
  loss of lock, a capture loss such as a stopped DCO or a lost lane, a
  refused record, or a window that starts before the outputs end
  (section 6.5).
* A symbol that a reset of the branch datapath (rst_branch[b]) cuts short,
  which includes a reset of the whole datapath.
* A symbol still open when the run ends.

A symbol that the combiner leaves out of the set, discards or drops still
counts, because the gaps are those of the branch, so a healthy branch
dropped for a stall fails the check. In every scenario at 3b3e570
(``python3 tests/tb/top/run.py --jobs 3`` with all 46 scenarios named) the
longest counted gap is 2 cycles, and 3 cycles in adc_slow_bubbles and
snapshot_branch, 13 below the gap limit. The run record "Record gaps at
the combiner" gives each scenario's figure.

7.5 Exponent alignment, branch sum and block shift
--------------------------------------------------

A member's record fields are scaled by 2^-e, with e = e(c) - L the record
exponent of its start record, where e(c) is the exponent of the gain code
and L the record shift (section 6.4). When a symbol is committed, the
combiner finds the largest exponent E among its members and shifts every
field of member b right by s_b = E - e_b, rounding half up, before the sum::

    z' = (z + 2^(s-1)) >> s,    w' = (w + 2^(s-1)) >> s    (s > 0)

A shift above 16 gives zero. The codes that the AGC holds have exponents
from -10 to +4, so s reaches 14 at most between automatic branches with
L = 0. A manual code below 20 raises e(c) up to +11, and L lowers e down to
-25, so s reaches 36. A member shifted by 17 or more would add at most
2 LSB to a sum on a scale 2^17 above its own, so it is left out. It stays
in hdr_mask. The sums
are then maximum-ratio on the scale of the member with the largest
exponent. Because L brings every member's records into the range of the
AGC's target, that member is the strongest or lies at most 2^4 below it in
power, so the strongest is shifted right by at most 4 (section 6.4.1). A
symbol whose members all hold one exponent, code 32 with L = 0 among them,
is summed as before. Members dropped in mid-symbol keep their place in E,
which is fixed at the commit.

The shift has registered stages of its own between the lane registers of
the alignment and the pair sums. The exponents are looked up when the start
records are taken, as e(c) + 25 - L in 6 bits, E is formed in the cycle
of the commit and each member's
factor 2^(16 - s_b) in the next, or zero for s_b above 16. The lanes pass
one delay register, so that the first carrier meets its factor, then a
MULT18 that multiplies each field by the factor, then the rounding adder,
each into registers. Bits 33:16 of the product are the shifted field and
bit 15 is the half that the rounding adds, which gives the formula above
for every s_b from 0 to 16. The alignment adds three clk_cmb cycles
(35.7 ns) to the path from a record to the trailer. The delay memory's room
threshold of 248 of its 256 entries still holds, because a read is counted
in the fill seven cycles after it, so at most eight carriers are in flight
when room falls and the fill stays at 255 or below.

The aligned member records are summed with full precision, which gives
20-bit signed Z and 20-bit unsigned W per carrier. The sums are written to the delay
memory as they are. While the pilots pass, the pilot sum P = sum of c_p Z_p
is formed from the raw sums (27 bits) and the largest pilot W is kept.

The sums are on the scale of the member with the largest exponent, whose
mean pilot W lies near 20,000 at the scenarios' level and code 32 (section
6.4), so their size follows the channel and the
strongest member's mantissa. A per-symbol block shift keeps the turned carriers at full
precision. It is chosen from the largest pilot W of the symbol as follows.

================  ================  ===================================
Largest pilot W   Shift             Multiplier operand and W
================  ================  ===================================
2^16 and above    right by 2        floor(Z / 4), floor(W / 4)
2^12 to 2^16 - 1  none              Z, W
2^8 to 2^12 - 1   left by 4         Z, W x 16
below 2^8         left by 8         Z, W x 256
================  ================  ===================================

Z is saturated to 18 bits as a multiplier operand and W to 2^18 - 1. A left
shift is applied through the rotation, which keeps 16 - s fraction bits
instead of 16, so the operands need no shifter.

7.6 Phase loop
--------------

P is halved (arithmetic shift) until both parts fit in 18 bits. A negative
real part is turned by a half turn, taken as the ones' complement of both
parts, with the unit vector started at -U instead of U. A vectoring CORDIC
of 16 steps, two cycles a step, turns P onto the real axis and applies the
same steps to the unit vector (U, 0), with U = 159,188 = round(2^18 / K) for
the gain K of 16 steps. The unit vector, rounded half up from 20 to 18 bits
(Q1.16), is u = exp(-j angle(P)). Its angle error is below 0.1 mrad when
the larger part of P is 2^17 or more, and 0.3 mrad at 2^14 (model, 2,000
random angles at each size).

Every carrier is turned as Zr = sat18((Z u + 2^(15 - s)) >> (16 - s)) in
each part, with the block shift s of section 7.5, four real products and the
product sum kept exact.

7.7 Error power and soft scale
------------------------------

The pilots are read back from the delay memory and turned. For each pilot
e = sat18(c_p Zr - W) + j sat18(c_p Zr_im), and the error power is
E = sum of \|e\|^2 over the 100 pilots (43 bits). The pilot weight is
S = sum of W over the same pilots (25 bits). The soft scale is

   hdr_scale = 65,535 if 16 S >= E, else floor(2^20 S / E),

found by a restoring division of one quotient bit a cycle. It does not
depend on the block shift. E / S is the noise power per unit of W, so that
the log-likelihood ratio of a bit with metric v (section 7.8) is
LLR = 2^(2-m) v S / E. The noise power comes from the pilots after the
branches' own smoothing, so it is low by whatever noise that smoothing
fits, and the soft values are that much too confident.

7.8 Demapper and soft values
----------------------------

Each data carrier is scaled with three products and m bits dropped beyond
14, so that one soft step is two units of LLR at every modulation.

   X = floor(Zr_re hdr_scale / 2^(14+m)), Y likewise, Ws = floor(W hdr_scale / 2^(14+m))

The decision metrics of each axis follow section 3.2 in these units:
v(0) = X and v(i) = floor(Ws / 2^i) - abs(v(i-1)) for i = 1 to m - 1. Each
metric is quantised as soft = clamp(floor((v + 16) / 32), -7, +7), so the
code -8 never occurs and the sign is the hard decision. soft_data carries
b(0) to b(m-1) from X and b(m) to b(2m-1) from Y, in the order of section
3.8, with the unused low bits zero. The metrics take 20 bits. The fourth
level serves 256-QAM only.

7.9 Output sequence
-------------------

For each symbol the framer receives hdr_valid, then 700 soft_valid cycles in
data-carrier order, then tlr_valid, with idle cycles allowed between them.
hdr_count counts combined symbols from 0 after rst_cmb. The descriptors of
two symbols are kept, so the run of one symbol overlaps the output of the
one before.

An empty symbol has hdr_mask 0 and hdr_scale 0, and its 700 carriers are
combined from no branch, so every soft value is 0 and the trailer shows no
drop. It keeps its place in the count, so the decoder board sees a frame
for every symbol that a tracking branch started and can tell an erased
symbol from a lost one. The link carries only fill words while no branch
sends start records. The framer sends an empty symbol as any other frame,
and the host counts it in EMPTY_FRAMES and raises IRQ bit 11 (Interface
document, section 3.2).

7.10 Latency and hold
---------------------

The data carriers of a symbol wait in the delay memory while the phase loop
works. The hold runs from the sum of the last pilot to the header. It
consists of the CORDIC start and normalisation (up to 12 cycles), 16 steps of
two cycles, the pilot pass of 100 reads with its pipeline, the division (18
cycles) and the header. The testbench measures 151 to 174 cycles (2.07 µs at
most). The data then leave at one carrier a cycle against arrival at about
0.89 a cycle, so the backlog shrinks by about a tenth of the remaining data
time. When the run reads a symbol's last carrier, 111 to 113 carriers
(1.35 µs) are left in the delay memory for a healthy set, against the
Architecture's 1.60 µs (section 5.1), and 150 (1.79 µs) after a member
is dropped for a stall.

The unit testbench measures the time from the clk_dp cycle that writes a
symbol's last member record to tlr_valid, with the exponent alignment of
section 7.5. The results are given in the
following table (``python3 tests/tb/combiner/run.py``).

=======================================  ==========  ======================
Scenario                                 Latency     Architecture budget
=======================================  ==========  ======================
Four branches, 0 to 3 samples apart      1.67 µs     2.35 µs plus part of
                                                     0.30 µs
Offsets 0, 40, 47 and 60                 1.64 µs     as above
Member dropped after 96 idle cycles      2.10 µs     as above
Single member aborting at carrier 600,   4.70 µs     not budgeted
zero fill of 200 carriers
=======================================  ==========  ======================

The budget is the Architecture's (section 5.1) sum of crossing and
alignment (0.75 µs) and backlog (1.60 µs), and its demapper and framer row
(0.30 µs). The aborted lone member is outside it. Its symbol still ends
8 µs before the two-symbol limit.

7.11 Memories, multipliers and resources
----------------------------------------

The memories and multipliers are listed in the following table.

=========================  =====  ====================================
Item                       Count  Use
=========================  =====  ====================================
EBR, record FIFOs          8      4 x 128 words of 72 bits
EBR, delay memory          2      256 words of 61 bits (sign, Z, W)
MULT18, rotation           4      Z u, real and imaginary parts
MULT18, error power        2      e_re\ :sup:`2`, e_im\ :sup:`2`
MULT18, soft scale         3      X, Y and Ws
MULT18, exponent           12     z_re, z_im and w of four members
alignment
=========================  =====  ====================================

The delay memory holds 256 carriers. During the hold the run keeps reading
at one carrier a cycle from the FIFO backlog while the pilot pass reads the
100 pilots back, so the fill at the header equals the hold in cycles. The
testbench's largest fill is 174. The run stops reading records while fewer
than 8 places are left.

Out-of-context synthesis (Yosys 0.69 ``synth_ecp5``, hierarchy kept) gives
the resources below for ``scripts/combiner_ooc.sh`` at commit a02d8ac. LUT4
counts a carry cell as two.

=====================================  =====  =====  ===  ======
Block                                  LUT4   FF     EBR  MULT18
=====================================  =====  =====  ===  ======
Record FIFOs and pulse crossings (4)   460    620    8    0
Head buffers (4)                       312    556    0    0
Admission and run (combiner_align)     1,143  788    0    0
Exponent alignment (combiner_scale)    487    787    0    12
Branch sum, pilot sums, descriptors,   991    457    0    0
reset crossing and top level
CORDIC                                 589    223    0    0
Delay memory                           72     132    2    0
Output stage and demapper              1,831  1,451  0    9
Total, QAM256 = 0 (release 1.0)        5,879  5,014  10   21
Total, QAM256 = 1                      6,090  5,181  10   21
Budget (Architecture, section 2)       5,500         12   12
=====================================  =====  =====  ===  ======

The block rows are those of QAM256 = 0. The exponent alignment shifts
through twelve MULT18, which took its LUT4 from 1,232 (twelve barrel
shifters at dda90c7) to 487. The combiner still stands 590 LUT4 above the
budget line with QAM256 = 1 (379 with 0), and its 21 MULT18 stand 9 above
the budget of 12. The middle
region holds 36 MULT18 (section 14.3), and LUT4 is the scarcer
resource on this device, so the multipliers were preferred. Both overruns
are open. The 256-QAM demapper adds 3.6 % to the combiner, within the tenth
allowed for the field update (section 12.5 gives the whole-design figures).
Out-of-context place and route (nextpnr-ecp5, static placer) meets 112 MHz for clk_cmb and 128 MHz for
clk_dp, a third above their rates, with clk_cmb at 137.48 and 141.94 MHz on
seeds 1 and 2 (``scripts/combiner_ooc.sh`` at a02d8ac). The run records
"Combiner out-of-context timing", "Record exponents for strong and weak
branches" and "Exponent alignment on multipliers" give the paths that were
fixed on the way.
The lane zeroing of combiner_align (section 7.12), which took the
lockstep decision off the reset of 216 lane flip-flops because that reset
lay on the worst clk_cmb path of the whole design, adds 206 LUT4 (commit
50912cb), which the table above does not include.

7.12 Resets
-----------

rst_cmb returns every state machine and counter of clk_cmb to its reset
value. The reference lapses, the symbol counter returns to 0 and a symbol in
progress is lost without a trailer.
While it is asserted and until its far side has seen it, every FIFO reports
full to its branch and empty to the combiner. rst_branch[b] empties FIFO b
only and marks branch b as reset for the lapse of section 7.3. It must be
held for at least four clk_dp cycles, so that clk_cmb sees it. A member whose
FIFO is emptied in mid-symbol is stalled and dropped by the rules of section
7.4, at a carrier that depends on the clock phases, so the model predicts it
only when the records stop at the branch side. Nothing in a branch's reset or
rejoin touches the state of another branch.

The head buffer words and the lane registers have no reset. A head word is
used only while its valid flag is set, and rst_cmb clears the flags, so no
word from before a reset is used after it. A lane is zeroed after its
register unless it was read in the cycle before, which gives exactly the
lane values of a register cleared when unread, cycle for cycle and through
a reset.

7.13 Verification
-----------------

The unit testbench (tests/tb/combiner) runs on Verilator with clk_dp at
96 MHz and clk_cmb at 84 MHz with a 0.3 % sinusoidal wander, so their phase
sweeps through every value within each symbol. It drives the four record
ports from files written by the model and checks every header field, soft
value and trailer field against ``cofdm.combiner``. A record refused by a
full FIFO, a missing or extra output and a time-out each fail the run, and
so does a fifo_peak above 101 words, which would leave less than the 27
words that one stall at the hold limit can add. Branch resets are driven
from the scenario files. The scenarios and their results are listed in the
following table.

=========  =============================================  =======  ========
Scenario   Content                                        Symbols  Peak
                                                                   fill
=========  =============================================  =======  ========
offsets    branches at 0, 40, 47 and 60 samples, 64-QAM   8        70
abort      a member aborts in mid-symbol and misses the   8        67
           next symbol, another aborts among the pilots
dead       a member stops at carrier 500 for good         7        68
rejoin     a branch rejoins 60 samples early, then 20     10       70
           samples early
modes      QPSK, 16-QAM, 64-QAM and 256-QAM               8        35
guard64    the 64-sample guard                            5        34
lonely     one branch that aborts, zero fill              5        65
weak,      records 17 and 33 dB below nominal, block      5 each   35
faint      shifts of 4 and 8
stall      branches at 0, 20, 40 and 47 samples, the      7        79
           latest stops among the pilots, misses a
           symbol, then stops at carrier 650
missing    the same offsets, the latest and later the     7        73
           earliest send no start record
quality    the pilot failure flag on one branch, on all   8        70
           four (an empty symbol), on the earliest
           branch twice, the second time with an abort
restart    every branch reset between symbols, then       6        34
           timestamps that start again from 400
exponents  records at one level with gain codes 20 to     8        35
           63, member shifts of up to 14, a failing
           branch holding the largest exponent, an abort
modes      the same, built with QAM256 = 0, which         8        35
           demaps the requested 256-QAM as 64-QAM
disable    one branch in turn loses cfg_enable 0 to 51    313      35
           clk_cmb cycles after the symbol's last start
           record is written, six times over
=========  =============================================  =======  ========

The outcome of disable depends on the clock phases, so it is judged after
the run. The testbench writes every header, soft value and trailer to a
file, and ``cases.py`` requires each symbol to carry the other three
branches whole and to equal the model for the members and drops that it
reports. The disabled branch must therefore be left out or combined from
its start record in carrier order, whole or up to the trailer's first
carrier. The set decision starts a cycle or two earlier or later from one
symbol to the next, so the 52 steps are run six times, and on the RTL of
22f5eb6 cfg_enable fell in each of the 25 cycles from the start of a
four-branch decision to its commit at least once (runs/branch-disable-sweep.md).

The peak fill is the largest fifo_peak of the four branches. Every scenario
but disable passes bit for bit. With one expected soft value flipped
(``--bad``), every scenario fails. On the combiner before the hold limit and the lapse rules,
stall refuses records (peak 127), missing reaches a peak of 116 and restart
gives 3 of its 6 symbols, so all three fail. exponents failed with the
commit mask left out of the largest exponent (11 errors) and with every
member shift forced to zero (1,713 errors).

The combined 64-QAM MER of the bit-exact model against its twin on a clean
channel is 75.2 dB, against the specification's 33 dB
(``python3 scripts/combiner_mer.py``). Its run record also gives the figures
for weaker records and for the two-path channel.
