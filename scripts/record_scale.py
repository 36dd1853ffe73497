#!/usr/bin/env python3
# =============================================================================
# record_scale.py : record levels and combined MER across gain codes
# =============================================================================
"""Usage: record_scale.py --build DIR [--symbols N] [--seed S]

Every branch sits at the scenarios' level (12 dB below full scale), where
the AGC holds it with a target 3 dB above its default, and its gain code
sets how far its input lies from the level of code 32. The combined 64-QAM MER of the
bit-exact model against its floating-point twin is given for the record
exponents and for the input-referred scale that they replaced, where every
exponent is zero and the mantissa table is the full inverse gain.

The largest fields at code 32 then follow for each modulation on a clean
channel and on the reference two-path channel. A margin below the AGC's
dead band of 1 dB on either channel fails the run, because the ADC may sit
at the edge of the dead band.

Last, branch 0 is held at a manual code c from 20 to 35 with the same
input as three automatic branches at code 63, so that its ADC lies 63 - c
dB below the scenarios' level. Each row gives the combined MER, the
saturated records and the symbols that combined branch 0, with the record
shift taken from the pilots and with it held at zero (the exponent of the
gain code alone). A row is met at 33 dB or more, no saturated record and
branch 0 combined in every combined symbol. The 256-QAM rows run the
receiver built with 256-QAM. Each row also gives branch 0's correlator
scale at the end and the combined symbols from the first that holds
branch 0, because a scale restart can make it join later than the others.
"""

import argparse
import json
import os
import sys
from pathlib import Path

for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from cofdm import estimator, receiver, stimulus  # noqa: E402
import model_figures  # noqa: E402

LIMIT_TWIN_DB = 33.0
BRANCH_PHASES = (0.0, 70.0, 160.0, 250.0)
SETS = {
    "all +12 dB": (20, 20, 20, 20),
    "all +6 dB":  (26, 26, 26, 26),
    "all 0 dB":   (32, 32, 32, 32),
    "all -10 dB": (42, 42, 42, 42),
    "all -20 dB": (52, 52, 52, 52),
    "all -31 dB": (63, 63, 63, 63),
    "mix +12, 0, -10, -31 dB": (20, 32, 42, 63),
}
CHANNELS = {
    "clean": [[0, 0.0, 0.0]],
    "two-path": [[0, 0.0, 0.0], [16, -6.0, 45.0]],
}
MODULATIONS = {0: "QPSK", 1: "16-QAM", 2: "64-QAM", 3: "256-QAM"}
MANUAL_CODES = tuple(range(20, 36))
MANUAL_256 = (32, 35)
DEAD_BAND_DB = 1.0
FIELD_LIMIT = (1 << 17) - 1
WEIGHT_LIMIT = (1 << 18) - 1


# -----------------------------------------------------------------------------
# Scales
# -----------------------------------------------------------------------------

NEW_EXPONENTS = estimator.EXPONENT_TABLE.copy()
NEW_GAINS = estimator.GAIN_TABLE.copy()
OLD_GAINS = np.array([min(int(np.floor(estimator.gain_linear(c) * (1 << estimator.GAIN_SHIFT)
                                       + 0.5)), (1 << 17) - 1)
                      for c in range(64)], dtype=np.int64)


def use_scale(name):
    if name == "exponent":
        estimator.EXPONENT_TABLE[:] = NEW_EXPONENTS
        estimator.GAIN_TABLE = NEW_GAINS
    else:
        estimator.EXPONENT_TABLE[:] = 0
        estimator.GAIN_TABLE = OLD_GAINS


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def case_for(codes, symbols, seed, mod=2, paths=CHANNELS["clean"], levels=(0.0,) * 4):
    return stimulus.check_scenario({
        "name": "record_scale", "symbols": symbols, "seed": seed, "mod": mod,
        "early": 4, "paths": paths,
        "branches": [{"phase_deg": p, "gain_code": c, "gain_db": g}
                     for p, c, g in zip(BRANCH_PHASES, codes, levels)]})


def saturated(branch_symbols):
    """Carrier records of tracking symbols with a field at its limit."""
    count = total = 0
    for symbols in branch_symbols:
        for symbol in symbols:
            records = symbol["records"]
            if len(records) == 0:
                continue
            hit = ((np.abs(records["z_re"]) >= FIELD_LIMIT)
                   | (np.abs(records["z_im"]) >= FIELD_LIMIT)
                   | (records["w"] >= WEIGHT_LIMIT))
            count += int(np.sum(hit))
            total += len(records)
    return count, total


def largest(branch_symbols):
    """Largest fields of the last three tracking symbols of every branch."""
    out = {"pilot z_re": 0, "data z": 0, "w": 0, "pilot w mean": []}
    for symbols in branch_symbols:
        for symbol in [s for s in symbols if len(s["records"])][-3:]:
            records = symbol["records"]
            pilot = records["pilot"] == 1
            out["pilot z_re"] = max(out["pilot z_re"], int(np.abs(records["z_re"][pilot]).max()))
            out["data z"] = max(out["data z"], int(np.abs(records["z_re"][~pilot]).max()),
                                int(np.abs(records["z_im"][~pilot]).max()))
            out["w"] = max(out["w"], int(records["w"].max()))
            out["pilot w mean"].append(float(np.mean(records["w"][pilot])))
    out["pilot w mean"] = float(np.mean(out["pilot w mean"]))
    return out


def fields(mod, paths, symbols, seed):
    """Largest fields and saturated records of four branches at code 32."""
    case = case_for((32,) * 4, symbols, seed, mod, paths)
    _, _, _, adc = stimulus.build(case)
    fixed = receiver.Receiver(stimulus.receiver_config(case), fixed=True)
    fixed.run(receiver.streams_from_channel(adc))
    figure = largest(fixed.branch_symbols)
    figure["saturated"] = saturated(fixed.branch_symbols)
    return figure


def margin_db(value, limit):
    return 10 * np.log10(limit / max(value, 1))


def run(codes, symbols, seed, levels=(0.0,) * 4, mod=2):
    case = case_for(codes, symbols, seed, mod=mod, levels=levels)
    sent, _, _, adc = stimulus.build(case)
    streams = receiver.streams_from_channel(adc)
    config = stimulus.receiver_config(case)
    fixed = receiver.Receiver(config, fixed=True, qam256=mod == 3)
    twin = receiver.Receiver(config, fixed=False, qam256=mod == 3)
    fixed_out = fixed.run(streams)
    twin_out = twin.run(streams)
    # The old scale can leave no symbol with all four branches combined,
    # which is a figure of its own.
    try:
        figure = model_figures.measure(sent, fixed_out, twin_out)
    except RuntimeError:
        figure = {"symbols": 0, "fixed_vs_twin": {"overall_db": float("nan")}}
    figure["masks"] = [int(s["mask"]) for s in fixed_out]
    figure["saturated"] = saturated(fixed.branch_symbols)
    figure["largest"] = largest(fixed.branch_symbols)
    figure["tracked"] = [len(symbols) for symbols in fixed.branch_symbols]
    figure["shifts"] = sorted({int(s["shift"]) for symbols in fixed.branch_symbols
                               for s in symbols})
    figure["scales"] = [int(unit.unit.scale) for unit in fixed.branches]
    return figure


def joined(masks):
    """Combined symbols from the first with branch 0, and those with it."""
    combined = [m for m in masks if m]
    first = next((k for k, m in enumerate(combined) if m & 1), len(combined))
    later = combined[first:]
    return sum(m & 1 for m in later), len(later)


def without_shift(function, *args, **kwargs):
    """A run with every record shift held at zero, the former rule."""
    chosen = estimator.record_shift
    estimator.record_shift = lambda level: 0
    try:
        return function(*args, **kwargs)
    finally:
        estimator.record_shift = chosen


def manual_row(figure):
    """Verdict of a manual-code row and the reason for a miss."""
    masks = figure["masks"]
    combined = [m for m in masks if m]
    value = figure["fixed_vs_twin"]["overall_db"]
    reasons = []
    if figure["tracked"][0] == 0:
        reasons.append("branch 0 never reached tracking")
    elif not combined or any(not m & 1 for m in combined):
        reasons.append(f"branch 0 in {sum(m & 1 for m in combined)} of "
                       f"{len(combined)} combined symbols")
    if not value >= LIMIT_TWIN_DB:
        reasons.append(f"MER below {LIMIT_TWIN_DB} dB")
    if figure["saturated"][0]:
        reasons.append("saturated records")
    return ("met" if not reasons else "MISSED: " + ", ".join(reasons)), not reasons


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--symbols", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    figures = {}
    for scale in ("exponent", "input-referred"):
        use_scale(scale)
        for name, codes in SETS.items():
            figures[f"{scale}: {name}"] = run(codes, args.symbols, args.seed)
            print(f"ran {scale}: {name}", file=sys.stderr, flush=True)
    use_scale("exponent")

    out = Path(args.build)
    out.mkdir(parents=True, exist_ok=True)
    (out / "record_scale.json").write_text(json.dumps(figures, indent=1) + "\n")

    print(f"{'set':<26} {'codes':<14} {'exponent':>9} {'sat':>9} "
          f"{'input-ref':>10} {'sat':>9}  (fixed against twin, dB; saturated records)")
    failed = False
    for name, codes in SETS.items():
        new = figures[f"exponent: {name}"]
        old = figures[f"input-referred: {name}"]
        new_db = new["fixed_vs_twin"]["overall_db"]
        old_db = old["fixed_vs_twin"]["overall_db"]
        failed |= not (new_db >= LIMIT_TWIN_DB) or new["saturated"][0] != 0
        print(f"{name:<26} {','.join(map(str, codes)):<14} {new_db:>9.2f} "
              f"{new['saturated'][0]:>9} {old_db:>10.2f} {old['saturated'][0]:>9}")
        for scale, figure in (("exponent", new), ("input-referred", old)):
            print(f"    {scale:<15} {figure['symbols']:>3} four-branch symbols measured, "
                  f"masks {''.join(f'{m:x}' for m in figure['masks'])}")

    level = figures["exponent: all 0 dB"]["largest"]
    print("code 32 at the target, largest fields: "
          f"pilot z_re {level['pilot z_re']}, data z {level['data z']}, "
          f"w {level['w']}, mean pilot w {level['pilot w mean']:.0f}")
    for field, value, limit in (("pilot z_re", level["pilot z_re"], FIELD_LIMIT),
                                ("data z", level["data z"], FIELD_LIMIT),
                                ("w", level["w"], WEIGHT_LIMIT)):
        print(f"  margin of {field}: {10 * np.log10(limit / value):.2f} dB")
    print("record exponents: " + ("MISSED" if failed else
                                  f"every set at {LIMIT_TWIN_DB} dB or more, no saturated record"))

    # margins per modulation
    print(f"{'modulation':<10} {'channel':<9} {'pilot z':>8} {'data z':>8} {'w':>8} "
          f"{'sat':>5}  margins pilot z, data z, w (dB)")
    thin = False
    for mod, label in MODULATIONS.items():
        for channel, paths in CHANNELS.items():
            figure = fields(mod, paths, args.symbols, args.seed)
            figures[f"fields: {label}, {channel}"] = figure
            margins = (margin_db(figure["pilot z_re"], FIELD_LIMIT),
                       margin_db(figure["data z"], FIELD_LIMIT),
                       margin_db(figure["w"], WEIGHT_LIMIT))
            thin |= figure["saturated"][0] != 0 or min(margins) < DEAD_BAND_DB
            print(f"{label:<10} {channel:<9} {figure['pilot z_re']:>8} {figure['data z']:>8} "
                  f"{figure['w']:>8} {figure['saturated'][0]:>5}  "
                  + ", ".join(f"{m:.2f}" for m in margins), flush=True)
    (out / "record_scale.json").write_text(json.dumps(figures, indent=1) + "\n")
    print("field margins: " + (f"MISSED, below the {DEAD_BAND_DB} dB dead band" if thin else
                               f"every modulation {DEAD_BAND_DB} dB or more on both channels"))

    # manual code beside automatic branches
    print(f"{'manual code':<12} {'mod':<8} {'ADC below':>9} {'MER':>7} {'sat':>4} "
          f"{'shifts':<10} {'old MER':>8} {'old sat':>7}  (fixed against twin, dB)")
    print("    masks, masks with the record shift held at zero, tracked symbols per "
          "branch, correlator scale of branch 0")
    limited = False
    rows = [(code, 2) for code in MANUAL_CODES] + [(code, 3) for code in MANUAL_256]
    for code, mod in rows:
        level = -(63.0 - code)
        arguments = ((code, 63, 63, 63), args.symbols, args.seed)
        figure = run(*arguments, levels=(level, 0.0, 0.0, 0.0), mod=mod)
        old = without_shift(run, *arguments, levels=(level, 0.0, 0.0, 0.0), mod=mod)
        figures[f"manual: {code}, {MODULATIONS[mod]}"] = figure
        figures[f"manual, shift zero: {code}, {MODULATIONS[mod]}"] = old
        verdict, met = manual_row(figure)
        limited |= not met
        value = figure["fixed_vs_twin"]["overall_db"]
        old_value = old["fixed_vs_twin"]["overall_db"]
        print(f"{code:<12} {MODULATIONS[mod]:<8} {-level:>6.0f} dB {value:>7.2f} "
              f"{figure['saturated'][0]:>4} {','.join(map(str, figure['shifts'])):<10} "
              f"{old_value:>8.2f} {old['saturated'][0]:>7}  {verdict}", flush=True)
        with_branch, after = joined(figure["masks"])
        print(f"    masks {''.join(f'{m:x}' for m in figure['masks'])}, "
              f"shift zero {''.join(f'{m:x}' for m in old['masks'])}, "
              f"branch symbols {figure['tracked']}, scale {figure['scales'][0]}, "
              f"branch 0 in {with_branch} of {after} combined symbols from its first",
              flush=True)
    (out / "record_scale.json").write_text(json.dumps(figures, indent=1) + "\n")
    print("manual codes: " + ("MISSED, a row not met" if limited else
                              "every row met"))
    return 1 if failed or thin or limited else 0


if __name__ == "__main__":
    sys.exit(main())
