# snapshot-branch : one whole branch read from the snapshot buffer

The scenario snapshot_branch (outside CI) was run once at commit 528d492 by
`python3 tests/tb/top/run.py --build build/tb --no-build --jobs 1
snapshot_branch`, on the build that had just passed the 27 CI scenarios.
Every ADC and the camera run 0.5 % slow, so each capture FIFO runs dry
about every 200 cycles and every branch has bubbles, each at its own
cycles. The host arms a fill at once at 40 µs, waits for SNAP_STATUS to
read full, reads all 4,096 entries of branch 1 and the first and last 64 of
the other three, 8,960 SNAP_DATA words at 12 MHz. The run passed.

    PASS snapshot_branch        frames 12, worst hard-decision error ratio 0.00e+00, latency 15.78 us, 362 s
    TB SUMMARY words=1764057 captured=1169944,1169944,1169944,1169944 emitted=18434,18434,18434,18434
    - Verilator: $finish at 12ms; walltime 359.776 s; speed 38.182 us/s

SNAP_STATUS read 0003 hex and SNAP_TIME 001165 hex. Every entry read
matched the capture tap of its branch at SNAP_TIME + n, with the flag and
both codes where the tap recorded a sample, and no tap sample where the
entry had its valid bit clear. The entries without a sample are listed in
the following table.

| Branch | Entries read | Without a sample | Entries |
|---|---|---|---|
| 0 | 128 | 0 | |
| 1 | 4,096 | 21 | 93, 292, 493, 692 ... 3892, 4093, about every 200 |
| 2 | 128 | 1 | 4083 |
| 3 | 128 | 1 | 4075 |

The bubbles fall at different entries in each branch, while the other
branches hold a sample there, so a buffer that stored each branch's next
4,096 samples would have shifted the branches against each other by one
sample per bubble (review finding R28). The simulation of 12 ms took six
minutes, which keeps the scenario outside CI.

Not checked here: a loss trigger, resets, and the whole of branches 0, 2
and 3. The CI scenario snapshot_fill covers the loss trigger and the
resets on clean clocks, with the first and last 64 entries of every branch.
