# Planted faults

## 1. Design

CI plants known bugs in copies of the design and fails unless the project's
own checks catch every one. The faults are listed in table.csv, which is
committed before any check runs on its rows. scripts/faults.py draws new
rows, plants one row in a copy of the repository, and checks the whole table.
The make target `faults` (scripts/faults.mk) runs the check.

A row names one line of a design file and one fault on it, taken from a fixed
list of operators. The design files are the SystemVerilog files under rtl/
that hold a module instantiated below top (or a package), the LPF files in
constraints/, scripts/synth.ys and the flow settings of the Makefile (the
DEVICE and LPF lines). The primitive models in rtl/sim and the timing
harnesses that are not part of the image (pin_test.sv and the *_ooc.sv
wrappers) are left out. At least three rows must be live, and at least one of
them must be in the constraints or flow settings.

## 2. Commands

The commands run from the repository root and are listed below.

| Command | Action |
|---|---|
| `python3 scripts/faults.py draw --count N --seed S` | append N new rows, drawn at random with seed S |
| `python3 scripts/faults.py draw --count N --seed S --flow` | the same, with the first new row taken from the constraints and flow settings |
| `python3 scripts/faults.py plant ID OUTDIR` | copy the tracked files into OUTDIR and apply row ID |
| `python3 scripts/faults.py check [--only ID]` | plant and check every row (or row ID) under build/faults/ |
| `python3 scripts/faults.py mark ID equivalent REASON` | keep a row listed but stop counting it |
| `make faults` | the check, two checks at a time |

`check` prints one line per row and ends with "N passed, M failed". A row
passes when its fault is caught. The command exits 1 when a live row is
missed, cannot be planted, does not build, or has a check that fails on the
unmodified design, and also when the table holds fewer than three live rows
or none in the constraints or flow settings. Each check's output is kept in
build/faults/ID.log and build/faults/clean-CHECK.log.

## 3. Table

Every row of table.csv has the columns below.

| Column | Content |
|---|---|
| id | F01, F02 and so on, never reused |
| file | design file of the line when it was drawn |
| line | the line's text without leading and trailing white space |
| before, after | the nearest non-blank lines above and below |
| operator | one of the operators of section 4 |
| replacement | the faulty line (empty when the line is removed) |
| check | the detecting check of section 5 |
| status | live, equivalent or removed |
| note | the draw's seed, or the reason for the status |

## 4. Operators

The operator list is fixed and given below. A row takes one operator that
applies to its line, picked at random among those that change it.

| Operator | Applies to | Fault |
|---|---|---|
| invert-condition | RTL `if` | the condition is negated |
| swap-compare | RTL comparison in a condition or right side | `<` and `<=` swap, as do `>` and `>=` |
| constant-plus-one | RTL literal outside a bit range | the value plus one, wrapped to its width |
| swap-subtraction | RTL `a - b` with plain operands | `b - a` |
| drop-sum-term | RTL `a + b` with plain operands | one term of the sum is dropped |
| tie-zero | RTL one-line assignment | the right side becomes `'0` |
| remove-reset | RTL assignment in a reset branch | the line is removed |
| change-io-type | LPF IOBUF | LVDS or LVCMOS33 becomes LVCMOS25 |
| drop-diffresistor | LPF IOBUF | the on-chip termination is removed |
| change-frequency | LPF FREQUENCY | the value is raised by 10 % |
| move-locate | LPF LOCATE | the port moves to an unused ball of the same bank |
| drop-flag | synth.ys | `-nowidelut`, `-noflatten` or `--best-effort-hierarchy` is removed |
| change-device | Makefile DEVICE | CABGA381 becomes CABGA554, or 85k becomes 45k |
| drop-list-item | Makefile LPF | one constraint file is left out |

## 5. Checks

Each row is checked by the narrowest check in the project that should see
its fault. The mapping and the cost that the draw assumes for one run are
given below.

| Design file | Check | Command | Cost |
|---|---|---|---|
| rtl/common/async_fifo.sv, cdc_sync.sv | tb-common | `tests/tb/run_units.py --only "crossing fifo"` | 20 s |
| rtl/common/reset_sync.sv, rtl/capture/, rtl/top/clock_reset.sv | tb-capture | `tests/tb/run_units.py --only capture` | 51 s |
| rtl/frontend/, rtl/timing/, rtl/branch/ | tb-branch | `tests/tb/run_units.py --only "front end and timing"` | 31 s |
| rtl/fft/ | tb-fft | `tests/tb/run_units.py --only fft` | 59 s |
| rtl/estimator/ | tb-estimator | `tests/tb/run_units.py --only estimator` | 23 s |
| rtl/common/cdc_pulse.sv, rtl/combiner/ | tb-combiner | `tests/tb/run_units.py --only combiner` | 44 s |
| rtl/framer/ | tb-framer | `tests/tb/run_units.py --only framer` | 7 s |
| rtl/common/cdc_bus.sv, rtl/host/ | tb-host | `tests/tb/run_units.py --only host` | 16 s |
| rtl/top/top.sv, pin_test.sv | tb-top | `make tb` | 900 s |
| constraints/pins.lpf | pins | `scripts/pins.py --check` | 1 s |
| constraints/clocks.lpf, Makefile | pack | `make pack` | 30 s |
| scripts/synth.ys | pack-synth | `make pack` | 450 s |

The costs were measured on the CI machine, the unit testbenches with
`python3 tests/tb/run_units.py` and the pack with nextpnr on an existing
netlist. The pack check copies build/synth and its stage record from the
working tree into the copy, and scripts/stage.py reruns synthesis there when
the copy's sources differ from those that made the netlist. `make faults`
should therefore run after the synth target, or a pack row pays for a whole
synthesis.

Each distinct check also runs once on an unmodified copy, beside the rows. A
check that fails there is reported as broken, and its rows fail rather than
count as caught. Every module of a planted RTL file is elaborated in
Verilator before the row's check runs, with the other modules found by name
in the RTL folders. A row that does not elaborate is reported as one that
must leave the table, or as unjudged when the unmodified file does not
elaborate either, so a compile error is never taken for a catch.

## 6. Rules of the table

The rules below keep the table honest.

1. Rows are drawn by `draw` and committed in their own commit before `check`
   runs on them. Later draws only append rows and never rewrite one.
2. The draw picks lines uniformly over every line that some operator applies
   to. It skips a line whose text and context occur twice in its file, a
   fault that does not elaborate, and a fault whose check would raise the
   estimated serial cost of the whole table (every distinct check once, plus
   every live row) above the budget of 400 s. When no live row is in the
   constraints or flow settings, the first new row is drawn from them.
3. A row finds its line by content, never by number. The exact text is looked
   up in the row's file first and then in every other design file, so a moved
   line or a renamed file is still found, and the context lines break ties.
   When the exact text is gone, the line with the highest similarity (difflib
   ratio) of at least 0.8 is taken, and `check` prints the similarity. Lines
   that already existed when the row was drawn (read from the commit that
   added the row) are never taken this way, so a deleted line is not replaced
   by its neighbour. The operator is then applied afresh to the rewritten
   line, choosing the change most like the original one.
4. A row leaves the table only when its fault no longer builds or its logic
   is deleted. `check` reports either case as a failure that names the row,
   and the row is then marked removed with `mark`.
5. A fault that is missed because it is equivalent stays listed, is marked
   equivalent with the reason, and another row is drawn so that at least
   three live rows remain. A miss that is not shown equivalent stays live and
   fails the check until a test sees it.

## 7. Results

The table was drawn with `draw --count 4 --seed 1`, F05 with
`draw --count 1 --seed 2` after F04 was shown equivalent, and F06 and F07
with `draw --count 2 --seed 3 --flow`, committed before their first check.
The latest run of `make faults`, on the design with the snapshot buffer
and the register map merged, gave the results below.

| Row | Line | Operator | Check | Result |
|---|---|---|---|---|
| F01 | pins.lpf, IOBUF of adc_data[9] | drop-diffresistor | pins | caught |
| F02 | timing.sv, `searched <= searched + 2'd1;` | tie-zero | tb-branch | caught |
| F03 | timing.sv, `RESULT_OFFSET = 16'd96` | constant-plus-one | tb-branch | caught |
| F04 | combiner.sv, `state[b] <= IDLE;` | tie-zero | tb-combiner | equivalent, not run |
| F05 | timing.sv, `if (boundary_now && angle_busy)` | invert-condition | tb-branch | caught |
| F06 | pins.lpf, LOCATE of gain_strobe[2] | move-locate | pins | caught |
| F07 | fft_twiddle.sv, `rom[ 441] = 36'hd6cbb3c1e;` | tie-zero | tb-fft | caught |

The run took 98 s of wall time with two jobs and ended with "6 passed,
0 failed". An earlier run of the same table on a machine busy with other
place and route runs took 213 s, most of it in the FFT testbench.

F04 is equivalent because IDLE is the localparam 2'd0, so the tied value is
the value it replaces. Its line has since moved to combiner_align.sv, where
IDLE is still 2'd0.

F03 reads the estimator's result one sample later than the deadline of
b(k+2) + 96, which changes the design only for a result that arrives in
that one sample. It was missed while the branch testbench gave its results
a number of cycles after a window, and it is caught since the testbench
case deadline_96 gives every result with sample b(k+2) + 96 and expects the
deadline assertion to stop the simulation. With F03 the unit reads at
b(k+2) + 97, takes the result, and the assertion does not fire.

F06 moves a gain strobe pin to another ball of bank 0, which the pin
generator's check finds as a difference from a fresh run. The pack check of
the constraints was tried on scratch rows before the draw. A 10 % higher
FREQUENCY on clk_dp was caught by the packer's warning "Overriding derived
constraint of 105.6 MHz on net clk_dp with user-specified constraint of
96.0 MHz". Leaving clocks.lpf out of the Makefile's LPF list gave no warning
and was missed then. It is now caught by scripts/clock_constraints.py in
`make pack`, which found all 19 planned clocks unconstrained in a pack with
pins.lpf alone.

## 8. Failure of the check itself

A scratch table outside the repository held four bad rows: F04 set live (a
harmless fault), a row checked by `make lint`, which failed on the unmodified
design at the time, a row whose line exists nowhere, and a row whose
replacement does not parse. `check --table` on it exited 1 with the lines
below (the lint excerpt is shortened).

```
clean   lint          BROKEN (2) on the unmodified design     0.7 s
clean   tb-combiner   passes on the unmodified design    42.2 s
H1 tie-zero          tb-combiner   FAIL missed at rtl/combiner/combiner_align.sv:333 (exact, moved to rtl/combiner/combiner_align.sv), see build/faults/H1.log
H2 tie-zero          lint          FAIL check lint fails on the unmodified design: ... %Error: Exiting due to 2 error(s) / make: *** [Makefile:31: lint] Error 1
H3 constant-plus-one tb-branch     FAIL not applied: H3: line gone from every design file, the row must leave the table
H4 tie-zero          tb-branch     FAIL does not build at rtl/timing/timing.sv:539 (exact), the row must leave the table: %Error: rtl/timing/timing.sv:539:43: syntax error, unexpected ';', expecting IDENTIFIER-for-type
FAIL table: no live row in the constraints or flow settings
0 passed, 5 failed
```

The line search was also tried on a copy in which seven lines were inserted
above F02's line and a space was added inside it, F04's line had its signal
renamed, and F03's line was deleted. F02 was found at similarity 0.98 seven
lines lower, F04 at 0.87, and F03 was reported gone rather than matched to
the similar RESTART_HOLD line beside it.
