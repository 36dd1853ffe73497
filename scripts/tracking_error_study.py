#!/usr/bin/env python3
# =============================================================================
# tracking_error_study.py : shape of M and the tracking measurement
# =============================================================================
"""Usage: python3 scripts/tracking_error_study.py [--streams N] [--symbols K]
          [--jobs J] [--sco PPM] [--snr DB ...] [--save FILE]

Forms the metric M of the guard correlator in its integer arithmetic from
the ADC codes of one branch (correlator scale 0, no carrier offset, the
front end taken as fe = 16 x code), and places it against the last sample
of each symbol at that ADC. It prints the mean shape of M around the
symbol end, where the first largest M of a 17-sample span lands, and where
the tracking loop of Timing section 4.3.4 holds the window at E = 0 with
each measurement of MEASURES, over the reference two-path and a flat
channel at the SNRs of the scenarios. --sco adds a camera clock offset.
"""

import argparse
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from cofdm import channel, timing, tx  # noqa: E402

N        = 1024
GUARD    = 128
SPAN     = timing.PEAK_SPAN
WIDE     = 48
SNRS     = (None, 30.0, 12.0, 8.0, 5.0, 3.0)
CHANNELS = ("two-path", "flat")


# -----------------------------------------------------------------------------
# Metric of one stream
# -----------------------------------------------------------------------------

def metric(codes_i, codes_q):
    fe_i = codes_i.astype(np.int64) << 4
    fe_q = codes_q.astype(np.int64) << 4
    r_i = np.clip((fe_i + 128) >> 8, -127, 127)
    r_q = np.clip((fe_q + 128) >> 8, -127, 127)
    d_i = np.concatenate([np.zeros(N, np.int64), r_i[:-N]])
    d_q = np.concatenate([np.zeros(N, np.int64), r_q[:-N]])
    x_re = (r_i * d_i + r_q * d_q + 8) >> 4
    x_im = (r_q * d_i - r_i * d_q + 8) >> 4
    power = (r_i * r_i + r_q * r_q + 8) >> 4

    def running(v):
        total = np.cumsum(v)
        total[GUARD:] = total[GUARD:] - total[:-GUARD]
        return total

    c_re, c_im, p = running(x_re), running(x_im), running(power)
    a, b = np.abs(c_re), np.abs(c_im)
    big, small = np.maximum(a, b), np.minimum(a, b)
    return big + (small >> 2) + (small >> 3) - (p >> 1) - (p >> 2), p


def received(path, snr, symbols, seed, sco):
    rng = np.random.default_rng(seed)
    mod = 2 if snr is None or snr >= 12.0 else 0
    sent = tx.transmit(symbols, mod=mod, guard=GUARD, seed=seed)
    paths = ((0, 0.0, 0.0),)
    if path == "two-path":
        paths = ((0, 0.0, 0.0), (16, -6.0, float(rng.uniform(0.0, 360.0))))
    branch = channel.BranchChannel(phase_ps=float(rng.uniform(0.0, 10417.0)))
    radio = channel.Channel([branch] * 4, paths=paths, snr_db=snr, seed=seed,
                            sco_ppm=sco)
    count = sent.samples.size
    codes_i, codes_q = radio.run(sent.samples, count)[0]
    m, p = metric(codes_i, codes_q)
    return sent, radio, count, m, p


def stream(job):
    path, snr, symbols, seed, sco = job
    sent, radio, count, m, p = received(path, snr, symbols, seed, sco)

    # M around each symbol end on the grid of the first, from symbol 2 on so
    # that every sum is full; a camera clock offset moves the ends on it
    rows, ends = [], []
    first = float(radio.adc_index(0, float(sent.starts[2]) - 1.0, count))
    for s in range(2, symbols):
        end = float(radio.adc_index(0, float(sent.starts[s]) - 1.0, count))
        centre = int(np.floor(first)) + (s - 2) * (N + GUARD)
        if centre + WIDE + 1 >= count:
            break
        rows.append(m[centre - WIDE:centre + WIDE + 1])
        ends.append(end - centre)
    unit = float(np.mean(p[GUARD:])) / GUARD
    return np.array(rows), np.array(ends), unit


# -----------------------------------------------------------------------------
# Measurements and the loop, offline
# -----------------------------------------------------------------------------

def slipped(error):
    """Slip of the track state for the filter value e, and e after it."""
    if error > 8:
        return 1, error - 16
    if error < -8:
        return -1, error + 16
    return 0, error


def first_max(values):
    return int(np.argmax(values))


def leading_edge(span, unit, margin):
    """First sample within margin sample powers of the span's largest M."""
    return int(np.argmax(span >= span.max() - margin * unit))


def hysteresis(span, unit, margin):
    """Running maximum that moves only when M beats it by margin."""
    best, place = span[0], 0
    for i, value in enumerate(span):
        if value > best + margin * unit:
            best, place = value, i
    return place


# Each measure gives the filter input in sixteenths of a sample.
MEASURES = {
    "product":        lambda s, u: (first_max(s) - SPAN) << 4,
    "late limit 2":   lambda s, u: min(first_max(s) - SPAN, 2) << 4,
    "late limit 3":   lambda s, u: min(first_max(s) - SPAN, 3) << 4,
    "late limit 4":   lambda s, u: min(first_max(s) - SPAN, 4) << 4,
    "late half":      lambda s, u: (first_max(s) - SPAN) << (3 if first_max(s) > SPAN else 4),
    "early double":   lambda s, u: (first_max(s) - SPAN) << (5 if first_max(s) < SPAN else 4),
    "allowance 1":    lambda s, u: ((first_max(s) - SPAN) << 4) - 16,
    "edge 1/2":       lambda s, u: (leading_edge(s, u, 0.5) - SPAN) << 4,
    "hysteresis 1/2": lambda s, u: (hysteresis(s, u, 0.5) - SPAN) << 4,
    "hysteresis 1":   lambda s, u: (hysteresis(s, u, 1.0) - SPAN) << 4,
}


def loop(rows, ends, unit, measure):
    """Run the tracking loop over the symbols of a stream from the true end.

    rows[k] holds M from WIDE samples before to WIDE after the grid point
    of symbol k, and ends[k] the true end against that point. Returns the
    window offsets (predicted end less true end, samples) of every symbol
    after the first 16."""
    predicted, error, out = int(np.floor(ends[0])), 0, []
    for k, (row, frac) in enumerate(zip(rows, ends)):
        low = WIDE + predicted - SPAN
        span = row[low:low + 2 * SPAN + 1]
        step = MEASURES[measure](span, unit)
        error += (step - error) >> 4
        slip, error = slipped(error)
        if k >= 16:
            out.append(predicted - frac)
        predicted += slip
    return out


def slips(rows, ends, unit, measure, first, symbols=37, search=4):
    """Net slips over `symbols` measurements from a window on its symbol,
    the first `search` of them without slips, as in the search state."""
    predicted, error, net = int(np.round(ends[first])), 0, 0
    for k in range(first, first + symbols):
        low = WIDE + predicted - SPAN
        error += (MEASURES[measure](rows[k][low:low + 2 * SPAN + 1], unit) - error) >> 4
        slip = 0
        if k - first >= search:
            slip, error = slipped(error)
        net += slip
        predicted += slip
    return net


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tracking_error_study.py")
    parser.add_argument("--streams", type=int, default=8)
    parser.add_argument("--symbols", type=int, default=200)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--save", help="pickle of the metric rows")
    parser.add_argument("--sco", type=float, default=0.0, help="camera clock, ppm")
    parser.add_argument("--snr", type=float, nargs="*", default=SNRS,
                        help="carrier SNRs in dB (none: clean)")
    args = parser.parse_args(argv)

    jobs = [(path, snr, args.symbols, 100 * i + j, args.sco)
            for i, (path, snr) in enumerate((c, s) for c in CHANNELS for s in args.snr)
            for j in range(args.streams)]
    with ProcessPoolExecutor(args.jobs) as pool:
        results = list(pool.map(stream, jobs))
    if args.save:
        import pickle
        with open(args.save, "wb") as handle:
            pickle.dump((jobs, results), handle)

    groups = {}
    for job, result in zip(jobs, results):
        groups.setdefault(job[:2], []).append(result)

    print("Mean M against the symbol end (sample-power units), offsets -8 to +8:")
    for (path, snr), found in groups.items():
        rows = np.concatenate([r[0] for r in found])
        unit = np.mean([r[2] for r in found])
        shape = (rows.mean(axis=0) - rows.mean(axis=0)[WIDE]) / unit
        print(f"  {path:8s} {'clean' if snr is None else f'{snr:.0f} dB':6s} " +
              " ".join(f"{v:+5.2f}" for v in shape[WIDE - SPAN:WIDE + SPAN + 1]))

    print("\nFirst largest M of the 17 samples centred on the end, against the end:")
    print("| Channel | SNR | Symbols | Mean | Median | Late 1+ | Late 2+ | Late 3+ | Late 4+ | Early 1+ | Early 2+ |")
    for (path, snr), found in groups.items():
        offsets = []
        for rows, ends, _ in found:
            for row, frac in zip(rows, ends):
                centre = int(np.floor(frac))
                low = WIDE + centre - SPAN
                offsets.append(first_max(row[low:low + 2 * SPAN + 1]) + low - WIDE - frac)
        o = np.round(np.array(offsets))
        print(f"| {path} | {'clean' if snr is None else f'{snr:.0f} dB'} | {o.size} | "
              f"{np.mean(offsets):+.2f} | {np.median(o):+.0f} | "
              f"{100 * np.mean(o >= 1):.1f} % | {100 * np.mean(o >= 2):.1f} % | "
              f"{100 * np.mean(o >= 3):.1f} % | {100 * np.mean(o >= 4):.1f} % | "
              f"{100 * np.mean(o <= -1):.1f} % | {100 * np.mean(o <= -2):.1f} % |")

    for measure in MEASURES:
        print(f"\nWindow start against the body start, E = 0, {measure}:")
        print("| Channel | SNR | Windows | Mean | Past 0+ | Past 1+ | Past 2+ | Early 2+ | Early 4+ |")
        for (path, snr), found in groups.items():
            w = np.concatenate([loop(r[0], r[1], r[2], measure) for r in found])
            print(f"| {path} | {'clean' if snr is None else f'{snr:.0f} dB'} | {w.size} | "
                  f"{np.mean(w):+.2f} | {100 * np.mean(w > 0):.1f} % | "
                  f"{100 * np.mean(w >= 1):.1f} % | {100 * np.mean(w >= 2):.1f} % | "
                  f"{100 * np.mean(w <= -2):.1f} % | {100 * np.mean(w <= -4):.1f} % |")

    if args.sco:
        print("\nNet slips over 37 measurements from a window on its symbol, "
              "segments every 7 symbols:")
        print("| Measurement | Channel | SNR | Segments | Mean | Fewer than 2 |")
        for measure in MEASURES:
            for (path, snr), found in groups.items():
                nets = np.abs([slips(r[0], r[1], r[2], measure, first)
                               for r in found for first in range(0, len(r[0]) - 40, 7)])
                print(f"| {measure} | {path} | {'clean' if snr is None else f'{snr:.0f} dB'} | "
                      f"{nets.size} | {np.mean(nets):.2f} | {100 * np.mean(nets < 2):.0f} % |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
