#!/usr/bin/env python3
# =============================================================================
# acquisition_peak_study.py : where the acquisition peak lands
# =============================================================================
"""Usage: python3 scripts/acquisition_peak_study.py [--runs N] [--jobs J] [--track]

Runs the bit-exact front end and timing unit of one branch from reset on
random streams until the acquisition decision, and prints how far the peak
p of the search lies from the last sample of the symbol nearest to it, in
samples (positive when the peak is late). Each row draws its runs with a
random carrier offset within 0.2 bin, ADC phase and start: a lead of zero
codes from power-up, or a reset into a running stream.

With --track the unit runs on to its first tracked window, every estimator
result passing, and the table gives where that window starts against the
place that E gives it, and how far the peak of a measured symbol lies from
the symbol's last sample when the predicted boundary is within half a
sample of it (guard 128, power-up starts only).
"""

import argparse
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from cofdm import channel, frontend, timing, tx  # noqa: E402

SYMBOLS  = 8
TWO_PATH = ((0, 0.0, 0.0), (16, -6.0, None))
SNRS     = (None, 30.0, 20.0, 12.0, 8.0, 5.0, 3.0)


# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------

def peak_error(job):
    guard, two_path, snr, start, seed = job
    rng = np.random.default_rng(seed)
    mod = 2 if snr is None or snr >= 12.0 else 0
    length = 1024 + guard
    sent = tx.transmit(SYMBOLS, mod=mod, guard=guard, seed=seed)

    paths = ((0, 0.0, 0.0),)
    if two_path:
        paths = ((0, 0.0, 0.0), (16, -6.0, float(rng.uniform(0.0, 360.0))))
    lead = int(rng.integers(0, 2 * length)) if start == "power-up" else 0
    branch = channel.BranchChannel(delay_samples=lead,
                                   phase_ps=float(rng.uniform(0.0, 10417.0)))
    radio = channel.Channel([branch] * 4, paths=paths, snr_db=snr,
                            cfo_bins=float(rng.uniform(-0.2, 0.2)), seed=seed)
    count = lead + sent.samples.size
    codes_i, codes_q = radio.run(sent.samples, count)[0]
    cut = int(rng.integers(0, 2 * length)) if start == "reset" else 0

    # front end and timing unit up to the acquisition decision
    nco = frontend.FrontEnd(fixed=True)
    unit = timing.Timing({"guard": guard, "early": 4, "gains": [0x20] * 4}, nco)
    peak = None
    for n in range(count - cut):
        a, b, _ = nco.step(n, codes_i[cut + n], codes_q[cut + n])
        unit.step(n, a, b, False, n)
        if unit.waiting:
            peak = unit.best[1] + cut
            offset = unit.best[1] - unit.search_start
            break
    if peak is None:
        return None

    ends = [float(radio.adc_index(0, float(s) - 1.0, count))
            for s in list(sent.starts[1:]) + [sent.starts[-1] + length]]
    nearest = min(ends, key=lambda e: abs(peak - e))
    return peak - nearest, offset


# -----------------------------------------------------------------------------
# One run to the first tracked window
# -----------------------------------------------------------------------------

class Logged(timing.Timing):

    def measure(self, n):
        metric, peak, _, _, _ = self.best
        self.measured.append((self.peak, peak - self.peak, metric))
        super().measure(n)


def first_window(job):
    two_path, snr, sco, seed = job
    rng = np.random.default_rng(seed)
    guard = 128
    length = 1024 + guard
    sent = tx.transmit(SYMBOLS + 4, mod=2, guard=guard, seed=seed)

    paths = ((0, 0.0, 0.0),)
    if two_path:
        paths = ((0, 0.0, 0.0), (16, -6.0, float(rng.uniform(0.0, 360.0))))
    lead = int(rng.integers(0, 2 * length))
    branch = channel.BranchChannel(delay_samples=lead,
                                   phase_ps=float(rng.uniform(0.0, 10417.0)))
    radio = channel.Channel([branch] * 4, paths=paths, snr_db=snr, sco_ppm=sco,
                            cfo_bins=float(rng.uniform(-0.2, 0.2)), seed=seed)
    count = int((lead + sent.samples.size) * (1.0 + abs(sco) * 1e-6))
    codes_i, codes_q = radio.run(sent.samples, count)[0]

    # each window's result is handed over with the next window, as in the branch
    waiting = []

    def window_done(window):
        if waiting:
            unit.result(waiting.pop()["sequence"], True, True, 0)
        waiting.append(window)

    nco = frontend.FrontEnd(fixed=True)
    unit = Logged({"guard": guard, "early": 4, "gains": [0x20] * 4}, nco,
                  on_window=window_done)
    unit.measured = []
    for n in range(count):
        a, b, _ = nco.step(n, codes_i[n], codes_q[n])
        unit.step(n, a, b, False, n)
        if unit.windows and unit.windows[-1]["track"]:
            break
    if not unit.windows or not unit.windows[-1]["track"]:
        return None

    starts = np.array([float(radio.adc_index(0, float(s), count)) for s in sent.starts])
    bodies = starts + guard
    start = unit.windows[-1]["start"]
    place = start - (bodies[np.argmin(np.abs(bodies - start))] - 4)
    errors = []
    for predicted, delta, metric in unit.measured:
        end = starts[np.argmin(np.abs(starts - 1 - predicted))] - 1
        if abs(predicted - end) < 0.5 and metric >= 0:
            errors.append(delta)
    return place, errors


def track_table(args):
    rows = [("flat", False, snr, 0.0) for snr in SNRS[:4]] + \
           [("two-path", True, snr, 0.0) for snr in SNRS[:4]] + \
           [("flat, +100 ppm", False, 30.0, 100.0)]
    jobs = [row[1:] + (7000 * index + run,) for index, row in enumerate(rows)
            for run in range(args.runs)]
    with ProcessPoolExecutor(args.jobs) as pool:
        results = list(pool.map(first_window, jobs, chunksize=4))

    groups = {}
    for job, result in zip(jobs, results):
        two_path, snr, sco, _ = job
        band = "30 dB, +100 ppm" if sco else "12 dB and up"
        key = ("two-path" if two_path else "flat", band)
        groups.setdefault(key, []).append(result)

    print("| Channel | SNR | Runs | Late 1 | Late 2 | Late 4 | Early 2 | Early 4 "
          "| Peak early 1 | Peak early 2 | Peak early 4 | Peak late 2 |")
    print("|---" * 12 + "|")
    for (channel_text, band), found in groups.items():
        places = np.round([r[0] for r in found if r is not None])
        errors = np.array([e for r in found if r is not None for e in r[1]])
        window = [np.mean(places >= 1), np.mean(places >= 2), np.mean(places >= 4),
                  np.mean(places <= -2), np.mean(places <= -4)]
        peak = [np.mean(errors <= -1), np.mean(errors <= -2), np.mean(errors <= -4),
                np.mean(errors >= 2)]
        print(f"| {channel_text} | {band} | {places.size} | " +
              " | ".join(f"{100 * x:.1f} %" for x in window + peak) + " |")
    return 0


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

LATE  = (2, 4, 8, 12, 16)
EARLY = (4, 8)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="acquisition_peak_study.py")
    parser.add_argument("--runs", type=int, default=200, help="runs per row")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--track", action="store_true",
                        help="first tracked window and measured peaks instead")
    args = parser.parse_args(argv)
    if args.track:
        return track_table(args)

    rows = [(guard, two_path, snr, start) for guard in (128, 64)
            for two_path in (False, True) for snr in SNRS
            for start in ("power-up", "reset")]
    jobs = [row + (1000 * index + run,) for index, row in enumerate(rows)
            for run in range(args.runs)]
    with ProcessPoolExecutor(args.jobs) as pool:
        results = list(pool.map(peak_error, jobs, chunksize=8))

    # rows merged by guard, channel and SNR band, both starts together
    groups = {}
    for job, result in zip(jobs, results):
        guard, two_path, snr, _, _ = job
        band = "12 dB and above" if snr is None or snr >= 12.0 else "3 to 8 dB"
        key = (guard, "two-path" if two_path else "flat", band)
        groups.setdefault(key, []).append(None if result is None else result[0])

    heads = [f"late {t}+" for t in LATE] + [f"early {t}+" for t in EARLY]
    print("| Guard | Channel | SNR | Runs | Median | " + " | ".join(heads) + " |")
    print("|---" * (5 + len(heads)) + "|")
    for (guard, channel_text, band), found in groups.items():
        errors = np.round([e for e in found if e is not None])
        shares = [np.mean(errors >= t) for t in LATE] + [np.mean(errors <= -t) for t in EARLY]
        print(f"| {guard} | {channel_text} | {band} | {errors.size} | "
              f"{np.median(errors):+.0f} | " +
              " | ".join(f"{100 * x:.1f} %" for x in shares) + " |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
