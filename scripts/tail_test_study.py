#!/usr/bin/env python3
# =============================================================================
# tail_test_study.py : tail compare of the window part against window place
# =============================================================================
"""Usage: python3 scripts/tail_test_study.py [--snr DB] [--early E] [--mod M]
          [--guard G] [--channel flat|two-path] [--seeds N] [--jobs J]

Runs the bit-exact model of four branches on the streams of
scripts/late_window_study.py (flat or reference two-path channel) and
prints, by the place of each window start against its body start, the
spread of U - 8 H of the window part and the share of windows above 63,
47 and 31.
"""

import argparse
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))

from cofdm import receiver, stimulus, timing  # noqa: E402
import late_window_study  # noqa: E402

BANDS = [(-99, -1), (-1, 0), (0, 0.5), (0.5, 1), (1, 2), (2, 5), (5, 99)]
FLOORS = (63, 47, 31)


def run_seed(job):
    seed, args = job
    case = late_window_study.case_of(seed, args)
    if args.channel == "flat":
        case["paths"] = [[0, 0.0, 0.0]]
    sent, starts, radio, codes = stimulus.build(case)
    count = codes[0][0].size

    # U - 8 H at each segment's last pair, by timing unit
    ends = []
    window_part = timing.Timing.window_part

    def recorded(unit, n):
        window_part(unit, n)
        if unit.position == timing.N - 1:
            energy = unit.copy_power + unit.segment_power - 2 * unit.segment_real
            head = unit.copy_head + unit.head_power - 2 * unit.head_real
            ends.append((id(unit), n - timing.N + 1, energy - 8 * head))

    timing.Timing.window_part = recorded
    unit = receiver.Receiver(stimulus.receiver_config(case), fixed=True)
    unit.run(receiver.streams_from_channel(codes))
    timing.Timing.window_part = window_part

    rows = []
    for b in range(4):
        owner = id(unit.branches[b].unit)
        bodies = np.array([float(radio.adc_index(b, float(s), count))
                           for s in starts]) + case["guard"]
        for key, start, excess in ends:
            if key != owner:
                continue
            k = int(np.argmin(np.abs(bodies - start)))
            place = float(start - bodies[k])
            if abs(place) < case["guard"] / 2:
                rows.append((place, excess))
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tail_test_study.py")
    parser.add_argument("--snr", type=float, default=30.0)
    parser.add_argument("--early", type=int, default=4)
    parser.add_argument("--mod", type=int, default=2, choices=(0, 1, 2, 3))
    parser.add_argument("--guard", type=int, default=128, choices=(64, 128))
    parser.add_argument("--channel", choices=("flat", "two-path"), default="two-path")
    parser.add_argument("--symbols", type=int, default=24)
    parser.add_argument("--seeds", type=int, default=24)
    parser.add_argument("--first", type=int, default=200)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args(argv)

    jobs = [(args.first + k, args) for k in range(args.seeds)]
    with ProcessPoolExecutor(args.jobs) as pool:
        rows = [row for result in pool.map(run_seed, jobs) for row in result]
    if not rows:
        print("tail_test_study: no window placed", file=sys.stderr)
        return 1

    place = np.array([r[0] for r in rows])
    excess = np.array([r[1] for r in rows])
    print(f"{args.channel}, {args.snr:g} dB, E = {args.early}, mod {args.mod}, "
          f"guard {args.guard}, {args.seeds} seeds, {len(rows)} windows")
    for low, high in BANDS:
        band = (place > low) & (place <= high)
        if not band.any():
            continue
        values = excess[band]
        shares = ", ".join(f"above {f} {np.mean(values > f):.4f}" for f in FLOORS)
        print(f"start {low:+g} to {high:+g} samples after the body start: "
              f"{band.sum()} windows, U - 8 H from {values.min()} to {values.max()}, "
              f"median {np.median(values):g}, {shares}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
