#!/usr/bin/env python3
# =============================================================================
# interferer_study.py : carriers hit by a strong tone on one branch
# =============================================================================
"""Usage: PYTHONPATH=model scripts/interferer_study.py [--levels L ...] [--schedules]

Runs the scenario tests/cases/interferer_tone.json through the bit-exact
receiver model with the tone of branch 1 at each level (dBFS), and prints
one markdown table: the largest FFT value before saturation on the tone's
branch, the combined symbols, every data carrier with a hard-decision
error, with its count, and the offsets of those carriers from the tone
modulo 32. --schedules instead compares FFT halving schedules on their own
windows: SQNR on OFDM at -12 dBFS, and the active carriers other than the
tone's whose bit-exact output is off the twin by more than a tenth of the
carrier rms with a tone at +203 added.
"""

import argparse
import os
import sys
from pathlib import Path

for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

from cofdm import branch, fft, plan, receiver, stimulus  # noqa: E402

CASE = Path(__file__).resolve().parents[1] / "tests" / "cases" / "interferer_tone.json"
TONE_BRANCH = 1


def run(level_dbfs):
    case = stimulus.load_scenario(CASE)
    tone = case["branches"][TONE_BRANCH]["tone"]
    case["branches"][TONE_BRANCH]["tone"] = [level_dbfs, tone[1]]
    sent, _, _, codes = stimulus.build(case)

    peaks = []
    plain = fft.fft_fixed

    def watched(re, im):
        found = []
        out = fft.transform(np.asarray(re), np.asarray(im), True, peaks=found)
        peaks.append(max(found))
        return out

    branch.fft.fft_fixed = watched
    try:
        unit = receiver.Receiver(stimulus.receiver_config(case), fixed=True)
        streams = receiver.streams_from_channel(codes)
        symbols = []
        for b in range(receiver.BRANCHES):
            parts = [receiver.empty_stream()] * receiver.BRANCHES
            parts[b] = streams[b]
            start = len(peaks)
            symbols.append(unit.run_branches(parts)[b])
            if b == TONE_BRANCH:
                tone_peak = max(peaks[start:]) / ((1 << 17) - 1)
    finally:
        branch.fft.fft_fixed = plain
    combined = unit.combine(symbols)

    frequencies = plan.freq_of_bin(plan.POSITION_BINS[plan.DATA_POSITIONS])
    hits = {}
    named = 0
    for symbol in combined:
        m = 2 * ((symbol["mod"] if symbol["mod"] < 3 else 2) + 1)
        soft = np.asarray(symbol["soft"]).reshape(-1, m)
        best = None
        for bits in sent.bits:
            bits = np.asarray(bits).reshape(-1, m)
            if bits.shape != soft.shape:
                continue
            wrong = np.any((soft < 0) != (bits == 1), axis=1)
            if best is None or wrong.sum() < best.sum():
                best = wrong
        if best is None or best.sum() > 0.1 * len(best):
            continue
        named += 1
        for d in np.nonzero(best)[0]:
            hits[int(frequencies[d])] = hits.get(int(frequencies[d]), 0) + 1
    return tone_peak, named, hits, tone[1]


SCHEDULES = ((0, 0, 0, 1, 0, 1, 0, 1, 1, 1), (0, 0, 0, 1, 1, 1, 1, 1, 0, 0),
             (0, 0, 1, 1, 1, 1, 1, 0, 0, 0), (1, 1, 1, 1, 1, 0, 0, 0, 0, 0))
ACTIVE = np.concatenate((np.arange(-400, 0), np.arange(1, 401))) % plan.N


def ofdm_window(rng, level_db):
    spectrum = np.zeros(plan.N, dtype=np.complex128)
    spectrum[ACTIVE] = (rng.integers(0, 2, 800) * 2 - 1) + 1j * (rng.integers(0, 2, 800) * 2 - 1)
    x = np.fft.ifft(spectrum)
    return x * 2.0 ** 15 * 10 ** (level_db / 20) / np.sqrt(np.mean(np.abs(x) ** 2))


def hit_carriers(rng, shifts, tone_db, frequency=203, windows=8):
    hit = set()
    n = np.arange(plan.N)
    for _ in range(windows):
        x = ofdm_window(rng, -12.0) + 2.0 ** 15 * 10 ** (tone_db / 20) \
            * np.exp(2j * np.pi * frequency * n / plan.N + 1j * rng.uniform(0, 2 * np.pi))
        re, im = fft.quantise(x)
        y_re, y_im = fft.transform(re, im, True, shifts)
        exact = fft.fft_float(re + 1j * im)
        active = np.isin(plan.POSITION_BINS, ACTIVE)
        rms = np.sqrt(np.mean(np.abs(exact[active]) ** 2))
        for p in np.nonzero(np.abs(y_re + 1j * y_im - exact) > 0.1 * rms)[0]:
            f = int(plan.freq_of_bin(plan.POSITION_BINS[p]))
            if f != frequency and f != 0 and abs(f) <= 400:
                hit.add(f)
    return sorted(hit)


def schedules():
    rng = np.random.default_rng(5)
    print("| Halving stages | SQNR, OFDM at -12 dBFS | Other carriers hit, tone at -10 dBFS "
          "| at -14 dBFS |")
    print("|---|---|---|---|")
    for shifts in SCHEDULES:
        windows = [fft.quantise(ofdm_window(rng, -12.0)) for _ in range(16)]
        re = np.array([w[0] for w in windows])
        im = np.array([w[1] for w in windows])
        figure, _ = fft.sqnr_db(re, im, shifts)
        stages = ", ".join(str(k) for k, s in enumerate(shifts) if s)
        loud = hit_carriers(rng, shifts, -10.0)
        soft = hit_carriers(rng, shifts, -14.0)
        print(f"| {stages} | {figure:.1f} dB | {len(loud)} {loud[:4]} | {len(soft)} {soft[:4]} |")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", type=float, nargs="+",
                        default=[-10.0, -14.0, -16.0, -18.0, -21.0])
    parser.add_argument("--schedules", action="store_true")
    args = parser.parse_args()
    if args.schedules:
        schedules()
        return 0
    print("| Tone (dBFS) | FFT peak / (2^17 - 1) | Symbols | Carriers with errors (frequency: count) "
          "| Offsets from the tone modulo 32 |")
    print("|---|---|---|---|---|")
    for level in args.levels:
        peak, named, hits, frequency = run(level)
        listed = ", ".join(f"{f:+d}: {hits[f]}" for f in sorted(hits)) or "none"
        residue = ", ".join(str(r) for r in sorted({(f - frequency) % 32 for f in hits})) or "none"
        print(f"| {level:.0f} | {peak:.2f} | {named} | {listed} | {residue} |")


if __name__ == "__main__":
    sys.exit(main())
