# Framer out-of-context timing with next-word registers and a registered link FIFO

The framer with `lvds_tx` was placed alone in the harness `rtl/framer/framer_ooc.sv` of the record on framer, transmitter and register bus timing, with clk_tx at 192 MHz, clk_cmb at 112 MHz and the edge clock at 384 MHz. The run is now one command,

```
sh rtl/framer/ooc.sh 1 2 3
```

which writes the LPF into build/ooc/framer (transmitter pins of the pin plan, clk_edge on J20, clk_tx on L19, clk_cmb on F2, the scan chain, resets and overflow on bank 1 pins A12 to D13), synthesises the harness with `synth_ecp5`, places the three seeds side by side with nextpnr-ecp5 0.11.1 and synthesises `framer` alone with its hierarchy kept (`synth_ecp5 -noflatten -nowidelut`, counted by `scripts/utilisation.py`). The run before the change used the same script on a copy of the tree at 80c1128, whose RTL is that of d893fce. The framer has grown since f4d841f, so the figures before the change differ from those of the earlier record.

## Causes

The framer at d893fce loaded link_data through seven LUT levels, from the skid buffer's two registers through the entry multiplexer, the state decode and the send_data multiplexer, counted on the netlist of the framer synthesised alone. This is the path that seed 1 of the whole design missed at 138.72 MHz. In the harness the worst clk_tx path was the FIFO's RAM output into its fabric output register, and clk_cmb failed on seed 2 on the write sequencer, from the event queue through eight LUT levels into the data and enable pins of the EBR.

```
seed 2, d893fce
Info:   clk-to-q  4.26  4.26 Source u_framer.u_fifo.memory.0.0.DOB16
Info:    routing  1.50  5.76 Net u_framer.u_fifo.stage_a[34] (116,22) -> (116,9)
Info:      setup  0.00  5.76 Source u_framer.u_fifo.rdata_TRELLIS_FF_Q_34.M
Info:   clk-to-q  0.40  0.40 Source u_framer.queue_pop_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.Q
Info:      setup  0.20  8.94 Source u_framer.u_fifo.memory.0.0.ADA3
Info: 2.00 ns logic, 6.94 ns routing
```

## Changes

The word sequencer now decides each link word a cycle ahead. It registers the data half of the entry, chosen by second_word alone, and one-hot selects for the entry word and the two CRC words, and the two CRC terms are kept as nets, so link_data is loaded through two LUT levels. The skid buffer keeps its head in a fixed entry register, which the sequencer decodes, and refills it from a spare register. The FIFO's head word is taken into fifo_word, a register with no enable and no other source, and the read enable counts that word in flight.

`async_fifo` has a new parameter REGISTERED, off by default, which only the framer sets. It writes the RAM from registers a cycle after the write side takes an entry, compares the pointers from registers and, in synthesis, places the RAM as a DP16KD with its output register used as stage B. Yosys does not use that register, so the DP16KD is instantiated, and `rtl/common/ecp5_blackbox.sv` declares it for synthesis because the installed cell library holds it only in its simulation models. The combiner and capture FIFOs synthesise to the same cell counts as at d893fce (97 LUT4, 20 CCU2C, 151 flip-flops and 2 DP16KD at 72 x 128, and 93 LUT4, 15 CCU2C and 111 flip-flops at 25 x 32).

## Results

clk_cmb now meets 112 MHz on every seed with at least 22 %. Its worst path lies in the write sequencer, into the soft buffer's enable. clk_tx misses 192 MHz on all three seeds, on one path only, the DP16KD output into fifo_word.

```
seed 2, c791fb4
Info:   clk-to-q  4.10  4.10 Source u_framer.u_fifo.memory_cell.ram.DOA12
Info:    routing  1.46  5.55 Net u_framer.fifo_rdata[12] (107,22) -> (106,9)
Info:      setup  0.00  5.55 Source u_framer.fifo_word_TRELLIS_FF_Q_14.M
seed 3, c791fb4
Info:   clk-to-q  0.40  0.40 Source u_framer.queue_pop_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  7.30 Source u_framer.soft_buffer_TRELLIS_FF_Q_9.CE
Info: 1.83 ns logic, 5.46 ns routing
```

The seeds before and after the change are compared in the following table (MHz, seeds 1, 2 and 3, and routed delays of the crossings in ns).

| Item | d893fce | c791fb4 | Target |
|---|---|---|---|
| clk_tx | 174.55, 173.49, 172.65 | 170.39, 180.02, 174.55 | 192 |
| clk_cmb | 117.94, 111.86, 120.34 | 141.28, 148.50, 137.08 | 112 |
| clk_cmb to clk_tx, longest | 0.94, 0.74, 0.78 | 0.96, 1.02, 0.82 | below 6.94 |
| clk_tx to clk_cmb, longest | 0.77, 0.79, 0.83 | 1.40, 0.95, 1.41 | below 6.94 |
| harness TRELLIS_COMB | 1,209 | 1,220 | |
| harness TRELLIS_FF | 635 | 703 | |

The framer alone is compared in the following table (`synth_ecp5 -noflatten -nowidelut`, link FIFO included).

| Item | d893fce | c791fb4 |
|---|---|---|
| LUT4, a CCU2C counted as two | 1,064 | 1,089 |
| flip-flops | 368 | 437 |
| EBR | 1 | 1 |
| LUT levels into link_data | 7 | 2 |

## Remaining miss

nextpnr 0.11.1 times every DP16KD output from its table for REGMODE NOREG, whatever REGMODE the cell has, so the output register counts 4.10 ns of clock-to-output in these reports, and the same 4.10 ns appears for port A before and after the change. The EBR was placed in row 22, the EBR row nearest the transmitter pins (rows 22, 46, 70 and 82 hold EBR), and fifo_word was placed 13 to 18 rows from it, which costs 1.46 to 1.77 ns. Three variants were placed on the way and not committed. A skid buffer loaded from the RAM through its multiplexer reached 168.10, 164.45 and 168.32 MHz. Two registers after the RAM with a three-entry skid buffer reached 180.02, 180.51 and 189.29 MHz, and 174.19, 172.92 and 187.97 MHz with enables on both registers. In each the first register sat 10 to 19 rows from the RAM. One intermediate run without the registered pointer compare reached 195.50 MHz on seed 3, and its seed 2 failed from the read pointer through the compare into the DP16KD clock enable (5.66 ns), which the registered compare removed.

## Checks

`python3 tests/tb/framer/run.py` passes 6 of 6 at c791fb4, and so does `python3 tests/tb/framer/run.py --ram-cell`, which builds the DP16KD instance with the model of rtl/sim. With DOB0 and DOB1 swapped in the instance, nominal fails at word 2 of the first frame. `bash tests/tb/common/run.sh` passes. `make lint` passes. The whole-design synthesis (`make synth`) gave `framer` 1,124 LUT4, 440 flip-flops and one EBR at 96c3bef and 1,122 LUT4, 440 flip-flops and one EBR at 3fb83ee, whose RTL is that of c791fb4. `scripts/cdc_check.py` found every crossing synchronised and listed on both netlists, and the packer step of `make pack` on it (nextpnr `--pack-only`, clock and edge clock checks) passed without a warning. The CI set of top-level scenarios (`python3 tests/tb/top/run.py --build build/tb --ci --allow-known --jobs 3`) passed 52 of 52 at c791fb4, and qam256_guard64 passed at 19bb303.

The scenario latencies grew by 0.03 to 0.04 us, against 32.7 ns expected from one clk_cmb and three clk_tx cycles. The figures before were run on a copy of the tree at 80c1128, whose RTL and testbenches are those of d893fce.

| Scenario | d893fce | c791fb4 |
|---|---|---|
| clean_64qam | 15.66 us | 15.70 us |
| guard64 | 14.98 us | 15.02 us |
| mode_changes | 15.86 us | 15.90 us |
| reset_transmitter | 15.86 us | 15.90 us |
| qam256_guard64 | 16.38 us | 16.41 us (19bb303) |
| lane_error | 16.31 us | 16.34 us |

## Not run

No whole-design seed was placed, so the effect on the sequencer path of seed 1 is not measured. Hold was not reported. The gate-level smoke test was not run, and `--ram-cell` is not in the unit list of `tests/tb/run_units.py`. The reset window of section 8.6 was recounted as two clk_tx cycles longer from the added registers, not derived again from the crossing delays.
