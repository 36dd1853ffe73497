#!/usr/bin/env python3
# =============================================================================
# steady_two_path_search.py : model search for steady two-path frame losses
# =============================================================================
"""Usage: python3 scripts/steady_two_path_search.py CASE [--seeds N]
          [--first S] [--jobs J] [--symbols K] [--list] [--write SEED]

CASE fixes the channel of one steady two-path case on the reference two-path
channel (second path -6 dB, 16 samples, in phase) at 30 dB, 64-QAM, every
branch at one level and under the AGC: e0-guard64 (CONTROL 0F06),
e0-guard128 (0F02, the branches of e0-guard64) or e2-guard128 (0F22).
Each seed is the stream seed (data and noise) and draws the four ADC
phases. The bit-exact model runs on the streams that the top-level
testbench captures, by the figures of late_window_search.py, with the
testbench's analogue samples and the AGC writes of the scenario, and
every combiner slot is kept, an empty one too. A frame after the first
one with every branch that lacks a branch is listed with the place of
each admitted window against its body start and whether its tail compare
fired. --write prints the scenario file of one seed.

The input lies at the AGC's target, so the loop holds code 32 and the
model keeps the codes fixed. A seed whose model AGC loads another code
while the stream runs is marked, because its samples then depend on the
testbench's gain stage.
"""

import argparse
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))

import late_window_search as search  # noqa: E402
from cofdm import agc, combiner, receiver, stimulus, timing  # noqa: E402

FULL = 0xF

# Input at the AGC's reset target, 15 dB below full scale
BACKOFF_DB = 15.0

# AGC b written with automatic mode and target 1E hex at scenario time 0,
# and the timestamp of the last sample before each write reaches its
# branch, the same in settings<b>.txt of every steady_* scenario
AGC_WORD = 0x1E01
AUTO_TIMES = (0x3CE, 0x49E, 0x576, 0x646)

# -----------------------------------------------------------------------------
# Steady two-path cases
# -----------------------------------------------------------------------------

CASE_A = {"guard": 64, "early": 0,
          "cfo": (0.115, 0.058, -0.103, -0.006),
          "phase_rad": (1.181, 5.560, 2.811, 3.633),
          "delays": (1, 2, 1, 7)}
CASE_B = {"guard": 128, "early": 2,
          "cfo": (0.177, -0.046, 0.179, 0.100),
          "phase_rad": (3.158, 1.783, 3.519, 0.687),
          "delays": (0, 3, 9, 7)}
CASES = {"e0-guard64": CASE_A,
         "e0-guard128": dict(CASE_A, guard=128),
         "e2-guard128": CASE_B}


def scenario(seed, name, symbols):
    channel = CASES[name]
    rng = np.random.default_rng(seed)
    adc_phases = rng.integers(0, 6, 4) * search.BAND_PS + rng.uniform(*search.PHASE_MARGIN_PS, 4)
    branches = [{"gain_db": 0.0, "phase_deg": round(float(np.degrees(channel["phase_rad"][b])), 1),
                 "cfo_bins": channel["cfo"][b], "delay_samples": channel["delays"][b],
                 "dc": [0, 0], "iq": [0.0, 0.0], "adc_ppm": 0.0, "phase_ps": int(adc_phases[b]),
                 "wander_ps": 0, "wander_period_us": 0, "gain_code": 32, "events": []}
                for b in range(4)]
    return {"name": f"steady_{name}_{seed}", "symbols": symbols, "seed": seed,
            "mod": 2, "guard": channel["guard"], "early": channel["early"], "enable": 15,
            "snr_db": 30.0, "cfo_bins": 0.0, "sco_ppm": 0.0, "backoff_db": BACKOFF_DB,
            "paths": [[0, 0.0, 0.0], [16, -6.0, 0.0]],
            "branches": branches, "resets": [], "analogue": True,
            "writes": [{"at_us": 0.0, "address": 0x49 + 16 * b, "data": AGC_WORD} for b in range(4)]}


# -----------------------------------------------------------------------------
# Tail compare of every window
# -----------------------------------------------------------------------------

# The model keeps the tail compare only until the next window, so each
# measurement copies it into the window it judged.
_measure = timing.Timing.measure


def measure_with_tail(self, n):
    late = bool(self.window_late)
    entry = self.history[1]
    _measure(self, n)
    if entry is not None and "window" in entry:
        entry["window"]["tail"] = late


timing.Timing.measure = measure_with_tail


# -----------------------------------------------------------------------------
# Model run from power-up
# -----------------------------------------------------------------------------

class AnalogueRun(search.Run):
    """The testbench reads the analogue samples with four decimals and
    quantises them behind the gain stage, at unity for code 32."""

    def __init__(self, raw):
        super().__init__(raw)
        _, _, radio, _ = stimulus.build(self.case)
        self.codes = []
        for lead, (real, imag) in zip(self.leads, radio.analogue):
            written = [np.array([float(f"{v:.4f}") for v in part]) for part in (real, imag)]
            i, q = agc.quantise(*written, (0.0, 0.0), agc.RESET_CODE)
            self.codes.append((np.concatenate([np.zeros(lead, np.int64), i, np.zeros(search.TAIL, np.int64)]),
                               np.concatenate([np.zeros(lead, np.int64), q, np.zeros(search.TAIL, np.int64)])))


def settings(case, b, time):
    plan = search.settings(case, True, time)
    values = dict(plan.changes[-1].values, auto=True)
    plan.changes.append(receiver.Change(AUTO_TIMES[b] - time, True, True, values))
    return plan


def run_seed(job):
    seed, args = job
    raw = scenario(seed, args.case, args.symbols)
    run = AnalogueRun(raw)
    unit = receiver.Receiver(run.config, fixed=True)
    streams, plans = [], []
    for b, (band, lead, (i, q)) in enumerate(zip(run.bands, run.leads, run.codes)):
        time = search.POWER_UP_TIME - lead + (band >= 3)
        disc = np.zeros(i.size, dtype=bool)
        disc[0] = True
        streams.append({"i": i, "q": q, "disc": disc,
                        "time": (time + np.arange(i.size)) & 0xFFFFFF})
        plans.append(settings(run.case, b, time))
    symbols = unit.run_branches(streams, plans)

    # a code load before the camera stream has ended at the ADC
    last = int(run.starts[-1]) + 1024 + run.case["guards"][-1]
    stepped = [b for b, branch in enumerate(unit.branches)
               if any(code != agc.RESET_CODE for n, code in branch.unit.agc.codes
                      if n < run.leads[b] + last + run.delays[b])]
    windows = [{w["time"]: w for w in branch.windows if w["track"]}
               for branch in unit.branches]

    frames = []
    for members, chosen, mod, guard in combiner.admit(symbols, run.config):
        places = {}
        for b, symbol in chosen.items():
            window = windows[b].get(symbol["time"])
            if window is None:
                continue
            places[b] = (run.offset(b, window["start"] - run.leads[b]), bool(window.get("tail")),
                         bool(symbol.get("fail")))
        frame = {"mask": sum(1 << b for b in members), "places": places, "symbol": None, "wrong": 0}
        if members:
            soft = combiner.combine_symbol(members, chosen, mod, guard, 0, True, True)["soft"]
            frame.update(run.judge(soft, members, {}, 0))
            frame["mask"] = sum(1 << b for b in members)
        frames.append(frame)

    # idle codes after the stream give frames that name no symbol
    named = [n for n, f in enumerate(frames) if f["symbol"] is not None]
    frames = frames[:named[-1] + 1] if named else frames
    return {"seed": seed, "raw": raw, "frames": frames, "stepped": stepped}


def verdict(frames):
    full = next((n for n, f in enumerate(frames) if f["mask"] == FULL), None)
    empty = [n for n, f in enumerate(frames) if f["mask"] == 0]
    short = [] if full is None else [n for n in range(full, len(frames)) if frames[n]["mask"] != FULL]
    wrong = [n for n, f in enumerate(frames) if f["wrong"]]
    return full, empty, short, wrong


def show(result, verbose):
    frames = result["frames"]
    full, empty, short, wrong = verdict(frames)
    if not (empty or short or wrong or verbose):
        return
    phases = [b["phase_ps"] for b in result["raw"]["branches"]]
    stepped = f", AGC stepped on {result['stepped']}" if result["stepped"] else ""
    print(f"seed {result['seed']} ADC phases {phases}{stepped}: {len(frames)} frames, first full "
          f"{full}, {0 if full is None else len(frames) - full} from it, empty {empty}, "
          f"short of a branch {short}, wrong signs {[(n, frames[n]['wrong']) for n in wrong]}")
    for n, f in enumerate(frames):
        if verbose or n in empty or n in short or n in wrong:
            places = ", ".join(f"{b}: {o:+d}{' tail' if t else ''}{' out' if x else ''}"
                               for b, (o, t, x) in sorted(f["places"].items()))
            print(f"    frame {n} mask {f['mask']:x} symbol {f['symbol']} wrong {f['wrong']} "
                  f"windows against body {{{places}}}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="steady_two_path_search.py")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--seeds", type=int, default=20)
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--symbols", type=int, default=24)
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--write", type=int, help="print the scenario of this seed")
    args = parser.parse_args(argv)

    if args.write is not None:
        print(search.layout(scenario(args.write, args.case, args.symbols)))
        return 0

    jobs = [(args.first + k, args) for k in range(args.seeds)]
    with ProcessPoolExecutor(args.jobs) as pool:
        results = list(pool.map(run_seed, jobs))
    counts = {"empty": 0, "short": 0, "wrong": 0, "unfull": 0, "stepped": 0}
    for result in results:
        show(result, args.list)
        full, empty, short, wrong = verdict(result["frames"])
        counts["empty"] += bool(empty)
        counts["short"] += bool(short)
        counts["wrong"] += bool(wrong)
        counts["unfull"] += full is None
        counts["stepped"] += bool(result["stepped"])
    print(f"{args.case}: seeds {args.first} to {args.first + args.seeds - 1}, {args.symbols} "
          f"symbols: {counts['empty']} with an empty frame, {counts['short']} with a frame short "
          f"of a branch after the first full one, {counts['wrong']} with wrong signs, "
          f"{counts['unfull']} never full, {counts['stepped']} with an AGC step")
    return 0


if __name__ == "__main__":
    sys.exit(main())
