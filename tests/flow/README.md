# Flow checks

## 1. Design

The place and route summary (scripts/pnr_summary.py), the edge clock check
(scripts/edge_clocks.py) and the clock constraint check
(scripts/clock_constraints.py) decide whether a pack or a run of the whole
design passes, so they are themselves tested on inputs whose verdict is
known.
`python3 tests/flow/run.py` (or `make flow-test`, part of `make ci`) places
and routes the two small designs of hold_demo.sv, writes small logs and
netlists of its own under build/flow, runs the checks on them and ends
with "N passed, M failed". A missing tool, a crash or an unexpected verdict
fails the run. It takes about 10 s.

## 2. Cases

The cases and the verdict that each must give are listed below.

| Case | Input | Expected |
|---|---|---|
| hold race placed and routed | hold_race routed with hold_demo.lpf | fail, "hold violations" |
| clean design placed and routed | hold_clean routed with hold_demo.lpf | pass |
| capture-side race, unseen | hold_unseen routed with hold_demo.lpf | pass, nextpnr lists no violation |
| clean log cut after routing | hold_clean's log ending at "Routing complete." | fail, no critical path report |
| clean log without routing | hold_clean's log with "Routing complete." removed | fail, no post-route report |
| edge clocks as planned | promotion lines and sites of the pin plan | pass |
| bank 2 edge clocks swapped | the transmitter on ECLK1 and capture 0 on ECLK0 | fail |
| capture 0 divider moved | capture 0's CLKDIVF on CLKDIV0 | fail |
| edge clock log missing | a path that does not exist | fail |
| every clock constrained | a constraint line for every clock of the pin plan | pass |
| only the port clocks constrained | the constraint lines of the five clock pins alone | fail, "clk_dp: no constraint" |

The summary runs with `--no-edge-clocks` on the small designs, because
they have neither the clocks nor the edge clocks of the device top level.

## 3. Hold race

In hold_race a register on clk takes data from a register on a copy of clk
gated in a LUT. clk drives only two cells, so nextpnr leaves it on fabric
routing and relates the two clocks through their common driver. nextpnr
0.11.1 reports the pair as one hold violation and exits with status 1.

```
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge $glbnet$gated_clock' -> 'posedge clk$TRELLIS_IO_IN':
Info:   clk-skew -4.82 -5.00 Net  (15,2) -> (16,2)
```

The summary prints "FAIL: 1 hold violations, first on posedge gated_clock
-> posedge clk", beside the failed pair frequency line and the exit status.
hold_unseen swaps the two registers, so the capture register runs on the
late gated clock and new data reaches it before its own edge. That race is
real, and nextpnr 0.11.1 does not report it (it adds the skew to the setup
path instead). The case must pass, so that a change in nextpnr's behaviour
shows up here. What nextpnr's hold analysis covers, and what it misses, is
recorded in the run record of the hold verdict (runs/pnr-hold.md).
