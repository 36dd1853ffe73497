# Transmit status crossing on seed 4

On seed 4 of 22f5eb6 clk_tx reached 153.68 MHz, a margin of 6.7 % against
the 10 % asked of every clock and seed (runs/closure-22f5eb6.md). The worst
path was the one-bit resend loop of the host's transmit status crossing
(host.u_tx_status, a cdc_bus on clk_tx), with 5.47 ns of routing in 6.51 ns:

```
Info:   clk-to-q  0.40  0.40 Source host.u_tx_status.resend_TRELLIS_FF_Q.Q
Info:    routing  2.59  2.99 Net host.u_tx_status.acknowledge_sync_LUT4_D_Z[0] (22,32) -> (65,21)
Info:    routing  2.55  6.22 Net host.u_tx_status.src_load_LUT4_B_C[1] (65,21) -> (22,32)
Info:      setup  0.29  6.51 Source host.u_tx_status.resend_TRELLIS_FF_Q.LSR
```

## Cause

The two flip-flops of an ECP5 slice share their clock, CE and LSR. The
source side of cdc_bus wrote resend as a set under one condition and a
clear under another, and request as a toggle under a load or a resend.
Synthesis turned the clear into a synchronous reset and the conditions into
clock enables, so resend had an LSR net and a CE net that no other register
uses, and request a CE of its own. Such a register can share a slice with
no other register. At 97 % of the logic cells the placer put resend in the
free flip-flop of a branch-2 carry slice (X22/Y32/SLICED), 43 columns from
its LUTs. The single cdc_pulse had the same form (a CE of its own on the
toggle).

## Fix

resend and request are now next-state functions of plain registers, and
the cdc_pulse toggle is toggle ^ src_pulse (134ed5f, 2e2b15d). Synthesised,
resend and dst_rst_seen take the source reset as LSR and no CE, request
(KEEP_LAST) takes neither, and the toggle has no CE, so each can share a
slice with the other registers of its domain. The cells behave as before:
scripts/cdc_bus_equiv.sh proves cdc_bus sequentially equivalent to that of
22f5eb6 for KEEP_LAST 0 and 1 (yosys equiv_induct), and failed with one
unproven cell on a scratch copy whose resend_next took AND in place of XOR.

| Item | 22f5eb6 | 134ed5f |
|---|---|---|
| Synthesis, LUT4 | 76,976 | 76,962 |
| Synthesis, FF | 61,239 | 61,239 |
| resend control set | own LSR, own CE | source reset, no CE |
| request control set (KEEP_LAST) | own CE | none |

## Trial on seed 4

The netlist of 134ed5f (cdc_bus changed, nothing else) was placed and
routed alone on seed 4 with the flow's options (`make pnr-run SEED=4`).
Every clock met with 19.5 % or more, and clk_tx reached 191.90 MHz
(33.3 %). Its worst path is now the framer FIFO read, as on the other
seeds:

```
  clk_tx                            191.90    144.01    33.3%  PASS
  clk_dp                            114.77     96.01    19.5%  PASS
  clk_cmb                           102.82     84.01    22.4%  PASS
  clk_rx[1]                         175.72    144.01    22.0%  PASS
  posedge clk_tx -> posedge clk_tx: 5.21 ns
      from framer.u_fifo.memory_cell.ram
      to   framer.fifo_word_TRELLIS_FF_Q_34
```

The trial is one seed of one netlist. Any change of the netlist moves the
whole placement, so the figures that stand for the design are those of the
layout of the final RTL.
