# Estimator out of context at 128 MHz

The estimator was synthesised alone with Yosys and placed and routed with
nextpnr in out-of-context mode at 128 MHz, a third above its 96 MHz clock, on
three seeds run side by side.

Command: `scripts/estimator_ooc.sh SEED` for seeds 1, 2 and 3. The resource
line comes from `scripts/utilisation.py`, which counts a CCU2C carry cell as
two LUT4.

## Result

The figures below are for the unit with leave-one-out pilot records, whose
pilots are replayed from a queue after position 127, with the queue paced
at seven words in eight. Every seed meets 128 MHz after routing.

| Seed | Fmax after placement | Fmax after routing | Critical path |
|---|---|---|---|
| 1 | 135.67 MHz | 149.25 MHz | index1 to the read address of pilot bank 0 |
| 2 | 141.74 MHz | 149.01 MHz | position counter to the registered queue_ready compare |
| 3 | 139.18 MHz | 137.80 MHz | queue_position through next_data to queue_ready |

```
Info: Max frequency for clock 'clk': 149.25 MHz (PASS at 128.00 MHz)
Info: Max frequency for clock 'clk': 149.01 MHz (PASS at 128.00 MHz)
Info: Max frequency for clock 'clk': 137.80 MHz (PASS at 128.00 MHz)
```

The resources are the same on every seed.

| Resource | Used | Architecture | Device share |
|---|---|---|---|
| LUT4 (CCU2C counted as two) | 3,880 (2,482 LUT4, 699 CCU2C) | 1,600 | 4.6 % |
| FF | 2,950 | not given | 3.5 % |
| EBR | 5 | 4 | 2.4 % |
| MULT18 | 8 | 6 to 8 | 5.1 % |

```
instancemodule                     LUT4       FF      EBR   MULT18
top  estimator                  3880     2950        5        8
```

The 8 MULT18 are the eight real products per carrier derived in the
specification (Channel Estimation, section 6.10), two for the gain rescale,
four for Z and two for W, which confirms design review finding 8 for this
unit. Four EBR are the banks of the pilot table, 256 x 36 each (PDPW16KD),
which also hold the search store and the pilot copies. The fifth is the
512 x 36 queue.

## Pilot replay and queue

Leave-one-out pilot records need the whole pilot table, so the pilots are
replayed after position 127 while the data carriers wait in a queue. The
first version decoded the stage 1 tag from a multiplexed position whose
select came from the queue's ready and abort compares. It failed 128 MHz on
seeds 1 and 2, with the queue_position register, the abort_held compare and
the feed multiplexer in front of the search_index adder on the critical
path.

```
ERROR: Max frequency for clock 'clk': 102.08 MHz (FAIL at 128.00 MHz)
ERROR: Max frequency for clock 'clk': 105.24 MHz (FAIL at 128.00 MHz)
```

The fix registers queue_ready and the abort compare from the next state,
and decodes the replay and queue positions beside the live one, so that
only the final field multiplexer follows the select. Both versions were
bit-exact in the unit testbench.

| Step | LUTs counted | FF | EBR | Fmax after routing, seeds 1 / 2 / 3 |
|---|---|---|---|---|
| pilot records from their own value | 3,425 | 2,803 | 4 | 145.79 / 156.79 / 156.13 MHz |
| replay and queue, first version | 3,822 | 2,935 | 5 | 102.08 / 105.24 MHz, seed 3 not run |
| compares registered, decode beside the live one | 3,938 | 2,947 | 5 | 149.48 / 155.11 / 141.98 MHz |
| start record with the pilots, queue paced at 7 in 8 | 3,880 | 2,950 | 5 | 149.25 / 149.01 / 137.80 MHz |

## LUT reduction

The first synthesis came to 4,899 LUTs. The causes were found from the
logic cones of each register group, and each fix was checked bit-exact with
the unit testbench before the next.

| Step | LUT4 | CCU2C | LUTs counted |
|---|---|---|---|
| first synthesis | 3,111 | 894 | 4,899 |
| saturation from the bits above the field | 3,091 | 749 | 4,589 |
| one sum for the pilot check and all five search offsets, read out at block boundaries, record word as an AND-OR of its fields | 2,648 | 727 | 4,102 |
| rounding on the shifted value, j D and j (8 - j) S from one adder each, no EBR read bypass (`no_rw_check`) | 2,362 | 641 | 3,644 |
| DC pilot sum by one add-subtract, rounded down | 2,227 | 599 | 3,425 |

Saturation written as two comparisons against constants built two 40-bit
carry chains per field, eleven times. Five separate search sums were read
through a six-way multiplexer for the magnitude, although each offset's bins
fall in one block of 128 output positions and one sum can serve all of them.
The coefficient case statements built one adder per case before the
multiplexer. The memory model's read-before-write semantics made Yosys add a
bypass on every read port, although no word is read and written in one
cycle. The DC pilot took three adders per pilot step and a rounding adder.

## Cost of the four-tap interpolator

A copy of the RTL with the two `bend7` assignments tied to zero, which
leaves linear interpolation in the same structure, was synthesised with the
same Yosys commands as the flow script. It came to 2,029 LUT4 and 524 CCU2C,
3,077 LUTs against 3,644 for the full RTL at that step, so the four-tap
term costs 567 LUTs per branch, and linear interpolation alone would not
bring the unit near 1,600.

## Not met or not checked

The unit is 2,280 LUTs, or 2.4 times, above the Architecture's 1,600, and
one EBR above its 4. What remains is mostly the four-tap datapath (the tap
rotation across four banks and its adder stages), the gain rescale with the
rounding and saturation of every product, the table addressing, the record
framing and, since the pilot replay, the feed control and the cubic of the
replayed pilots (455 LUTs). For four branches that is about 9,120 LUTs and
4 EBR more than the Architecture's total allows for, so the Architecture's
line for pilot channel estimation needs these figures.

nextpnr reports setup slack only. Hold was not checked in this run.

## Pilot quality test and pilot SNR

The quality flag of the start record and the pilot_snr output were added
later (specification sections 6.13 and 6.14), and the unit was run again
with `scripts/estimator_ooc.sh 1` and `2`. Both seeds meet 128 MHz after
routing. The critical path on both is the existing one from the position
counter through the bin decode and the pilot sign to the h1 register, not
the new logic.

```
Info: Max frequency for clock 'clk': 136.61 MHz (PASS at 128.00 MHz)
Info: Max frequency for clock 'clk': 143.88 MHz (PASS at 128.00 MHz)
```

| Build | LUTs counted | FF | EBR | MULT18 | Fmax after routing |
|---|---|---|---|---|---|
| before (above) | 3,880 | 2,950 | 5 | 8 | 149.25 / 149.01 / 137.80 MHz |
| quality flag and pilot_snr | 4,578 | 3,359 | 5 | 8 | 136.61 / 143.88 MHz, seed 3 not run |
| erasure of interferer carriers (da07650) | 4,563 | 3,362 | 5 | 8 | 147.65 / 143.00 MHz, seed 3 not run |

The erasure run's critical path on both seeds ends at the right operand
register of the Z products, from the gain rescale (6.77 and 6.99 ns).

```
Info: Max frequency for clock 'clk': 147.65 MHz (PASS at 128.00 MHz)
Info: Max frequency for clock 'clk': 143.00 MHz (PASS at 128.00 MHz)
```

The 698 LUTs are the quality accumulator, the error magnitude pipeline of
the pilot records, the two 28-bit sums, their one-bit-a-cycle
normalisation and the scaling of the log difference. Four branches take
about 2,800 LUTs more than before. Hold was not checked.

