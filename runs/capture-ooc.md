# Capture out-of-context timing with tap control and eye-scan counts

One capture was placed alone on the LFE5U-85F, speed 8, with the DCO at 384 MHz and so clk_rx at 192 MHz, a third above its rate, and clk_dp at 128 MHz, clk_host at 64 MHz and clk_ref at 32 MHz. The harness `rtl/capture/capture_ooc.sv` loads the taps, test pattern and lane check from a scan chain in clk_host and folds the clk_dp and clk_host outputs into one flip-flop each. The DCO, FCO and lanes sit on the ADC 1 pins of the pin plan, the other clocks on PCLK pins of bank 0 and 1. Each run was

```
rtl/capture/ooc.sh build/ooc/capture SEED
```

on the RTL of commit a0184ce. The script, committed with this record, calls Yosys (`synth_ecp5`) and then nextpnr-ecp5 with the LPF that it writes.

## Results

Both seeds met every clock. The worst clk_rx path on seed 1 is the existing 4-bit to 6-bit gearbox, from the unread-bit count through the word-valid decode to the slip logic, not the new tap or count logic.

```
Info: Max frequency for clock                 '$glbnet$clk_rx': 194.70 MHz (PASS at 192.01 MHz)
Info: Max frequency for clock '$glbnet$clk_host$TRELLIS_IO_IN': 233.05 MHz (PASS at 64.00 MHz)
Info: Max frequency for clock   '$glbnet$clk_dp$TRELLIS_IO_IN': 210.53 MHz (PASS at 128.01 MHz)
Info:   clk-to-q  0.40  0.40 Source u_capture.stream_count_TRELLIS_FF_Q.Q
Info:      logic  0.18  4.06 Source u_capture.slip_LUT4_D_1_Z_PFUMX_ALUT_Z_LUT4_Z_3.F
```

The figures of the two seeds are listed in the following table (MHz, and the routed delay of each crossing in ns).

| Item | Seed 1 | Seed 2 | Target |
|---|---|---|---|
| clk_rx | 194.70 | 212.77 | 192 |
| clk_dp | 210.53 | 210.75 | 128 |
| clk_host | 233.05 | 232.40 | 64 |
| clk_rx to clk_dp (FIFO write pointer, Gray) | 1.21 | 1.42 | below 6.94 |
| clk_rx to clk_host (error counts, Gray) | 1.39 | 1.15 | below 6.94 |
| clk_host to clk_rx (taps, handshake) | 1.39 | 1.16 | below 6.94 |

## Size

The capture alone was synthesised before and after the change by `synth_ecp5 -top capture` on main at ecf7d0d and on this branch. The counts below are the cells of one capture, so the four captures add about 1,120 LUT4, 380 carry cells and 2,250 flip-flops to the design.

| Cells | Before | After |
|---|---|---|
| LUT4 | 307 | 588 |
| CCU2C | 21 | 116 |
| TRELLIS_FF | 268 | 830 |
| TRELLIS_DPR16X4 | 7 | 7 |

The five 16-bit counts with their Gray copies, two-flop synchronisers and binary outputs take most of the new flip-flops, and the 48-bit handshake most of the rest. One capture with its carry cells now exceeds the architecture's estimate of 600 LUTs for the capture line, which is left as it stands.

## Not checked

The whole design was not placed and routed with these captures, so the margins above hold for one capture alone. The IDDRX2F and DELAYF paths from the pins are not timed by nextpnr, and the input budget of section 12.3 covers them with assumed figures.
