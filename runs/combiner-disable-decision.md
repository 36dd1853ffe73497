# Branch disabled while the combiner decides its set

## Cause

The admission of Combiner section 7.3 latches order_set at SEEK and runs
through COMPARE, RANK, BASE, OFFSET and up to three rounds of SELECT,
ACCEPT and BOUNDS to COMMIT, at most 26 clk_cmb cycles (0.31 us). The
head state machine of combiner_align and take[] of a HELD head kept acting
in those cycles. When cfg_enable[b] fell, a held branch b moved to DISCARD,
its start record was popped and DISCARD popped the records behind it. COMMIT
then set state[b] to MEMBER from commit_set and order_set alone, so branch b
was summed from a head that was already some records into its symbol, its
records against the wrong carriers of the other members, and the soft
scale of the symbol fell to 261 to 271.

## Fix

Commit 7a48210 keeps a head that the decision in progress has taken at
HELD with its start record until COMMIT. While order_set[b] is set, HELD
neither moves to DISCARD nor pops its head, and COMMIT, which pops the
start record as before, clears order_set. The set, the reference and the
first record read then all come from the same start record. An admitted
branch that was disabled meanwhile runs as a member until its records stop
and is dropped there by the rules of section 7.4, as after a disable in
mid-symbol. A branch left out is discarded at COMMIT.

A held head leaves HELD through a disable only. early is not written again
while checked is set, and checked is cleared only when the head leaves HELD
or at commit. A branch reset empties the FIFO behind the head buffer but
does not change the head state, so the member is dropped by the stall rules
at a carrier that the clock phases set, as section 7.12 states. In the
design every branch reset is stretched to at least 16 clk_ref cycles (56
clk_cmb cycles), so it cannot begin and end inside a decision, and
reset_seen at COMMIT takes it.

The model needs no change. cofdm.combiner.admit takes one enable mask for
the whole run and decides each set from the timestamps, with no cycles and
no enable change. The frame checker (cofdm.frames.model_words) combines the
model's branch symbols under the frame's own mask and trims a dropped
branch at its tlr_first, trying every pilot count for a drop among the
pilots, which is the form that 7a48210 sends.

## Sweep at the top level

The stimuli were copies of mode_branch_enable (64-QAM, 128-sample guard,
E = 4, seed 133, 26 symbols) on a clean channel with all four branches at
0 dB, delays of 0, 1, 0 and 2 samples, CONTROL 0F42 at the start. CONTROL
was written with the enable bit of one branch clear at time t after the
lead-in (0B42 for branch 2, 0E42, 0D42 and 0742 for branches 0, 1 and 3)
and 0F42 again at 146 us. They are not kept in tests/cases. Symbol 8 ends
at ADC 2's pins 108.001 us after the lead-in, and the last rising SCLK
edge of the write comes 1.958 us after t. They ran with `python3
tests/tb/top/run.py --build build/tb --no-build --jobs 1 NAME ...` in git
archives of 9e3bb98 (the RTL of 22f5eb6) and of 7a48210, with
`final_mask` 15, the three other branches undisturbed and `correct_after`
from 90 us at scale 50,000 or more. The frame of symbol 8 with branch 2
disabled is listed in the following table.

| t (us) | Last SCLK edge after symbol 8 | 9e3bb98 | 7a48210 |
|---|---|---|---|
| 108.8 to 109.525 | 2.76 to 3.48 us | mask B, scale 65,535, passes | the same |
| 109.55 to 109.6 | 3.51 to 3.56 us | mask F, branch 2 dropped at data carrier 7, scale 268, 2,453 of 4,200 soft values 0, 1,053 words differ from the model's frame, fails | mask F, dropped at 28, scale 65,535, no soft value 0, bit-exact, passes |
| 109.625 to 109.675 | 3.58 to 3.63 us | dropped at 20, scale 266, 2,460 at 0, fails | dropped at 34, scale 65,535, passes |
| 109.7 | 3.66 us | dropped at 26, scale 266, 2,462 at 0, fails | dropped at 40, passes |
| 109.725 to 109.75 | 3.68 to 3.71 us | dropped at 33, scale 261, 2,498 at 0, fails | dropped at 40, passes |
| 109.775 | 3.73 us | dropped at 40, scale 261, 2,499 at 0, fails | dropped at 47, passes |
| 109.8 to 110.3 | 3.76 to 4.26 us | dropped at 47 to 84, scale 65,535, passes | the same |

t ran in steps of 0.025 us from 109.5 to 109.85 us and of 0.1 us
elsewhere. Every failing frame of 9e3bb98 differs from the model's in
1,053 words. Branches 0, 1 and 3 disabled at t = 109.6, 109.65 and
109.7 us failed the same way on 9e3bb98 (dropped at data carrier 5 to 28,
scales 266 to 271, 2,451 to 2,463 soft values 0) and passed on 7a48210
(dropped at 26 to 42, scale 65,535). On 7a48210 the drop carrier grows
with t across the decision and joins the drops of later writes, so the
disabled branch is combined with the records that it sent before it
restarted, which the frame checker matched against the model.

With branch 2 enabled alone (CONTROL 0442, then 0042 at t = 109.6 and
109.7 us), 9e3bb98 sent symbol 8 at scale 17 and 19 with every soft value
0, 32 and 60 words off the model's frame. 7a48210 sent it bit-exact at
scale 65,535, with branch 2 dropped at data carrier 28 and 40 and zero
carriers after the drop, as section 7.4 gives for a symbol with no member
left.

## Regression runs

`python3 tests/tb/run_units.py --only combiner` at 7a48210 passed, all 18
scenarios of the combiner testbench bit-exact with 0 errors.

The 81 CI scenarios and snapshot_branch ran at 7a48210 with `python3
tests/tb/top/run.py --build build/tb --no-build --allow-known --jobs 2`,
on a build made by run.py's own build step with three compile jobs. Among
them are every reset, snapshot, mode-change, lane-check and branch-disable
scenario of tests/cases: reset_*, qam256_reset_*, capture_reset_short,
snapshot_fill, snapshot_branch, snapshot_three_bad, mode_*,
qam256_mode_changes, guard_change, qam256_guard_change,
early_change_search, lane_check_rejoin, eye_lane_check, eye_fco_scan,
eye_fco_far_start, iq_control and iq_imbalance.

```
2 known misses, listed in tests/tb/top/known_misses.txt
80 passed, 0 failed
longest record gap 3 clk_cmb cycles (adc_slow_bubbles), limit 16, over the 82 scenarios that ran to their end
framer FIFO high-water mark 104 of 256 entries (qam256_guard_change), over the 82 scenarios that ran to their end
```

The two misses are qam256_strong_branches and snapshot_three_bad, as
listed. `make icarus` at 8a66d33 (the RTL of 7a48210) passed clean_64qam
and capture_fill_never_clocked four-state.

## Cost

The combiner was synthesised with the flow of scripts/combiner_ooc.sh
(`synth_ecp5 -nowidelut` with keep_units.ys, default build) and placed
alone by the same script on seeds 1 and 2 (`scripts/combiner_ooc.sh DIR
SEED`), before and after, on the same machine. The figures are listed in
the following table.

| Item | 9e3bb98 | 7a48210 |
|---|---|---|
| combiner LUT4, FF | 6,363, 5,179 | 6,372, 5,179 |
| combiner_align LUT4, FF | 1,354, 792 | 1,363, 792 |
| clk_cmb out of context, seed 1 | 133.55 MHz | 143.88 MHz |
| clk_cmb out of context, seed 2 | 143.76 MHz | 139.59 MHz |

Both meet 112 MHz, a third above 84 MHz, on both seeds. The worst clk_cmb
path of seed 1 is the admission decision into the clock enable of
order_time on both commits, through seven LUTs with 1.65 ns of logic (7.49
ns in all before, 6.95 ns after). On seed 2 it is the block shift of
combiner_scale before (2.36 ns of logic, 6.96 ns) and the lockstep read
after, from active through head_kind, room and take[] to the clock enable
of a head buffer (six LUTs, 1.48 ns of logic and 5.69 ns of routing, 7.16
ns), which runs through the MEMBER term of take[] and not the HELD term
that changed. take[] keeps the same five inputs, and its depth in the
synthesised combiner_align is 5 LUTs before and after.

## Not run

The whole design was not synthesised, placed or routed on this RTL, and the
long scenarios other than snapshot_branch, `make ci` as a whole, the
coverage and gate-level runs were not run. No scenario of tests/cases
holds the disable inside a decision yet.
