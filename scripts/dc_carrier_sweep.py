#!/usr/bin/env python3
# =============================================================================
# dc_carrier_sweep.py : decisions next to the ADC's DC over offset
# =============================================================================
"""Usage: PYTHONPATH=model scripts/dc_carrier_sweep.py --mod M
              (--sweep FROM TO STEP | --offsets O ...) [--others A B C]
              [--gains G G G G] [--symbols 48] [--seed 107] [--reach 4]
              [--jobs 3] [--min-frames 21] [--all] [--json FILE]

Runs the bit-exact receiver model on a clean channel, 128-sample guard,
E = 4, four branches, at each carrier offset O (bins). Without --others
every branch has offset O. With --others branch 0 has O and branches 1 to 3
have A, B and C. --gains sets the four branch levels in dB. Every combined
frame after the first is compared with the symbol sent, and for each data
carrier within --reach bins of branch 0's DC (carrier -O) the script counts
soft values, zeros and wrong signs by magnitude, and gives the carrier's
MER over the frames in which some branch combined it. A run with fewer
than --min-frames counted frames makes the script fail.
"""

import argparse
import json
import os
import sys
from multiprocessing import Pool

for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

from cofdm import combiner, plan, qam, receiver, stimulus  # noqa: E402

GUARD = 128
EARLY = 4
SOFT_MAX = combiner.SOFT_MAX
FREQUENCIES = plan.freq_of_bin(plan.POSITION_BINS[plan.DATA_POSITIONS])

# levels, delays and ADC phases of the clean 256-QAM offset scenarios
BRANCHES = [(0.0, 0, 0), (-1.5, 1, 450), (-2.5, 0, 880), (-1.0, 2, 1290)]


# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------

def scenario(offset, others, gains, mod, symbols, seed):
    offsets = [offset] + list(others) if others else [0.0] * 4
    gains = gains or [gain for gain, _, _ in BRANCHES]
    branches = [{"gain_db": gain, "delay_samples": delay, "phase_ps": phase,
                 "cfo_bins": own}
                for (_, delay, phase), gain, own in zip(BRANCHES, gains, offsets)]
    return stimulus.check_scenario({
        "name": "dc_carrier_sweep", "symbols": symbols, "seed": seed,
        "mod": mod, "guard": GUARD, "early": EARLY,
        "cfo_bins": 0.0 if others else offset, "branches": branches})


def sent_index(sent, time):
    """Sent symbol whose body starts nearest the window start."""
    bodies = sent.starts + np.asarray(sent.guards)
    index = int(np.argmin(np.abs(bodies - time)))
    return index if abs(int(bodies[index]) - time) < GUARD // 2 else None


def near_carriers(offset, reach):
    """Data carriers within reach bins of the DC at carrier -offset, and
    their columns in the frame."""
    span = int(np.ceil(reach + abs(offset)))
    near = [int(k) for k in np.arange(-span, span + 1)
            if abs(k + offset) <= reach and k % plan.PILOT_STEP != 0]
    return near, {k: int(np.nonzero(FREQUENCIES == k)[0][0]) for k in near}


def sent_frames(combined, slots, sent, mod):
    """Every combined frame after the first, with its soft values, sent
    bits and levels, their power and the equalised carriers, or None where
    no symbol of mod was sent there."""
    m = 2 * qam.bits_per_axis(mod)
    first = True
    for symbol, (members, admitted, _, _) in zip(combined, slots):
        if not members:
            continue
        if first:
            first = False
            continue
        time = min(int(admitted[b]["time"]) for b in members)
        index = sent_index(sent, time)
        if index is None or sent.mods[index] != mod:
            yield members, admitted, None
            continue
        levels = np.asarray(sent.levels[index])
        yield members, admitted, (
            np.asarray(symbol["soft"]).reshape(-1, m),
            np.asarray(sent.bits[index]).reshape(-1, m).astype(bool),
            levels, np.mean(np.abs(levels) ** 2), np.asarray(symbol["eq"]))


def nco_bins(word):
    word = int(word) & 0xFFFFFF
    return (word - (1 << 24) if word >= 1 << 23 else word) / (1 << 14)


def count_signs(entry, values, bits):
    wrong = ((values < 0) != bits) & (values != 0)
    entry["values"] += values.size
    entry["zeros"] += int(np.count_nonzero(values == 0))
    for magnitude in np.abs(values[wrong]):
        entry["wrong"][int(magnitude)] += 1
    entry["frames_wrong"] += int(np.any(wrong))
    return int(np.count_nonzero(wrong))


def run(job):
    offset, others, gains, mod, symbols, seed, reach = job
    case = scenario(offset, others, gains, mod, symbols, seed)
    sent, _, _, codes = stimulus.build(case)
    unit = receiver.Receiver(stimulus.receiver_config(case), fixed=True,
                             qam256=True)
    combined = unit.run(receiver.streams_from_channel(codes))
    slots = combiner.admit(unit.branch_symbols, unit.config)

    # carriers near branch 0's DC
    near, columns = near_carriers(offset, reach)
    tally = {k: {"values": 0, "zeros": 0, "wrong": [0] * (SOFT_MAX + 1),
                 "error": 0.0, "combined": 0, "erased": [0] * 5,
                 "frames_wrong": 0} for k in near}
    frames = 0
    skipped = 0
    words = []

    # every combined frame after the first against the symbol sent
    for members, admitted, frame in sent_frames(combined, slots, sent, mod):
        if frame is None:
            skipped += 1
            continue
        frames += 1
        soft, bits, levels, power, eq = frame
        for k in near:
            d = columns[k]
            entry = tally[k]
            count_signs(entry, soft[d], bits[d])

            # members that erased the carrier
            erased = 0
            for b in members:
                record = admitted[b]["records"]
                at = np.nonzero(record["bin"] == k % plan.N)[0]
                if at.size and record["w"][at[0]] == 0 and \
                        record["z_re"][at[0]] == 0 and record["z_im"][at[0]] == 0:
                    erased += 1
            entry["erased"][erased] += 1
            if erased < len(members):
                entry["combined"] += 1
                entry["error"] += float(np.abs(eq[d] - levels[d]) ** 2 / power)

    # NCO words in track, in bins
    for item in unit.branches:
        tracked = [nco_bins(w["nco"]) for w in item.windows if w["track"]]
        words.append([min(tracked), max(tracked)] if tracked else None)
    return {"offset": offset, "others": list(others or []),
            "gains": [b["gain_db"] for b in case["branches"]], "mod": mod,
            "seed": seed, "symbols": symbols, "frames": frames,
            "skipped": skipped, "nco": words, "carriers": tally}


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def mer_text(entry):
    if not entry["combined"]:
        return "erased"
    if entry["error"] == 0:
        return "inf"
    return f"{-10 * np.log10(entry['error'] / entry['combined']):.1f}"


def report(results, show_all, min_frames):
    print("| Offset | Carrier | Distance | Frames | Values | Zeros | Wrong "
          "| Magnitudes 1 to 7 | Frames wrong | MER (dB) |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    for result in results:
        offset = result["offset"]
        for k, entry in sorted(result["carriers"].items(), key=lambda x: int(x[0])):
            wrong = sum(entry["wrong"])
            if not show_all and not wrong:
                continue
            spread = " ".join(str(v) for v in entry["wrong"][1:])
            print(f"| {offset:+.3f} | {int(k):+d} | {int(k) + offset:+.3f} "
                  f"| {result['frames']} | {entry['values']} | {entry['zeros']} "
                  f"| {wrong} | {spread} | {entry['frames_wrong']} "
                  f"| {mer_text(entry)} |")

    # Totals
    values = zeros = wrong = confident = 0
    erased = lost = frames = 0
    for result in results:
        frames += result["frames"]
        for entry in result["carriers"].values():
            values += entry["values"]
            zeros += entry["zeros"]
            wrong += sum(entry["wrong"])
            confident += sum(entry["wrong"][4:])
            erased += sum(n * count for n, count in enumerate(entry["erased"]))
            lost += entry["erased"][4]
    print(f"\n{len(results)} runs, {frames} frames, {values} soft values, "
          f"{zeros} zeros, {wrong} wrong signs, {confident} of magnitude 4 or "
          f"more, {erased} carriers erased on a branch ({erased / frames:.2f} "
          f"a frame), {lost} on every branch ({lost / frames:.2f} a frame)")
    summary(results)
    short = [r for r in results if r["frames"] < min_frames]
    for result in short:
        print(f"offset {result['offset']:+.3f}: {result['frames']} frames "
              f"counted, {min_frames} asked")
    return 1 if short else 0


# Wrong signs by the carrier's distance to the DC and the DC's distance to
# its nearest bin, which sets how much of a residual DC leaks into the
# other bins.
DISTANCES = [0.0, 0.75, 1.0, 1.25, 1.5, 1.75, 2.0, 4.01]
LEAKS = [0.0, 0.025, 0.075, 0.125, 0.175, 0.225, 0.275, 0.325, 0.375, 0.425,
         0.501]


def band(value, edges):
    for i in range(len(edges) - 1):
        if edges[i] <= value < edges[i + 1]:
            return i
    return None


def print_grid(title, heads, table, cell_of):
    print("\n" + title + "\n")
    print("| DC to bin | " + " | ".join(heads) + " |")
    print("|---" * (len(heads) + 1) + "|")
    for row in range(len(LEAKS) - 1):
        if not any((row, column) in table for column in range(len(heads))):
            continue
        cells = [cell_of(row, column) for column in range(len(heads))]
        low, high = LEAKS[row], min(LEAKS[row + 1], 0.5)
        print(f"| {low:.3f} to {high:.3f} | " + " | ".join(cells) + " |")


def summary(results):
    table = {}
    for result in results:
        offset = result["offset"]
        leak = abs(offset - round(offset))
        row = band(leak, LEAKS)
        for k, entry in result["carriers"].items():
            column = band(abs(int(k) + offset), DISTANCES)
            if row is None or column is None:
                continue
            cell = table.setdefault((row, column), [0, 0, 0, None])
            cell[0] += sum(entry["wrong"])
            cell[1] += sum(entry["wrong"][4:])
            cell[2] = max([cell[2]] + [m for m, n in enumerate(entry["wrong"]) if n])
            if entry["combined"] == result["frames"] and entry["error"] > 0:
                mer = -10 * np.log10(entry["error"] / entry["combined"])
                cell[3] = mer if cell[3] is None else min(cell[3], mer)
    heads = [f"{DISTANCES[i]:.2f} to {min(DISTANCES[i + 1], 4.0):.2f}"
             for i in range(len(DISTANCES) - 1)]
    def wrong_cell(row, column):
        wrong, confident, worst, _ = table.get((row, column), (0, 0, 0, None))
        if wrong:
            return f"{wrong}, {confident}, {worst}"
        return "0" if (row, column) in table else ""

    def mer_cell(row, column):
        mer = table.get((row, column), (0, 0, 0, None))[3]
        return "" if mer is None else f"{mer:.1f}"

    print_grid("Wrong signs, of magnitude 4 or more, and the largest magnitude, "
               "by the DC's distance to its nearest bin (rows) and the carrier's "
               "distance to the DC (columns), in bins:", heads, table, wrong_cell)
    print_grid("Lowest MER in dB of a carrier combined in every frame, on the "
               "same grid:", heads, table, mer_cell)


def load(paths):
    results = []
    for path in paths:
        with open(path) as handle:
            results += json.load(handle)
    return results


def main(argv=None):
    parser = argparse.ArgumentParser(prog="dc_carrier_sweep.py")
    parser.add_argument("--mod", type=int, choices=(0, 1, 2, 3))
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--sweep", type=float, nargs=3,
                       metavar=("FROM", "TO", "STEP"))
    group.add_argument("--offsets", type=float, nargs="+")
    group.add_argument("--read", nargs="+", metavar="JSON",
                       help="report earlier runs instead of running")
    parser.add_argument("--others", type=float, nargs=3)
    parser.add_argument("--gains", type=float, nargs=4)
    parser.add_argument("--symbols", type=int, default=48)
    parser.add_argument("--seed", type=int, default=107)
    parser.add_argument("--reach", type=float, default=4.0)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--min-frames", type=int, default=21)
    parser.add_argument("--all", action="store_true",
                        help="every carrier, not only those with a wrong sign")
    parser.add_argument("--json")
    args = parser.parse_args(argv)

    if args.read:
        results = load(args.read)
        return report(results, args.all, args.min_frames)
    if args.mod is None:
        parser.error("--mod is needed unless --read is given")

    if args.sweep:
        start, stop, step = args.sweep
        count = int(round((stop - start) / step)) + 1
        offsets = [round(start + i * step, 6) for i in range(count)]
    else:
        offsets = args.offsets
    jobs = [(o, args.others, args.gains, args.mod, args.symbols, args.seed,
             args.reach) for o in offsets]
    with Pool(max(1, min(args.jobs, 4))) as pool:
        results = pool.map(run, jobs)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(results, handle, indent=1)
    return report(results, args.all, args.min_frames)


if __name__ == "__main__":
    sys.exit(main())
