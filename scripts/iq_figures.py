#!/usr/bin/env python3
# =============================================================================
# iq_figures.py : image rejection and MER of the I/Q correction
# =============================================================================

import argparse
import json
import os
import sys
from pathlib import Path

for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from cofdm import frontend, mer, plan, receiver, stimulus  # noqa: E402

BRANCH_PHASES = (0.0, 70.0, 160.0, 250.0)
IMBALANCE     = (1.0, 3.0)
DC_OFFSET     = (64, -64)
TARGET_DB     = 40.0
MER_MARGIN_DB = 0.5
IDENTIFY_DB   = 15.0
SYMBOL        = plan.symbol_length(128)
IDLE_BEFORE   = 576           # the testbench's 6 us lead-in
IDLE_AFTER    = 3000          # idle samples before the final register reads


def scenario(name, symbols, seed, snr_db, impaired, backoff_db):
    branches = []
    for phase in BRANCH_PHASES:
        branch = {"phase_deg": phase}
        if impaired:
            branch.update(iq=list(IMBALANCE), dc=list(DC_OFFSET))
        branches.append(branch)
    return stimulus.check_scenario({"name": name, "symbols": symbols, "seed": seed,
                                    "mod": 2, "early": 4, "snr_db": snr_db,
                                    "backoff_db": backoff_db, "branches": branches})


class IdealTerms(frontend.FrontEnd):
    """Front end held at the terms that remove the channel's imbalance exactly."""

    GAIN = round((10 ** (IMBALANCE[0] / 20) / np.cos(np.radians(IMBALANCE[1])) - 1)
                 * (1 << frontend.TERM_FRACTION))
    PHASE = round(-np.tan(np.radians(IMBALANCE[1])) * (1 << frontend.TERM_FRACTION))

    def iq_fixed(self, n, i, q):
        self.gain_term, self.phase_term = self.GAIN, self.PHASE
        return frontend.iq_correct(i, q, self.GAIN, self.PHASE)


# -----------------------------------------------------------------------------
# Image rejection of each branch's front end
# -----------------------------------------------------------------------------

def rejection(codes):
    """Image rejection per sample of every branch, from the model's terms."""
    result = []
    for codes_i, codes_q in codes:
        unit = frontend.FrontEnd(fixed=True)
        gain = np.zeros(codes_i.size, dtype=np.int64)
        phase = np.zeros(codes_i.size, dtype=np.int64)
        for n in range(codes_i.size):
            unit.step(n, codes_i[n], codes_q[n])
            gain[n], phase[n] = unit.gain_term, unit.phase_term
        result.append(frontend.image_rejection_db(*IMBALANCE, gain, phase))
    return result


def rule_rejection(codes, difference, geared):
    """Image rejection of a simpler rule, for comparison with the chosen one.

    difference False takes the signs on the corrected sample itself, and
    geared False keeps the step at 2^-16, both as first planned. Neither
    has the floor of 16 ADC LSB or the lag of 8 samples.
    """
    result = []
    for codes_i, codes_q in codes:
        unit = frontend.FrontEnd(fixed=True)
        line = [(0, 0)] * frontend.IQ_DELAY
        gain = np.zeros(codes_i.size, dtype=np.int64)
        phase = np.zeros(codes_i.size, dtype=np.int64)
        a = p = 0
        for n in range(codes_i.size):
            i, q = unit.dc_fixed(codes_i[n], codes_q[n])
            q = frontend.iq_correct(i, q, a, p)
            d_i, d_q = i, q
            if difference:
                old_i, old_q = line[n % frontend.IQ_DELAY]
                line[n % frontend.IQ_DELAY] = (i, q)
                d_i, d_q = (i - old_i, q - old_q) if n >= frontend.IQ_DELAY else (0, 0)
            step = frontend.gear_step(n) if geared else 1 << (frontend.TERM_FRACTION - 16)
            sign = frontend.sign
            a += sign(d_i + d_q) * sign(d_i - d_q) * step
            p += sign(d_i) * sign(d_q) * step
            gain[n], phase[n] = a, p
        result.append(frontend.image_rejection_db(*IMBALANCE, gain, phase))
    return result


def scenario_terms(case):
    """Image rejection of the terms that the registers show at the end of a run.

    The testbench's ADC drivers send idle codes of zero before and after the
    stimulus, so the codes are framed by zeros as long as the lead-in and
    the time to the final register reads.
    """
    _, _, _, codes = stimulus.build(case)
    gain_db, phase_deg = case["branches"][0]["iq"]
    result = []
    for codes_i, codes_q in codes:
        lead = np.zeros(IDLE_BEFORE, dtype=np.int64)
        tail = np.zeros(IDLE_AFTER, dtype=np.int64)
        codes_i = np.concatenate([lead, codes_i, tail])
        codes_q = np.concatenate([lead, codes_q, tail])
        unit = frontend.FrontEnd(fixed=True)
        for n in range(codes_i.size):
            unit.step(n, codes_i[n], codes_q[n])
        gain, phase = unit.iq_terms
        result.append(float(frontend.image_rejection_db(
            gain_db, phase_deg, gain << frontend.REPORT_SHIFT, phase << frontend.REPORT_SHIFT)))
    return result


def settle(curve):
    """First symbol from which the curve stays at or above the target."""
    below = np.nonzero(curve < TARGET_DB)[0]
    return 0.0 if below.size == 0 else (below[-1] + 1) / SYMBOL


# -----------------------------------------------------------------------------
# MER against the transmitted symbols
# -----------------------------------------------------------------------------

def symbol_mer(case, ideal=False):
    """MER of every four-branch combined symbol against the sent levels."""
    sent, _, _, codes = stimulus.build(case)
    streams = receiver.streams_from_channel(codes)
    fixed = receiver.Receiver(stimulus.receiver_config(case), fixed=True)
    if ideal:
        for unit in fixed.branches:
            unit.front_end_class = IdealTerms
    result = {}
    for symbol in fixed.run(streams):
        if symbol["mask"] != 0xF:
            continue
        eq = np.asarray(symbol["eq"])
        scores = [mer.mer_db(eq, levels) for levels in sent.levels]
        index = int(np.argmax(scores))
        if scores[index] >= IDENTIFY_DB:
            result[index] = (eq, sent.levels[index])
    return result, codes


def pooled(table, first, last):
    chosen = [table[s] for s in sorted(table) if first <= s < last]
    if not chosen:
        return None, 0
    eq, levels = zip(*chosen)
    return mer.mer_db(list(eq), list(levels)), len(chosen)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--symbols", type=int, default=120)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--snr-db", type=float, action="append",
                        help="per-branch SNR, repeatable; none means a clean channel")
    parser.add_argument("--windows", default="8,30,60,90,120",
                        help="symbol edges of the MER windows")
    parser.add_argument("--backoff-db", type=float, default=12.0)
    parser.add_argument("--ideal", action="store_true",
                        help="also run the impaired channel with the ideal terms")
    parser.add_argument("--scenario",
                        help="a scenario file whose final register terms to predict")
    parser.add_argument("--seeds", default="",
                        help="seeds for --scenario, comma-separated, its own by default")
    parser.add_argument("--plan-rule", action="store_true",
                        help="image rejection of the first planned rule only")
    args = parser.parse_args(argv)

    edges = [int(v) for v in args.windows.split(",")]
    snrs = args.snr_db or [None]
    if args.scenario:
        raw = json.loads(Path(args.scenario).read_text())
        seeds = [int(v) for v in args.seeds.split(",")] if args.seeds else [raw["seed"]]
        for seed in seeds:
            raw.update(symbols=args.symbols, seed=seed)
            print(f"{raw['name']}, {args.symbols} symbols, seed {seed}: image rejection "
                  "from the final terms " + ", ".join(
                      f"{v:.1f}" for v in scenario_terms(stimulus.check_scenario(raw)))
                  + " dB", flush=True)
        return 0

    if args.plan_rule:
        sent, _, _, codes = stimulus.build(scenario("plan", args.symbols, args.seed,
                                                    snrs[0], True, args.backoff_db))
        last = args.symbols * SYMBOL
        rules = {"step 2^-16, signs of the sample": (False, False),
                 "geared step, signs of the sample": (False, True),
                 "geared step, signs of the difference": (True, True)}
        rules["chosen rule of the front end"] = None
        for name, rule in rules.items():
            curves = rejection(codes) if rule is None else rule_rejection(codes, *rule)
            print(f"{name}: above {TARGET_DB:g} dB from symbol "
                  + ", ".join(f"{settle(c[:last]):.1f}" for c in curves)
                  + ", mean of the last 30 symbols "
                  + ", ".join(f"{np.mean(c[last - 30 * SYMBOL:last]):.1f}" for c in curves)
                  + " dB", flush=True)
        return 0
    report = {}
    for snr in snrs:
        label = "clean" if snr is None else f"snr{snr:g}"
        balanced, _ = symbol_mer(scenario(f"{label}_balanced", args.symbols, args.seed,
                                          snr, False, args.backoff_db))
        impaired_case = scenario(f"{label}_impaired", args.symbols, args.seed, snr, True,
                                 args.backoff_db)
        impaired, codes = symbol_mer(impaired_case)
        ideal = symbol_mer(impaired_case, ideal=True)[0] if args.ideal else {}
        curves = rejection(codes)
        rows = []
        for first, last in zip(edges, edges[1:]):
            mer_b, count_b = pooled(balanced, first, last)
            mer_i, count_i = pooled(impaired, first, last)
            mer_ideal, _ = pooled(ideal, first, last)
            marks = [float(np.mean(c[first * SYMBOL:min(last * SYMBOL, c.size)]))
                     for c in curves]
            rows.append({"symbols": [first, last], "count": [count_b, count_i],
                         "balanced_db": mer_b, "impaired_db": mer_i,
                         "ideal_terms_db": mer_ideal,
                         "rejection_mean_db": marks})
        report[label] = {"settle_symbols": [settle(c) for c in curves],
                         "final_rejection_db": [float(c[-1]) for c in curves],
                         "windows": rows}

        print(f"{label}: image rejection above {TARGET_DB:g} dB from symbol "
              + ", ".join(f"{s:.1f}" for s in report[label]["settle_symbols"])
              + " (branches 0 to 3), last "
              + ", ".join(f"{v:.1f}" for v in report[label]["final_rejection_db"]) + " dB")
        print(f"  {'symbols':>9} {'count':>7} {'balanced':>9} {'impaired':>9} "
              f"{'loss':>6} {'ideal':>6}  mean image rejection per branch, dB")
        for row in rows:
            if row["balanced_db"] is None or row["impaired_db"] is None:
                print(f"  {row['symbols'][0]:>4}-{row['symbols'][1]:<4} no symbol")
                continue
            loss = row["balanced_db"] - row["impaired_db"]
            verdict = "within" if loss <= MER_MARGIN_DB else "over"
            print(f"  {row['symbols'][0]:>4}-{row['symbols'][1]:<4} "
                  f"{row['count'][0]:>3}/{row['count'][1]:<3} {row['balanced_db']:>9.2f} "
                  f"{row['impaired_db']:>9.2f} {loss:>6.2f} "
                  + (f"{row['ideal_terms_db']:>6.2f}  " if row["ideal_terms_db"] else f"{'-':>6}  ")
                  + " ".join(f"{v:.1f}" for v in row["rejection_mean_db"])
                  + f"  ({verdict} {MER_MARGIN_DB} dB)")

    out = Path(args.build)
    out.mkdir(parents=True, exist_ok=True)
    (out / "iq_figures.json").write_text(json.dumps(report, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
