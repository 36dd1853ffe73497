# ============================================================================
# test_window_reference.py : reference energy Q of the window part
# ============================================================================

import numpy as np
import pytest

SYMBOLS   = 22
JUMP_AT   = 8
JUMP      = 2
EARLY     = 4
SEED      = 3
SEGMENT   = 16
GAP       = 4
REFERENCE = 64
BODY      = 944

SLIPS = {"early": -1, "none": 0, "late": 1}


# ----------------------------------------------------------------------------
# Window part, restated from the text
# ----------------------------------------------------------------------------

def correlator_samples(fe_i, fe_q):
    """r at correlator scale 0, rounded and saturated to -127 .. 127."""
    r_re = np.clip((np.asarray(fe_i, dtype=np.int64) + 128) >> 8, -127, 127)
    r_im = np.clip((np.asarray(fe_q, dtype=np.int64) + 128) >> 8, -127, 127)
    return r_re, r_im


def stored_products(fe_i, fe_q):
    """Rounded abs(r)^2 and Re(r conj(d)) of every sample, d taken 1,024 earlier."""
    r_re, r_im = correlator_samples(fe_i, fe_q)
    d_re = np.concatenate([np.zeros(1024, dtype=np.int64), r_re[:-1024]])
    d_im = np.concatenate([np.zeros(1024, dtype=np.int64), r_im[:-1024]])
    power = (r_re * r_re + r_im * r_im + 8) >> 4
    real = (r_re * d_re + r_im * d_im + 8) >> 4
    return power, real


def pair_energy(products, first, last):
    """Sum of abs(r)^2 + abs(d)^2 - 2 Re(r conj(d)) over pairs n = first .. last."""
    power, real = products
    n = np.arange(first, last + 1)
    return int(power[n - 1024].sum() + power[n].sum() - 2 * real[n].sum())


def reference_energy(products, boundary):
    return pair_energy(products, boundary + BODY, boundary + BODY + REFERENCE - 1)


def segment_energy(products, next_boundary):
    end = next_boundary - GAP - 1
    return pair_energy(products, end - SEGMENT + 1, end)


def one_copy_energy(products, boundary):
    """Q with the copy power of sample b(k) + 1,007 alone.

    That sample is the first copy of the next symbol after an early slip with
    the 64-sample guard, so a copy sum restarted there before Q is formed
    gives this value.
    """
    power, real = products
    n = np.arange(boundary + BODY, boundary + BODY + REFERENCE)
    return int(power[n[-1]] + power[n].sum() - 2 * real[n].sum())


# ----------------------------------------------------------------------------
# Stimulus and model run
# ----------------------------------------------------------------------------

def jumped_stream(cofdm, guard, slip):
    """Clean stream whose symbols from JUMP_AT on arrive JUMP samples early or late.

    The samples are dropped from the front of that symbol's guard, or the two
    body samples that extend its cyclic prefix are added there, so every guard
    stays cyclic. The timing loop then follows the jump with slips of one
    sample in its direction.
    """
    sent = cofdm("tx").transmit(SYMBOLS, mod=2, guard=guard, seed=SEED)
    stream = sent.samples
    at = int(sent.starts[JUMP_AT])
    if slip < 0:
        stream = np.concatenate([stream[:at], stream[at + JUMP:]])
    elif slip > 0:
        stream = np.concatenate([stream[:at], stream[at + 1024 - JUMP:at + 1024],
                                 stream[at:]])
    return stream


def run_branch(cofdm, monkeypatch, guard, stream):
    """Branch 0 on the stream, with the model's Q of each symbol by its b(k+1).

    Q is read from the window part at the segment's last sample e - 5, where
    the model compares it with U.
    """
    timing = cofdm("timing")
    model_q = {}
    window_part = timing.Timing.window_part

    def recorded(unit, n):
        window_part(unit, n)
        if unit.boundary is not None and n == unit.next_boundary - GAP - 1:
            model_q[unit.next_boundary] = unit.reference

    monkeypatch.setattr(timing.Timing, "window_part", recorded)
    radio = cofdm("channel").Channel(snr_db=None, cfo_bins=0.2, seed=SEED)
    codes = radio.run(stream, stream.size + 600)
    unit = cofdm("branch").Branch({"guard": guard, "early": EARLY, "gains": [0x20] * 4})
    unit.run(*[cofdm("receiver").streams_from_channel(codes)[0][key]
               for key in ("i", "q", "disc", "time")])
    monkeypatch.undo()

    assert unit.losses == [], "the branch must track throughout"
    assert unit.unit.scales == [], "the correlator scale must stay 0"
    return unit, model_q


def symbols_of(unit, guard):
    """Sequence, b(k) and b(k+1) of every symbol with a window after it."""
    boundaries = [(w["sequence"], w["start"] - guard + EARLY) for w in unit.windows]
    return [(sequence, b, after)
            for (sequence, b), (_, after) in zip(boundaries, boundaries[1:])]


def check_symbols(unit, model_q, guard):
    """Q and guard result of every decided symbol against the restated rule."""
    products = stored_products(*unit.frontend_samples)
    results = dict(unit.unit.guards)
    length = 1024 + guard
    wrong_q = []
    wrong_result = []
    held = None
    for sequence, b, after in symbols_of(unit, guard):
        q = reference_energy(products, b)
        u = segment_energy(products, after)
        if after in model_q and model_q[after] != q:
            wrong_q.append(f"symbol {sequence} (b(k) = {b}, slip {after - b - length:+d}): "
                           f"Q {model_q[after]} against {q} "
                           f"({one_copy_energy(products, b)} with one copy), "
                           f"u {4 * u / model_q[after]:.4f} against {4 * u / q:.4f}")

        # A symbol after a held one is judged by 64 U < 5 Q alone
        if held and sequence in results:
            passes = 64 * u < 5 * q
            if results[sequence] != passes:
                wrong_result.append(f"symbol {sequence}: guard pass {results[sequence]}, "
                                    f"64 U = {64 * u} against 5 Q = {5 * q}")
        held = 32 * u < 3 * q
    return wrong_q, wrong_result


# ----------------------------------------------------------------------------
# Q over all 64 reference pairs, with and without a slip
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("slip", ["early", "late", "none"])
@pytest.mark.parametrize("guard", [64, 128])
def test_reference_energy_over_64_pairs(cofdm, monkeypatch, guard, slip):
    stream = jumped_stream(cofdm, guard, SLIPS[slip])
    unit, model_q = run_branch(cofdm, monkeypatch, guard, stream)

    tracked = [w["start"] for w in unit.windows if w["track"]]
    steps = set(int(s) for s in np.diff(tracked) - 1024 - guard)
    if slip == "none":
        assert steps == {0}, f"slips {steps} in a stream without a jump"
    else:
        assert SLIPS[slip] in steps and -SLIPS[slip] not in steps, \
            f"slips {steps} after a jump of {SLIPS[slip] * JUMP}"
    assert len(model_q) >= len(tracked) - 1

    wrong_q, wrong_result = check_symbols(unit, model_q, guard)
    assert wrong_q == [], "\n".join(wrong_q)
    assert wrong_result == [], "\n".join(wrong_result)


# ----------------------------------------------------------------------------
# Decision that Q of one copy would turn
# ----------------------------------------------------------------------------

# Adding a scaled sample of the body to 16 guard samples of the slip symbol
# raises U alone. These copies lie after b(k) + 7, where b(k+1) is already
# fixed, and before the window, so the slip and the FFT input stay as they
# were. The scale puts u just under 5/16 with the full Q.
FLIP_SCALE = 0.70


def test_early_slip_symbol_near_the_limit_is_combined(cofdm, monkeypatch):
    guard = 64
    length = 1024 + guard
    stream = jumped_stream(cofdm, guard, SLIPS["early"])
    unit, _ = run_branch(cofdm, monkeypatch, guard, stream)
    slipped = [(sequence, b, after) for sequence, b, after in symbols_of(unit, guard)
               if after - b == length - 1]
    assert slipped, "no early slip"
    sequence, b, after = slipped[0]

    copies = np.arange(after - GAP - SEGMENT - 1024, after - GAP - 1024)
    stream = stream.copy()
    stream[copies] += FLIP_SCALE * stream[copies + 512]
    unit, model_q = run_branch(cofdm, monkeypatch, guard, stream)
    assert (sequence, b, after) in symbols_of(unit, guard)

    products = stored_products(*unit.frontend_samples)
    u = segment_energy(products, after)
    q = reference_energy(products, b)
    one_copy = one_copy_energy(products, b)
    assert 0.28 * q <= 4 * u < 5 / 16 * q, f"u = {4 * u / q:.4f} with the full Q"
    assert 64 * u >= 5 * one_copy, f"u = {4 * u / one_copy:.4f} with one copy"

    # Combined means a guard pass and start record bits 31 and 30 clear
    words = {s["sequence"]: s["words"][0] for s in unit.symbols}
    passed = dict(unit.unit.guards).get(sequence)
    bits = format((words[sequence] >> 30) & 3, "02b") if sequence in words else "missing"
    assert (passed, bits) == (True, "00"), \
        f"symbol {sequence}: guard pass {passed}, start record bits 31 and 30 {bits}, " \
        f"Q {model_q.get(after)} against {q}, " \
        f"u {4 * u / model_q.get(after, q):.4f} against {4 * u / q:.4f}"
