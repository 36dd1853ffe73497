# =============================================================================
# fft.py : streaming FFT, bit-exact model and floating-point twin
# =============================================================================

import argparse

import numpy as np

# -----------------------------------------------------------------------------
# Sizes and arithmetic
# -----------------------------------------------------------------------------

N            = 1024
LOG2_N       = 10
INPUT_BITS   = 16
DATA_BITS    = 18
TWIDDLE_BITS = 18
TWIDDLE_FRAC = 16

# One entry per radix-2 stage, 1 where the butterfly result is halved with
# rounding and 0 where it is kept at full weight and saturated.
SHIFTS = (0, 0, 0, 1, 1, 1, 1, 1, 0, 0)

# Result width of each stage. Stage 8 keeps its exact sum one bit wider and
# stage 9 saturates it, so a tone too large for the output clips only in the
# last stage, where every output is one bin.
WIDTHS = (18, 18, 18, 18, 18, 18, 18, 18, 19, 18)

DATA_MAX = (1 << (DATA_BITS - 1)) - 1
DATA_MIN = -(1 << (DATA_BITS - 1))


def bitrev(p, bits=LOG2_N):
    p = np.asarray(p)
    r = np.zeros_like(p)
    for b in range(bits):
        r |= ((p >> b) & 1) << (bits - 1 - b)
    return r


POSITION_BINS = bitrev(np.arange(N))


def span(stage):
    return N >> (stage + 1)


def saturate(x, bits=DATA_BITS):
    return np.clip(x, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def combine(a, b, subtract, fixed, shift, bits=DATA_BITS):
    """a + b or a - b as the butterfly adder forms it. A halving stage feeds
    the adder a carry of 1, so a sum rounds half up and a difference rounds
    down. Other stages keep the exact result and saturate it to bits."""
    if not fixed:
        y = np.where(subtract, a - b, a + b)
        return y * 0.5 if shift else y
    if shift:
        return np.where(subtract, (a - b) >> 1, (a + b + 1) >> 1)
    return saturate(np.where(subtract, a - b, a + b), bits)


# -----------------------------------------------------------------------------
# Twiddles
# -----------------------------------------------------------------------------

def twiddle_exponents(group):
    """Exponent of W_1024 at each position of a radix-2^2 block after group."""
    size = N >> (2 * group)
    t = np.arange(size)
    quarter = size // 4
    n3 = t % quarter
    k1 = (t // quarter) >> 1
    k2 = (t // quarter) & 1
    return (n3 * (k1 + 2 * k2)) << (2 * group)


def twiddle_table(group, frac=TWIDDLE_FRAC):
    angle = 2.0 * np.pi * twiddle_exponents(group) / N
    scale = float(1 << frac)
    limit = (1 << (TWIDDLE_BITS - 1)) - 1
    w_re = np.minimum(np.floor(np.cos(angle) * scale + 0.5), limit)
    w_im = np.minimum(np.floor(-np.sin(angle) * scale + 0.5), limit)
    return w_re.astype(np.int64), w_im.astype(np.int64)


def twiddle_exact(group):
    return np.exp(-2j * np.pi * twiddle_exponents(group) / N)


# -----------------------------------------------------------------------------
# Pipeline stages
# -----------------------------------------------------------------------------

def butterfly(re, im, stage, fixed, shift, bits=DATA_BITS):
    """One radix-2 stage in SDF emission order (sums of a block, then differences)."""
    length = span(stage)
    shape = re.shape[:-1] + (N // (2 * length), 2, length)
    re = re.reshape(shape)
    im = im.reshape(shape)
    a_re, b_re = re[..., 0, :], re[..., 1, :]
    a_im, b_im = im[..., 0, :], im[..., 1, :]

    # -j on the second half of each difference block, which swaps the
    # operand parts and turns the imaginary sum into a difference
    rotate = np.zeros((shape[-3], 1), dtype=bool)
    if stage % 2 == 1:
        rotate = (np.arange(shape[-3]) & 1).astype(bool)[:, None]
    b_for_re = np.where(rotate, b_im, b_re)
    b_for_im = np.where(rotate, b_re, b_im)

    sum_re = combine(a_re, b_for_re, False, fixed, shift, bits)
    diff_re = combine(a_re, b_for_re, True, fixed, shift, bits)
    sum_im = combine(a_im, b_for_im, rotate, fixed, shift, bits)
    diff_im = combine(a_im, b_for_im, ~rotate, fixed, shift, bits)

    out_re = np.stack((sum_re, diff_re), axis=-2)
    out_im = np.stack((sum_im, diff_im), axis=-2)
    flat = re.shape[:-3] + (N,)
    return out_re.reshape(flat), out_im.reshape(flat)


def rotate_fixed(re, im, group, frac, peaks=None):
    size = N >> (2 * group)
    w_re, w_im = twiddle_table(group, frac)
    shape = re.shape[:-1] + (N // size, size)
    a, b = re.reshape(shape), im.reshape(shape)
    half = 1 << (frac - 1)
    out_re = (a * w_re - b * w_im + half) >> frac
    out_im = (a * w_im + b * w_re + half) >> frac
    if peaks is not None:
        peaks.append(max(np.abs(out_re).max(), np.abs(out_im).max()))
    return saturate(out_re).reshape(re.shape), saturate(out_im).reshape(im.shape)


def rotate_float(x, group):
    size = N >> (2 * group)
    shape = x.shape[:-1] + (N // size, size)
    return (x.reshape(shape) * twiddle_exact(group)).reshape(x.shape)


def transform(re, im=None, fixed=True, shifts=SHIFTS, frac=TWIDDLE_FRAC, peaks=None,
              widths=WIDTHS):
    """Run the ten stages. In the fixed mode re, im are integer arrays, otherwise
    re is complex and im is unused. peaks, if a list, gets the largest
    magnitude before saturation after every butterfly and twiddle product,
    scaled to the 18-bit range where a stage is wider."""
    if fixed:
        re = np.asarray(re, dtype=np.int64)
        im = np.asarray(im, dtype=np.int64)
        limit = 1 << (INPUT_BITS - 1)
        if re.min(initial=0) < -limit or im.min(initial=0) < -limit \
                or re.max(initial=0) >= limit or im.max(initial=0) >= limit:
            raise ValueError("FFT input outside 16-bit range")
    else:
        x = np.asarray(re, dtype=np.complex128)

    for stage in range(LOG2_N):
        if fixed:
            if peaks is not None:
                wide_re, wide_im = butterfly(re, im, stage, False, False)
                scale = (2 if shifts[stage] else 1) << (widths[stage] - DATA_BITS)
                peaks.append(max(np.abs(wide_re).max(), np.abs(wide_im).max()) / scale)
            re, im = butterfly(re, im, stage, True, shifts[stage], widths[stage])
        else:
            x_re, x_im = butterfly(x.real, x.imag, stage, False, shifts[stage])
            x = x_re + 1j * x_im

        if stage % 2 == 1 and stage < LOG2_N - 1:
            group = stage // 2
            if fixed:
                re, im = rotate_fixed(re, im, group, frac, peaks)
            else:
                x = rotate_float(x, group)

    return (re, im) if fixed else x


# -----------------------------------------------------------------------------
# Model interface
# -----------------------------------------------------------------------------

def fft_fixed(x_re, x_im):
    """Bit-exact FFT of one or more 1,024-sample windows, bit-reversed order."""
    return transform(x_re, x_im, fixed=True)


def fft_float(x):
    """Floating-point twin, DFT/32 in the same bit-reversed order."""
    return transform(x, fixed=False)


# -----------------------------------------------------------------------------
# Quantisation figures
# -----------------------------------------------------------------------------

ACTIVE_FREQS = np.concatenate((np.arange(-400, 0), np.arange(1, 401)))


def ofdm_windows(count, level_db, seed):
    rng = np.random.default_rng(seed)
    spectrum = np.zeros((count, N), dtype=np.complex128)
    qpsk = (rng.integers(0, 2, (count, 800)) * 2 - 1) \
        + 1j * (rng.integers(0, 2, (count, 800)) * 2 - 1)
    spectrum[:, ACTIVE_FREQS % N] = qpsk
    x = np.fft.ifft(spectrum, axis=-1)
    x *= (2.0 ** 15) * 10 ** (level_db / 20) / np.sqrt(np.mean(np.abs(x) ** 2))
    return quantise(x)


def tone_windows(count, level_db, freq, seed):
    rng = np.random.default_rng(seed)
    n = np.arange(N)
    phase = rng.uniform(0, 2 * np.pi, (count, 1))
    x = (2.0 ** 15) * 10 ** (level_db / 20) * np.exp(1j * (2 * np.pi * freq * n / N + phase))
    return quantise(x)


def quantise(x):
    limit = (1 << (INPUT_BITS - 1)) - 1
    re = np.clip(np.floor(x.real + 0.5), -limit - 1, limit).astype(np.int64)
    im = np.clip(np.floor(x.imag + 0.5), -limit - 1, limit).astype(np.int64)
    return re, im


def sqnr_db(re, im, shifts=SHIFTS, frac=TWIDDLE_FRAC, widths=WIDTHS):
    peaks = []
    y_re, y_im = transform(re, im, True, shifts, frac, peaks, widths)
    y = fft_float(re + 1j * im)
    error = (y_re - y.real) ** 2 + (y_im - y.imag) ** 2
    ratio = np.sum(np.abs(y) ** 2) / np.sum(error)
    return 10 * np.log10(ratio), peaks


SIGNALS = (
    ("OFDM, 800 QPSK carriers, -12 dBFS rms", lambda: ofdm_windows(64, -12.0, 1)),
    ("tone, -3 dBFS, frequency 100.3",        lambda: tone_windows(16, -3.0, 100.3, 2)),
    ("tone, -21 dBFS, frequency 100.3",       lambda: tone_windows(16, -21.0, 100.3, 3)),
)


def relative_db(peak):
    return 20 * np.log10(peak / DATA_MAX)


def report(shifts, frac, widths=WIDTHS):
    """Print SQNR and peak for every test signal, return the OFDM step peaks."""
    print(f"shifts {''.join(map(str, shifts))}, widths {widths[8]}/{widths[9]} "
          f"in stages 8/9, twiddle scale 2^{frac}")
    steps = None
    for name, make in SIGNALS:
        re, im = make()
        figure, peaks = sqnr_db(re, im, shifts, frac, widths)
        steps = steps or peaks
        print(f"  {name:40s} SQNR {figure:6.1f} dB   "
              f"peak {relative_db(max(peaks)):6.1f} dB of 18-bit range")
    return steps


# -----------------------------------------------------------------------------
# Strong tone
# -----------------------------------------------------------------------------

TONE_LEVEL_DB = -10.0
TONE_FREQ     = 203
TONE_SPAN     = 4


def tone_hits(shifts, widths=WIDTHS, count=8, seed=6):
    """Active carriers more than TONE_SPAN bins from a tone at TONE_LEVEL_DB on
    top of OFDM at -12 dBFS whose bit-exact output is off the twin by more
    than a tenth of the carrier rms."""
    re, im = ofdm_windows(count, -12.0, seed)
    tone_re, tone_im = tone_windows(count, TONE_LEVEL_DB, TONE_FREQ, seed + 1)
    re = np.clip(re + tone_re, -(1 << (INPUT_BITS - 1)), (1 << (INPUT_BITS - 1)) - 1)
    im = np.clip(im + tone_im, -(1 << (INPUT_BITS - 1)), (1 << (INPUT_BITS - 1)) - 1)
    y_re, y_im = transform(re, im, True, shifts, widths=widths)
    exact = fft_float(re + 1j * im)
    freqs = np.where(POSITION_BINS < N // 2, POSITION_BINS, POSITION_BINS - N)
    active = np.isin(freqs, ACTIVE_FREQS)
    rms = np.sqrt(np.mean(np.abs(exact[:, active]) ** 2))
    wrong = np.abs(y_re + 1j * y_im - exact) > 0.1 * rms
    far = active & (np.abs(freqs - TONE_FREQ) > TONE_SPAN)
    return sorted({int(f) for f in freqs[np.any(wrong, axis=0) & far]})


def search():
    """Best SQNR at -12 dBFS among the schedules of five halvings whose
    butterflies and products stay 1 dB below the range on OFDM at -9 dBFS and
    whose errors from a strong tone stay near the tone. Where stages 8 and 9
    both keep full weight, stage 8 is also tried at 19 bits."""
    import itertools

    test = ofdm_windows(32, -12.0, 1)
    loud = ofdm_windows(32, -9.0, 4)
    narrow = (DATA_BITS,) * LOG2_N
    rows = []
    for places in itertools.combinations(range(LOG2_N), 5):
        shifts = tuple(int(stage in places) for stage in range(LOG2_N))
        options = [narrow]
        if not shifts[8] and not shifts[9]:
            options.append(narrow[:8] + (DATA_BITS + 1, DATA_BITS))
        for widths in options:
            figure, _ = sqnr_db(*test, shifts, widths=widths)
            _, peaks = sqnr_db(*loud, shifts, widths=widths)
            hits = tone_hits(shifts, widths)
            rows.append((figure, relative_db(max(peaks)), len(hits), shifts, widths))
    rows.sort(reverse=True)
    chosen = [row for row in rows if row[1] < -1.0 and row[2] == 0]
    print("schedule   stage 8   SQNR -12 dBFS   peak at -9 dBFS   carriers hit")
    for figure, peak, hits, shifts, widths in rows[:8] + chosen[:4]:
        print(f"{''.join(map(str, shifts))}   {widths[8]:2d} bit   {figure:8.1f} dB   "
              f"{peak:8.1f} dB   {hits:6d}")
    return chosen[0][3], chosen[0][4]


def main():
    parser = argparse.ArgumentParser(description="FFT quantisation figures")
    parser.add_argument("--search", action="store_true",
                        help="search the shift schedules and check the chosen one")
    args = parser.parse_args()

    x = 512 * np.exp(2j * np.pi * 37 * np.arange(N) / N)
    if not np.allclose(fft_float(x), np.fft.fft(x)[POSITION_BINS] / 32):
        raise SystemExit("float twin does not match DFT/32")

    peaks = report(SHIFTS, TWIDDLE_FRAC)
    report(SHIFTS, TWIDDLE_FRAC + 1)
    print(f"tone at {TONE_LEVEL_DB:.0f} dBFS on carrier {TONE_FREQ}, "
          f"carriers hit beyond {TONE_SPAN} bins: {tone_hits(SHIFTS)}")

    names = []
    for stage in range(LOG2_N):
        names.append(f"stage {stage}")
        if stage % 2 == 1 and stage < LOG2_N - 1:
            names.append(f"twiddle {stage // 2}")
    print("OFDM peak after each step, dB of 18-bit range")
    for name, peak in zip(names, peaks):
        print(f"  {name:10s} {relative_db(peak):6.1f}")

    if args.search:
        shifts, widths = search()
        print(f"search picks {''.join(map(str, shifts))}, stage 8 at {widths[8]} bits")
        if shifts != SHIFTS or widths != WIDTHS:
            raise SystemExit("SHIFTS and WIDTHS are not what the search picks")


if __name__ == "__main__":
    main()
