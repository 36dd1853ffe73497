#!/usr/bin/env python3
# =============================================================================
# model_figures.py : MER figures of the bit-exact model
# =============================================================================

import argparse
import json
import os
import sys
from pathlib import Path

# Keep NumPy on one thread each, because its thread pool only spins here.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from cofdm import mer, receiver, stimulus  # noqa: E402

LIMIT_TWIN_DB = 33.0

# 256-QAM needs 10 log10(255 / 63) = 6.07 dB more SNR than 64-QAM for the
# same distance between levels, so its bar is 39.07 dB
LIMIT_TWIN_256_DB = LIMIT_TWIN_DB + 10.0 * np.log10(255.0 / 63.0)
BRANCH_PHASES = (0.0, 70.0, 160.0, 250.0)
TWO_PATH      = [[0, 0.0, 0.0], [16, -6.0, 0.0]]

# A symbol is measured only when it is clearly one of the transmitted
# symbols, because the windows after the end of the stream carry no signal.
IDENTIFY_DB = 15.0


def scenario(name, early, paths, symbols, seed, mod=2):
    return stimulus.check_scenario({
        "name": name, "symbols": symbols, "seed": seed, "mod": mod,
        "early": early, "paths": paths,
        "branches": [{"phase_deg": p} for p in BRANCH_PHASES]})


def run_case(case):
    sent, _, _, codes = stimulus.build(case)
    streams = receiver.streams_from_channel(codes)
    config = stimulus.receiver_config(case)
    fixed = receiver.Receiver(config, fixed=True)
    twin = receiver.Receiver(config, fixed=False)
    return sent, fixed.run(streams), twin.run(streams)


def identify(eq, sent):
    """Index of the transmitted symbol that an equalised symbol carries."""
    scores = [mer.mer_db(eq, levels) for levels in sent.levels]
    best = int(np.argmax(scores))
    return best, scores[best]


def measure(sent, fixed, twin):
    twins = {t["count"]: t for t in twin if t["mask"] == 0xF}
    kept = []
    skipped = 0
    for symbol in fixed:
        if symbol["mask"] != 0xF or symbol["count"] not in twins:
            continue
        pair = twins[symbol["count"]]
        index, score = identify(np.asarray(pair["eq"]), sent)
        if score < IDENTIFY_DB:
            skipped += 1
            continue
        kept.append((np.asarray(symbol["eq"]), np.asarray(pair["eq"]),
                     sent.levels[index]))
    if not kept:
        raise RuntimeError("no four-branch symbol to measure")
    fixed_eq, twin_eq, levels = zip(*kept)
    return {"symbols": len(kept), "skipped": skipped,
            "fixed_vs_twin": mer.mer_report(list(fixed_eq), list(twin_eq)),
            "fixed_vs_sent": mer.mer_report(list(fixed_eq), list(levels)),
            "twin_vs_sent": mer.mer_report(list(twin_eq), list(levels))}


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--symbols", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    try:
        receiver.check_chain()
    except receiver.ChainMissing as error:
        print(f"model_figures: {error}", file=sys.stderr)
        return 1

    cases = {
        "clean_e4":    scenario("clean_e4", 4, [[0, 0.0, 0.0]],
                                args.symbols, args.seed),
        "clean_e0":    scenario("clean_e0", 0, [[0, 0.0, 0.0]],
                                args.symbols, args.seed),
        "two_path_e4": scenario("two_path_e4", 4, TWO_PATH,
                                args.symbols, args.seed),
        "clean_256":   scenario("clean_256", 4, [[0, 0.0, 0.0]],
                                args.symbols, args.seed, mod=3),
    }
    figures = {}
    for name, case in cases.items():
        figures[name] = measure(*run_case(case))

    out = Path(args.build)
    out.mkdir(parents=True, exist_ok=True)
    (out / "model_figures.json").write_text(json.dumps(figures, indent=1) + "\n")

    print(f"{'case':<12} {'symbols':>7} {'skipped':>7} {'fixed/twin':>11} "
          f"{'fixed/sent':>11} {'twin/sent':>10}  (overall MER, dB)")
    for name, figure in figures.items():
        print(f"{name:<12} {figure['symbols']:>7} {figure['skipped']:>7} "
              f"{figure['fixed_vs_twin']['overall_db']:>11.2f} "
              f"{figure['fixed_vs_sent']['overall_db']:>11.2f} "
              f"{figure['twin_vs_sent']['overall_db']:>10.2f}")

    failed = False
    bars = [("clean_e4", "64-QAM", LIMIT_TWIN_DB), ("clean_256", "256-QAM", LIMIT_TWIN_256_DB)]
    for name, label, limit in bars:
        worst = figures[name]["fixed_vs_twin"]["worst_db"]
        overall = figures[name]["fixed_vs_twin"]["overall_db"]
        if not np.isfinite(overall):
            print(f"model_figures: {name}: the twin equals the bit-exact model "
                  f"exactly, so it is no floating-point twin", file=sys.stderr)
            failed = True
            continue
        verdict = "met" if overall >= limit else "MISSED"
        failed |= overall < limit
        print(f"combined {label}, clean, four branches: {overall:.2f} dB against "
              f"the twin (worst symbol {worst:.2f} dB), limit {limit:.2f} dB "
              f"{verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
