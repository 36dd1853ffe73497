# Four-state run on Icarus

The release asks for a short four-state run that shows no unknown control
output after reset. `make icarus` runs clean_64qam on Icarus through
`tests/tb/top/run.py --simulator icarus`, which builds the testbench with
ICARUS defined and fails the scenario on any x or z in a dump (link,
registers, capture taps) or in the final pin levels, besides every check of
the Verilator run.

## 1. Runs on commit caf2c33

The first run was made on a checkout of commit caf2c33 (main with the I/Q
correction) by `python3 tests/tb/top/run.py --simulator icarus --build
build/tb_icarus --jobs 1 --timeout 1800 clean_64qam`. It stopped in the
build.

```
rtl/snapshot/snapshot.sv:184: syntax error
rtl/snapshot/snapshot.sv:184: error: Syntax error in continuous assignment
rtl/snapshot/snapshot.sv:226: syntax error
rtl/snapshot/snapshot.sv:226: error: Syntax error in continuous assignment
```

Icarus does not take an assignment pattern with member names
(`'{synced: synced, ...}`) in a continuous assignment. The two assignments
of the snapshot unit were written as concatenations in field order, as the
snapshot unit's own branch already has them, and the run was repeated. It
built, simulated, and failed on the final register dump.

```
FAIL clean_64qam            unknown value in registers.txt: 346604168 15 Xxxx
```

The read of SNAP_DATA at the end of the run returned an entry of a buffer
that no fill had written. The inferred memory starts unknown in simulation,
while the block RAMs leave configuration at zero. The snapshot unit's branch
clears the memory in an initial block outside synthesis, and with that block
added the third run passed.

```
PASS clean_64qam            frames 12, worst hard-decision error ratio 0.00e+00, latency 15.84 us, 549 s
1 passed, 0 failed
```

The three runs are compared below.

| Run | Sources | Result | Time |
|---|---|---|---|
| 1 | caf2c33 | build error in snapshot.sv | under 1 min |
| 2 | caf2c33, snapshot assignments as concatenations | unknown SNAP_DATA word in registers.txt | 10.3 min |
| 3 | as run 2, snapshot memory cleared in simulation | pass, 12 frames, no x or z in any dump or at the pins | 9.3 min (549 s simulation) |

Both fixes belong to the snapshot unit and come with it from its own branch,
so this branch does not carry them.

## 2. Run on the merged design

Once every new unit had been merged, the four-state build failed again, this time
in the testbench.

```
tests/tb/top/adc_driver.sv:75: error: Could not find variable ``analogue'' in ``tb_top.g_adc[0].u_adc.read_config''
tests/tb/top/tb_top.sv:311: error: Data types string and bool of ternary do not match.
```

Icarus looks names up in order, and the gain loop's figures were declared
after the task that sets them. It also rejects a ternary between a string
and a string literal. The declarations were moved ahead of the task and the
gain dump's sample field is written through a string variable, as the
settings dump already was. `make icarus` then passed at commit 46afbe0, whose
RTL is that of the merged design.

```
PASS clean_64qam            frames 12, worst hard-decision error ratio 0.00e+00, latency 15.84 us, 551 s
1 passed, 0 failed
```

The run took 9.3 minutes on one core. After the last merge of the
testbench's own changes it was repeated at commit 5f2e6b4, the same RTL, and
passed again (12 frames, 587 s of simulation).

## 3. Not checked

Only clean_64qam is run. Icarus cannot force a bit of a variable that a port
drives, so the scenarios with forced resets (reset_host,
capture_reset_short) do not run four-state. Every TRELLIS_FF of the netlist
starts at its reset value, so the netlist run of runs/gate-smoke.md does not
show a start from unknown contents either, and this RTL run is the only
four-state evidence.
