#!/usr/bin/env python3
# =============================================================================
# make_vectors.py : FFT testbench stimulus and expected outputs
# =============================================================================

import argparse
from pathlib import Path

import numpy as np

from cofdm import fft

N = fft.N
GUARD = 128


# -----------------------------------------------------------------------------
# Window contents
# -----------------------------------------------------------------------------

def window(kind, rng):
    if kind == "ofdm":
        re, im = fft.ofdm_windows(1, -12.0, int(rng.integers(1 << 30)))
        return re[0], im[0]
    if kind == "random":
        return rng.integers(-32768, 32768, N), rng.integers(-32768, 32768, N)
    if kind == "corners":
        return rng.choice([-32768, 32767], N), rng.choice([-32768, 32767], N)
    if kind == "tone_loud":
        re, im = fft.tone_windows(1, -3.0, 100.0, int(rng.integers(1 << 30)))
        return re[0], im[0]
    if kind == "tone_quiet":
        re, im = fft.tone_windows(1, -21.0, 100.3, int(rng.integers(1 << 30)))
        return re[0], im[0]
    if kind == "tone_strong":
        re, im = fft.ofdm_windows(1, -12.0, int(rng.integers(1 << 30)))
        tone_re, tone_im = fft.tone_windows(1, fft.TONE_LEVEL_DB, fft.TONE_FREQ,
                                            int(rng.integers(1 << 30)))
        return np.clip(re[0] + tone_re[0], -32768, 32767), np.clip(im[0] + tone_im[0], -32768, 32767)
    if kind == "plus":
        return np.full(N, 32767), np.full(N, 32767)
    if kind == "minus":
        return np.full(N, -32768), np.full(N, -32768)
    if kind == "zero":
        return np.zeros(N, dtype=np.int64), np.zeros(N, dtype=np.int64)
    raise ValueError(kind)


# Each entry: contents, samples sent, in_first on the first sample, random
# bubbles inside the window, idle cycles after it. A reset entry holds rst
# for the given cycles while random samples keep arriving.
RESET = ("reset", 20, False, False, 0)

SCHEDULE = (
    ("ofdm",       N,   True,  True,  GUARD),
    ("ofdm",       N,   True,  True,  GUARD),
    ("random",     N,   True,  True,  GUARD),
    ("corners",    N,   True,  True,  GUARD),
    ("tone_loud",  N,   True,  True,  GUARD),
    ("tone_quiet", N,   True,  True,  GUARD),
    ("tone_strong", N,  True,  True,  GUARD),
    ("plus",       N,   True,  True,  GUARD),
    ("minus",      N,   True,  True,  GUARD),
    ("zero",       N,   True,  True,  GUARD),
    ("random",     N,   True,  True,  GUARD),
    ("random",     N,   False, True,  GUARD),
    ("ofdm",       N,   True,  True,  GUARD),
    ("random",     600, True,  True,  GUARD),
    ("ofdm",       N,   True,  True,  0),
    ("ofdm",       N,   True,  True,  0),
    ("ofdm",       N,   True,  False, GUARD),
    ("ofdm",       N,   True,  False, GUARD),
    ("ofdm",       N,   True,  False, GUARD),
    ("random",     700, True,  True,  0),
    RESET,
    ("ofdm",       N,   True,  True,  GUARD),
    ("ofdm",       N,   True,  True,  GUARD),
    ("random",     N,   True,  True,  GUARD),
)


# -----------------------------------------------------------------------------
# Saturation points
# -----------------------------------------------------------------------------

def step_names():
    names = []
    for stage in range(fft.LOG2_N):
        names.append(f"stage {stage}")
        if stage % 2 == 1 and stage < fft.LOG2_N - 1:
            names.append(f"twiddle {stage // 2}")
    return names


def saturating_steps():
    """Butterflies that keep full weight at the data width from stage 2 on,
    and every twiddle product."""
    steps = []
    for name in step_names():
        kind, number = name.split()
        stage = int(number)
        if kind == "twiddle" or (stage >= 2 and not fft.SHIFTS[stage]
                                 and fft.WIDTHS[stage] == fft.DATA_BITS):
            steps.append(name)
    return steps


def check_saturation(contents):
    """Fail unless the stimulus drives every saturation point past its range,
    so that the bit-exact comparison covers each one."""
    largest = dict.fromkeys(step_names(), 0.0)
    for entry in contents:
        if entry is None:
            continue
        peaks = []
        fft.transform(*entry, peaks=peaks)
        for name, peak in zip(step_names(), peaks):
            largest[name] = max(largest[name], peak)
    missed = []
    for name in saturating_steps():
        print(f"{name:10s} largest {largest[name] / fft.DATA_MAX:5.2f} of range")
        if largest[name] <= fft.DATA_MAX + 1:
            missed.append(name)
    if missed:
        raise SystemExit(f"stimulus never saturates {', '.join(missed)}")


# -----------------------------------------------------------------------------
# Expected output
# -----------------------------------------------------------------------------

def expected_outputs(windows):
    """Outputs that the FFT must emit, in order, as (window, position) pairs,
    with (None, None) where a reset falls. Position 0 of a complete window
    leaves with its own last sample and the others with the samples of the
    next window. A window cut short, one sent without in_first and the one
    before a cut window lose the outputs given in the FFT's specification."""
    emitted = []
    for number, (kind, length, first, _, _) in enumerate(windows):
        if kind == "reset":
            emitted.append((None, None))
            continue
        if length < N or not first:
            continue
        emitted.append((number, 0))
        if number + 1 < len(windows) and windows[number + 1][0] != "reset":
            following = windows[number + 1][1]
            emitted += [(number, p) for p in range(1, min(following, N - 1) + 1)]
    return emitted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=2)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    contents = [None if entry[0] == "reset" else window(entry[0], rng) for entry in SCHEDULE]
    check_saturation(contents)
    results = [None if entry is None else fft.fft_fixed(*entry) for entry in contents]

    # stimulus: rst, valid, first, latency mark, re, im per cycle
    emitted = expected_outputs(SCHEDULE)
    complete = {number for number, p in emitted if p == N - 1}
    marks = {number + 1 for number in complete}
    idle = "0 0 0 0 0000 0000"
    lines = []
    for number, (samples, (kind, length, first, bubbles, gap)) in \
            enumerate(zip(contents, SCHEDULE)):
        if kind == "reset":
            for _ in range(length):
                re, im = rng.integers(0, 1 << 16, 2)
                lines.append(f"1 {rng.integers(2)} {rng.integers(2)} 0 {re:04x} {im:04x}")
            continue
        re, im = samples
        for n in range(length):
            while bubbles and rng.random() < 0.25:
                lines.append(idle)
            mark = int(number in marks and n == N - 1)
            lines.append(f"0 1 {int(first and n == 0)} {mark} "
                         f"{int(re[n]) & 0xffff:04x} {int(im[n]) & 0xffff:04x}")
        lines += [idle] * gap
    (args.out / "stimulus.txt").write_text("\n".join(lines) + "\n")

    # expected: flags (1 first, 2 last of a complete window, 4 reset), re, im
    rows = []
    for number, p in emitted:
        if number is None:
            rows.append("4 00000 00000")
            continue
        out_re, out_im = results[number]
        flags = int(p == 0) | (2 * int(number in complete and p == N - 1))
        rows.append(f"{flags} {int(out_re[p]) & 0x3ffff:05x} {int(out_im[p]) & 0x3ffff:05x}")
    (args.out / "expected.txt").write_text("\n".join(rows) + "\n")

    print(f"{len(lines)} stimulus cycles, {len(rows)} expected outputs, "
          f"{len(complete)} latency marks")


if __name__ == "__main__":
    main()
