# Capture delay cell controls registered beside the cells

## 1. Cause

In the release run of d893fce (runs/release-1.0.md, section 4) the worst
clk_rx[3] path of seeds 3 and 4 runs from the capture reset of branch 3 into
a DELAYF LOADN at the pins.

```
| 3 | clk_rx[3] | 167.87 | capture reset of branch 3 into a DELAYF LOADN at the pins | 5.28 of 5.96 ns |
| 4 | clk_rx[3] | 154.63 | capture reset of branch 3 into the FCO DELAYF LOADN at the pins | 5.79 of 6.47 ns |
```

LOADN was the inverted capture reset. The output of the reset synchroniser
drove one LUT, which drove the LOADN pins of all five cells, and the same
reset net feeds the synchronous resets of the whole capture, so the placer
puts the synchroniser among those loads. The path thus held two long routes
and a LUT. MOVE and DIRECTION came straight from the tap sequencer's
flip-flops, which also feed the tap count.

The routed SDF of the release seeds was not kept. The path report of
`scripts/delay_controls.py paths` on the routed SDF of probe 3 seed 1
(runs/probe-256qam.md, `make probe` at 64b2c38, the capture RTL of d893fce)
finds the same path, with exactly the figure that nextpnr gave for
clk_rx[3] on that seed (169.87 MHz).

```
  adc_fco[3]$tr_io$IOL/LOADN                5.887 ns  routing  5.212 ns  from gen_branch[3].capture.rx_reset.rst_out_TRELLIS_FF_Q/CLK
  adc_data[15]$tr_io$IOL/LSR                4.789 ns  routing  4.294 ns  from gen_branch[3].capture.rx_reset.rst_out_TRELLIS_FF_Q/CLK
```

## 2. Fix

Commit 6bc07bc registers every control beside its cell. One register per
capture (load_bank) takes the inverted reset, and each of the five cells
has three flip-flops of its own with no reset, no enable and no other load
(cell_load, cell_move and cell_direction). A keep attribute on their
always_ff stops Yosys from merging the five equal LOADN registers. Each
control now reaches its cell one cycle later. The sequencer leaves reset in
phase 3, which is then idle, so the first MOVE still comes no earlier than
two cycles after LOADN rises. LOADN falls at the second clk_rx edge of a
capture reset and rises in cycle 2 after it, and MOVE rises only in cycles
4k (specification, section 4.1.4, and interface, section 3.4). The taps
reached are unchanged.

`scripts/delay_controls.py netlist` checks every DELAYF of a Yosys netlist:
each control from a TRELLIS_FF of its own with no reset or enable, whose
data comes straight from a flip-flop, and a single register before the
LOADN registers of each capture. It reported 45 broken rules on the capture
of d893fce out of context (LOADN from a LUT4, and MOVE and DIRECTION
registers with a reset, an enable and other loads), and 5 on this capture
with the keep removed.

```
FAIL capture_ooc: u_capture.gen_lane[0].delay/LOADN: register u_capture.gen_lane[0].cell_load_TRELLIS_FF_Q has 5 loads, among them u_capture.gen_lane[1].delay/LOADN
```

It passes on this capture out of context and on the whole design.
`rtl/capture/ooc.sh` now writes the SDF and runs both reports, and the cdc
target of the Makefile runs the netlist check on the whole design. `make
cdc` at 6bc07bc (with that Makefile line) passed, with 57 crossings, every
one synchronised and listed, and 20 DELAYF with 0 broken rules. `make lint`
passed on the same tree.

## 3. Results

Each out-of-context run was `rtl/capture/ooc.sh DIR SEED` with clk_rx at
192 MHz, three seeds side by side. The before runs used the tree of d893fce
with the ooc.sh and delay_controls.py of 6bc07bc laid over it, and their
clk_rx, clk_dp and clk_host figures equal those of the unchanged ooc.sh of
d893fce. The figures are listed in the following table (MHz, and the worst
path into each control pin in ns, routing in brackets).

| Item | d893fce seed 1 | seed 2 | seed 3 | 6bc07bc seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|
| clk_rx | 214.09 | 203.09 | 203.29 | 208.20 | 209.60 | 216.78 |
| clk_dp | 214.18 | 202.31 | 207.73 | 190.33 | 191.20 | 195.58 |
| clk_host | 236.29 | 234.85 | 202.63 | 232.34 | 235.07 | 239.58 |
| into LOADN | 3.93 (3.26) | 4.00 (3.33) | 4.40 (3.72) | 1.60 (1.11) | 1.60 (1.11) | 1.60 (1.11) |
| into MOVE | 2.85 (2.35) | 2.63 (2.14) | 2.47 (1.97) | 1.71 (1.21) | 2.63 (2.13) | 1.64 (1.15) |
| into DIRECTION | 2.80 (2.30) | 3.04 (2.54) | 2.58 (2.09) | 1.75 (1.26) | 2.09 (1.60) | 2.09 (1.60) |
| into IDDRX2F RST (LSR) | 2.90 (2.41) | 3.40 (2.90) | 3.25 (2.76) | 3.40 (2.91) | 3.29 (2.79) | 2.66 (2.17) |

The worst clk_rx path out of context is the word gearbox and aligner in
every run, before and after, so the reset path into LOADN is only partly
reproduced out of context. There it takes 3.9 to 4.4 ns against 5.9 to
6.5 ns in the whole design. clk_dp moved on the FIFO level into the
harness's output fold, which the change does not touch.

The cell counts are given in the following table.

| Cells | d893fce | 6bc07bc | Run |
|---|---|---|---|
| LUT4, capture alone | 594 | 600 | `synth_ecp5 -top capture` |
| TRELLIS_FF, capture alone | 830 | 846 | `synth_ecp5 -top capture` |
| LUT4, harness | 657 | 595 | `rtl/capture/ooc.sh` |
| TRELLIS_FF, harness | 885 | 901 | `rtl/capture/ooc.sh` |
| LUT4, whole design | 75,269 | 75,356 | `make synth` |
| TRELLIS_FF, whole design | 60,230 | 60,294 | `make synth` |

Each capture gains 16 flip-flops. The harness lost 62 LUT4 in the cells
named after the word gearbox, which the change does not touch, so that
difference is taken as a mapping difference of ABC. The whole-design figures
of d893fce are those of the release run, and the 87 LUT4 between them were
not traced by unit.

## 4. Simulation

`python3 tests/tb/top/run.py --build build/tb --jobs 3 eye_fco_scan
eye_fco_far_start eye_lane_check reset_capture capture_reset_short
clean_64qam adc_wander lane_error` at 6bc07bc printed "8 passed, 0 failed",
with the frame counts and latencies of the release run. eye_fco_scan still
finds its edges at taps 16 and 88 and centre 52, and eye_lane_check centre
42. The same eight scenarios were run on d893fce for comparison. The output
link, captured samples, registers and eye counts of reset_capture,
capture_reset_short, clean_64qam, adc_wander and lane_error are the same
byte for byte. In eye_fco_scan, eye_fco_far_start and eye_lane_check a tap
move lands two clk_rx cycles later or earlier against the bit stream, so
the scanned branch delivers a few different samples around the
realignments of the scan (7 lines of capture2.txt in eye_fco_scan).
The front end of that branch then holds slightly different estimates when
it rejoins, and a few payload words of the output link differ in
eye_fco_scan and eye_lane_check. Two taps of the lane 0 scan count one
error more (taps 8 and 76, 370 and 211 against 369 and 210).
Each run still matches the model frame for frame.

`python3 tests/tb/run_units.py --build build/units --only capture` passed
at 6bc07bc. The capture testbench has two new checks written from section
4.1.4, on the mid-traffic capture reset with the FCO 3 taps up and lane 0 3
taps down. It measured LOADN falling at edge 2 of the reset and rising in
cycle 2, DIRECTION in cycle 11, the first MOVE in cycle 12 and the FCO tap
reached in cycle 20, on Verilator and Icarus, with and without the edge
bridge. On the capture of d893fce both checks failed (edge 0, cycle 0, 13,
14 and 22). No earlier check tested the load timing.

## 5. Not run or not checked

- The whole design was not placed and routed, so the clk_rx figures of the
  seeds, the margin against the 10 % aim and the placement of the new
  flip-flops beside the pins in the whole design are not shown. constraints/
  and scripts/floorplan.py are as at d893fce.
- The IDDRX2F reset (LSR) still comes from the capture reset net. It is now
  the longest routed path from that net to the pins, 4.79 ns on probe 3 seed
  1 (208.8 MHz). It was left, because its release timing sets when the
  gearing starts after a reset.
- The cell's response to LOADN and MOVE two cycles apart is that of the
  primitive model, as before, and the dynamic behaviour of the DELAYF
  remains assumed (section 4.1.4).
- Hold of the new registers was not derived from the SDF, and nextpnr
  reported no hold violation in the out-of-context runs.
- `make ci`, the coverage run and the other scenarios were not run.
