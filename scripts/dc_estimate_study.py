#!/usr/bin/env python3
# =============================================================================
# dc_estimate_study.py : DC estimate from the guard and its copy
# =============================================================================
"""Usage: PYTHONPATH=model scripts/dc_estimate_study.py
              (--sweep FROM TO STEP | --offsets O ... | --check O ...
               | --read FILE ...)
              [--methods loop hold guard turned exact]
              [--conditions clean noisy] [--mod 3] [--guard 128]
              [--symbols 48] [--seed 107] [--segment L] [--gain-shift 2]
              [--gate 0.0625] [--fraction-bits 14] [--erase off]
              [--jobs 3] [--min-frames 21] [--json FILE]

Runs the bit-exact receiver model, every branch at carrier offset O (bins),
with the front end's DC removal replaced at run time by one of:

  loop    the DC loop of the product (shift 13)
  hold    the loop until the first boundary, then its estimate held
  guard   the loop until the first boundary, then an estimate held and
          moved once a symbol by the guard and its copy
  turned  as guard, but from the front end's own output and NCO phasors:
          with Z0, Z1 the sums of the corrected samples and P0, P1 the sums
          of the derotating phasors over the segment and its copy, the
          signal cancels in Z1 - Z0 and the DC left after the held value is
          (Z1 - Z0) / (P1 - P0), so no turn c is formed
  exact   the loop until the first boundary, then the ADC's own offset,
          which no receiver knows, as the floor of the channel

The erasure next to the ADC's DC is off unless --erase names a rule
(product: the estimator's rule of section 6.15; near: only the carrier
within 1/16 bin of the DC, from word bits 16 to 10).

The guard estimate sums the raw samples x (16 times the ADC code) over the
last --segment samples of the guard before the window (S0, by default 64
with the 128-sample guard and 27 with the 64-sample one, after the gain
step that lands on samples b + 9 to b + 32 of Front end section 4.2.4.5)
and over their copies 1,024 samples later (S1). The
signal part of the copy is the guard turned by the carrier offset,
c = exp(j 2 pi o) with o the NCO word in bins, and the DC is not turned, so

  DC = (S1 - c S0) / (L (1 - c))

for a segment of L samples. Update u (from 0) moves the held value by 2^-s
of the difference, s = min(u, --gain-shift), so the first updates average
and the later ones smooth. The value holds while the DC lies within --gate
bin of a bin, where 1 - c is small. --fraction-bits rounds the word's
fraction before c is formed, as a table would.

Conditions: clean is a flat channel without noise, noisy the reference
two-path channel (second path -6 dB at 16 samples) at 30 dB carrier SNR
with the camera clock +20 ppm off. Both have ADC DC offsets of
(12, -8), (-5, 9), (20, 3) and (-14, -11) LSB on branches 0 to 3.

The script prints the DC error of every method over time from reset, and
for the data carriers within 4 bins of the DC the wrong signs by magnitude
and the MER over the frames in which some branch combined them, with the
grid of scripts/dc_carrier_sweep.py. A run with fewer than --min-frames
counted frames makes the script fail. --check runs the loop method and the
product's front end on the same codes and fails unless every frame is
equal.
"""

import argparse
import json
import os
import sys
from multiprocessing import Pool
from pathlib import Path

for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dc_carrier_sweep as sweep  # noqa: E402
from cofdm import (combiner, estimator, frontend, receiver, stimulus,  # noqa: E402
                   timing)

EARLY     = 4
STEP_END  = 32
REACH     = 4.0
FAR       = 8.0
BLOCK     = 1152
DC_CODES  = [(12, -8), (-5, 9), (20, 3), (-14, -11)]
CONDITIONS = {
    "clean": {"snr_db": None, "paths": [[0, 0.0, 0.0]], "sco_ppm": 0.0},
    "noisy": {"snr_db": 30.0, "paths": [[0, 0.0, 0.0], [16, -6.0, 0.0]],
              "sco_ppm": 20.0},
}
METHODS = ("loop", "hold", "guard", "turned", "exact")
SHOWN_BLOCKS = (1, 2, 4, 6, 8, 10, 15, 20, 30, 40)
GATE_CLASSES = {"below 1/16": lambda leak: leak < 1 / 16,
                "1/16 or more": lambda leak: leak >= 1 / 16}


def groups(results):
    """Results by condition, method and the DC's distance to its nearest bin."""
    for condition in CONDITIONS:
        for method in METHODS:
            for name, test in GATE_CLASSES.items():
                group = [r for r in results
                         if r["condition"] == condition and r["method"] == method
                         and test(abs(r["offset"] - round(r["offset"])))]
                if group:
                    yield condition, method, name, group


# -----------------------------------------------------------------------------
# Front end with the study's DC removal
# -----------------------------------------------------------------------------

class StudyFrontEnd(frontend.FrontEnd):
    """The product's front end with its DC removal replaced after lock.

    Before the timing unit has a boundary every method runs the product's
    loop. With a boundary, hold and guard subtract a held value, whose
    accumulator image is kept so that a restart goes on from it.
    """

    method = "loop"
    truth = 0j
    segment = 64
    gain_shift = 2
    gate = 1 / 16
    fraction_bits = 14

    def reset(self):
        super().reset()
        self.timing = None
        self.n = -1
        self.held = None
        self.boundary = None
        self.window = None
        self.sums = [0j] * 4
        self.trace = []
        self.updates = []

    def step(self, n, code_i, code_q, disc=False):
        self.n = n
        phase = self.phase
        out_i, out_q, word = super().step(n, code_i, code_q, disc)
        if self.method == "turned" and self.held is not None and not disc:
            cosine, sine = frontend.cos_sin(phase)
            self.turned_step(n, complex(out_i, out_q), complex(cosine, -sine))
        return out_i, out_q, word

    def dc_fixed(self, code_i, code_q, disc=False):
        n = self.n
        unit = self.timing
        locked = unit is not None and unit.state != timing.ACQUIRE \
            and unit.boundary is not None
        if self.method == "loop":
            locked = False

        # Hand-over to and from the held value
        if locked and self.held is None:
            self.held = complex(self.dc_i >> frontend.DC_SHIFT,
                                self.dc_q >> frontend.DC_SHIFT)
            if self.method == "exact":
                self.held = self.truth * (1 << frontend.CODE_SHIFT)
        elif not locked and self.held is not None:
            self.dc_i = int(round(self.held.real)) << frontend.DC_SHIFT
            self.dc_q = int(round(self.held.imag)) << frontend.DC_SHIFT
            self.held = None
            self.window = None
            self.updates = []

        if self.held is None or disc:
            self.trace.append(complex(self.dc_i >> frontend.DC_SHIFT,
                                      self.dc_q >> frontend.DC_SHIFT))
            return super().dc_fixed(code_i, code_q, disc)

        x = complex(int(code_i) << frontend.CODE_SHIFT,
                    int(code_q) << frontend.CODE_SHIFT)
        self.place(unit)
        if self.method == "guard":
            self.guard_step(n, x)
        applied_i = int(np.floor(self.held.real + 0.5))
        applied_q = int(np.floor(self.held.imag + 0.5))
        self.trace.append(complex(applied_i, applied_q))
        self.dc_i = applied_i << frontend.DC_SHIFT
        self.dc_q = applied_q << frontend.DC_SHIFT
        return (frontend.saturate(int(x.real) - applied_i),
                frontend.saturate(int(x.imag) - applied_q))

    def place(self, unit):
        """Segment of the guard ahead of the window, from the newest boundary."""
        if unit.boundary != self.boundary:
            self.boundary = unit.boundary
            last = unit.boundary + unit.guard - unit.early_setting() - 1
            self.window = (last - self.segment + 1, last, self.word)
            self.sums = [0j] * 4

    def gated(self, word):
        offset = frontend.signed_word(word) / frontend.BIN_WORD
        step = 2.0 ** -self.fraction_bits
        offset = np.floor(offset / step + 0.5) * step
        return offset, abs(offset - round(offset)) < self.gate

    def guard_step(self, n, x):
        if self.window is None:
            return
        first, last, word = self.window
        if first <= n <= last:
            self.sums[0] += x
        elif first + timing.N <= n <= last + timing.N:
            self.sums[1] += x
        if n != last + timing.N:
            return
        self.window = None
        if self.word != word:
            return

        # DC from the guard and its copy, turned by the NCO word
        offset, gated = self.gated(word)
        if gated:
            return
        turn = np.exp(2j * np.pi * offset)
        estimate = (self.sums[1] - turn * self.sums[0]) / (self.segment * (1 - turn))
        shift = min(len(self.updates), self.gain_shift)
        self.held += (estimate - self.held) * 2.0 ** -shift
        self.updates.append(estimate)

    def turned_step(self, n, out, phasor):
        if self.window is None:
            return
        first, last, word = self.window
        if first <= n <= last:
            self.sums[0] += out
            self.sums[2] += phasor
        elif first + timing.N <= n <= last + timing.N:
            self.sums[1] += out
            self.sums[3] += phasor
        if n != last + timing.N:
            return
        self.window = None
        if self.word != word or self.gated(word)[1]:
            return

        # DC left after the held value, in units of x
        residual = (self.sums[1] - self.sums[0]) * (1 << frontend.PRODUCT_SHIFT) \
            / (self.sums[3] - self.sums[2])
        shift = min(len(self.updates), self.gain_shift)
        self.held += residual * 2.0 ** -shift
        self.updates.append(residual)


original_timing_init = timing.Timing.__init__


def timing_init(self, config, nco, *args, **kwargs):
    original_timing_init(self, config, nco, *args, **kwargs)
    nco.timing = self


timing.Timing.__init__ = timing_init
product_dc_carriers = estimator.dc_carriers


def near_dc_carriers(nco):
    if nco is None:
        return ()
    m = ((int(nco) >> 14) + 4) % 8 - 4
    sixteenth = (int(nco) >> 10) & 15
    carriers = [-m] if sixteenth == 0 else [-m - 1] if sixteenth == 15 else []
    return tuple(k for k in carriers if k != 0)


ERASURES = {"off": lambda nco: (), "product": product_dc_carriers,
            "near": near_dc_carriers}


# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------

def scenario(offset, condition, mod, guard, symbols, seed):
    setting = CONDITIONS[condition]
    branches = [{"gain_db": gain, "delay_samples": delay, "phase_ps": phase,
                 "dc": list(dc)}
                for (gain, delay, phase), dc in zip(sweep.BRANCHES, DC_CODES)]
    return stimulus.check_scenario({
        "name": "dc_estimate_study", "symbols": symbols, "seed": seed,
        "mod": mod, "guard": guard, "early": EARLY, "cfo_bins": offset,
        "snr_db": setting["snr_db"], "paths": setting["paths"],
        "sco_ppm": setting["sco_ppm"], "branches": branches})


def dc_errors(unit, case):
    """DC error in ADC LSB, mean over each 1,024 samples of every symbol period."""
    blocks = []
    windows = []
    for item, branch in zip(unit.branches, case["branches"]):
        trace = np.asarray(item.nco.trace) / (1 << frontend.CODE_SHIFT)
        truth = complex(*branch["dc"])
        count = trace.size // BLOCK
        blocks.append([abs(np.mean(trace[k * BLOCK:k * BLOCK + timing.N]) - truth)
                       for k in range(count)])
        windows.append([abs(np.mean(trace[w["start"]:w["start"] + timing.N]) - truth)
                        for w in item.windows if w["track"]
                        and w["start"] + timing.N <= trace.size])
    return blocks, windows


def run(job):
    offset, condition, method, options = job
    StudyFrontEnd.method = method
    StudyFrontEnd.segment = options["segment"]
    StudyFrontEnd.gain_shift = options["gain_shift"]
    StudyFrontEnd.gate = options["gate"]
    StudyFrontEnd.fraction_bits = options["fraction_bits"]
    estimator.dc_carriers = ERASURES[options["erase"]]

    mod = options["mod"]
    case = scenario(offset, condition, mod, options["guard"], options["symbols"],
                    options["seed"])
    sent, _, _, codes = stimulus.build(case)
    unit = receiver.Receiver(stimulus.receiver_config(case), fixed=True,
                             qam256=True)
    for item, branch in zip(unit.branches, case["branches"]):
        item.front_end_class = type("BranchFrontEnd", (StudyFrontEnd,),
                                    {"truth": complex(*branch["dc"])})
    combined = unit.run(receiver.streams_from_channel(codes))
    slots = combiner.admit(unit.branch_symbols, unit.config)

    # carriers near the DC, and the far ones as the channel's own floor
    near, columns = sweep.near_carriers(offset, REACH)
    far = np.abs(sweep.FREQUENCIES + offset) > FAR
    tally = {k: {"values": 0, "zeros": 0, "wrong": [0] * (sweep.SOFT_MAX + 1),
                 "error": 0.0, "combined": 0, "frames_wrong": 0,
                 "late_wrong": 0, "late_error": 0.0, "late_combined": 0}
             for k in near}
    far_error = np.zeros(int(np.count_nonzero(far)))
    far_wrong = 0
    far_values = 0
    frames = 0

    for _, _, frame in sweep.sent_frames(combined, slots, sent, mod):
        if frame is None:
            continue
        frames += 1
        soft, bits, levels, power, eq = frame
        far_error += np.abs(eq[far] - levels[far]) ** 2 / power
        far_wrong += int(np.count_nonzero(((soft[far] < 0) != bits[far])
                                          & (soft[far] != 0)))
        far_values += soft[far].size
        for k in near:
            d = columns[k]
            entry = tally[k]
            wrong = sweep.count_signs(entry, soft[d], bits[d])
            if eq[d] == 0:
                continue
            error = float(np.abs(eq[d] - levels[d]) ** 2 / power)
            entry["combined"] += 1
            entry["error"] += error
            if frames > 10:
                entry["late_wrong"] += wrong
                entry["late_combined"] += 1
                entry["late_error"] += error

    blocks, windows = dc_errors(unit, case)
    return {"offset": offset, "condition": condition, "method": method,
            "options": options, "frames": frames, "carriers": tally,
            "far_mer": -10 * np.log10(np.mean(far_error) / frames) if frames else None,
            "far_lowest": -10 * np.log10(np.max(far_error) / frames) if frames else None,
            "far_wrong": far_wrong, "far_values": far_values,
            "blocks": blocks, "windows": windows,
            "losses": [len(item.losses) for item in unit.branches]}


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def dc_table(results):
    print("DC error in ADC LSB, |mean over the 1,024 samples of a symbol period "
          "- ADC offset|, median and largest over branches and offsets, by "
          "symbol period from reset:\n")
    shown = [k for k in SHOWN_BLOCKS]
    print("| Condition | Method | DC to bin | " + " | ".join(f"{k}" for k in shown)
          + " | Tracked windows after the 10th |")
    print("|---" * (len(shown) + 4) + "|")
    for condition, method, name, group in groups(results):
            cells = []
            for k in shown:
                values = [b[k] for r in group for b in r["blocks"] if len(b) > k]
                cells.append(f"{np.median(values):.2f} / {np.max(values):.2f}"
                             if values else "")
            late = [v for r in group for w in r["windows"] for v in w[10:]]
            tail = f"{np.median(late):.2f} / {np.max(late):.2f}" if late else ""
            print(f"| {condition} | {method} | {name} | " + " | ".join(cells)
                  + f" | {tail} |")


def lowest_mer(entries, error, count):
    values = [-10 * np.log10(e[error] / e[count]) for e in entries
              if e[count] and e[error] > 0]
    return f"{min(values):.1f}" if values else ""


def totals(results):
    print("\nCarriers within 4 bins of the DC, every frame after the first, and "
          "the carriers beyond 8 bins as the channel's floor:\n")
    print("| Condition | Method | DC to bin | Runs | Frames | Soft values | Wrong signs "
          "| Magnitude 4 or more | Largest | After frame 10 | Offsets with a "
          "wrong sign | Lowest carrier MER (dB) | The same after frame 10 "
          "| Beyond 8 bins: wrong signs a soft value | Beyond 8 bins: MER, "
          "lowest carrier (dB) | Losses |")
    print("|---" * 16 + "|")
    for condition, method, name, group in groups(results):
            entries = [e for r in group for e in r["carriers"].values()]
            frames = sum(r["frames"] for r in group)
            values = sum(e["values"] for e in entries)
            wrong = sum(sum(e["wrong"]) for e in entries)
            confident = sum(sum(e["wrong"][4:]) for e in entries)
            late = sum(e["late_wrong"] for e in entries)
            largest = max([0] + [m for e in entries
                                 for m, c in enumerate(e["wrong"]) if c])
            offsets = sum(any(sum(e["wrong"]) for e in r["carriers"].values())
                          for r in group)
            far = [r["far_mer"] for r in group if r["far_mer"] is not None]
            far_lowest = [r["far_lowest"] for r in group if r["far_lowest"] is not None]
            far_rate = sum(r["far_wrong"] for r in group) / \
                max(1, sum(r["far_values"] for r in group))
            losses = sum(sum(r["losses"]) for r in group)
            print(f"| {condition} | {method} | {name} | {len(group)} | {frames} | {values} "
                  f"| {wrong} | {confident} | {largest} | {late} | {offsets} "
                  f"| {lowest_mer(entries, 'error', 'combined')} "
                  f"| {lowest_mer(entries, 'late_error', 'late_combined')} "
                  f"| {far_rate:.1e} | {min(far):.1f}, {min(far_lowest):.1f} "
                  f"| {losses} |")


def report(results, min_frames):
    dc_table(results)
    totals(results)
    for condition in CONDITIONS:
        for method in METHODS:
            group = [r for r in results
                     if r["condition"] == condition and r["method"] == method]
            if group:
                print(f"\n#### {condition}, {method}")
                sweep.summary(group)
    short = [r for r in results if r["frames"] < min_frames]
    for r in short:
        print(f"{r['condition']} {r['method']} offset {r['offset']:+.3f}: "
              f"{r['frames']} frames counted, {min_frames} asked")
    return 1 if short or not results else 0


def check_loop(offset, condition, options):
    """The loop method against the product's front end, frame by frame."""
    StudyFrontEnd.method = "loop"
    estimator.dc_carriers = product_dc_carriers
    case = scenario(offset, condition, options["mod"], options["guard"],
                    options["symbols"], options["seed"])
    _, _, _, codes = stimulus.build(case)
    frames = []
    for study in (False, True):
        unit = receiver.Receiver(stimulus.receiver_config(case), fixed=True,
                                 qam256=True)
        if study:
            for item in unit.branches:
                item.front_end_class = StudyFrontEnd
        unit.run(receiver.streams_from_channel(codes))
        frames.append(unit.frame_list)
    same = len(frames[0]) == len(frames[1]) and all(
        np.array_equal(x, y) for x, y in zip(*frames))
    print(f"{condition} {offset:+.3f}: {len(frames[0])} and {len(frames[1])} "
          f"frames, {'equal' if same else 'DIFFERENT'}")
    return same


def main(argv=None):
    parser = argparse.ArgumentParser(prog="dc_estimate_study.py")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--sweep", type=float, nargs=3,
                       metavar=("FROM", "TO", "STEP"))
    group.add_argument("--offsets", type=float, nargs="+")
    group.add_argument("--read", nargs="+", metavar="JSON")
    group.add_argument("--check", type=float, nargs="+", metavar="O",
                       help="the loop method against the product, frame by frame")
    parser.add_argument("--methods", nargs="+", choices=METHODS,
                        default=list(METHODS))
    parser.add_argument("--conditions", nargs="+", choices=list(CONDITIONS),
                        default=list(CONDITIONS))
    parser.add_argument("--mod", type=int, choices=(0, 1, 2, 3), default=3)
    parser.add_argument("--symbols", type=int, default=48)
    parser.add_argument("--seed", type=int, default=107)
    parser.add_argument("--guard", type=int, choices=(64, 128), default=128)
    parser.add_argument("--segment", type=int)
    parser.add_argument("--gain-shift", type=int, default=2)
    parser.add_argument("--gate", type=float, default=1 / 16)
    parser.add_argument("--fraction-bits", type=int, default=14)
    parser.add_argument("--erase", choices=list(ERASURES), default="off")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--min-frames", type=int, default=21)
    parser.add_argument("--json")
    args = parser.parse_args(argv)

    if args.read:
        results = sweep.load(args.read)
        return report(results, args.min_frames)

    if args.segment is None:
        args.segment = min(64, args.guard - EARLY - STEP_END - 1)
    if not 1 <= args.segment <= args.guard - EARLY:
        parser.error(f"--segment must be 1 to {args.guard - EARLY}")
    options = {"mod": args.mod, "guard": args.guard, "symbols": args.symbols,
               "seed": args.seed, "segment": args.segment,
               "gain_shift": args.gain_shift, "gate": args.gate,
               "fraction_bits": args.fraction_bits, "erase": args.erase}
    if args.check:
        same = [check_loop(o, c, options) for c in args.conditions
                for o in args.check]
        return 0 if all(same) else 1
    if args.sweep:
        start, stop, step = args.sweep
        count = int(round((stop - start) / step)) + 1
        offsets = [round(start + i * step, 6) for i in range(count)]
    else:
        offsets = args.offsets
    jobs = [(o, c, m, options) for c in args.conditions for m in args.methods
            for o in offsets]
    with Pool(max(1, min(args.jobs, 3))) as pool:
        results = pool.map(run, jobs, chunksize=1)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(results, handle, indent=1)
    return report(results, args.min_frames)


if __name__ == "__main__":
    sys.exit(main())
