#!/usr/bin/env python3
# =============================================================================
# reset_restart_study.py : reacquisitions after a branch datapath reset
# =============================================================================
"""Usage: python3 scripts/reset_restart_study.py [--runs N] [--jobs J]
          [--model DIR] [--snr DB] [--paths two-path] [--early E]
          [--cfo MAX] [--symbols S] [--seed FIRST] [--list]

Runs the bit-exact branch model (front end, timing unit, FFT and estimator)
from the release of a branch datapath reset into a running stream, as the
frame checker runs a branch segment after a reset: a fresh branch whose
first sample carries the discontinuity flag. Each run draws a stream seed,
a carrier offset within plus or minus MAX bins, ADC phases and the release
sample, and resets each of the four branches in turn. It counts the
reacquisitions that reach track and then restart (a loss), gives the cause
of each restart, and where the windows lay against their symbol bodies.
--model selects the model folder, so that another commit's model can be
run from its own checkout.
"""

import argparse
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]


def load_model(folder):
    sys.path.insert(0, str(Path(folder).resolve()))
    global branch, channel, plan, timing, tx
    from cofdm import branch, channel, plan, timing, tx  # noqa: F401


# -----------------------------------------------------------------------------
# Restart causes
# -----------------------------------------------------------------------------

def traced(unit):
    """Record the state and both counts at every restart of a timing unit."""
    restart = unit.restart
    unit.trace = []

    def wrapper(n, initial=False):
        if not initial:
            oldest = unit.history[2] if unit.history else None
            if unit.bad >= timing.BAD_LIMIT:
                cause = "bad count"
            elif unit.pilot_bad >= timing.PILOT_LIMIT:
                cause = "pilot count"
            elif oldest is not None and oldest.get("second") \
                    and not oldest.get("shift_valid", False):
                cause = "no shift"
            else:
                cause = "flag"
            unit.trace.append((n, unit.state, cause))
        restart(n, initial)

    unit.restart = wrapper
    return unit


# -----------------------------------------------------------------------------
# One stream, four resets
# -----------------------------------------------------------------------------

GAINS  = (0.0, -1.5, -2.5, -1.0)
DELAYS = (0, 1, 0, 2)


def run_stream(job):
    seed, args = job
    rng = np.random.default_rng(seed)
    length = 1024 + args.guard
    sent = tx.transmit(args.symbols + 4, mod=2, guard=args.guard, seed=seed)
    paths = ((0, 0.0, 0.0),)
    if args.paths == "two-path":
        paths = ((0, 0.0, 0.0), (16, -6.0, float(rng.uniform(0.0, 360.0))))
    cfo = float(rng.uniform(-args.cfo, args.cfo))
    branches = [channel.BranchChannel(gain_db=GAINS[b], delay_samples=DELAYS[b],
                                      phase_ps=float(rng.uniform(0.0, 10417.0)))
                for b in range(4)]
    radio = channel.Channel(branches, paths=paths, snr_db=args.snr,
                            cfo_bins=cfo, seed=seed + 1)
    count = sent.samples.size
    codes = radio.run(sent.samples, count)

    out = []
    for b in range(4):
        release = int(rng.integers(length, 3 * length))
        last = min(count, release + args.symbols * length)
        i = codes[b][0][release:last]
        q = codes[b][1][release:last]
        disc = np.zeros(i.size, dtype=bool)
        disc[0] = True
        stamps = np.arange(release, last) % (1 << 24)

        unit = branch.Branch({"guard": args.guard, "early": args.early,
                              "gains": [0x20] * 4}, fixed=True)
        unit.index = b
        original = timing.Timing

        def timed(*a, **k):
            return traced(original(*a, **k))

        timing.Timing = timed
        try:
            unit.run(i, q, disc, stamps)
        finally:
            timing.Timing = original

        # body start of every symbol at this ADC, in segment samples
        bodies = np.array([float(radio.adc_index(b, float(s), count))
                           for s in sent.starts]) + args.guard - release
        pilots = {r["sequence"]: r["pilot_good"] for r in unit.results}
        windows = []
        for w in unit.unit.windows:
            nearest = bodies[np.argmin(np.abs(bodies - w["start"]))]
            windows.append({"start": w["start"], "offset": w["start"] - nearest,
                            "track": w["track"] and not w["cleared"],
                            "guard_fail": w.get("guard_fail"),
                            "pilot_good": pilots.get(w["sequence"])})
        out.append({"seed": seed, "branch": b, "release": release, "cfo": cfo,
                    "states": list(unit.unit.states),
                    "restarts": [t for t in unit.unit.trace if t[2] != "flag"],
                    "windows": windows, "word": int(unit.words[-1])})
    return out


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

def tracked(result):
    return any(state == timing.TRACK for _, state in result["states"])


def losses(result):
    return [t for t in result["restarts"] if t[1] == timing.TRACK]


def describe(result):
    us = 1e6 / 96e6
    entry = next((n for n, s in result["states"] if s == timing.TRACK), None)
    late = [round(float(w["offset"]), 1) for w in result["windows"] if w["track"]][:6]
    worst = max([float(w["offset"]) for w in result["windows"] if w["track"]],
                default=None)
    text = (f"seed {result['seed']} branch {result['branch']} release "
            f"{result['release']} cfo {result['cfo']:+.3f} track at "
            f"{'-' if entry is None else f'{entry * us:.1f} us'}, first tracked "
            f"offsets {late}, latest {worst if worst is None else round(worst, 1)}")
    for n, state, cause in result["restarts"]:
        text += f"; restart at {n * us:.1f} us from state {state} ({cause})"
    return text


def main(argv=None):
    parser = argparse.ArgumentParser(prog="reset_restart_study.py")
    parser.add_argument("--runs", type=int, default=50, help="streams, four resets each")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--model", default=str(ROOT / "model"))
    parser.add_argument("--snr", type=float, default=None)
    parser.add_argument("--paths", choices=("flat", "two-path"), default="flat")
    parser.add_argument("--guard", type=int, default=128)
    parser.add_argument("--early", type=int, default=4)
    parser.add_argument("--cfo", type=float, default=0.5)
    parser.add_argument("--symbols", type=int, default=26)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--list", action="store_true", help="print every reacquisition")
    args = parser.parse_args(argv)
    load_model(args.model)

    jobs = [(args.seed + 2 * k, args) for k in range(args.runs)]
    with ProcessPoolExecutor(args.jobs) as pool:
        results = [r for part in pool.map(run_stream, jobs) for r in part]

    reached = [r for r in results if tracked(r)]
    lost = [r for r in reached if losses(r)]
    before = [r for r in results if r["restarts"] and not losses(r)]
    past = [r for r in reached
            if any(w["track"] and w["offset"] > 0 for w in r["windows"])]
    marked = {id(r) for r in lost + before + past}
    shown = results if args.list else [r for r in results if id(r) in marked]
    for r in shown:
        print(describe(r))
    print(f"model {args.model}: {len(results)} reacquisitions, {len(reached)} "
          f"reached track, {len(lost)} restarted from track, {len(before)} "
          f"restarted before track, {len(past)} with a tracked window past "
          f"its body")
    return 0


if __name__ == "__main__":
    sys.exit(main())
