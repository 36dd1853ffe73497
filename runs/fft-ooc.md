# FFT out-of-context timing

The FFT was synthesised and placed alone by `make -C tests/tb/fft ooc`, which runs `yosys -p "read_slang ...; synth_ecp5 -nowidelut -top fft1024 -json ..."` and then `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --json ... --freq 128` with the default seed. The target of 128 MHz is a third above the 96 MHz datapath clock.

## First run, commit a70a39a

The first run missed the target at 115.33 MHz. Its worst path ran through the stage 5 butterfly, from the data register through the negation of the -j operand, the 19-bit sum and the rounding increment, three carry chains in a row, and on through the saturation and the feedback mux.

```
ERROR: Max frequency for clock 'clk': 115.33 MHz (FAIL at 128.00 MHz)
 clk-to-q 0.40 0.40 Source stages[5].butterfly.staged.data_pipe_TRELLIS_FF_Q_1.Q
 ...
Info: 3.43 ns logic, 5.24 ns routing
Info:     Total LUT4s:      4963/83640     5%
```

The cause was the arithmetic around each butterfly adder. The -j operand is now swapped and its sign is taken by the adder itself, and a halving stage feeds every adder a carry of 1 and drops the LSB, so a sum rounds half up and a difference rounds down in one carry chain, and the halved result needs no saturation. The model was changed to the same rule. A run of the working tree with only this change gave 164.99 MHz but still 4,304 LUT4s, above the specification's budget of 4,000 for the FFT.

Two more changes took the LUTs down. The twiddle product rounding constant had been a third input of the product sum, which Yosys built from LUTs (185 LUT4 per multiplier in a synthesis that kept the hierarchy, saturation included). The sum is now exact and rounded by a short increment of its upper 22 bits. The 64-word twiddle ROM, which took 231 LUTs as logic, moved to an EBR.

## Final run, commit 2ff138f

The final run meets the target with the same netlist on two seeds. The second seed was placed by the same nextpnr command with `--seed 2`, side by side with the first.

```
Info: Max frequency for clock 'clk': 165.56 MHz (PASS at 128.00 MHz)
Info:     Total LUT4s:      3698/83640     4%
Info:         logic LUTs:   1992/83640     2%
Info:         carry LUTs:   1274/83640     1%
Info:           RAM LUTs:    288/10455     2%
Info:          RAMW LUTs:    144/20910     0%
Info:      Total DFFs:      3159/83640     3%
Info: 	              DP16KD:       7/    208     3%
Info: 	          MULT18X18D:      16/    156    10%
 clk-to-q 0.40 0.40 Source stages[5].twiddle.rotator.twiddle.w_im_TRELLIS_FF_Q_7.Q
 routing 1.31 1.71 Net stages[5].twiddle.rotator.w_im[7] (73,30) -> (69,34)
 logic 3.07 4.77 Source stages[5].butterfly.out_im_MULT18X18D_A9.P32
 routing 1.27 6.04 Net stages[5].butterfly.out_im_MULT18X18D_A9_P9[32] (69,34) -> (68,35)
```

The worst path is now the multiplier itself, from a twiddle register through a MULT18X18D to the product register (6.04 ns, 3.07 ns of it inside the multiplier). The runs are compared in the following table.

| Item | a70a39a | working tree | f832f4c | 2ff138f | 2ff138f, seed 2 | Budget |
|---|---|---|---|---|---|---|
| Fmax (MHz) | 115.33 | 164.99 | 164.10 | 165.56 | 165.67 | 128 |
| LUT4 | 4,963 | 4,304 | 3,697 | 3,698 | 3,698 | 4,000 |
| of which carry | 1,534 | 1,098 | 1,274 | 1,274 | 1,274 | |
| TRELLIS_COMB | 5,245 | 4,502 | 3,927 | 3,928 | 3,928 | |
| Flip-flops | 3,152 | 3,152 | 3,159 | 3,159 | 3,159 | |
| DP16KD | 6 | 6 | 7 | 7 | 7 | 10 |
| MULT18X18D | 16 | 16 | 16 | 16 | 16 | 16 |

Commit 2ff138f differs from f832f4c only by the reset gate on out_valid, and the later commits change only comments in the RTL. Hold was not reported by these runs and is unchecked out of context. The placement inside a full device, beside the branch's other units and its DSP columns, is not covered by these runs.

## Scaling schedule change, commit 3114d83

The schedule change of runs/fft-sqnr.md moved the saturation from stages 4 and 6 to stage 9, made stages 4 and 6 halving, and widened stage 8 and the flop delay lines of stages 8 and 9 to 19 bits. The same command was run again, and nextpnr was run a second time on the same netlist with `--seed 2`.

```
Info: Max frequency for clock 'clk': 158.10 MHz (PASS at 128.00 MHz)
Info:     Total LUT4s:      3645/83640     4%
Info:      Total DFFs:      3167/83640     3%
Info: 3.46 ns logic, 2.86 ns routing
```

| Item | 2ff138f | 3114d83 | 3114d83, seed 2 | Budget |
|---|---|---|---|---|
| Fmax (MHz) | 165.56 | 158.10 | 168.55 | 128 |
| LUT4 | 3,698 | 3,645 | 3,645 | 4,000 |
| TRELLIS_COMB | 3,928 | 3,875 | 3,875 | |
| Flip-flops | 3,159 | 3,167 | 3,167 | |
| DP16KD | 7 | 7 | 7 | 10 |
| MULT18X18D | 16 | 16 | 16 | 16 |

The worst path on both seeds is still a twiddle register through a MULT18X18D of twiddle 2 to its product register (6.32 ns on the default seed, 3.07 ns inside the multiplier), so the lower default-seed figure is placement, not the new stage 9 saturation. The two halving stages that replaced saturating ones save 53 LUT4, and the eight extra flip-flops hold the wider words of stages 8 and 9. Hold stays unchecked out of context.

