# Flow checks

## 1. Design

The place and route summary (scripts/pnr_summary.py), the netlist crossing
check (scripts/cdc_check.py), the edge clock check (scripts/edge_clocks.py)
and the clock constraint check (scripts/clock_constraints.py) decide
whether a pack or a run of the whole design passes, so they are themselves
tested on inputs whose verdict is known.
The carry-end cut (scripts/carry_ends.py) changes the netlist that every
later stage reads, so its result is checked for function and structure,
and for being read by the tools downstream. The structural check
(scripts/carry_check.py) is the one that `make carry-check` runs on the
whole design in CI, and the cases here show each of its verdicts.
`python3 tests/flow/run.py` (or `make flow-test`, part of `make ci`)
synthesizes and routes the small designs of hold_demo.sv and cdc_demo.sv,
synthesizes carry_demo.sv and carry_hier.sv, writes edited crossing tables,
small logs and netlists of its own under build/flow, runs the checks on
them and ends with "N passed, M failed". A missing tool, a parse error, a
tool that runs past 300 s, a crash or an unexpected verdict fails the run.
It takes about 35 s.

## 2. Cases

The cases and the verdict that each must give are listed below.

| Case | Input | Expected |
|---|---|---|
| hold race placed and routed | hold_race routed with hold_demo.lpf | fail, "hold violations" |
| margin design placed and routed | hold_margin routed with hold_demo.lpf | pass |
| direct register pair | hold_clean, one register straight into the next | fail, hold slack below the 0.40 ns allowance |
| capture-side race, unseen | hold_unseen routed with hold_demo.lpf | pass, nextpnr lists no violation |
| clean log cut after routing | hold_clean's log ending at "Routing complete." | fail, no critical path report |
| clean log without routing | hold_clean's log with "Routing complete." removed | fail, no post-route report |
| run stopped by the time limit | hold_clean as the make pnr time limit leaves it: log cut after the first router line, no report, routed netlist or SDF, exit 124, limit 1 minute | fail, the limit and the router's last line |
| seeds with one stopped by the time limit | hold_margin, the stopped copy and hold_margin again, with --seeds | pass, the stopped seed listed as failing with its limit |
| crossing within its bound | cdc_clean with cdc_demo.rst | pass |
| seeds side by side with crossings | cdc_clean twice with `--seeds` | pass, crossing row in the table |
| crossing over its bound | cdc_clean, C1 bound 0.01 ns | fail, "over its bound" |
| crossing without a figure | cdc_clean, a C2 row from clk_b to clk_a added | fail, "no routed figure" |
| crossing not listed | cdc_clean, C1 made an untimed ODDRX2F row | fail, "unlisted crossing" |
| hold figures missing | hold_margin without routed.sdf | fail, "no hold slack is derived" |
| netlist, synchronised crossing | cdc_clean's netlist with cdc_demo.rst | pass |
| netlist, bare crossing | cdc_bare's netlist | fail, "bare crossing" |
| netlist, row not in the design | cdc_clean's netlist, C2 row added | fail, "not in the netlist" |
| netlist, crossing not in the table | cdc_clean's netlist, C1 made an ODDRX2F row | fail, "not in the table" |
| netlist, clock from a LUT | hold_race's netlist | fail, "clock cannot be placed" |
| edge clocks as planned | promotion lines and sites of the pin plan | pass |
| bank 2 edge clocks swapped | the transmitter on ECLK1 and capture 0 on ECLK0 | fail |
| capture 0 divider moved | capture 0's CLKDIVF on CLKDIV0 | fail |
| edge clock log missing | a path that does not exist | fail |
| every clock constrained | a constraint line for every clock of the pin plan | pass |
| only the port clocks constrained | the constraint lines of the five clock pins alone | fail, "clk_dp: no constraint" |
| carry ends of carry_demo cut | carry_demo's netlist through carry_ends.py | pass, 2 of 15 carry outputs cut |
| carry ends cut, packed smaller | carry_demo's netlist before and after the cut, packed | pass, TRELLIS_COMB 46 before, 42 after, every read carry out kept |
| carry ends not cut, not smaller | the uncut netlist given as the cut one | fail, "no fewer TRELLIS_COMB" |
| carry ends, no port directions | a CCU2C whose port directions are removed | fail, "gives no port direction" |
| carry ends, CCU2C without COUT | a CCU2C whose COUT connection is removed | fail, "has no one-bit COUT" |
| carry ends of carry_hier cut | carry_hier's netlist through carry_ends.py | pass |
| carry_hier cut, equivalent | carry_hier's netlist before and after the cut | pass, "equivalence proven" |
| carry_hier, slice carry out cut | the cut netlist with the carry out on carry_slice's flags[1] also set to x | fail, 17 unproven $equiv cells |
| carry_hier, adder's carry in cut | the cut netlist with the carry out on A0 of the chained adder also set to x | fail, 2 unproven $equiv cells |
| carry_hier, no yosys on the path | the equivalence run with an empty PATH | fail, "yosys did not run" |
| carry_hier cut, only unread ends | carry_hier's netlist before and after the cut | pass, 5 carry outs cut, 33 kept |
| carry_hier, read carry out cut | the flags[1] copy | fail, "read carry out cut: carry_slice" |
| carry_hier, sum output cut | the cut netlist with S0 of one CCU2C set to x | fail, "changed outside a CCU2C COUT" |
| carry_hier, nothing cut | the uncut netlist given as the cut one | fail, "unread carry out left connected" |
| carry_hier, truncated netlist | the first 4,096 characters of the uncut netlist | fail, "cannot check: ...: JSONDecodeError" |
| carry_hier, cut netlist missing | a path that does not exist as the cut netlist | fail, "cannot check: ...: No such file" |
| carry_hier, no port directions | the cut netlist with the port directions of one CCU2C removed | fail, "no port directions" |
| carry_hier cut, boundaries kept | carry_hier's netlist before and after the cut | pass, 2 of 2 carry outs read across a boundary kept |
| carry_hier, slice output lost | the flags[1] copy | fail, "flags[1] read in carry_hier (instance slice): lost" |
| carry_hier, slice input lost | the cut netlist with the carry out into steps[1] of the slice set to x | fail, "into slice.steps[1]: lost" |
| carry_hier cut, self-test | `carry_check.py --self-test` on the netlists before and after the cut | pass, "6 of 6 planted faults caught" |
| carry_hier cut, packed | the cut netlist, nextpnr `--pack-only` | pass, no warning, TRELLIS_COMB 132 |
| carry_hier, truncated, packed | the truncated netlist | fail, "Failed to parse JSON file" |
| carry_hier, slice carry out packed | the flags[1] copy | pass, no warning |
| carry_hier cut, written as Verilog | the cut netlist, written and read back by Yosys | pass |
| carry_hier cut, Yosys hierarchy | the cut netlist through `hierarchy -top carry_hier` | fail, "is connected to constants: 1'x" |
| carry_hier cut, in Verilator | the written cut netlist, linted with the cell models | fail, "%Error-PORTSHORT" |
| carry_hier cut, in Icarus | the written cut netlist, compiled with the cell models | fail, "Output port expression must support a continuous assignment" |
| carry_hier uncut, in Verilator | the written netlist before the cut | pass |

The summary runs with `--no-edge-clocks` on the small designs, because
they have neither the clocks nor the edge clocks of the device top level.
The crossing cases give it cdc_demo.rst, or an edited copy, with
`--crossings`, and cdc_check.py takes the clock table of the same file. The
margin of cdc_clean's worst hold path is small (0.403 ns against 0.40 ns
with nextpnr 0.11.1 and seed 1), so a change of tool version can move that
case, and then its output shows why.

carry_demo (carry_demo.sv) has a counter whose last carry out nothing
reads, a compare whose last carry out is its result and an adder whose
carry out is its top bit. nextpnr 0.11.1 ends each chain whose last COUT
has a net, read or not, with a feed-out CCU2C, so the two unread ends cost
two CCU2C (four TRELLIS_COMB) until carry_ends.py cuts them; the compare's
carry out is read and is kept.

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

## 4. Crossings

cdc_clean toggles a register on clk_a and takes it into clk_b through
cdc_sync, the crossing that cdc_demo.rst lists. cdc_bare takes the same
register straight into clk_b, and cdc_check.py reports it as a bare
crossing. Neither design has a data input, because a port that reaches a
register without a synchroniser is reported as a crossing from `<async>` as
well. nextpnr gives both clocks fabric routing in these designs, and the
hold slack ignores the clock routing delays that the SDF then holds, as it
does for the global clocks of the whole design, which have none.

## 5. Carry chain ends

carry_hier (carry_hier.sv) is synthesized as scripts/synth.ys synthesizes
the whole design, with `synth_ecp5 -nowidelut` and its submodule
carry_slice kept as a module of its own. Its carry outs and their readers
are listed in the following table. The cases take them from the netlist by
structure, not by cell name.

| Carry out | Module | Read by | After the cut |
|---|---|---|---|
| a >= b | carry_hier | the module output order[1] only | kept |
| b >= c | carry_hier | input steps[1] of the slice instance only | kept |
| c >= a | carry_hier | A0 of a CCU2C of the chained adder | kept |
| a >= b | carry_slice | the module output flags[1], read in carry_hier | kept |
| every inner carry out | both | CIN of the next CCU2C | kept |
| last of chained and of both chains of scaled | carry_hier | nothing | cut |
| last of count and of total | carry_slice | nothing | cut |

The cases are written from the behaviour that carry_ends.py states, not
from its code. A carry out is read when a cell input, an instance input or
an output port of its own module takes it, and every unread one must be cut.
Three checks follow from that. The equivalence check (`--carry-equal`)
flattens both netlists with the cell models of the installed Yosys
(`ecp5/common_sim.vh` and `ecp5/ccu2c_sim.vh`) and proves them equal with
`equiv_make`, `equiv_struct`, `equiv_simple`, `equiv_induct` and
`equiv_status -assert`. The structural check (scripts/carry_check.py)
restores each cut COUT and requires the result to be the input netlist
unchanged, every cut COUT to be unread and every unread one to be cut. It
also follows every carry out that leaves its module through an output port
and is read in the parent, or enters an instance and is read inside it, and
requires each to be kept. Its self-test plants six faults in copies of the
cut netlist (a carry out read across a boundary cut, one read inside its
module cut, an unread one left connected, a CCU2C S0 set to x, a CCU2C
without port directions and a truncated file) and requires each to fail.

Note that Yosys `hierarchy` refuses a cell output tied to a constant, so
the equivalence check first gives each x on a cell output a net of its own
that nothing reads. A read carry out that was cut still leaves its readers
on an undriven net, which the proof then finds. nextpnr 0.11.1 packs such a
netlist with no warning (case "slice carry out packed"), so the pack case
shows only that the cut netlist is read, and function rests on the
equivalence.

The cut netlist holds a constant `1'hx` on every cut COUT. How the tools of
the flow take it is given in the following table, and each row is pinned by
a case, so that a change of tool version shows up here.

| Tool | Reading of the cut netlist | Result |
|---|---|---|
| nextpnr-ecp5 0.11.1 | JSON, `--pack-only` | packs with no warning |
| Yosys 0.69 | JSON, `write_verilog` | writes it, and `read_verilog` reads it back |
| Yosys 0.69 | JSON, `hierarchy` | refused, "Output port ... is connected to constants: 1'x" |
| Verilator 5.046 | written Verilog | refused, PORTSHORT |
| Icarus Verilog 13 | written Verilog | refused, "Output port expression must support a continuous assignment" |

Because of this the netlist smoke test (`tests/tb/gate/run.py smoke`, part
of `make gate`) reads build/synth/synth.json, the Yosys netlist before the
cut. Every other stage that reads a netlist (the utilisation report of make
synth, make pack, make cdc, make pnr, make seeds and make probe) reads the
cut netlist, build/synth/top.json or build/probe/top.json, and make
carry-check reads both build/synth/synth.json and build/synth/top.json. The case
"carry_hier uncut, in Verilator" shows that the netlist before the cut
lints.
