#!/usr/bin/env python3
# =============================================================================
# pilot_quality_study.py : pilot quality test and pilot SNR statistics
# =============================================================================
"""Usage: PYTHONPATH=model scripts/pilot_quality_study.py [--symbols N] [--seed S]
       PYTHONPATH=model scripts/pilot_quality_study.py --frames SCENARIO

Draws FFT outputs of 64-QAM symbols at the nominal level straight in the
frequency domain (flat or reference two-path channel, early window E = 4,
complex Gaussian noise per carrier), runs the bit-exact estimator on each
and prints one markdown table: the fraction of symbols whose start record
fails the pilot quality test (passes it, for noise alone), the Gaussian
prediction of the specification,
and the mean and spread of pilot_snr against the true pilot SNR.

--frames runs a scenario file through the bit-exact receiver model instead
and prints the count, mask, scale and mean soft-value magnitude of every
combined symbol. With PYTHONPATH at another checkout's model it shows that
model's frames.
"""

import argparse
import math
import os
import sys

for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

from cofdm import estimator, plan, qam, receiver, stimulus  # noqa: E402

NOMINAL_RMS = 2.0 ** 13
EARLY = 4
PAIRS = len(estimator.GOOD_PAIRS)

# pilot power over the mean carrier power of a 64-QAM symbol
PILOT_BOOST_DB = 10 * np.log10(64.0 / ((700 * 42.0 + 100 * 64.0) / 800))

CONDITIONS = [
    ("noise alone",  "flat",     None),
    ("flat",         "flat",     0.0),
    ("flat",         "flat",     3.0),
    ("flat",         "flat",     6.0),
    ("flat",         "flat",     12.0),
    ("flat",         "flat",     24.0),
    ("two-path",     "two-path", 3.0),
    ("two-path",     "two-path", 12.0),
    ("two-path",     "two-path", 24.0),
]


def channel(kind, freqs):
    """Channel at every bin with the early-window ramp, unit mean power."""
    h = np.ones(freqs.size, dtype=np.complex128)
    if kind == "two-path":
        h = (h + 10 ** (-6 / 20) * np.exp(-2j * np.pi * freqs * 16 / plan.N)) \
            / np.sqrt(1 + 10 ** (-6 / 10))
    return h * np.exp(2j * np.pi * freqs * EARLY / plan.N)


def symbol_outputs(rng, kind, snr_db, silent):
    """FFT outputs in output order, 64-QAM data and pilots at 2^3 grid steps."""
    mod = 2
    m = qam.bits_per_axis(mod)
    bits = rng.integers(0, 2, size=plan.DATA_CARRIERS * 2 * m)
    carriers = np.zeros(plan.N, dtype=np.complex128)
    carriers[plan.PILOT_POSITIONS] = plan.PILOT_ORDER_VALUES
    carriers[plan.DATA_POSITIONS] = qam.map_bits(bits, mod) / (1 << m)
    mean_power = np.mean(np.abs(carriers[plan.ACTIVE_POSITIONS]) ** 2)
    level = NOMINAL_RMS / np.sqrt(mean_power)
    freqs = plan.POSITION_FREQS.astype(np.float64)
    y = np.zeros(plan.N, dtype=np.complex128) if silent else \
        level * carriers * channel(kind, freqs)
    sigma = NOMINAL_RMS * 10 ** (-(snr_db or 0.0) / 20)
    y = y + sigma / np.sqrt(2) * (rng.standard_normal(plan.N)
                                  + 1j * rng.standard_normal(plan.N))
    re = np.clip(np.floor(y.real + 0.5), estimator.FIELD_MIN, estimator.FIELD_MAX)
    im = np.clip(np.floor(y.imag + 0.5), estimator.FIELD_MIN, estimator.FIELD_MAX)
    return re.astype(np.int64), im.astype(np.int64)


def predicted_fail(snr_db, kind):
    """Gaussian tail of 2 Re(C) - P over the pilot pairs, from the specification.

    For noise alone the figure is the probability of a pass instead.
    """
    if snr_db is None:
        return 0.5 * math.erfc(math.sqrt(PAIRS / 3.0) / math.sqrt(2))
    s = 10 ** ((snr_db + PILOT_BOOST_DB) / 10)
    freqs = plan.freq_of_bin(8 * estimator.GOOD_PAIRS).astype(np.float64)
    h = channel(kind, freqs)
    g = channel(kind, freqs - 8)
    coherence = float(np.real(np.mean(np.conj(g) * h)) / np.mean(np.abs(h) ** 2))
    mean = PAIRS * (s * (2 * coherence - 1) - 1)
    spread = math.sqrt(PAIRS * (2 * s * (3 - 2 * coherence) + 3))
    return 0.5 * math.erfc(mean / spread / math.sqrt(2))


def frames(path):
    case = stimulus.load_scenario(path)
    _, _, _, codes = stimulus.build(case)
    unit = receiver.Receiver(stimulus.receiver_config(case), fixed=True)
    combined = unit.combine(unit.run_branches(receiver.streams_from_channel(codes)))
    print("| Count | Mask | Scale | Mean abs(soft) |")
    print("|---|---|---|---|")
    for symbol in combined:
        print(f"| {symbol['count']} | {symbol['mask']:X} | {symbol['scale']} "
              f"| {np.mean(np.abs(symbol['soft'])):.2f} |")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--symbols", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--frames")
    args = parser.parse_args()
    if args.frames:
        frames(args.frames)
        return
    rng = np.random.default_rng(args.seed)

    print("| Channel | Carrier SNR (dB) | Pilot SNR (dB) | Fail (pass), measured | Fail (pass), predicted "
          "| pilot_snr mean (dB) | pilot_snr spread (dB) |")
    print("|---|---|---|---|---|---|---|")
    for name, kind, snr_db in CONDITIONS:
        unit = estimator.Estimator(fixed=True)
        fails = 0
        codes = []
        for _ in range(args.symbols):
            re, im = symbol_outputs(rng, kind, snr_db, snr_db is None)
            unit.symbol(re, im, estimator.GAIN_REFERENCE)
            fails += int(unit.pilot_pass if snr_db is None else not unit.pilot_pass)
            codes.append(unit.pilot_snr / 4)
        pilot = "none" if snr_db is None else f"{snr_db + PILOT_BOOST_DB:.2f}"
        carrier = "none" if snr_db is None else f"{snr_db:.0f}"
        print(f"| {name} | {carrier} | {pilot} | {fails / args.symbols:.4f} "
              f"| {predicted_fail(snr_db, kind):.1e} | {np.mean(codes):.2f} "
              f"| {np.std(codes):.2f} |")


if __name__ == "__main__":
    main()
