# Fixes built after release 1.1

Three fixes of open review rows were built on the release 1.1 RTL
(f982748), each in the bit-exact model and the RTL together, with tests
written from the specification text alone, apart from the code. Their
commits are joined to main's history by a merge that kept main's tree
unchanged, so each can be checked out and rebuilt by its commit. The
correlator scale came into the product in aae9926 and the pilot count in
70e3983, each in a later form described in its own record. The stepped DC
loop stays out, for the reasons given below.

| Fix | Code | Tests | Main result | Why it stays out |
|---|---|---|---|---|
| Correlator scale from the level in manual gain mode (R90) | 4a0eaa4 | 96afedb | manual_code_20 combines all four branches | record_scale.py rows all missed, branch OOC not run |
| Restart after three pilot-test failures in track (R87) | 6535837 (RTL of 7c5025d) | 5407f90 | qam256_camera_restart passes | branch OOC misses 128 MHz on three of five seeds |
| DC loop stepped from shift 13 to 17 in track (R82) | a012ba3 | 1b2f723 | qam256_cfo_plus_0p5 passes | qam256_cfo_plus_2p4 still fails, snapshot_three_bad newly fails, +214 LUT4 per branch at 97 % fill |

## 1. Correlator scale (row R90)

The scale is in the product since commit aae9926, with the first block of
an epoch read as well, a scale restart dropped in automatic mode and the
sample limits and scale reading registered (runs/correlator-scale.md).
This section records the form of 4a0eaa4.

A branch in manual gain mode takes a scale s of 0 to 4 for its correlator
samples, r = (fe x 2^s + 128) >> 8, chosen from the octave of the AGC's
search-period block sum and changed only through a restart, so the sums
never mix scales. In automatic mode s is 0, and every AGC scenario's link,
gain, window and epoch dumps equal those of f982748 byte for byte.

| Run | f982748 | 4a0eaa4 line |
|---|---|---|
| manual_code_20 (CI) | listed miss, mask e | passes, mask f, every frame bit-exact |
| manual_code_34 (new, CI) | fails | passes |
| CI set, `run.py --ci --allow-known` | 65 pass, 2 listed | 67 pass, 1 listed (at 5cf0ba2) |
| record_scale.py, codes 20 to 35 | codes 20 to 34 missed, 35 met | 44.32 to 57.00 dB, no saturated record, branch 0 in 8 of 9 symbols, every row missed |
| Timing unit, `make growth` against d893fce | -0.9 % LUT4 | +4.4 to +4.8 % LUT4, +0.2 % FF (at 187ce8a) |
| Model tests of the scale (96afedb) | 52 of 70 fail | 70 of 70 pass |

The scale restart makes branch 0 start tracking one symbol after the other
branches, so each record_scale.py row misses on the "every branch
combined" rule, code 35 included, which was met before. Reading the
epoch's first block as well combined branch 0 in every symbol in the model
at codes 20 and 33, but it would rescale AGC branches that are weak just
after reset and change the AGC scenarios, so it was not taken. The branch
was not placed out of context.

## 2. Restart on pilot-test failures (row R87)

The rule is in the product since commit 70e3983, on the RTL of aae9926,
with the estimator's quality flag on a port of its own
(runs/pilot-restart.md). This section records the form of 7c5025d.

A tracked branch whose symbols fail the pilot quality test, 2 Re(C) > P,
three times in a row restarts at b(k+3) of the third. The count is kept
apart from the guard test's bad count. By the formula of section 6.13 the
chance that three healthy symbols fail in a row is 8.6e-26 per symbol for
QPSK at 5 dB on the two-path channel (scripts/pilot_restart_chance.py).

| Run | f982748 | 7c5025d |
|---|---|---|
| qam256_camera_restart | listed miss, frames empty after the jump | passes, tracking again 12.0 symbols after the first failing symbol |
| camera_restart_guard64 (new, CI) | fails | passes |
| CI set | 65 pass, 2 listed | 66 pass, 2 listed |
| low_snr_8db, 5db, 5db_guard64, 3db | listed misses | the same misses, no restart before the stimulus ends |
| Model tests of the rule (5407f90) | 10 of 36 fail | 36 of 36 pass |

Branch out of context (`rtl/branch/ooc.sh`):

| Seed | f982748 | 7c5025d |
|---|---|---|
| 1 | 136.50 | 126.95 |
| 2 | 129.50 | 133.51 |
| 3 | 134.43 | 131.96 |
| 4 | 128.32 | 123.78 |
| 5 | 134.43 | 127.80 |

Every failing path at 7c5025d lies in the estimator, whose pilot_good
output was changed to the quality test. A copy with the estimator of
f982748 met 128 MHz on seeds 1 and 4 (133.98, 136.26 MHz) and missed on
seed 5 (123.85 MHz). The next form to try takes the quality result to the
timing unit on a port of its own and leaves the estimator's paths as they
were.

## 3. Stepped DC loop (row R82)

The DC loop runs at shift 13 while the branch acquires and steps to 14,
15, 16 and 17 after track entry, with a 35-bit accumulator so the
estimate never steps. The single jump to 17 that row R82 proposed gave no
gain in the model (12.9 and 16.0 dB on carriers -2 and -3), because the
wander of shift 13 is already in the estimate at track entry.

| Run | f982748 | a012ba3 line |
|---|---|---|
| qam256_cfo_plus_0p5 | listed miss, 1.79e-4 | passes, 0 errors |
| qam256_cfo_plus_2p4 | listed miss, 1.07e-3 | listed miss, 7.14e-4 |
| Same in the model, 260 symbols, last 103 | 15.9 / 19.2 dB | 33.5 / 36.5 dB |
| snapshot_three_bad (CI) | passes | fails, the faded branch's loss comes one sample earlier than the check's fixed figure |
| Front end LUT4 / FF per branch | 2,941 / 1,491 | 3,155 / 1,572 |
| Branch OOC, seeds 1 to 3 | 144.07 / 138.29 / 136.97 MHz (0c0dc98) | 136.80 / 138.10 / 132.57 MHz |

The fix helps only after about 100 symbols of tracking, makes one CI
check fail on an assumption of its own, and adds about 860 LUT4 to a
device at 97 % of its TRELLIS_COMB, where seed 4 already does not route.

## 4. Not run

None of the three was synthesised into the whole design, placed and routed,
run through the netlist smoke test or the four-state run, or run together
with the others.
