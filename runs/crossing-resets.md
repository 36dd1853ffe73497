# Crossing FIFO levels and the pulse crossing in reset

Two crossing cells reported a state that did not exist while one side of
them was in reset. The RTL before the change is that of f92571f (equal to
70e3983), and after it that of 5cda07f (commits 0b46f10 and 5cda07f).

The crossing FIFO formed rlevel from the synchronised write pointer
whatever the far side's reset. When the ADC's DCO stops, the clock and
reset controller resets the capture and rhold clears rbin, but the write
pointer sits on the stopped clk_rx and keeps its value, so CAPTURE_FILL
read that stale pointer for the whole stop. A write clock that never ran
left an unknown level in four-state simulation. While the pointers return
to zero the two sides also change in an order set by the clock phases, so
both levels could read above the FIFO's depth for a cycle or two. Every
term of rlevel is now masked while rhold or the synchronised write reset
is set, ahead of the adder, and wlevel reads zero while whold or the
synchronised read reset is set (Specification section 2.2). The combiner
had zeroed its FIFO levels around a branch reset for the same reason, and
that zeroing is gone.

The refused-record crossing of each combiner FIFO (cdc_pulse) returned its
toggle to zero on the branch reset, and the destination, which does not see
that reset, took the return from 1 to 0 as a pulse. A combiner reset in
traffic leaves each toggle at 1 when an odd number of refusal pulses were
sent meanwhile, and the next branch or datapath reset then raised
IRQ_STATUS bit 9. The toggle now has no reset (section 2.3), and the cell
has no src_rst port. No synchroniser was added.

## 1. What was run

The top-level runs used copies of committed scenarios, changed as below,
in a build folder. They were run through the steps of tests/tb/top/run.py
(Verilator), once on each RTL.

| Run | Based on | Change |
|---|---|---|
| DCO stop | dco_pause | DCO of ADC 2 stopped for 40 us at 110 us, CAPTURE_FILL 2 read at 100, 113, 118 and 123 us, STATUS at 128 us |
| Reset pair | reset_combiner | 20 symbols, combiner reset at 110 us for 3.0 to 9.0 us (nine lengths), IRQ_STATUS written with FFFF at 150 us, whole datapath reset for 3 us at 180 us, IRQ_STATUS read at 100, 140, 170, 190 and 200 us |

An Icarus bench of the two cells, also in a build folder, stopped the
write clock of a 16-word FIFO and then reset the write side, reset each
side twenty times at random phases, and sent three pulses across
cdc_pulse followed by a source reset.

## 2. Results

The results on the two RTLs are given in the following table.

| Check | f92571f | 5cda07f |
|---|---|---|
| CAPTURE_FILL 2 before the stop, then 3, 8 and 13 us into it | 9, then 4, 4, 4 (STATUS 3bbb) | 9, then 0, 0, 0 (STATUS 3bbb) |
| rlevel 40 cycles after the write clock stopped and the write side was reset | 16 | 0 |
| rlevel with a write clock that never ran (four-state) | xxxxx | 00000 |
| clk_rx or clk_dp cycles with a level above the depth, 20 reset sequences | 667 | 0 |
| clk_rx cycles with wlevel above 0 while whold and the synchronised read reset were set | 44 | 0 |
| pulses for 3 sent and a source reset | 4 | 3 |
| IRQ_STATUS at 190 and 200 us, combiner reset of 3.08 and 3.12 us (73 refusal pulses per branch) | 0200, 0200 | 0000, 0000 |
| the same, seven other lengths (72 or 74 pulses) | 0000, 0000 | 0000, 0000 |
| IRQ_STATUS at 140 us, after the combiner reset, every length | 0200 | 0200 |

The pulse counts come from a debug print of the send and toggle in a copy
of f92571f. The 0200 read after the combiner reset itself is unchanged. In
the 3.0 us run each branch offered 562 or 563 records to its full FIFO, and the
last two refusal pulses of each branch crossed after the combiner had left
the reset, because the write side sees the end of the reset a few clk_dp
cycles late.

On 5cda07f the scenarios reset_capture, reset_branch, reset_datapath,
reset_combiner, reset_transmitter, reset_host, dco_pause,
capture_reset_short, qam256_reset_combiner, qam256_reset_transmitter,
lane_error and eye_lane_check passed with every frame bit-exact, and
`make unit-test` printed "12 passed, 0 failed". clean_64qam and
reset_datapath passed four-state on Icarus (`tests/tb/top/run.py
--simulator icarus`, 316 and 408 s), with no unknown value in a dump or at
the pins, so the toggle's initial value holds there. `make lint`,
`make model-test` (375 passed) and `make cdc` passed:

```
cdc_check: 61027 flip-flops, 61601 clocked cells, 57 crossings by clock pair and cell
cdc_check: every crossing is synchronised and listed in section 2.3
delay controls: 20 DELAYF, PASS
```

## 3. Cost

`make synth` and `make pack` gave the figures below. The packed figure of
f92571f is that of `make synth pack` at 70e3983, whose RTL is the same,
and the others were made for this record. The flip-flops saved
are the combiner's four reset_late registers. Units that the change does
not touch moved by up to 16 LUT4 with the mapping.

| Unit | LUT4 f92571f | LUT4 5cda07f | FF f92571f | FF 5cda07f |
|---|---|---|---|---|
| Capture crossing FIFO (each of 4) | 107 | 114 | 102 | 102 |
| Combiner record FIFO (each of 4) | 113 | 124 | 151 | 151 |
| Combiner unit | 6,322 | 6,332 | 5,183 | 5,179 |
| Framer FIFO | 146 | 161 | 137 | 137 |
| cdc_pulse (each of 4) | 2 | 2 | 4 | 4 |
| Whole design | 76,709 | 76,797 | 61,031 | 61,027 |
| Packed TRELLIS_COMB | 80,878 | 80,970 | | |

The logic levels of the flattened netlists were counted from register to
register, one for each LUT4 and one for each carry cell entered at a data
input. The deepest clk_dp and clk_cmb paths keep 9 levels. The level paths
keep theirs (capture fill alarm and reader start 5, combiner fill clip 5 to
4), but the mapping of the combiner record FIFO changed around them: its
pop path into the read register enable went from 5 to 6 levels (clk_cmb),
with the empty flag now mapped through an OR of rhold and the synchronised
write reset that the mask shares, and its read pointer decode from 4 to 5
(clk_dp).

One capture placed alone (`rtl/capture/ooc.sh`, which maps with wide LUTs
and no kept hierarchy) gave the figures in the following table, in MHz.
The worst clk_rx path of 5cda07f lies in the gearbox's word logic, which
the change does not touch.

| Clock (aim) | f92571f seed 1 | f92571f seed 2 | 5cda07f seed 1 | 5cda07f seed 2 |
|---|---|---|---|---|
| clk_dp (128) | 196.85 | 187.16 | 210.84 | 194.93 |
| clk_rx (192) | 219.88 | 231.86 | 196.04 | 202.96 |

## 4. Records refused during a combiner reset

The record FIFO reports full to its writer while the combiner's reset is
seen on the write side, and a branch that is inside a symbol's records
offers one to it every cycle, so a combiner reset that began inside a
symbol set IRQ_STATUS bit 9 with no FIFO full. The refused-record term now
also asks for a non-zero write level, which the FIFO reads as zero while
either reset is seen (7a12abd). reset_combiner_irq (RESET 0200 at 112 us
for 4 us, IRQ_MASK 0200) was written from Interface section 3.2 apart from
the change.

| Run (`tests/tb/top/run.py`) | 00bd8e0 + test (b0cd1e6) | 24d77aa |
|---|---|---|
| reset_combiner_irq | FAIL, IRQ_STATUS 0200 at 177.88 us, irq_n low at the end | PASS, 0000, irq_n high |
| reset_combiner, qam256_reset_combiner | pass, IRQ_STATUS 0A00 at the end, not checked | pass |
| reset_combiner_datapath_irq | pass | pass |

`scripts/combiner_ooc.sh` (default build) gave the combiner 6,339 LUT4 and
5,179 FF on 00bd8e0 and 6,363 LUT4 and 5,179 FF on 7a12abd. The write
level's subtractor now feeds the term, and clk_dp in the combiner placed
alone fell from 260.35 MHz (seed 1, 00bd8e0) to 181.00 and 167.11 MHz
(seeds 1 and 2), against 128. clk_cmb read 140.49 MHz before and 133.55
and 143.76 MHz after, against 112.

## 5. Not run

The whole design was not placed and routed, so the routed crossing
figures and the clock margins of 5cda07f are not known. The runs of
section 1 are not committed scenarios.
