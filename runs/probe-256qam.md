# Field-update probe: the 256-QAM combiner in the whole design

The field update adds 256-QAM and must close on the same pins, clocks and
floorplan. `make probe` synthesises the release sources with the combiner's
256-QAM demapper enabled through the top-level parameter QAM256
(scripts/probe.ys), and places and routes the result on seeds 1 and 2 with
the release constraints, `--placer static` and scripts/floorplan.py. This
is a probe for the next release, not a target of this one.

## Probe 1, on the RTL before the findings work

Run in a fresh clone of d186e8a (the RTL of 2eae312 with the parameter
added), nextpnr 0.11.1, both seeds side by side on a loaded machine.
Both seeds meet every clock with no hold violation in the post-route
report, and ecppack packs both.

```
  clock                 target       seed1       seed2
  clk_tx                 144.0      166.44      179.24
  clk_host                48.0       89.31       78.98
  clk_rx[3]              144.0      172.74      181.03
  clk_rx[2]              144.0      191.20      184.06
  clk_rx[1]              144.0      182.62      198.45
  clk_rx[0]              144.0      181.79      182.58
  clk_dp                  96.0      117.26      112.71
  clk_cmb                 84.0      100.61      108.30
  clk_ref_24              24.0      181.75      213.13
  hold violations                        0           0
  verdict                             PASS        PASS
```

| Item | Release build, run 13 seed 1 (9901fe8) | 256-QAM build, seed 1 (d186e8a) |
|---|---|---|
| combiner LUT4 (synthesis, CCU2C as two) | 5,388 | 5,603 |
| whole design LUT4 (synthesis) | 74,631 | 75,064 (89.7 %) |
| TRELLIS_COMB after packing | 81,664 (97 %) | 81,909 (97 %) |
| EBR, MULT18 | 95, 129 | 95, 129 |
| clk_cmb, worst of the seeds | 89.61 MHz (seed 3 of 4) | 100.61 MHz (seed 1 of 2) |

The 256-QAM build adds 215 LUT4 to the combiner and stays within its
region. Two seeds are too few to say that the build closes as often as the
release build does. The combiner's 256-QAM build stays above the unit's
5,500 LUT budget (README known issues). The SDF was not written in this
probe, so its hold slack was not derived.

## Probe 2, on the RTL of the findings work

Run by `make probe` in the main build of 2ae2809, whose synthesis keeps each
unit as hierarchy and cuts the carry outs that nothing reads. Both seeds
meet every clock with no hold violation in the post-route report.

```
  clock                 target       seed1       seed2
  clk_tx                 144.0      166.78      169.69
  clk_host                48.0      113.82      119.02
  clk_rx[3]              144.0      179.92      190.88
  clk_rx[2]              144.0      191.57      201.57
  clk_rx[1]              144.0      173.88      184.88
  clk_rx[0]              144.0      201.17      193.69
  clk_dp                  96.0      112.46      109.24
  clk_cmb                 84.0      110.96      104.33
  clk_ref_24              24.0      194.14      190.01
  hold violations                        0           0
```

| Item | Probe 1 (d186e8a) | Probe 2 (2ae2809) |
|---|---|---|
| clk_cmb, worst of two seeds | 100.61 MHz | 104.33 MHz |
| clk_dp, worst of two seeds | 112.71 MHz | 109.24 MHz |
| clk_tx, worst of two seeds | 166.44 MHz | 166.78 MHz |

The 256-QAM demapper keeps clk_cmb 24 % above its clock on the worse seed.
The probe's use after packing and its placement picture were not kept from
this run, and its hold slack against the assumed allowance of the Hold
section of the specification was not compared.

## Probe 3, on the release RTL

Run by `make probe` in the main build of 64b2c38, the RTL of release 1.0
(the branch timing fixes merged). Both seeds meet every clock with no hold
violation in the post-route report and every crossing within its bound.
The 256-QAM build takes 75,535 LUT4 in synthesis (combiner 6,268 LUT4,
10 EBR, 21 MULT18) and 79,972 of 83,640 TRELLIS_COMB (95 %) after packing.

```
  clock                 target       seed1       seed2
  clk_tx                 144.0      177.59      159.82
  clk_host                48.0      121.07      105.02
  clk_rx[3]              144.0      169.87      197.47
  clk_rx[2]              144.0      191.46      203.71
  clk_rx[1]              144.0      195.89      203.87
  clk_rx[0]              144.0      191.39      195.35
  clk_dp                  96.0      104.56      117.12
  clk_cmb                 84.0      110.90       95.08
  clk_ref_24              24.0      197.43      183.42
  hold violations                        0           0
```

| Item | Probe 2 (2ae2809) | Probe 3 (64b2c38) |
|---|---|---|
| clk_cmb, worse of two seeds | 104.33 MHz | 95.08 MHz (13.2 %) |
| clk_dp, worse of two seeds | 109.24 MHz | 104.56 MHz (8.9 %) |
| clk_tx, worse of two seeds | 166.78 MHz | 159.82 MHz (11.0 %) |

The field update closes on the release pins, clocks and floorplan on both
seeds. clk_dp keeps 8.9 % on seed 1, below the 10 % aim, so the field
update inherits the release's margin limit (README known issues). The hold
slack of both seeds stands below the assumed clock skew allowance, as in
the release run.
