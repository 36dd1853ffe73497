# Hold verdict of the place and route summary

Until this run scripts/pnr_summary.py counted the hold violations from the
line "N Hold/min time violations", which nextpnr prints only when N is not
zero, and it took the last block of frequency lines in the log, whatever
stage had printed it. A log that stopped after placement, or whose routed
timing report was missing, therefore read as a run with zero hold
violations.

## What nextpnr 0.11.1 checks

The timing analyser of nextpnr was read, and its behaviour was confirmed on
the designs of tests/flow/hold_demo.sv. Hold slack is the earliest data
arrival less the hold time of the capturing register, plus a clock to clock
delay. That delay exists only between two clocks that have exactly one
common driver through combinational cells, such as a clock and a copy of it
gated in a LUT. The clock network itself is not in the analysis, so a path
inside one clock is checked with zero skew, and outputs of one PLL, or an
edge clock and its divided clock, count as unrelated clocks with no hold
check between them. For the demodulator this means that nextpnr's hold
report covers same-clock paths without clock skew and nothing else.

The demonstration designs were placed and routed with `python3
tests/flow/run.py` (nextpnr 0.11.1, seed 1, tests/flow/hold_demo.lpf). In
hold_race the launch register runs on the gated copy of clk and the capture
register on clk. nextpnr reported one hold violation and exited with
status 1.

```
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge $glbnet$gated_clock' -> 'posedge clk$TRELLIS_IO_IN':
Info: clk-to-clk -0.18 -0.18 Net  (15,2) -> (16,2)
Info:   clk-skew -4.82 -5.00 Net  (15,2) -> (16,2)
Info:       hold -0.23 -4.38 Source q_TRELLIS_FF_Q.M
ERROR: Max frequency for posedge $glbnet$gated_clock -> posedge clk$TRELLIS_IO_IN  : -5555.56 MHz (FAIL at 100.00 MHz)
```

The summary caught it three ways.

```
FAIL: nextpnr exited with status 1
FAIL: clock posedge gated_clock -> posedge clk fails: -5555.56 MHz against 100.00 MHz
FAIL: 1 hold violations, first on posedge gated_clock -> posedge clk
```

In hold_unseen the two registers are swapped, so the capture register runs
on the gated copy, which arrives 5.20 ns after clk. Data launched on clk
reaches it 0.92 ns after the edge, about 4.3 ns before the capture edge,
which is a real race. nextpnr applied the same skew with the opposite sign,
added it to the setup path (6.11 ns, 163.67 MHz) and listed no hold
violation. Both results fit the sign of the clock to clock delay in the
analyser, which treats a late capture clock as a late launch. The flow test
keeps hold_unseen as a case that must pass, so that a change in nextpnr's
behaviour shows up there.

## Fix

The summary now takes every figure from the block after the last "Routing
complete." line. It fails when that line, the critical path report after
it or the frequency lines after it are missing, when a frequency line
cannot be read (related clock pairs have lines of their own), when more than
one hold count line appears there, when nextpnr or ecppack exited non-zero,
and, for the device top level, when a planned clock has no constraint or an
edge clock is off its site. The hold line of a passing run now reads "0
violations in the post-route timing report".

The cases of tests/flow/run.py (`make flow-test`, in CI) are listed below
with the verdict of the summary at ecf7d0d (`git show
ecf7d0d:scripts/pnr_summary.py`, run on the same folders) and after the
change.

| Case | Summary at ecf7d0d | Summary now |
|---|---|---|
| hold_race, routed | fail (hold count only, the failed pair line not read) | fail (hold, related pair, exit status) |
| hold_clean, routed | pass | pass |
| hold_unseen, routed | pass | pass (nextpnr reports no violation) |
| hold_clean log cut after "Routing complete." | pass, with the placement estimate of 836.82 MHz taken as routed | fail (no critical path report after routing) |
| hold_clean log without "Routing complete." | pass | fail (no post-route timing report) |

Run 10's log passes the new summary with the same figures as before.

## Not checked

No independent hold analysis was run. Hold on the clock network of the
demodulator (global skew inside one clock, the clk_dp and clk_cmb record
crossings, the capture and transmit gearboxes) rests on the clock crossing
rules of the clock specification and on nextpnr's zero-skew check, not on a
timing report. The reading of the analyser was made on its source and on
these small designs only.
