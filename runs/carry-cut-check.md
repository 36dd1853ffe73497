# Carry-out cut check on the whole design

scripts/carry_ends.py cuts the unread carry outs of the netlist that nextpnr
places, but its structural checks ran only on the small designs of
tests/flow, and the netlist smoke test reads the netlist before the cut. A
wrong cut of the whole design would therefore have reached pack and place
unseen, because nextpnr packs a netlist with a read carry out cut and gives
no warning (flow case "carry_hier, slice carry out packed").

The structural and hierarchy checks of tests/flow/run.py were moved into
scripts/carry_check.py. `make carry-check` runs it on build/synth/synth.json
and build/synth/top.json after synthesis in `make ci`, beside `make cdc`,
and the flow cases call the same script. The rules, the meaning of a module
boundary and the netlist that every stage reads are given in section 12.7
of the specification.

## 1. Whole design

`make synth` at 80c1128 (Yosys 0.69, 10 minutes) wrote the netlists, and
`make carry-check` at 3f4a5ed checked them. Neither the RTL nor
scripts/synth.ys nor scripts/carry_ends.py differs between the two commits,
so the synthesis stage was kept. The same figures and verdicts came from
3ba823c and 9003bd9, which differ from 3f4a5ed only in the self-test's
search for a cell and in the messages of a netlist that cannot be read. The
check printed the following.

```
carry_check: build/synth/synth.json before the cut, build/synth/top.json after it
                              modules  instances
  design modules                  206
  CCU2C cells                  12,747     12,747
  connected carry outs         12,747
  cut                           1,329      1,329
  kept                         11,418
  read across a boundary            0
  read across, kept                 0
PASS: only the unread carry outs are cut, 0 of 0 carry outs read across a boundary kept
```

carry_ends.py had reported "1329 of 12747 connected CCU2C carry outputs had
no reader and were cut" in the same synthesis. Every one of the 206 design
modules is placed once, so the module and instance counts agree. Each of the
1,329 cut carry outs has a net name, and none of those carries a keep
attribute. No carry out reaches a port of a kept module, so the boundary
rule holds with nothing to check on this design.

## 2. Seen failing

The self-test planted six faults, one at a time, in the cut netlist of the
same run. The first was written to build/synth/carry_check/read_cut.json
and checked from there, and the check was also run on that copy alone.

```
$ python3 scripts/carry_check.py build/synth/synth.json build/synth/carry_check/read_cut.json
  cut                           1,330      1,330
  kept                         11,417
FAIL: read carry out cut: agc$top.gen_branch[0].datapath.gain s6_step_TRELLIS_FF_Q_7_DI_LUT4_Z_1_D_CCU2C_COUT (read by s6_step_TRELLIS_FF_Q_7_DI_LUT4_Z_1.D)
exit 1
```

Every fault was caught, as the following table shows.

| Fault | Cell | Message |
|---|---|---|
| read carry out cut, copy on disk | agc of branch 0, s6_step compare read by a LUT4 | read carry out cut |
| carry out taken through a planted port carry_check_probe to a new top output, then cut | branch 0 datapath, an inner carry out read by the next CIN | branch$top.gen_branch[0].datapath.carry_check_probe[0] read in top (instance gen_branch[0].datapath): lost |
| unread carry out connected again | agc of branch 0 | unread carry out left connected |
| S0 of a CCU2C tied to x | agc of branch 0 | changed outside a CCU2C COUT: .../connections/S0[0] |
| port directions of a CCU2C removed | agc of branch 0 | cannot check: ... no port directions |
| file cut after 4,096 characters | | cannot check: ...: JSONDecodeError |

A missing cut netlist gave "FAIL: cannot check: build/synth/no_such.json:
No such file or directory" with exit status 1. Eight copies of carry_hier's
cut netlist edited by hand (no modules, a cell without a type, an instance
port of the wrong width, a two-bit COUT, port bits that are not a list, a
module removed, a net name without bits, a bit "q") each failed with exit
status 1 and a message naming the entry. These copies were made under /tmp
and are not flow cases.

## 3. Flow cases

`python3 tests/flow/run.py --build build/flow` gave 49 passed at 80c1128
and 52 passed, 0 failed at 3f4a5ed. The eight cases of the structural
and hierarchy checks on carry_hier run scripts/carry_check.py with the same
verdicts (the message of a carry out lost through an output port now names
the instance). Three cases are new: a cut netlist that does not exist, a
CCU2C without port directions, and the self-test on carry_hier, which
catches 6 of 6 faults there.

## 4. Time

| Run | Before | After |
|---|---|---|
| `make carry-check` (with the synthesis stage kept and the resource report) | not in CI | 31.5 s, 1.35 GB |
| `scripts/carry_check.py --self-test` alone | not in CI | 23.7 s |
| `scripts/carry_check.py` without the self-test | not in CI | 13.4 s, 0.86 GB |
| `tests/flow/run.py` | 49 cases | 52 cases, 44.5 s |

The figures are those of 3f4a5ed. At 3ba823c the first three runs took
39.5 s, 30.8 s and 14.3 s, a spread that comes from the load of other jobs
on the machine (load average 12 to 20 on 15 cores). Reading the two JSON
files takes most of the plain check (7.6 s for build/synth/synth.json and
5.1 s for build/synth/top.json in one timed read).

## 5. Not checked

- The cut is proven equivalent only on carry_hier. The check of the whole
  design is structural.
- The TRELLIS_COMB that the cut saves on the whole design were not counted
  by this run. `make pack` was not run.
- The boundary rule found no carry out on the whole design, so on this
  design it was seen working only through the planted crossing.
- `make ci` was not run whole. `make synth`, `make carry-check` and the flow
  cases were run.
- The probe netlists (build/probe) are cut by the same script but are not
  checked, because `make probe` is outside CI.
