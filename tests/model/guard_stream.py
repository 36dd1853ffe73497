# ============================================================================
# guard_stream.py : placed-end streams and guard test restated for tests
# ============================================================================

import numpy as np

SEED        = 7
LEVEL       = 4096  # fe per axis, r of 16 at correlator scale 0
FIRST       = 2     # stream symbol that is symbol 0, the one ending at b(1) - 1
PEAK_SPAN   = 8
SEGMENT     = 16    # pairs of U, the last samples of the window
HEAD        = 8     # pairs of H, at the start of the segment
BODY        = 944   # first reference pair after b(k)
REFERENCE   = 64
EARLY_MOST  = 4     # written E above this is taken as 4
EARLY_LEAST = 2     # least E that a window is placed with


# ----------------------------------------------------------------------------
# Stream with placed symbol ends
# ----------------------------------------------------------------------------

def stream(guard, offsets, symbols, weak=()):
    """Corrected samples of `symbols` symbols, whose symbol k ends offsets[k]
    samples after (k + 3) L - 1, the last entry standing for every later
    symbol.

    Each sample is a QPSK point with r of 16 per axis. A sample among the
    last G of a symbol repeats the sample 1,024 before it, and every other
    sample is that sample turned by a quarter turn, the direction alternating
    from one sample to the next, so that a run of turned pairs adds at most
    one turned product to C. C is then real at each symbol end, M peaks
    exactly there and falls by at least 20 for every pair that leaves the
    repeated set, a repeated pair has an energy of 0 and a turned pair one of
    64, so a window that ends m samples past its body holds m turned pairs at
    the end of its segment. A weak symbol repeats only its last 11G/16
    samples, so at its end A / P is 11/16, above the peak part's one half,
    and M is below 0.
    """
    length = 1024 + guard
    offsets = list(offsets) + [offsets[-1]] * (symbols - len(offsets))
    ends = [(s + 1) * length - 1 for s in range(FIRST)]
    ends += [(k + FIRST + 1) * length - 1 + offset for k, offset in enumerate(offsets)]
    total = ends[-1] + length

    repeated = np.zeros(total, dtype=bool)
    for s, end in enumerate(ends):
        kept = guard * 11 // 16 if s - FIRST in weak else guard
        repeated[end - kept + 1:end + 1] = True

    rng = np.random.default_rng(SEED)
    points = (2 * rng.integers(0, 2, 1024) - 1) + 1j * (2 * rng.integers(0, 2, 1024) - 1)
    samples = np.zeros(total, dtype=np.complex128)
    samples[:1024] = points
    turn = np.where(np.arange(total) % 2 == 0, 1j, -1j)
    for start in range(1024, total, 1024):
        block = slice(start, min(start + 1024, total))
        earlier = samples[start - 1024:block.stop - 1024]
        samples[block] = np.where(repeated[block], earlier, turn[block] * earlier)
    return (LEVEL * samples.real).astype(np.int64), (LEVEL * samples.imag).astype(np.int64)


# ----------------------------------------------------------------------------
# Guard correlator, measurement and window part, restated from the text
# ----------------------------------------------------------------------------

def correlator(fe_i, fe_q):
    r_re = np.clip((fe_i + 128) >> 8, -127, 127)
    r_im = np.clip((fe_q + 128) >> 8, -127, 127)
    d_re = np.concatenate([np.zeros(1024, dtype=np.int64), r_re[:-1024]])
    d_im = np.concatenate([np.zeros(1024, dtype=np.int64), r_im[:-1024]])
    return r_re, r_im, d_re, d_im


def metric(fe_i, fe_q, guard):
    """M of every sample of an epoch that starts at sample 0."""
    r_re, r_im, d_re, d_im = correlator(fe_i, fe_q)

    def running(product):
        stored = np.cumsum((product + 8) >> 4)
        return stored - np.concatenate([np.zeros(guard, dtype=np.int64), stored[:-guard]])

    c_re = running(r_re * d_re + r_im * d_im)
    c_im = running(r_im * d_re - r_re * d_im)
    power = running(r_re * r_re + r_im * r_im)
    big = np.maximum(np.abs(c_re), np.abs(c_im))
    small = np.minimum(np.abs(c_re), np.abs(c_im))
    return big + (small >> 2) + (small >> 3) - (power >> 1) - (power >> 2)


def measured(m, boundary):
    """delta and M of the first largest M from b(k+1) - 9 to b(k+1) + 7."""
    span = m[boundary - 1 - PEAK_SPAN:boundary + PEAK_SPAN]
    peak = int(np.argmax(span))
    return peak - PEAK_SPAN, int(span[peak])


def pair_energy(fe_i, fe_q):
    """abs(r)^2 + abs(d)^2 - 2 Re(r conj(d)) of every sample from the rounded
    products, the power of d being the one stored when d itself passed, and d
    taken as 0 for the first 1,024 samples of the epoch."""
    r_re, r_im, d_re, d_im = correlator(fe_i, fe_q)
    power = (r_re * r_re + r_im * r_im + 8) >> 4
    real = (r_re * d_re + r_im * d_im + 8) >> 4
    return power + np.concatenate([np.zeros(1024, dtype=np.int64), power[:-1024]]) - 2 * real


def placed(early):
    """E' that places the window for the E written, max(min(E, 4), 2)."""
    return max(min(early, EARLY_MOST), EARLY_LEAST)


def window_part(energy, boundary, guard, early):
    """U and H over the last 16 samples of the window at b(k), and Q, for the
    E written."""
    start = boundary + guard - placed(early)
    segment = energy[start + 1024 - SEGMENT:start + 1024]
    reference = energy[boundary + BODY:boundary + BODY + REFERENCE]
    return int(segment.sum()), int(segment[:HEAD].sum()), int(reference.sum())


# ----------------------------------------------------------------------------
# Timing unit with stand-ins for the NCO and the estimator
# ----------------------------------------------------------------------------

class Nco:
    """Takes the requested words and applies none, because the samples
    given to the unit are already corrected."""
    pending = None
    word = 0

    def schedule(self, at, word):
        pass


def run(cofdm, guard, early, fe_i, fe_q, settings=None, after=None):
    """Every window passes the pilot test, and the search windows return a
    shift of 0, each result given when the next window has ended. `settings`
    (receiver.Settings) is handed to the unit, and after(n, unit) is called
    once sample n has been taken."""
    timing = cofdm("timing")
    config = {"guard": guard, "early": early, "gains": [0x20] * 4}
    waiting = []

    def window_done(window):
        if waiting:
            done = waiting.pop()
            unit.result(done["sequence"], True, done["search"], 0)
        waiting.append(window)

    unit = timing.Timing(config, Nco(), on_window=window_done, settings=settings)
    for n in range(fe_i.size):
        unit.step(n, int(fe_i[n]), int(fe_q[n]), False, n)
        if after is not None:
            after(n, unit)
    return unit


def boundaries(unit, guard, early):
    """b(1), b(2) ... from the window starts, for the E written."""
    return [w["start"] - guard + placed(early) for w in unit.windows]


# The first search period, from G + 1,023 on, holds one peak, the end of the
# first stream symbol, at its first sample p = L - 1. p + 1 + L lies less
# than 129 samples after the period's end, so b(1) = p + 1 + 2L = 3L.
def expected_boundaries(guard, steps):
    """b(1), b(2) and then each b(k+1) = b(k) + L + step."""
    length = 1024 + guard
    found = [(1 + FIRST) * length, (2 + FIRST) * length]
    for step in steps:
        found.append(found[-1] + length + step)
    return found
