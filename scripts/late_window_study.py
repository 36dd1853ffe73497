#!/usr/bin/env python3
# =============================================================================
# late_window_study.py : tracked windows past their body at E = 0
# =============================================================================
"""Usage: python3 scripts/late_window_study.py [--seeds N] [--first S]
          [--jobs J] [--symbols K] [--early E] [--snr DB] [--mod M]
          [--guard G] [--list]

Runs the bit-exact model of all four branches, the combiner and the
demapper from power-up on the reference two-path channel (second path
-6 dB at 16 samples), by default 64-QAM with the 128-sample guard, as in the
scenarios two_path_e0_seed249 and two_path_e0_seed267, once per stream
seed. Each seed draws its carrier offset within 0.2 bin, the branch
delays within 10 samples and the ADC phases. Every combined symbol is
matched to the sent symbol nearest to it, and its soft values of the
wrong sign are counted (zeros not counted). Every tracked window is
placed against the body start of its symbol at its ADC.
"""

import argparse
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from cofdm import qam, receiver, stimulus  # noqa: E402

GAINS = (0.0, -1.5, -2.5, -1.0)


def case_of(seed, args):
    rng = np.random.default_rng(seed)
    delays = [0] + sorted(int(d) for d in rng.integers(0, 11, 3))
    branches = [{"gain_db": GAINS[b], "delay_samples": delays[b],
                 "phase_ps": float(rng.uniform(0.0, 10417.0)), "gain_code": 32}
                for b in range(4)]
    raw = {"name": f"late_window_{seed}", "symbols": args.symbols, "seed": seed,
           "mod": args.mod, "guard": args.guard, "early": args.early, "snr_db": args.snr,
           "cfo_bins": round(float(rng.uniform(-0.2, 0.2)), 3),
           "paths": [[0, 0.0, 0.0], [16, -6.0, 45.0]], "branches": branches}
    return stimulus.check_scenario(raw)


def run_seed(job):
    seed, args = job
    case = case_of(seed, args)
    sent, starts, radio, codes = stimulus.build(case)
    count = codes[0][0].size
    unit = receiver.Receiver(stimulus.receiver_config(case), fixed=True)
    symbols = unit.run(receiver.streams_from_channel(codes))

    # tracked windows against the body start of their symbol
    windows = {}
    for b in range(4):
        bodies = np.array([float(radio.adc_index(b, float(s), count))
                           for s in starts]) + 128
        for w in unit.branches[b].windows:
            if not w["track"] or w["cleared"]:
                continue
            k = int(np.argmin(np.abs(bodies - w["start"])))
            if abs(w["start"] - bodies[k]) < case["guard"]:
                windows.setdefault(k, {})[b] = float(w["start"] - bodies[k])

    frames = []
    for symbol in symbols:
        if not symbol["mask"]:
            continue
        eq = np.asarray(symbol["eq"])
        best = None
        for index, bits in enumerate(sent.bits):
            levels = np.asarray(qam.map_bits(np.asarray(bits), case["mod"]))
            power = np.mean(np.abs(eq - levels) ** 2)
            if best is None or power < best[0]:
                best = (power, index, np.asarray(bits))
        _, index, bits = best
        width = 2 * (case["mod"] + 1)
        soft = np.asarray(symbol["soft"]).reshape(700, width)
        flags = bits.reshape(700, width).astype(bool)
        wrong = int(np.count_nonzero(((soft < 0) != flags) & (soft != 0)))
        offsets = {b: windows.get(index, {}).get(b) for b in range(4)
                   if (symbol["mask"] >> b) & 1}
        frames.append({"count": int(symbol["count"]), "sent": index,
                       "mask": int(symbol["mask"]), "wrong": wrong,
                       "offsets": offsets})
    past = [(k, b, o) for k, row in windows.items() for b, o in row.items() if o > 0]
    places = [o for row in windows.values() for o in row.values()]
    return {"seed": seed, "cfo": case["cfo_bins"],
            "delays": [b["delay_samples"] for b in case["branches"]],
            "frames": frames, "past": sorted(past),
            "windows": len(places), "places": places}


def main(argv=None):
    parser = argparse.ArgumentParser(prog="late_window_study.py")
    parser.add_argument("--seeds", type=int, default=40)
    parser.add_argument("--first", type=int, default=200)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--symbols", type=int, default=24)
    parser.add_argument("--early", type=int, default=0)
    parser.add_argument("--snr", type=float, default=30.0)
    parser.add_argument("--mod", type=int, default=2, choices=(0, 1, 2, 3))
    parser.add_argument("--guard", type=int, default=128, choices=(64, 128))
    parser.add_argument("--skip", type=int, default=3,
                        help="first combined frames taken as the start")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args(argv)

    jobs = [(args.first + k, args) for k in range(args.seeds)]
    with ProcessPoolExecutor(args.jobs) as pool:
        results = list(pool.map(run_seed, jobs))

    totals = {"frames": 0, "wrong frames": 0, "later": 0, "later wrong": 0,
              "signs": 0, "past": 0, "past 1": 0, "past 2": 0, "windows": 0,
              "seeds wrong": 0, "seeds past": 0}
    for r in results:
        frames = r["frames"]
        later = frames[args.skip:]
        wrong = [f for f in frames if f["wrong"]]
        late_wrong = [f for f in later if f["wrong"]]
        totals["frames"] += len(frames)
        totals["wrong frames"] += len(wrong)
        totals["later"] += len(later)
        totals["later wrong"] += len(late_wrong)
        totals["signs"] += sum(f["wrong"] for f in wrong)
        totals["past"] += len(r["past"])
        totals["past 1"] += sum(1 for p in r["past"] if p[2] >= 1.0)
        totals["past 2"] += sum(1 for p in r["past"] if p[2] >= 2.0)
        totals["windows"] += r["windows"]
        totals["seeds wrong"] += bool(late_wrong)
        totals["seeds past"] += any(p[2] >= 1.0 for p in r["past"])
        if args.list or late_wrong or r["past"]:
            print(f"seed {r['seed']} cfo {r['cfo']:+.3f} delays {r['delays']}: "
                  f"{len(frames)} frames, wrong signs "
                  f"{[(f['count'], f['wrong']) for f in wrong]}, windows past "
                  f"their body (symbol, branch, samples) "
                  f"{[(k, b, round(o, 1)) for k, b, o in r['past']]}")
            for f in late_wrong:
                shown = {b: None if o is None else round(o, 1)
                         for b, o in f["offsets"].items()}
                print(f"    frame {f['count']} symbol {f['sent']} mask "
                      f"{f['mask']:x} wrong {f['wrong']} window offsets {shown}")
    offsets = np.concatenate([r["places"] for r in results])
    print("tracked window start against the body start, whole samples: " +
          ", ".join(f"{int(v):+d}: {int(c)}" for v, c in
                    zip(*np.unique(np.ceil(offsets), return_counts=True))))
    print(f"{len(results)} seeds, {totals['frames']} combined frames, "
          f"{totals['wrong frames']} with wrong signs ({totals['signs']} signs); "
          f"after the first {args.skip}: {totals['later wrong']} of "
          f"{totals['later']} frames in {totals['seeds wrong']} seeds; "
          f"of {totals['windows']} tracked windows {totals['past']} start past "
          f"their body, {totals['past 1']} by a sample or more (in "
          f"{totals['seeds past']} seeds), {totals['past 2']} by two or more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
