#!/usr/bin/env python3
# =============================================================================
# tracking_edge_study.py : leading-edge timing error measurements
# =============================================================================
"""Usage: python3 scripts/tracking_edge_study.py rows [--streams N]
          [--symbols K] [--jobs J] [--snr DB ...]
       python3 scripts/tracking_edge_study.py model [--seeds N] [--jobs J]
          [--snr DB ...] [--symbols K] [--drift-seeds N]
       python3 scripts/tracking_edge_study.py capture [--runs DIR]
          [--cases DIR] [--scenario NAME ...] [--jobs J]

Compares timing error measurements that place the window by the leading
edge of M with the first largest M (CANDIDATES).

rows forms M and P of one branch in the correlator's integer arithmetic,
as tracking_error_study.py does, prints the noise of M, and runs the
tracking loop of Timing section 4.3.4 offline from the true symbol end:
at E = 0 without clock offset, with the camera clock at +-100 and +-200
ppm, and the net slips of 37-symbol stretches at +-100 ppm.

model runs the bit-exact branch model with the filter input replaced, on
the stimulus of sco_plus_100ppm and sco_minus_100ppm and of other seeds
of them, and on four-branch streams from power-up at E = 0 on the
reference two-path and a flat channel.

capture runs the same model on the captured streams of a top-level run of
the drift scenarios (tests/tb/top/run.py) and counts the net slips as the
testbench does.

In model and capture the product measurement run through the replacement
must place every window where the model and the design did, or the study
fails.
"""

import argparse
import json
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))

import tracking_error_study as shape  # noqa: E402
from cofdm import frontend, receiver, stimulus, timing  # noqa: E402

N     = 1024
GUARD = 128
SPAN  = timing.PEAK_SPAN
WIDE  = 48

# -----------------------------------------------------------------------------
# Constants taken from the measured shape of M
# -----------------------------------------------------------------------------

# M steps by 0.9 to 1.1 of P/128 from sample to sample at every SNR (rows
# prints it), so the threshold is two such steps, P/64.
SHARE_SHIFT = 6

# Slopes of the mean M in P/128 per sample (runs/tracking-bias.md): 0.75
# before the end on both channels, 0.47 after it on the two-path channel.
EARLY_SLOPE = 0.75
LATE_SLOPE  = 0.47
THRESHOLD   = 128 >> SHARE_SHIFT

# The first sample above the threshold lies THRESHOLD / EARLY_SLOPE before
# the end, 43/16 samples. The midpoint lies half the difference of the two
# crossing distances late on the two-path channel, 13/16 samples.
EDGE_BACK  = round(16 * THRESHOLD / EARLY_SLOPE)
ECHO_TERM  = round(8 * (THRESHOLD / LATE_SLOPE - THRESHOLD / EARLY_SLOPE))
FIT_LENGTH = 4

DRIFTS = (100.0, -100.0, 200.0, -200.0)


# -----------------------------------------------------------------------------
# Measurements, each giving the filter input in sixteenths of a sample
# -----------------------------------------------------------------------------

def above(m, p):
    peak = int(np.argmax(m))
    level = m[peak] - (int(p[peak]) >> SHARE_SHIFT)
    return np.flatnonzero(m >= level), peak


def product(m, p):
    return (int(np.argmax(m)) - SPAN) << 4


def edge_plain(m, p):
    places, _ = above(m, p)
    return (int(places[0]) - SPAN) << 4


def edge(m, p):
    return edge_plain(m, p) + EDGE_BACK


def midpoint(m, p):
    places, _ = above(m, p)
    return ((int(places[0]) + int(places[-1]) - 2 * SPAN) << 3) - ECHO_TERM


def slope_fit(m, p):
    """Crossing of lines fitted to FIT_LENGTH samples either side of the
    first largest M, the peak itself left out."""
    peak = int(np.argmax(m))
    early = np.arange(max(0, peak - FIT_LENGTH), peak)
    late = np.arange(peak + 1, min(len(m), peak + 1 + FIT_LENGTH))
    if early.size < 2 or late.size < 2:
        return (peak - SPAN) << 4
    values = np.asarray(m, dtype=float)
    rise, start = np.polyfit(early, values[early], 1)
    fall, stop = np.polyfit(late, values[late], 1)
    if rise - fall <= 0:
        return (peak - SPAN) << 4
    cross = min(max((stop - start) / (rise - fall), 0.0), 2.0 * SPAN)
    return int(np.floor(16 * (cross - SPAN)))


# name: (measurement, filter rounds to nearest)
CANDIDATES = {
    "product":         (product, False),
    "product nearest": (product, True),
    "edge plain":      (edge_plain, False),
    "edge":            (edge, False),
    "midpoint":        (midpoint, False),
    "slope fit":       (slope_fit, False),
}


def filtered(error, step, nearest):
    return error + ((step - error + (8 if nearest else 0)) >> 4)


# -----------------------------------------------------------------------------
# Rows of M and P, and the loop offline
# -----------------------------------------------------------------------------

def stream(job):
    path, snr, symbols, seed, sco = job
    sent, radio, count, m, p = shape.received(path, snr, symbols, seed, sco)

    # Ends are given on the grid of the first end, which a clock offset moves
    # them along. Each row is centred on its own end and shifted from the grid.
    rows, powers, ends, shifts = [], [], [], []
    first = float(radio.adc_index(0, float(sent.starts[2]) - 1.0, count))
    for s in range(2, symbols):
        end = float(radio.adc_index(0, float(sent.starts[s]) - 1.0, count))
        grid = int(np.floor(first)) + (s - 2) * (N + GUARD)
        centre = int(np.floor(end))
        if centre + WIDE + 1 >= count:
            break
        rows.append(m[centre - WIDE:centre + WIDE + 1])
        powers.append(p[centre - WIDE:centre + WIDE + 1])
        ends.append(end - grid)
        shifts.append(centre - grid)
    return np.array(rows), np.array(powers), np.array(ends), np.array(shifts)


def loop(rows, powers, ends, shifts, name, first=0, count=None, search=0):
    """Window offsets (predicted end less true end) of every symbol from
    `first`, and the net slips. The first `search` measurements slip
    nothing, as in the search state."""
    measure, nearest = CANDIDATES[name]
    count = len(rows) - first if count is None else count
    predicted, error, net, out = int(np.round(ends[first])), 0, 0, []
    for k in range(first, first + count):
        low = WIDE + predicted - shifts[k] - SPAN
        if not 0 <= low <= 2 * (WIDE - SPAN):
            raise SystemExit(f"window {predicted - ends[k]:+.1f} samples off its end, "
                             "outside the stored rows")
        span = slice(low, low + 2 * SPAN + 1)
        error = filtered(error, measure(rows[k][span], powers[k][span]), nearest)
        slip = 0
        if k - first >= search:
            slip, error = shape.slipped(error)
        out.append(predicted - ends[k])
        net += slip
        predicted += slip
    return np.array(out), net


def label(snr):
    return "clean" if snr is None else f"{snr:.0f} dB"


def placement_row(w):
    return (f"{w.size} | {np.mean(w):+.2f} | {np.percentile(w, 5):+.2f} | "
            f"{np.percentile(w, 95):+.2f} | {100 * np.mean(w > 0):.1f} % | "
            f"{100 * np.mean(w >= 1):.1f} % | {100 * np.mean(w <= -2):.1f} % |")


def rows_study(args):
    jobs = [(path, snr, args.symbols, 100 * i + j, 0.0)
            for i, (path, snr) in enumerate((c, s) for c in shape.CHANNELS for s in args.snr)
            for j in range(args.streams)]
    drift = [(path, 30.0, args.symbols, 5000 + 100 * i + j, sco)
             for i, (path, sco) in enumerate((c, d) for c in shape.CHANNELS for d in DRIFTS)
             for j in range(args.streams)]
    with ProcessPoolExecutor(args.jobs) as pool:
        results = list(pool.map(stream, jobs + drift))

    groups = {}
    for job, result in zip(jobs + drift, results):
        groups.setdefault((job[0], job[1], job[4]), []).append(result)

    print(f"Threshold P >> {SHARE_SHIFT} ({THRESHOLD} of P/128), edge back "
          f"{EDGE_BACK}/16, echo term {ECHO_TERM}/16, fit {FIT_LENGTH} samples a side")
    print("\nNoise of M in P/128 over the 17-sample span:")
    print("| Channel | SNR | Spans | Step rms | Largest M mean |")
    for (path, snr, sco), found in groups.items():
        if sco:
            continue
        steps, peaks = [], []
        for rows, powers, ends, shifts in found:
            for row, power in zip(rows, powers):
                low = WIDE - SPAN
                span = row[low:low + 2 * SPAN + 1].astype(float)
                unit = float(power[low + SPAN]) / 128
                steps.append(np.diff(span) / unit)
                peaks.append(span.max() / unit)
        steps = np.array(steps)
        steps -= steps.mean(axis=0)
        print(f"| {path} | {label(snr)} | {len(peaks)} | {np.sqrt(np.mean(steps ** 2)):.2f} | "
              f"{np.mean(peaks):+.1f} |")

    print("\nWindow start against the body start at E = 0 after 16 symbols "
          "(mean, 5th and 95th percentiles, samples):")
    print("| Measurement | Channel | SNR | Windows | Mean | P5 | P95 | Past 0+ | Past 1+ | Early 2+ |")
    for name in CANDIDATES:
        for (path, snr, sco), found in groups.items():
            if sco:
                continue
            w = np.concatenate([loop(*r, name)[0][16:] for r in found])
            print(f"| {name} | {path} | {label(snr)} | " + placement_row(w))

    print("\nWindow start against the body start with the camera clock off, 30 dB, "
          "after 16 symbols:")
    print("| Measurement | Channel | ppm | Windows | Mean | P5 | P95 | Past 0+ | Past 1+ | Early 2+ |")
    for name in CANDIDATES:
        for (path, snr, sco), found in groups.items():
            if not sco:
                continue
            w = np.concatenate([loop(*r, name)[0][16:] for r in found])
            print(f"| {name} | {path} | {sco:+.0f} | " + placement_row(w))

    print("\nNet slips with the drift over 37 measurements from a window on its "
          "symbol, the first 4 in search, stretches every 7 symbols, 30 dB:")
    print("| Measurement | Channel | ppm | Stretches | 0 or less | 1 | 2 | 3 or more |")
    for name in CANDIDATES:
        for (path, snr, sco), found in groups.items():
            if abs(sco) != 100.0:
                continue
            direction = -1 if sco > 0 else 1
            nets = np.array([direction * loop(*r, name, first, 37, 4)[1] for r in found
                             for first in range(0, len(r[0]) - 40, 7)])
            print(f"| {name} | {path} | {sco:+.0f} | {nets.size} | "
                  f"{100 * np.mean(nets <= 0):.0f} % | {100 * np.mean(nets == 1):.0f} % | "
                  f"{100 * np.mean(nets == 2):.0f} % | {100 * np.mean(nets >= 3):.0f} % |")
    return 0


# -----------------------------------------------------------------------------
# Bit-exact branch model with the measurement replaced
# -----------------------------------------------------------------------------

def record_peak(self, n, value, first):
    metric, good, c_re, c_im = value
    if first:
        self.span_values = []
    self.span_values.append((metric, self.power))
    if first or metric > self.best[0]:
        self.best = (metric, n, good, c_re, c_im)


FILTER_LINE = "self.error += ((delta << ERROR_FRACTION) - self.error) >> ERROR_SHIFT"
CANDIDATE = None
ORIGINAL = timing.Timing.measure
ORIGINAL_PEAK = timing.Timing.track_peak


def candidate_error(self):
    measure, nearest = CANDIDATES[CANDIDATE]
    values = np.array([v[0] for v in self.span_values], dtype=np.int64)
    powers = np.array([v[1] for v in self.span_values], dtype=np.int64)
    return filtered(self.error, measure(values, powers), nearest)


def replaced_measure():
    """Timing.measure of the model with its filter line fed by CANDIDATE."""
    import inspect
    import textwrap
    source = textwrap.dedent(inspect.getsource(ORIGINAL))
    if source.count(FILTER_LINE) != 1:
        raise SystemExit("Timing.measure changed: its filter line is not found once")
    source = source.replace(FILTER_LINE, "self.error = candidate_error(self)")
    space = dict(vars(timing), candidate_error=candidate_error)
    exec(source, space)
    return space["measure"]


def run_case(case, name):
    global CANDIDATE
    if name is None:
        timing.Timing.measure = ORIGINAL
        timing.Timing.track_peak = ORIGINAL_PEAK
    else:
        CANDIDATE = name
        timing.Timing.track_peak = record_peak
        timing.Timing.measure = replaced_measure()
    sent, starts, radio, codes = stimulus.build(case)
    count = codes[0][0].size
    unit = receiver.Receiver(stimulus.receiver_config(case), fixed=True)
    unit.run_branches(receiver.streams_from_channel(codes))
    timing.Timing.measure = ORIGINAL
    result = []
    for b in range(4):
        delay = case["branches"][b]["delay_samples"]
        end = float(radio.adc_index(b, float(starts[-1] + N + GUARD - 1), count))
        bodies = np.array([float(radio.adc_index(b, float(s), count)) for s in starts]) + GUARD
        windows = [(int(w["start"]), bool(w["track"] and not w["cleared"]))
                   for w in unit.branches[b].windows]
        result.append({"windows": windows, "bodies": bodies, "end": end, "delay": delay})
    return result


def net_slips(windows, end, direction):
    inside = [w for w in windows if w[0] + 960 < end]
    net = 0
    for (first, tracked), (second, next_tracked) in zip(inside, inside[1:]):
        if tracked and next_tracked and abs(second - first - (N + GUARD)) == 1:
            net += (second - first - (N + GUARD)) * direction
    return net


def offsets(result):
    out = []
    for branch in result:
        for start, tracked in branch["windows"]:
            if not tracked:
                continue
            k = int(np.argmin(np.abs(branch["bodies"] - start)))
            if abs(start - branch["bodies"][k]) < GUARD:
                out.append(start - branch["bodies"][k])
    return out


def drift_case(name, seed):
    case = stimulus.load_scenario(ROOT / "tests" / "cases" / f"{name}.json")
    return case if seed is None else dict(case, seed=seed)


def power_up_case(path, snr, seed, symbols):
    rng = np.random.default_rng(seed)
    delays = [0] + sorted(int(d) for d in rng.integers(0, 11, 3))
    branches = [{"gain_db": g, "delay_samples": delays[b],
                 "phase_ps": float(rng.uniform(0.0, 10417.0)), "gain_code": 32}
                for b, g in enumerate((0.0, -1.5, -2.5, -1.0))]
    paths = [[0, 0.0, 0.0]]
    if path == "two-path":
        paths.append([16, -6.0, float(rng.uniform(0.0, 360.0))])
    raw = {"name": f"edge_{path}_{seed}", "symbols": symbols, "seed": seed,
           "mod": 2 if snr is None or snr >= 12.0 else 0, "guard": 128, "early": 0,
           "snr_db": snr, "cfo_bins": round(float(rng.uniform(-0.2, 0.2)), 3),
           "paths": paths, "branches": branches}
    return stimulus.check_scenario(raw)


def model_job(job):
    kind, key, name = job
    if kind == "drift":
        scenario, seed = key
        case = drift_case(scenario, seed)
        direction = case["expect"]["slips"]["direction"]
        result = run_case(case, name)
        return [net_slips(b["windows"], b["end"], direction) for b in result], \
            [w for b in result for w in b["windows"]]
    path, snr, seed, symbols = key
    result = run_case(power_up_case(path, snr, seed, symbols), name)
    return offsets(result), [w for b in result for w in b["windows"]]


def model_study(args):
    drifts = [("sco_plus_100ppm", None), ("sco_minus_100ppm", None)]
    drifts += [(s, 7000 + k) for s in ("sco_plus_100ppm", "sco_minus_100ppm")
               for k in range(args.drift_seeds)]
    ups = [(path, snr, 3000 + 100 * i + k, args.symbols)
           for i, (path, snr) in enumerate((c, s) for c in shape.CHANNELS for s in args.snr)
           for k in range(args.seeds)]
    names = [None] + list(CANDIDATES)
    jobs = [("drift", d, name) for name in names for d in drifts]
    jobs += [("up", u, name) for name in names for u in ups]
    with ProcessPoolExecutor(args.jobs) as pool:
        results = dict(zip(jobs, pool.map(model_job, jobs)))

    # the product through the replacement must equal the model
    differ = [job for job in jobs if job[2] == "product"
              and results[job][1] != results[(job[0], job[1], None)][1]]
    if differ:
        print(f"replacement check FAILED: {len(differ)} runs place windows apart "
              f"from the model, first {differ[0][:2]}")
        return 1
    print(f"replacement check: product places every window of {len(drifts) + len(ups)} "
          "runs where the model does")

    print("\nNet slips with the drift per branch, bit-exact branch model "
          "(the testbench asks 2 or more on every branch):")
    print("| Measurement | sco_plus_100ppm | sco_minus_100ppm | "
          f"{args.drift_seeds} seeds +100 ppm, branches below 2 | "
          f"{args.drift_seeds} seeds -100 ppm, branches below 2 |")
    for name in CANDIDATES:
        row = [results[("drift", d, name)][0] for d in drifts]
        plus = [n for d, r in zip(drifts[2:], row[2:]) if d[0] == "sco_plus_100ppm" for n in r]
        minus = [n for d, r in zip(drifts[2:], row[2:]) if d[0] == "sco_minus_100ppm" for n in r]
        print(f"| {name} | {row[0]} | {row[1]} | "
              f"{sum(n < 2 for n in plus)} of {len(plus)} | "
              f"{sum(n < 2 for n in minus)} of {len(minus)} |")

    print("\nTracked window start against the body start at E = 0 from power-up, "
          f"four branches, {args.seeds} streams of {args.symbols} symbols a row:")
    print("| Measurement | Channel | SNR | Windows | Mean | P5 | P95 | Past 0+ | Past 1+ | Early 2+ |")
    for name in CANDIDATES:
        for path in shape.CHANNELS:
            for snr in args.snr:
                w = np.array([o for u in ups if u[:2] == (path, snr)
                              for o in results[("up", u, name)][0]])
                print(f"| {name} | {path} | {label(snr)} | " + placement_row(w))
    return 0


# -----------------------------------------------------------------------------
# Captured streams of a top-level run
# -----------------------------------------------------------------------------

def capture_windows(run_dir, case_dir, b, name):
    """Tracked windows of branch b run again from its captured stream, as
    (capture index, track flag), with the measurement of `name` or the
    model's own for None."""
    from cofdm import frames
    global CANDIDATE
    expected = json.loads((Path(case_dir) / "expected.json").read_text())
    stream = frames.read_capture(Path(run_dir) / f"capture{b}.txt")
    entries = frames.read_settings(Path(run_dir) / f"settings{b}.txt")
    iq = frames.read_iq_settings(Path(run_dir) / f"iq{b}.txt")
    parts = list(frames.segments(stream, entries, expected.get("resets", []), b))
    if len(parts) != 1:
        raise SystemExit(f"branch {b}: {len(parts)} segments, the study takes one")
    first, last, settings = parts[0]
    settings.iq = iq[0]
    if name is None:
        timing.Timing.measure = ORIGINAL
        timing.Timing.track_peak = ORIGINAL_PEAK
    else:
        CANDIDATE = name
        timing.Timing.track_peak = record_peak
        timing.Timing.measure = replaced_measure()
    unit = receiver.Receiver(expected["config"], fixed=True)
    streams = [receiver.empty_stream()] * receiver.BRANCHES
    streams[b] = {key: value[first:last] for key, value in stream.items()}
    plan = [None] * receiver.BRANCHES
    plan[b] = settings
    unit.run_branches(streams, plan)
    timing.Timing.measure = ORIGINAL
    timing.Timing.track_peak = ORIGINAL_PEAK
    return [(first + int(w["start"]), bool(w["track"])) for w in unit.branches[b].windows]


def capture_job(job):
    run_dir, case_dir, b, name = job
    return capture_windows(run_dir, case_dir, b, name)


def capture_study(args):
    sys.path.insert(0, str(ROOT / "tests" / "tb" / "top"))
    import expect

    names = [None] + list(CANDIDATES)
    jobs = [(str(Path(args.runs) / scenario), str(Path(args.cases) / scenario), b, name)
            for scenario in args.scenario for b in range(4) for name in names]
    with ProcessPoolExecutor(args.jobs) as pool:
        results = dict(zip(jobs, pool.map(capture_job, jobs)))

    failed = 0
    table = {}
    for scenario in args.scenario:
        run_dir = Path(args.runs) / scenario
        expected = json.loads((Path(args.cases) / scenario / "expected.json").read_text())
        rule = expected["expect"]["slips"]
        last = len(expected["starts"]) - 1
        end = expected["starts"][last] + N + expected["guards"][last] - 1
        for b in range(4):
            design = expect.read_windows(run_dir, b)
            times = expect.read_times(run_dir / f"adc{b}_times.txt")
            stream_end = times[end + round(expected["adc"][b]["delay_samples"])]

            # push times of other windows from the design's own, which
            # follow the capture index on one clock
            index = np.array([w[1] for w in design], dtype=float)
            stamps = np.array([w[0] for w in design], dtype=float)
            slope, offset = np.polyfit(index, stamps, 1)
            for name in names:
                found = results[(str(run_dir), str(Path(args.cases) / scenario), b, name)]
                if name is None or name == "product":
                    same = [(w[1], w[2]) for w in design] == found
                    failed += not same
                    if not same:
                        print(f"replay check FAILED: {scenario} branch {b} "
                              f"{name or 'model'} places windows apart from the design")
                windows = [(offset + slope * i, i, tracked) for i, tracked in found]
                slips = expect.window_slips(windows, stream_end)
                net = sum(slips) * rule["direction"]
                against = sum(1 for x in slips if x != rule["direction"])
                table.setdefault((scenario, name), []).append(f"{net}/{against}")
    if failed:
        return 1
    print("replay check: the model and the product measurement place every window "
          "of the captured streams where the design did")
    print(f"\nNet slips with/against the drift per branch on the captured streams "
          "(the scenarios ask 2 or more with the drift on every branch):")
    print("| Measurement | " + " | ".join(args.scenario) + " |")
    for name in names:
        print(f"| {name or 'design'} | " + " | ".join(
            ", ".join(table[(scenario, name)]) for scenario in args.scenario) + " |")
    return 0


def parse_snr(text):
    return None if text == "clean" else float(text)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tracking_edge_study.py")
    parser.add_argument("study", choices=("rows", "model", "capture"))
    parser.add_argument("--runs", default=str(ROOT / "build" / "tb" / "runs"),
                        help="run folders of tests/tb/top/run.py")
    parser.add_argument("--cases", default=str(ROOT / "build" / "tb" / "cases"))
    parser.add_argument("--scenario", nargs="*",
                        default=("sco_plus_100ppm", "sco_minus_100ppm"))
    parser.add_argument("--streams", type=int, default=8)
    parser.add_argument("--symbols", type=int, default=200)
    parser.add_argument("--seeds", type=int, default=12)
    parser.add_argument("--drift-seeds", type=int, default=8)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--snr", type=parse_snr, nargs="*",
                        default=(None, 30.0, 12.0, 5.0), help="dB, or clean")
    args = parser.parse_args(argv)
    if args.jobs > 3:
        parser.error("at most 3 jobs")
    studies = {"rows": rows_study, "model": model_study, "capture": capture_study}
    return studies[args.study](args)


if __name__ == "__main__":
    sys.exit(main())
