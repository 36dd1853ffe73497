# snapshot-pnr : place and route with the snapshot buffer

The snapshot buffer adds a common write enable and write address in clk_dp
from one fill controller to the four branch regions, and a read address and
four 26-bit entries in clk_host between the controller and the branches.
Before it was merged, the whole design with the buffer was placed and
routed once to see whether these nets cost the clk_dp margin. The run was
`make pnr SEED=1 BUILD=build` at commit b6f9219, which holds the full
register map (commit 2796d7d) but not the reset changes of commit 6218386.
It met every clock with no hold violation listed, and ecppack packed it.

    clk_host                          128.17     48.00   167.0%  PASS
    clk_dp                            101.69     96.01     5.9%  PASS
    Hold: 0 violations in the post-route timing report
    PASS: every clock met, no hold violation in the post-route report, edge clocks on their sites

The floorplan constrained 23,230 cells to each of the regions branch0 and
branch1 and 23,233 and 23,228 to branch2 and branch3. Each branch's
snapshot_buffer sits below gen_branch[b] in the hierarchy, so its six block
RAMs and its registers fall in its branch's region without a change to
scripts/floorplan.py. The controller is not constrained.

No snapshot path is the worst path of its clock. The worst clk_dp path
(9.83 ns) runs from a branch reset copy into the estimator, and the worst
clk_host path (7.80 ns) lies inside the SPI slave. The only crossing path
that nextpnr lists for the snapshot is the destination reset synchroniser
of its status crossing (clk_host to clk_dp, 2.86 ns). The block RAM
crossing (C10) has no timed path through the array. The device used 91 of
208 block RAMs, 24 of them in the four buffers.

Only seed 1 was run, on a netlist that predates the reset changes of
commit 6218386 and the snapshot's command fix of commit 15a8c4e,
which adds two bits to the command crossing. The release runs on the final
netlist are left to the final four-seed place and route.
