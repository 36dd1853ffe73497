#!/usr/bin/env python3
# =============================================================================
# late_window_search.py : model seed search for late windows after acquisition
# =============================================================================
"""Usage: python3 scripts/late_window_search.py FORM [--seeds N] [--first S]
          [--jobs J] [--symbols K] [--resets R] [--list] [--write SEED]

FORM is power-up (256-QAM, 36 dB, E = 4, 128-sample guard), resets (the
same with whole-datapath resets into the running stream), e0-guard64 or
e0-guard128 (64-QAM, 30 dB, E = 0). Every form has the reference
two-path channel on all four branches at equal levels. Each seed draws
the echo phase, the branch phases, a carrier offset within 0.2 bin, the
ADC delays within 10 samples and the ADC phases.

The bit-exact model is run on the streams that the top-level testbench
captures: the lead-in of idle codes, the capture loss at power-up, the
CONTROL write in the lead-in, and for each datapath reset a new segment
whose timestamps restart. A symbol is named from its hard decisions as
the testbench names it, and its soft values of the wrong sign are
counted. --write prints the scenario file of one seed.
"""

import argparse
import json
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from cofdm import combiner, plan, receiver, stimulus  # noqa: E402

# -----------------------------------------------------------------------------
# Testbench figures
# -----------------------------------------------------------------------------

# Capture index of the first stimulus sample, with the CONTROL write in the
# lead-in, for ADC phases in each sixth of a sample. Word alignment slips
# one bit at a time, so the capture starts at a different sample in each
# band. Phases are drawn clear of the band edges, with room for the 250 ps
# longer clock path of ADC 2 (runs/late-window-scenarios.md).
BAND_PS = 10417 / 6
LEADS = (423, 432, 415, 424, 432, 416)
PHASE_MARGIN_PS = (300, 1180)

# Timestamp of the first stimulus sample in bands 0 to 2. From band 3 on a
# sample reaches clk_dp one cycle later.
POWER_UP_TIME = 662

# Idle codes after the stimulus, in which the last windows are flushed
TAIL = 4 * 1152

# Timestamp of the last sample before the CONTROL write reaches the timing
# units (settings<b>.txt of two_path_e0_seed249 at 48d39a4)
CONTROL_TIME = 0x1E6

# A datapath reset written at a scenario time on the 0.25 us grid keeps ADC
# samples up to at_us * 96 + RESET_END and restarts each branch at ADC
# sample at_us * 96 + RESET_FIRST with timestamp RESET_TIME, by phase band
# (runs/late-window-scenarios.md). Off the grid the SPI write moves the
# release by a sample either way.
RESET_GRID_US = 0.25
RESET_END = (195, 195, 195, 195, 194, 194)
RESET_FIRST = (738, 738, 738, 737, 738, 737)
RESET_TIME = (32, 32, 32, 32, 33, 32)

# Samples from the end of the next window to the last record of a symbol
RECORD_LAG = 200

# Data carriers this close to the DC, counted apart
NEAR_DC = 3

FORMS = {
    "power-up":    {"mod": 3, "snr": 36.0, "guard": 128, "early": 4, "resets": False},
    "resets":      {"mod": 3, "snr": 36.0, "guard": 128, "early": 4, "resets": True},
    "e0-guard64":  {"mod": 2, "snr": 30.0, "guard": 64,  "early": 0, "resets": False},
    "e0-guard128": {"mod": 2, "snr": 30.0, "guard": 128, "early": 0, "resets": False},
}


# -----------------------------------------------------------------------------
# Scenario of one seed
# -----------------------------------------------------------------------------

def scenario(seed, form, symbols):
    rng = np.random.default_rng(seed)
    delays = rng.integers(0, 11, 4)
    delays -= delays.min()
    phases = rng.uniform(0.0, 360.0, 4)
    echo = float(rng.uniform(0.0, 360.0))
    cfo = round(float(rng.uniform(-0.2, 0.2)), 3)
    adc_phases = rng.integers(0, 6, 4) * BAND_PS + rng.uniform(*PHASE_MARGIN_PS, 4)
    branches = [{"gain_db": 0.0, "phase_deg": round(float(phases[b]), 1),
                 "delay_samples": int(delays[b]), "dc": [0, 0], "iq": [0.0, 0.0],
                 "adc_ppm": 0.0, "phase_ps": int(adc_phases[b]), "wander_ps": 0,
                 "wander_period_us": 0, "gain_code": 32, "events": []}
                for b in range(4)]
    return {"name": f"late_window_{form}_{seed}", "symbols": symbols, "seed": seed,
            "mod": FORMS[form]["mod"], "guard": FORMS[form]["guard"],
            "early": FORMS[form]["early"], "enable": 15,
            "snr_db": FORMS[form]["snr"], "cfo_bins": cfo, "sco_ppm": 0.0,
            "paths": [[0, 0.0, 0.0], [16, -6.0, round(echo, 1)]],
            "branches": branches, "resets": [], "writes": []}


def settings(case, first, time):
    """Settings of one segment as the timing unit sees them in the testbench,
    time being the timestamp of its first sample."""
    control = {"guard": case["guards"][0], "early": case["early"], "enable": True,
               "gain": 32, "loss": False, "auto": False, "target": 30}
    if not first:
        return receiver.Settings(dict(control), [], flush=False)
    start = dict(control, guard=128, early=4, loss=True)
    changes = [receiver.Change(-1, False, False, dict(start, loss=False))]
    if (control["guard"], control["early"]) != (128, 4):
        changes.append(receiver.Change(CONTROL_TIME - time, True, True, dict(control)))
    return receiver.Settings(start, changes, flush=False)


# -----------------------------------------------------------------------------
# Model run
# -----------------------------------------------------------------------------

class Run:

    def __init__(self, raw):
        self.case = stimulus.check_scenario(raw)
        self.sent, self.starts, _, codes = stimulus.build(self.case)
        self.delays = [b["delay_samples"] for b in self.case["branches"]]
        self.bands = [int(b["phase_ps"] // BAND_PS) for b in self.case["branches"]]
        self.leads = [LEADS[band] for band in self.bands]
        self.codes = [(np.concatenate([np.zeros(lead, np.int64), i, np.zeros(TAIL, np.int64)]),
                       np.concatenate([np.zeros(lead, np.int64), q, np.zeros(TAIL, np.int64)]))
                      for lead, (i, q) in zip(self.leads, codes)]
        self.config = stimulus.receiver_config(self.case)
        self.bits = np.array([np.asarray(b, dtype=bool) for b in self.sent.bits])

    def segment(self, first, last, index):
        """Frames of one segment, from power-up (first None) or the datapath
        reset at first us, up to the reset at last us (None to the end)."""
        unit = receiver.Receiver(self.config, fixed=True)
        streams, plan, begins = [], [], []
        for band, lead, (i, q) in zip(self.bands, self.leads, self.codes):
            if first is None:
                begin, time = 0, POWER_UP_TIME - lead + (band >= 3)
            else:
                begin = round(first * 96) + RESET_FIRST[band] + lead
                time = RESET_TIME[band]
            end = i.size if last is None else round(last * 96) + RESET_END[band] + lead
            disc = np.zeros(end - begin, dtype=bool)
            disc[0] = True
            streams.append({"i": i[begin:end], "q": q[begin:end], "disc": disc,
                            "time": (time + np.arange(end - begin)) & 0xFFFFFF})
            item = settings(self.case, first is None, time)
            item.flush = last is not None
            plan.append(item)
            begins.append(begin)
        symbols = unit.run_branches(streams, plan)
        starts = [{w["time"]: w["start"] + begin - lead for w in branch.windows
                   if w["track"] and not w["cleared"]}
                  for branch, begin, lead in zip(unit.branches, begins, self.leads)]

        frames = []
        for members, chosen, mod, guard in combiner.admit(symbols, self.config):
            if not members:
                continue
            symbol = combiner.combine_symbol(members, chosen, mod, guard, 0, True, True)
            places = {b: starts[b][chosen[b]["time"]] for b in members}
            offsets = {b: self.offset(b, place) for b, place in places.items()}
            frame = dict(self.judge(symbol["soft"], members, offsets, min(places.values())),
                         segment=index, cut=False)

            # The records of a symbol leave while the next window is taken,
            # so a reset before the end of that window cuts them.
            after = max(places.values()) + 2 * 1024 + self.case["guards"][0] + RECORD_LAG
            if last is not None and after > round(last * 96) + min(RESET_END):
                frame.update(cut=True, symbol=None, wrong=0)
            frames.append(frame)
        return frames

    def offset(self, b, index):
        """Window start against the body start of the nearest symbol, in samples."""
        bodies = [s + g + self.delays[b] for s, g in zip(self.starts, self.case["guards"])
                  if s >= 0]
        return int(min((index - body for body in bodies), key=abs))

    def judge(self, soft, members, offsets, index):
        """Name the symbol from the nonzero soft values, as the wrong_signs
        check with erasures does, and count its wrong signs."""
        soft = np.asarray(soft, dtype=np.int64)
        decided = soft != 0
        wrong = np.count_nonzero((soft[decided] < 0) != self.bits[:, :soft.size][:, decided],
                                 axis=1)
        best = int(np.argmin(wrong))
        named = decided.any() and wrong[best] < 0.1 * np.count_nonzero(decided)
        signs = ((soft < 0) != self.bits[best, :soft.size]) & decided
        near = np.repeat(np.abs(plan.DATA_FREQS) <= NEAR_DC, soft.size // plan.DATA_CARRIERS)
        return {"mask": sum(1 << b for b in members), "offsets": offsets,
                "symbol": best if named else None, "wrong": int(wrong[best]) if named else 0,
                "near": int(np.count_nonzero(signs & near)) if named else 0,
                "decided": bool(decided.any()), "at_us": index / 96.0}


# -----------------------------------------------------------------------------
# Forms
# -----------------------------------------------------------------------------

def power_up(job):
    seed, args = job
    raw = scenario(seed, args.form, args.symbols)
    run = Run(raw)
    return {"seed": seed, "raw": raw, "frames": run.segment(None, None, 0)}


def with_resets(job):
    """Datapath resets 40 to 50 us after the first frame of all four branches."""
    seed, args = job
    raw = scenario(seed, args.form, args.symbols)
    run = Run(raw)
    gaps = np.random.default_rng(seed + 100000).uniform(40.0, 50.0, args.resets)
    frames, first, index = [], None, 0
    length = (1024 + run.case["guards"][0]) / 96
    while True:
        # acquisition takes about seven symbols, so fourteen show the first full frame
        probe = None if index == args.resets else (first or 0) + 14 * length
        part = run.segment(first, probe, index)
        full = [f for f in part if f["mask"] == 0xF]
        if index == args.resets or not full:
            frames += part
            break

        # combined when the symbol of the first full frame has ended
        combined_us = full[0]["at_us"] + length
        at_us = RESET_GRID_US * round((combined_us + gaps[index]) / RESET_GRID_US)
        frames += run.segment(first, at_us, index)
        raw["resets"].append({"domain": "datapath", "at_us": at_us, "length_ns": 2500})
        first = at_us
        index += 1
    return {"seed": seed, "raw": raw, "frames": frames}


def failed(frame):
    """Wrong signs, or decisions that name no symbol, outside a frame that a
    reset cuts."""
    return not frame["cut"] and (frame["wrong"] > 0 or
                                 (frame["symbol"] is None and frame["decided"]))


def past(frame):
    """A combined window that starts after the body start of its symbol."""
    return not frame["cut"] and max(frame["offsets"].values()) > 0


def show(result, verbose):
    frames = result["frames"]
    marked = [f for f in frames if failed(f) or past(f)]
    if not (marked or verbose):
        return
    raw = result["raw"]
    print(f"seed {result['seed']} cfo {raw['cfo_bins']:+.3f} delays "
          f"{[b['delay_samples'] for b in raw['branches']]} resets "
          f"{[r['at_us'] for r in raw['resets']]}: {len(frames)} frames, "
          f"{sum(failed(f) for f in frames)} with wrong signs, "
          f"{sum(past(f) for f in frames)} with a window past its body")
    for f in frames:
        if f in marked or verbose:
            print(f"    segment {f['segment']} at {f['at_us']:7.1f} us mask "
                  f"{f['mask']:x} symbol {f['symbol']} wrong {f['wrong']} "
                  f"({f['near']} near the DC) window against body {f['offsets']}")


def layout(raw):
    """A scenario file in the layout of tests/cases, one branch a line."""
    lines = ["{"]
    for key, value in raw.items():
        if key == "branches":
            rows = [json.dumps(b) for b in value]
            lines.append('  "branches": [\n    ' + ",\n    ".join(rows) + "\n  ],")
        elif key == "resets" and value:
            rows = [json.dumps(r) for r in value]
            lines.append('  "resets": [\n    ' + ",\n    ".join(rows) + "\n  ],")
        else:
            lines.append(f"  {json.dumps(key)}: {json.dumps(value)},")
    lines.append('  "expect": {}')
    return "\n".join(lines) + "\n}"


def main(argv=None):
    parser = argparse.ArgumentParser(prog="late_window_search.py")
    parser.add_argument("form", choices=sorted(FORMS))
    parser.add_argument("--seeds", type=int, default=20)
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--symbols", type=int, default=24)
    parser.add_argument("--resets", type=int, default=5)
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--write", type=int, help="print the scenario of this seed")
    args = parser.parse_args(argv)
    work = with_resets if FORMS[args.form]["resets"] else power_up

    if args.write is not None:
        print(layout(work((args.write, args))["raw"]))
        return 0

    jobs = [(args.first + k, args) for k in range(args.seeds)]
    with ProcessPoolExecutor(args.jobs) as pool:
        results = list(pool.map(work, jobs))
    wrong = late = 0
    signs = near = 0
    for result in results:
        show(result, args.list)
        wrong += any(failed(f) for f in result["frames"])
        late += any(past(f) for f in result["frames"])
        placed = [f for f in result["frames"] if not f["cut"] and not past(f)]
        signs += sum(f["wrong"] for f in placed)
        near += sum(f["near"] for f in placed)
    print(f"{args.form}: seeds {args.first} to {args.first + args.seeds - 1}, "
          f"{args.symbols} symbols: {wrong} with wrong signs, {late} with a "
          f"combined window past its body; frames with every window at or before "
          f"its body carry {signs} wrong signs, {near} of them on carriers within "
          f"{NEAR_DC} of the DC")
    return 0


if __name__ == "__main__":
    sys.exit(main())
