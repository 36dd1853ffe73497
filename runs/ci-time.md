# CI time

`.ci/run` on a fresh clone of 09e8e8f with an empty HOME took 26.8 min,
against the aim of about twenty. A second clone of d3fd28a on an idle
machine, the same RTL and tests, took 21.6 min, with every stage timed from
its output lines.

The scenarios held up the end of the run. Synthesis finished at 649 s, but
the pack, crossing, carry-out and planted-fault checks waited for the last
scenario at 1,048 s, because `make ci` ran them after the parallel group.
Six scenarios ran at once, in name order, so snapshot_fill (138 s) started
late and ran alone at the end. The model tests ran before the parallel
group.

| Stage | d3fd28a | 286ba5e |
|---|---|---|
| packages, lint, flow tests | 0 to 74 s | 0 to 57 s |
| model tests | 74 to 151 s, before the group | in the group, 110 s |
| unit testbenches | ends at 643 s | ends at 612 s |
| synthesis | ends at 649 s | ends at 685 s |
| CI scenarios, 67 pass and 1 listed | 6 jobs, name order, end at 1,048 s | 9 jobs, longest first, end at 781 s |
| pack, crossings, DELAYF, carry-out cut, planted faults | 1,048 to 1,294 s | 691 to 923 s, after synthesis |
| whole run | 1,294 s (21.6 min) | 923 s (15.4 min) |

The fix in 286ba5e runs the model tests, the unit testbenches, the scenarios
and synthesis side by side, with the netlist checks straight after
synthesis. Nine scenarios run at once, and they start longest first by
tests/tb/top/durations.txt, which scripts/scenario_durations.py writes from
run.py's output (here from a `make tb` run of d3fd28a). Verilator builds the
testbench with eight jobs. At nine jobs each scenario runs slower, 3,275 s
in all against 2,898 s at six, so more jobs would gain little while
synthesis is now the longest lane (628 s, then 232 s of checks).

Both runs were on the idle 15-core machine, `.ci/run` in a fresh clone with
HOME pointing at an empty folder. With the seconds taken off, the 68
scenario result lines and the 11 unit results of the two runs are the same.
The framer FIFO summary names another scenario at the same peak of 104
entries, because it takes the first of a tie in the order the scenarios
end.
