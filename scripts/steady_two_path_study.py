#!/usr/bin/env python3
# =============================================================================
# steady_two_path_study.py : random steady two-path runs at E = 0 and 2
# =============================================================================
"""Usage: python3 scripts/steady_two_path_study.py [--seeds N] [--first S]
          [--jobs J] [--snr DB] [--symbols K] [--manual] [--brief]
          [--strict]

Runs the bit-exact model of all four branches, the combiner and the
demapper from power-up on the reference two-path channel (second path
-6 dB at 16 samples, in phase with the first) at equal levels, 64-QAM,
with no camera clock offset and the AGC of every branch in automatic mode
through the model's closed gain loop. With --manual, AGC b keeps its reset
value and every branch holds code 32. The receiver starts with the
reset value of CONTROL (E = 4, 128-sample guard), and CONTROL is written
8 us after power-up with every branch enabled and 64-QAM: 0F06 (64-sample
guard, E = 0), 0F02 (128-sample guard, E = 0) or 0F22 (128-sample guard,
E = 2).

Each seed draws E, then the guard at E = 0, then the branch phases, a
carrier offset within 0.2 bin per branch, ADC delays of 0 to 10 samples
and the ADC sample phases. A run fails on an empty frame, on a frame with
a mask other than F from the first mask-F frame on, on a sent symbol of
that span with no frame, or on a soft value of the wrong sign (zeros not
counted) in a combined frame. Frames are judged up to 120 us from the
first mask-F frame on (10 frames with the 128-sample guard, 11 with the
64-sample guard). The camera sends --symbols symbols from power-up, and
the noise of a seed depends on that count. Each combined symbol is named
from its nonzero soft values as the sent symbol with the fewest wrong
signs. Every tracked window is placed against the body start of its
symbol at its ADC.

The exit status is 1 when a run crashes or gives no mask-F frame early
enough for the span (with --strict also when a run fails), and 0
otherwise.
"""

import argparse
import math
import sys
import time
import traceback
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from cofdm import agc, combiner, plan, receiver, stimulus  # noqa: E402

# -----------------------------------------------------------------------------
# Input
# -----------------------------------------------------------------------------

RESET_CONTROL = 0x0F42
CONTROLS      = {(0, 64): 0x0F06, (0, 128): 0x0F02, (2, 128): 0x0F22}
WRITE_US      = 8.0
SPAN_US       = 120.0
SAMPLE_PS     = 1e12 / 96e6
AGC_TARGET    = 30

# Data carriers -7 to +7 interpolate across the pilot gap at the DC, so
# their wrong signs are also counted apart.
NEAR_DC = 7


def control_fields(word):
    return {"mod": word & 3, "guard": 64 if (word >> 2) & 1 else 128,
            "early": min((word >> 4) & 7, 4), "enable": (word >> 8) & 0xF}


def draw(seed):
    rng = np.random.default_rng(seed)
    early = int(rng.choice((0, 2)))
    guard = int(rng.choice((64, 128))) if early == 0 else 128
    return {"early": early, "guard": guard, "control": CONTROLS[(early, guard)],
            "phases": [round(float(p), 1) for p in rng.uniform(0.0, 360.0, 4)],
            "cfos": [round(float(c), 3) for c in rng.uniform(-0.2, 0.2, 4)],
            "delays": [int(d) for d in rng.integers(0, 11, 4)],
            "adc_ps": [int(p) for p in rng.uniform(0.0, SAMPLE_PS, 4)]}


def scenario(seed, drawn, symbols, snr):
    fields = control_fields(drawn["control"])
    branches = [{"gain_db": 0.0, "phase_deg": drawn["phases"][b],
                 "delay_samples": drawn["delays"][b], "cfo_bins": drawn["cfos"][b],
                 "phase_ps": drawn["adc_ps"][b], "gain_code": 32}
                for b in range(4)]
    raw = {"name": f"steady_two_path_{seed}", "symbols": symbols, "seed": seed,
           "mod": fields["mod"], "guard": fields["guard"], "early": fields["early"],
           "enable": fields["enable"], "snr_db": snr, "cfo_bins": 0.0,
           "sco_ppm": 0.0, "paths": [[0, 0.0, 0.0], [16, -6.0, 0.0]],
           "analogue": True, "branches": branches}
    return stimulus.check_scenario(raw)


def branch_settings(b, word, write_at, auto):
    """Reset CONTROL, then the CONTROL write."""
    def values(fields):
        return {"guard": fields["guard"], "early": fields["early"],
                "enable": bool((fields["enable"] >> b) & 1), "gain": 32,
                "loss": False, "auto": auto, "target": AGC_TARGET}
    start = values(control_fields(RESET_CONTROL))
    change = receiver.Change(write_at - 1, True, True, values(control_fields(word)))
    return receiver.Settings(start, [change], flush=False)


# -----------------------------------------------------------------------------
# Model run
# -----------------------------------------------------------------------------

def model_run(seed, drawn, symbols, snr, auto):
    case = scenario(seed, drawn, symbols, snr)
    sent, starts, radio, codes = stimulus.build(case)
    count = codes[0][0].size
    fields = control_fields(drawn["control"])
    config = {"mod": fields["mod"], "guard": fields["guard"], "early": fields["early"],
              "enable": fields["enable"], "agc_auto": [int(auto)] * 4,
              "agc_target": [AGC_TARGET] * 4}
    unit = receiver.Receiver(config, fixed=True)
    write_at = round(WRITE_US * 96)

    # branches through their own gain loop
    disc = np.zeros(count, dtype=bool)
    disc[0] = True
    stamps = np.arange(count) & 0xFFFFFF
    branch_symbols = []
    for b in range(4):
        branch = receiver.settled_branch(unit.config, b,
                                         branch_settings(b, drawn["control"], write_at, auto))
        plant = agc.Plant(radio.analogue[b], dc=tuple(case["branches"][b]["dc"]))
        branch_symbols.append(branch.run(np.zeros(count), np.zeros(count), disc, stamps,
                                         plant=plant))
        unit.branches[b] = branch

    # tracked windows against the body start of their symbol
    guards = case["guards"]
    bodies = [np.array([float(radio.adc_index(b, float(s), count)) + g
                        for s, g in zip(starts, guards)]) for b in range(4)]
    placed = {}
    window_at = []
    for b, branch in enumerate(unit.branches):
        window_at.append({w["time"]: w["start"] for w in branch.windows})
        for w in branch.windows:
            if not w["track"] or w["cleared"]:
                continue
            k = int(np.argmin(np.abs(bodies[b] - w["start"])))
            if abs(w["start"] - bodies[b][k]) < guards[k]:
                placed.setdefault(k, {})[b] = float(w["start"] - bodies[b][k])

    bits = np.array([np.asarray(x, dtype=bool) for x in sent.bits])
    frames = []
    for index, (members, chosen, mod, guard) in enumerate(combiner.admit(branch_symbols,
                                                                         unit.config)):
        symbol = combiner.combine_symbol(members, chosen, mod, guard, index, True, True)
        places = {b: window_at[b][s["time"]] for b, s in chosen.items()}
        lead = min(places, key=places.get)
        sent_index = int(np.argmin(np.abs(bodies[lead] - places[lead])))
        frame = {"mask": int(symbol["mask"]), "at_us": places[lead] / 96.0,
                 "symbol": sent_index, "offsets": placed.get(sent_index, {}),
                 "wrong": 0, "near": 0, "named": None}
        if symbol["mask"]:
            frame.update(judge(symbol["soft"], bits))
        frames.append(frame)
    length_us = plan.symbol_length(fields["guard"]) / 96.0
    end_us = (starts[-1] + max(drawn["delays"])) / 96.0 + length_us
    restarts = [[loss["sample"] for loss in branch.losses] for branch in unit.branches]

    # first window of each branch after power-up, tracked or not
    firsts = []
    for b, branch in enumerate(unit.branches):
        if branch.windows:
            start = branch.windows[0]["start"]
            firsts.append(round(float(start - bodies[b][np.argmin(np.abs(bodies[b] - start))]), 1))
        else:
            firsts.append(None)
    return frames, end_us, length_us, restarts, firsts


def judge(soft, bits):
    """Name the symbol from its nonzero soft values and count its wrong signs."""
    soft = np.asarray(soft, dtype=np.int64)
    decided = soft != 0
    counts = np.count_nonzero((soft[decided] < 0) != bits[:, :soft.size][:, decided], axis=1)
    best = int(np.argmin(counts))
    signs = ((soft < 0) != bits[best, :soft.size]) & decided
    near = np.repeat(np.abs(plan.DATA_FREQS) <= NEAR_DC, soft.size // plan.DATA_CARRIERS)
    named = bool(decided.any()) and counts[best] < 0.1 * np.count_nonzero(decided)
    return {"wrong": int(counts[best]) if decided.any() else 0,
            "near": int(np.count_nonzero(signs & near)),
            "named": best if named else None}


def run_seed(job):
    seed, args = job
    drawn = draw(seed)
    try:
        frames, end_us, length_us, restarts, firsts = model_run(
            seed, drawn, args.symbols, args.snr, not args.manual)
    except Exception:
        return {"seed": seed, "drawn": drawn, "error": "crash\n" + traceback.format_exc()}
    full = [k for k, f in enumerate(frames) if f["mask"] == 0xF]
    span = math.ceil(SPAN_US / length_us)
    if not full:
        return {"seed": seed, "drawn": drawn, "error": "no mask-F frame"}
    if frames[full[0]]["at_us"] + (span + 2) * length_us > end_us:
        return {"seed": seed, "drawn": drawn,
                "error": f"first mask-F frame at {frames[full[0]]['at_us']:.1f} us, "
                         f"too late for the span in {args.symbols} symbols"}

    first = full[0]
    last = frames[first]["symbol"] + span
    before = frames[:first]
    judged = [f for f in frames[first:] if f["symbol"] < last]
    seen = before + judged
    framed = {f["symbol"] for f in judged}
    missing = [k for k in range(frames[first]["symbol"], last) if k not in framed]
    # restarts up to the end of the judged span, not in the idle codes after it
    end = (judged[-1]["at_us"] + length_us) * 96
    restarts = [sum(n < end for n in losses) for losses in restarts]
    late = [(k, b, o) for k, f in enumerate(judged) for b, o in f["offsets"].items() if o > 0]
    past = [p for p in late if p[2] >= 1.0]
    reasons = []
    if any(f["mask"] == 0 for f in seen):
        reasons.append("empty")
    if any(f["mask"] not in (0, 0xF) for f in judged):
        reasons.append("mask")
    if missing:
        reasons.append("missing")
    if any(f["wrong"] for f in seen):
        reasons.append("signs")
    in_span = bool(missing) or any(f["mask"] != 0xF or f["wrong"] for f in judged)
    return {"seed": seed, "drawn": drawn, "restarts": restarts, "firsts": firsts,
            "in_span": in_span,
            "reasons": reasons, "before": before, "missing": missing, "judged": judged,
            "late": late, "past": past,
            "past_combined": [p for p in past if (judged[p[0]]["mask"] >> p[1]) & 1],
            "windows": sum(len(f["offsets"]) for f in judged)}


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def offset_text(value):
    return "     -" if value is None else f"{value:+6.2f}"


def show(result, brief):
    drawn = result["drawn"]
    head = (f"seed {result['seed']:4d}  E {drawn['early']}  guard {drawn['guard']:3d}  "
            f"CONTROL {drawn['control']:04X}")
    if "error" in result:
        print(f"{head}  ERROR {result['error']}")
        return
    judged, before = result["judged"], result["before"]
    verdict = "fail (" + ", ".join(result["reasons"]) + ")" if result["reasons"] else "pass"
    signs = sum(f["wrong"] for f in before + judged)
    near = sum(f["near"] for f in before + judged)
    print(f"{head}  {verdict}  first F at {judged[0]['at_us']:.1f} us  "
          f"masks {' '.join(format(f['mask'], 'x') for f in judged)}  "
          f"wrong signs {signs} ({near} on carriers -{NEAR_DC} to +{NEAR_DC})  "
          f"past 1+ {len(result['past'])} ({len(result['past_combined'])} combined)"
          + (f"  no frame for symbols {result['missing']}" if result["missing"] else ""))
    print(f"    cfo {drawn['cfos']} delays {drawn['delays']} phases {drawn['phases']} "
          f"ADC ps {drawn['adc_ps']}")
    print(f"    first windows {result['firsts']} restarts {result['restarts']}; "
          f"before the first F: masks "
          f"{' '.join(format(f['mask'], 'x') for f in before) or 'none'}")
    if brief and not result["reasons"]:
        return
    print("      at us  mask  symbol  wrong  near     b0      b1      b2      b3")
    for f in before + judged:
        if f in before and not (f["wrong"] or f["mask"] == 0):
            continue
        named = "     -" if f["named"] is None else f"{f['named']:6d}"
        offsets = "  ".join(offset_text(f["offsets"].get(b)) for b in range(4))
        print(f"    {f['at_us']:7.1f}     {f['mask']:x}  {named}  {f['wrong']:5d}  "
              f"{f['near']:4d}  {offsets}")


def table(results):
    rows = []
    for key, word in sorted(CONTROLS.items()):
        rows.append((f"{word:04X}", str(key[0]), str(key[1]),
                     [r for r in results if r["drawn"]["control"] == word]))
    rows.append(("all", "", "", results))
    print("CONTROL  E  Guard  Runs  Failed  In span  Empty  Mask not F  No frame  "
          "Wrong signs  Tracked windows  Past 0+  Past 1+  Past 1+ combined")
    for word, early, guard, group in rows:
        done = [r for r in group if "error" not in r]
        count = lambda reason: sum(reason in r["reasons"] for r in done)
        print(f"{word:>7}  {early:>1}  {guard:>5}  {len(group):4d}  "
              f"{sum(bool(r['reasons']) for r in done):6d}  "
              f"{sum(r['in_span'] for r in done):7d}  {count('empty'):5d}  "
              f"{count('mask'):10d}  {count('missing'):8d}  {count('signs'):11d}  "
              f"{sum(r['windows'] for r in done):15d}  "
              f"{sum(len(r['late']) for r in done):7d}  "
              f"{sum(len(r['past']) for r in done):7d}  "
              f"{sum(len(r['past_combined']) for r in done):16d}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="steady_two_path_study.py")
    parser.add_argument("--seeds", type=int, default=40)
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--snr", type=float, default=30.0)
    parser.add_argument("--symbols", type=int, default=40)
    parser.add_argument("--manual", action="store_true",
                        help="AGC off, every branch at gain code 32")
    parser.add_argument("--brief", action="store_true",
                        help="frame rows only for failing runs")
    parser.add_argument("--strict", action="store_true",
                        help="exit 1 also when a run fails")
    args = parser.parse_args(argv)

    begun = time.monotonic()
    jobs = [(args.first + k, args) for k in range(args.seeds)]
    results = []
    with ProcessPoolExecutor(args.jobs) as pool:
        for result in pool.map(run_seed, jobs):
            show(result, args.brief)
            sys.stdout.flush()
            results.append(result)

    print()
    table(results)
    done = [r for r in results if "error" not in r]
    errors = [r["seed"] for r in results if "error" in r]
    for early in (0, 2):
        group = [r for r in done if r["drawn"]["early"] == early]
        print(f"E = {early}: {sum(bool(r['reasons']) for r in group)} of {len(group)} "
              f"runs failed")
    print(f"failing seeds: {[r['seed'] for r in done if r['reasons']]}")
    print(f"runs with a branch restart: {sum(any(r['restarts']) for r in done)} of {len(done)}")
    print(f"runs with a first window 8 samples or more past its body: "
          f"{sum(any(o is not None and o >= 8 for o in r['firsts']) for r in done)} "
          f"of {len(done)}")
    if done:
        firsts = sorted((r["judged"][0]["at_us"], r["seed"]) for r in done)
        print(f"first mask-F frame: median {firsts[len(firsts) // 2][0]:.1f} us, latest "
              f"{firsts[-1][0]:.1f} us (seed {firsts[-1][1]})")
    print(f"runs with a window past its body by 1 sample or more: "
          f"{sum(bool(r['past']) for r in done)} of {len(done)}")
    print(f"seeds {args.first} to {args.first + args.seeds - 1}, {args.jobs} jobs, "
          f"{time.monotonic() - begun:.0f} s")
    if errors:
        print(f"runs that crashed or gave no mask-F frame: {errors}")
        return 1
    if args.strict and any(r["reasons"] for r in done):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
