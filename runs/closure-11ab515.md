# Whole design with the combiner decision and crossing-cell mends

The RTL of 16e1bf8 changes that of 22f5eb6 in two places. The combiner
keeps a head that a set decision has taken held until COMMIT, so a branch
disabled during the decision can no longer join the set some records into
its symbol (7a48210, runs/combiner-disable-decision.md). The source
registers of cdc_bus and the toggle of cdc_pulse are written without clock
enables or reset terms of their own, so that none of them needs a slice to
itself (134ed5f, 2e2b15d, 16e1bf8, runs/tx-status-placement.md). 11ab515
adds only run records to 16e1bf8.

## Run of f06f54e (failed)

`make release` in a fresh clone of f06f54e, with an empty HOME, failed on
the four-state run. Every other step passed:

```
ci              pass       7.4  make ci
seeds           pass     128.5  make seeds
icarus        FAIL 2       5.4  make icarus
scenarios       pass      30.5  python3 tests/tb/top/run.py --build build/tb_all --all --allow-known --jobs 4
```

Both Icarus scenarios read FRAMES 0 and FILL_WORDS 0 where the link showed
11 to 12 frames. In host.u_tx_status the acknowledge synchroniser is unknown
until it has filled, so send was unknown for a few cycles, and request ^
send kept request unknown for good, because with KEEP_LAST the toggle has
no reset. The if of 22f5eb6 had left it alone on an unknown condition.
16e1bf8 takes send and src_pulse through === 1'b1, which synthesis reads as
==, and both Icarus scenarios passed on it. The seeds of f06f54e all met
every clock, with at least 13.8 % margin (clk_dp of seed 3, 109.23 MHz),
and seed 4 reached 179.02 MHz on clk_tx. Those figures stand for f06f54e
only, because 16e1bf8 changes the netlist.

## Run of 11ab515

`make release` in a fresh clone of 11ab515, with an empty HOME:

```
step          status   minutes  command
packages        pass       0.0  python3 -m pip install --quiet --disable-pip-version-check -r scripts/python-packages.txt
frozen          pass       0.0  make frozen
ci              pass       6.9  make ci
seeds           pass      83.9  make seeds
coverage        pass      19.3  make coverage
gate            pass      18.3  make gate
icarus          pass       4.5  make icarus
growth          pass       3.7  make growth
scenarios       pass      25.8  python3 tests/tb/top/run.py --build build/tb_all --all --allow-known --jobs 4
figures         pass       0.4  make figures

release: every step passed
```

| Clock | Target (MHz) | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 96 | 118.89 | 97.52 | 116.32 | 118.47 |
| clk_cmb | 84 | 104.44 | 103.53 | 103.77 | 99.87 |
| clk_tx | 144 | 187.02 | 170.59 | 186.99 | 187.76 |
| clk_rx, worst of four | 144 | 183.65 | 176.83 | 194.82 | 183.59 |
| clk_host | 48 | 117.45 | 117.58 | 112.96 | 122.23 |
| least crossing margin (ns) | | 4.33 (C12) | 4.32 (C12) | 4.35 (C5) | 4.53 (C1) |
| worst hold slack, routed SDF (ns) | | 0.358 (clk_dp) | 0.317 (clk_dp) | 0.263 (clk_dp) | 0.359 |

All four seeds route, have 0 hold violations in nextpnr's report and every
crossing within its bound, and packs 81,139 of 83,640 TRELLIS_COMB.
Synthesis gives 76,978 LUT4, 61,239 FF, 95 DP16KD and 141 MULT18.

The committed seed keeps 23.8 % or more on every clock, and seed 4, whose
clk_tx missed the 10 % margin at 22f5eb6 (153.68 MHz), keeps 30.4 % on
clk_tx. Its worst clk_tx path is the framer FIFO read, as on the other
seeds. Seed 1 misses the margin on clk_dp, which it meets by 1.6 %:

```
Info:   clk-to-q  0.40  0.40 Source combiner.g_fifo[0].u_fifo.u_rrst.q_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.37 Source combiner.g_fifo[0].u_fifo.wfull_LUT4_Z.F
Info:    routing  3.17  4.54 Net rec_full[0] (70,9) -> (100,44)
Info:      logic  0.18  8.20 Source gen_branch[0].datapath.estimate.end_pending_TRELLIS_FF_Q_LSR_LUT4_Z.F
Info:    routing  1.77  9.97 Net gen_branch[0].datapath.estimate.end_pending_TRELLIS_FF_Q_LSR (100,45) -> (120,31)
Info:      setup  0.29  10.25 Source gen_branch[0].datapath.estimate.end_pending_TRELLIS_FF_Q.LSR
Info: 2.12 ns logic, 8.13 ns routing
```

The path runs from the combiner's record FIFO of branch 0 through rec_full
and seven LUT levels of the estimator's record control into end_pending.
Synthesis made the clear of end_pending a synchronous reset of its own, so
that register has an LSR net that no other register shares, and the placer
put it 20 columns and 14 rows from its last LUT. This is the form of the
clk_tx miss of 22f5eb6 in another register, and no change of this RTL
touches the estimator. The same path was not the worst on any seed of
f06f54e. It was not mended in this session, and the margin stays listed
(README known issue 2).

The placement picture of seed 2 was replaced by that of a later run
(pictures/placement-5a818c8.png), so that one picture is kept.

## Not run

No second layout of 16e1bf8 was made, so the seed 1 miss has had one
attempt, the crossing-cell change that mended seed 4. Hold against the
assumed skew allowance of 0.40 ns is still not shown.
