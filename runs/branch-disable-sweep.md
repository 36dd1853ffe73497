# Branch disabled during the set decision

## Scenario

branch_disable_sweep (tests/cases, commit 85dd9be) holds four branches on
a clean channel at 0, -1.0, -0.5 and -1.5 dB with delays of 0, 1, 0 and 2
samples, at 64-QAM with the 128-sample guard and E = 4, all combined
(CONTROL 0F42). It runs 17 trials. Trial j (0 to 16) clears the enable
bit of branch 2, 0, 3 or 1 in turn, with the last SCLK edge of the CONTROL
write 3.20 + 0.05j µs after the last sample of symbol k = 9 + 11j at the
pins of ADC 3, the latest branch. The write that sets the bit again starts
17 µs after that sample, once the frame of symbol k has been sent, and the
branch is combined again from symbol k + 9.

## Runs

The scenario was run on commit 85dd9be, whose RTL is that of 22f5eb6, by
`python3 tests/tb/top/run.py branch_disable_sweep`. It failed in 122 s
after the build (129 s in an earlier run of the same stimulus):

    FAIL branch_disable_sweep   checker exit 1: FAIL frame at line 132980 (count 69, mask F): 1053 words differ,
    first at word 4 (01C7, model FFFF); 5 of 190 frames after 96.0 us carry wrong decisions (count 69 mask f
    scale 455 names no symbol; ...); 5 frames after 96.0 us with a scale below 32768, lowest 214 in count 102;
    wrong signs in 0 of 186 frames (frame count:signs ), combining frames [69, 80, 91, 102, 113] name no symbol

The frame of symbol k of every trial is listed in the following table,
named against the transmitted symbols with the functions of
tests/tb/top/expect.py. The write end is taken from the last sample of
symbol k at the pins of ADC 3. The first carrier is the trailer's first
data carrier combined without the branch, and a zero is a soft value of 0
among the 4,200 of the frame.

| Trial | Branch | Write end (µs) | Mask | Drop | First carrier | Scale | Zeros | Symbol named |
|---|---|---|---|---|---|---|---|---|
| 0 | 2 | 3.20 | b | - | - | 65,535 | 0 | yes |
| 1 | 0 | 3.25 | e | - | - | 65,535 | 0 | yes |
| 2 | 3 | 3.30 | 7 | - | - | 65,535 | 0 | yes |
| 3 | 1 | 3.35 | d | - | - | 65,535 | 0 | yes |
| 4 | 2 | 3.40 | b | - | - | 65,535 | 0 | yes |
| 5 | 0 | 3.45 | e | - | - | 65,535 | 0 | yes |
| 6 | 3 | 3.50 | f | 8 | 5 | 455 | 2,459 | no |
| 7 | 1 | 3.55 | f | 2 | 12 | 362 | 2,433 | no |
| 8 | 2 | 3.60 | f | 4 | 20 | 273 | 3,440 | no |
| 9 | 0 | 3.65 | f | 1 | 33 | 214 | 3,526 | no |
| 10 | 3 | 3.70 | f | 8 | 34 | 446 | 2,449 | no |
| 11 | 1 | 3.75 | f | 2 | 47 | 65,535 | 0 | yes |
| 12 | 2 | 3.80 | f | 4 | 54 | 65,535 | 0 | yes |
| 13 | 0 | 3.85 | f | 1 | 53 | 65,535 | 0 | yes |
| 14 | 3 | 3.90 | f | 8 | 58 | 65,535 | 0 | yes |
| 15 | 1 | 3.95 | f | 2 | 60 | 65,535 | 0 | yes |
| 16 | 2 | 4.00 | f | 4 | 67 | 65,535 | 0 | yes |

Every frame that names a symbol reads scale 65,535 and has no wrong sign.
The five frames of trials 6 to 10 differ from the bit-exact model in 1,053
words each, from the scale word on, so the combiner summed the disabled
branch from records other than those the model takes from its start
record. The trials before them left the branch out of the symbol, and
those after them dropped it in mid-symbol with every soft value correct.

## Place of the decision

A copy of commit 85dd9be with the monitor below added to
tests/tb/top/tb_top.sv ran the same scenario with the same result. It logs
every change of the combiner's decision phase and of cfg_enable at the
combiner. The monitor is not kept, because it names signals inside
combiner_align.

    always @(posedge dut.combiner.clk_cmb) begin
        if (dut.combiner.u_align.phase != probe_last)
            $fwrite(probe_fd, "%0d %0d %0d %h\n", longint'($realtime), probe_last,
                    dut.combiner.u_align.phase, dut.combiner.u_align.cfg_enable);
        probe_last <= dut.combiner.u_align.phase;
        if (dut.combiner.u_align.cfg_enable != probe_enable)
            $fwrite(probe_fd, "E %0d %h\n", longint'($realtime), dut.combiner.u_align.cfg_enable);
        probe_enable <= dut.combiner.u_align.cfg_enable;
    end

For the 17 symbols k, timed from the last sample of symbol k at the pins
of ADC 3, the results are listed in the following table.

| Event | Time |
|---|---|
| decision leaves SEEK | 3.61 to 3.64 µs |
| decision reaches COMMIT | 3.89 to 3.94 µs |
| cfg_enable falls after the write's last SCLK edge | 134 to 202 ns |
| write ends that can put the fall between SEEK and COMMIT | about 3.44 to 3.80 µs |

cfg_enable fell at 3.69, 3.77 and 3.85 µs in the five failing trials, and
at 3.60 µs or earlier or at 3.93 µs or later in the others. The sweep of
3.20 to 4.00 µs thus reaches at least 0.2 µs (about 17 clk_cmb cycles)
beyond the decision on either side.

## Combiner unit testbench

The scenario disable of the combiner's unit testbench takes the same case
cycle by cycle. Four branches send whole symbols at offsets of 0, 1, 2 and
1 samples, and from symbol 1 on one branch (2, 0, 3, 1 in turn) loses
cfg_enable k clk_cmb cycles after the clk_dp edge that takes the symbol's
last start record, k = 0 to 51, six times over (312 symbols). The bit
returns 1,100 clk_dp cycles after that record. The outputs are judged
after the run against the model for the members and drops that each
symbol reports, with the other three branches required whole.

`python3 tests/tb/combiner/run.py` on the RTL of 22f5eb6 built both
variants, passed every other scenario and failed disable, in 33 s in all:

    default  disable       313      0     35,34,32,34     1760.5    174  174     114  FAIL
        FAIL symbol 13: mask f drop 1 first [676, 1023, 1023, 1023] scale 351 differs from the model (scale 13973, 700 soft words)
        ...

A copy of the testbench with a monitor of the decision phase, not kept,
gave the cycle of the decision in which cfg_enable fell in each symbol.
The outcomes are listed in the following table.

| Enable falls | Symbols | Outcome | Check |
|---|---|---|---|
| before the decision starts (k = 0 to 11) | 68 | branch left out | pass |
| in cycle 0 to 24 of the decision, before its commit (k = 10 to 36, every cycle 2 to 9 times) | 150 | mask F, branch dropped at data carrier 675 to 699, scale 191 to 2,400 against 2,724 to 16,849 | fail, 700 soft words differ |
| in the commit cycle or later (k = 35 to 51) | 94 | branch combined whole | pass |

A dump written from the model for the three outcomes (left out, whole, and
dropped at data carrier 300) passed the check, and failed it with
`--bad`, which flips one soft value of symbol 0.

## Not checked

Neither the scenario nor the unit test has run on a mended combiner, so
neither has been seen to pass on the design. The model link (`run.py
--model-link`) cannot stand in for one, because it takes one configuration
for the whole run and never leaves a disabled branch out. One seed was
run at the top level, on a clean channel with fixed ADC phases. Which
decision cycles the unit test reaches was read from a monitor on the RTL
of 22f5eb6 only, and a mend that moves the decision by more than about ten
cycles would need the sweep moved.
