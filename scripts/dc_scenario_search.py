#!/usr/bin/env python3
# =============================================================================
# dc_scenario_search.py : confident wrong values next to the DC, by seed
# =============================================================================
"""Usage: PYTHONPATH=model scripts/dc_scenario_search.py --mod M
              --offsets O ... --seeds S ... [--phases P P P P]
              [--symbols 41] [--jobs 3] [--json FILE]
          PYTHONPATH=model scripts/dc_scenario_search.py --case FILE ...

Runs the bit-exact receiver model on the stream that the top-level
testbench captures: the zero codes of its lead-in, the first with the
discontinuity flag, then the ADC codes of the scenario. The scenario is a
clean channel, 128-sample guard, E = 4, every branch at carrier offset O,
branch levels 0, -1.5, -2.5 and -1 dB, and channel phases drawn from the
seed unless --phases gives them. --case runs a scenario file instead. Each
frame that names a transmitted symbol is checked as the wrong_signs key of
tests/tb/top/expect.py checks it with magnitude_min 4, and the script
prints those wrong signs per frame and per carrier.
"""

import argparse
import json
import os
import pathlib
import sys
from multiprocessing import Pool

for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

from cofdm import framer, receiver, stimulus  # noqa: E402

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "tests" / "tb" / "top"))
import expect  # noqa: E402
import run as testbench  # noqa: E402

CONFIDENT = 4

# levels in dB, delays in samples and ADC phases in ps of the clean offset scenarios
BRANCHES = [(0.0, 0, 0), (-1.5, 1, 450), (-2.5, 0, 880), (-1.0, 2, 1290)]

# The testbench's captures start 393 samples into its lead-in of zero codes
# (183 zeros behind the 6 us lead-in of clean_64qam)
CAPTURE_START = 393

# Timestamp of the first captured sample, which carries the discontinuity
# flag of the capture's start
FIRST_TIMESTAMP = 0xEF


# -----------------------------------------------------------------------------
# Scenario
# -----------------------------------------------------------------------------

def channel_phases(seed):
    rng = np.random.default_rng(seed)
    return [round(float(p), 1) for p in rng.uniform(0.0, 360.0, 4)]


def scenario(offset, seed, mod, symbols, phases=None):
    phases = phases or channel_phases(seed)
    branches = [{"gain_db": gain, "phase_deg": phase, "delay_samples": delay,
                 "phase_ps": adc_phase}
                for (gain, delay, adc_phase), phase in zip(BRANCHES, phases)]
    return {"name": f"search_{offset:+.3f}_{seed}", "symbols": symbols, "seed": seed,
            "mod": mod, "guard": 128, "early": 4, "enable": 15,
            "cfo_bins": offset, "branches": branches}


# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------

def lead_zeros(record):
    """Zero codes ahead of the stimulus in the captures, from the
    testbench's lead-in, which grows with each setup write."""
    config = record["config"]
    control = testbench.control_word(config, record["guards"][0])
    setup_us = 6.0 + (2.5 if control != testbench.CONTROL_RESET else 0.0) \
        + 2.5 * sum(1 for g in config["gains"] if g != testbench.GAIN_RESET)
    return round(setup_us * 96) - CAPTURE_START


def run(raw):
    case = stimulus.check_scenario(raw)
    sent, starts, _, codes = stimulus.build(case)
    record = stimulus.expected(case, sent, starts, codes[0][0].size)
    lead = lead_zeros(record)
    padded = [(np.concatenate([np.zeros(lead, dtype=np.int64), i]),
               np.concatenate([np.zeros(lead, dtype=np.int64), q])) for i, q in codes]
    streams = receiver.streams_from_channel(padded, FIRST_TIMESTAMP)
    for stream in streams:
        stream["disc"][0] = True
    unit = receiver.Receiver(record["config"], fixed=True)
    symbols = unit.run(streams)
    frames = [{"words": [int(w) for w in framer.frame_words(s)], "mod": int(s["mod"])}
              for s in symbols]
    for frame in frames:
        frame["mask"] = frame["words"][3] & 0xF
    expect.identify(frames, record)

    frequencies = expect.data_frequencies()
    named = [f for f in frames if f["symbol"] is not None]
    lost = sum(1 for f in frames if f["mask"] and f["symbol"] is None)
    per_frame, carriers, small = [], {}, 0
    for frame in named:
        soft = expect.soft_values(frame)
        bits = expect.transmitted_bits(record["bits"][frame["symbol"]], soft.size).astype(bool)
        wrong = ((soft < 0) != bits) & (soft != 0)
        confident = wrong & (np.abs(soft) >= CONFIDENT)
        small += int(np.count_nonzero(wrong & ~confident))
        if confident.any():
            per_frame.append((frame["words"][2], frame["symbol"], int(np.count_nonzero(confident))))
        width = 2 * (frame["mod"] + 1)
        for d in np.nonzero(confident.reshape(-1, width).any(axis=1))[0]:
            values = soft.reshape(-1, width)[d][confident.reshape(-1, width)[d]]
            carriers.setdefault(int(frequencies[d]), []).extend(abs(int(v)) for v in values)
    return {"name": raw["name"], "offset": case["cfo_bins"], "seed": case["seed"],
            "phases": [b["phase_deg"] for b in case["branches"]],
            "frames": len(named), "four": sum(1 for f in named if f["mask"] == 0xF),
            "lost": lost, "per_frame": per_frame, "carriers": carriers, "small": small}


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def line(result):
    confident = sum(n for _, _, n in result["per_frame"])
    carriers = " ".join(f"{k:+d}:{','.join(map(str, v))}" for k, v in sorted(result["carriers"].items()))
    frames = " ".join(f"{n}/{s}:{c}" for n, s, c in result["per_frame"])
    return (f"{result['name']:28s} offset {result['offset']:+.3f} seed {result['seed']:4d} "
            f"phases {','.join(f'{p:.1f}' for p in result['phases'])} "
            f"frames {result['frames']} four {result['four']} lost {result['lost']} "
            f"confident {confident} smaller {result['small']}"
            + (f" | count/symbol:signs {frames} | carrier:magnitudes {carriers}" if confident else ""))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="dc_scenario_search.py")
    parser.add_argument("--mod", type=int, choices=(2, 3), default=3)
    parser.add_argument("--offsets", type=float, nargs="+")
    parser.add_argument("--seeds", type=int, nargs="+")
    parser.add_argument("--case", nargs="+", help="scenario files to run instead")
    parser.add_argument("--phases", type=float, nargs=4, help="channel phases in degrees, for every seed")
    parser.add_argument("--symbols", type=int, default=41)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--json")
    args = parser.parse_args(argv)

    if args.case:
        raws = [json.loads(pathlib.Path(p).read_text()) for p in args.case]
    elif args.offsets and args.seeds:
        raws = [scenario(o, s, args.mod, args.symbols, args.phases)
                for o in args.offsets for s in args.seeds]
    else:
        parser.error("give --case, or --offsets and --seeds")
    with Pool(max(1, min(args.jobs, 4))) as pool:
        results = []
        for result in pool.imap(run, raws):
            print(line(result), flush=True)
            results.append(result)
    if args.json:
        pathlib.Path(args.json).write_text(json.dumps(results, indent=1) + "\n")
    failing = sum(1 for r in results if r["per_frame"] or r["lost"])
    print(f"{len(results)} runs, {failing} with a confident wrong value or a lost frame")
    return 0


if __name__ == "__main__":
    sys.exit(main())
