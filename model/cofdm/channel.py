# =============================================================================
# channel.py : four-branch radio channel and 12-bit ADC
# =============================================================================

from dataclasses import dataclass, field

import numpy as np

from . import plan

BRANCHES    = 4
SAMPLE_RATE = 96e6
FULL_SCALE  = 2048
CODE_MIN    = -2048
CODE_MAX    = 2047
BACKOFF_DB  = 12.0

# windowed-sinc interpolator
HALF_TAPS   = 24
KAISER_BETA = 12.0
PHASES      = 4096
CHUNK       = 4096


@dataclass
class BranchChannel:
    gain_db: float = 0.0
    phase_deg: float = 0.0
    delay_samples: float = 0.0
    dc: tuple = (0.0, 0.0)
    iq: tuple = (0.0, 0.0)
    adc_ppm: float = 0.0
    phase_ps: float = 0.0
    wander_ps: float = 0.0
    wander_period_us: float = 0.0
    # carrier offset in bins, added to the channel's own
    cfo_bins: float = 0.0
    fades: list = field(default_factory=list)
    levels: list = field(default_factory=list)
    # continuous-wave interferer, (level in dBFS, frequency in bins) or None
    tone: tuple = None


# -----------------------------------------------------------------------------
# Band-limited interpolation
# -----------------------------------------------------------------------------

def kaiser_sinc(distance, half_taps, beta):
    window = np.i0(beta * np.sqrt(np.clip(
        1.0 - (distance / half_taps) ** 2, 0.0, None))) / np.i0(beta)
    return np.sinc(distance) * window


def weight_table(half_taps, beta, phases=PHASES):
    """Filter taps at `phases` + 1 evenly spaced fractional positions."""
    offsets = np.arange(-half_taps + 1, half_taps + 1)
    fraction = np.arange(phases + 1) / phases
    return kaiser_sinc(fraction[:, None] - offsets[None, :], half_taps, beta)


def interpolate(x, positions, half_taps=HALF_TAPS, beta=KAISER_BETA):
    """Value of the band-limited signal x at fractional sample positions.

    Samples outside x are taken as zero. The taps come from a table of
    4,096 fractional phases with linear interpolation between phases.
    """
    x = np.asarray(x, dtype=np.complex128)
    positions = np.asarray(positions, dtype=np.float64)
    table = weight_table(half_taps, beta)
    padded = np.concatenate([np.zeros(half_taps + 1), x,
                             np.zeros(half_taps + 1)])
    offsets = np.arange(-half_taps + 1, half_taps + 1)
    out = np.zeros(positions.size, dtype=np.complex128)
    for first in range(0, positions.size, CHUNK):
        u = positions[first:first + CHUNK]
        base = np.floor(u)
        phase = (u - base) * PHASES
        low = np.minimum(phase.astype(np.int64), PHASES - 1)
        step = (phase - low)[:, None]
        weights = (1.0 - step) * table[low] + step * table[low + 1]
        base = base.astype(np.int64)
        index = base[:, None] + offsets[None, :] + half_taps + 1
        inside = (index >= 0) & (index < padded.size)
        weights = np.where(inside, weights, 0.0)
        out[first:first + CHUNK] = np.sum(
            padded[np.clip(index, 0, padded.size - 1)] * weights, axis=1)
    return out


def interpolator_error_db(half_taps=HALF_TAPS, beta=KAISER_BETA, trials=4,
                          seed=1):
    """Rms error of `interpolate` on the carrier plan's band, in dB."""
    rng = np.random.default_rng(seed)
    active = plan.is_active_bin(np.arange(plan.N))
    errors = []
    power = []
    for _ in range(trials):
        spectrum = np.zeros(plan.N, dtype=np.complex128)
        spectrum[active] = (rng.standard_normal(active.sum())
                            + 1j * rng.standard_normal(active.sum()))
        periodic = np.fft.ifft(spectrum)
        signal = np.tile(periodic, 5)
        shift = rng.uniform(0.0, 1.0)
        positions = 2 * plan.N + np.arange(plan.N) + shift
        exact = np.fft.ifft(spectrum * np.exp(
            2j * np.pi * np.fft.fftfreq(plan.N) * plan.N * shift / plan.N))
        approx = interpolate(signal, positions, half_taps, beta)
        errors.append(np.mean(np.abs(approx - exact) ** 2))
        power.append(np.mean(np.abs(exact) ** 2))
    return 10 * np.log10(np.sum(errors) / np.sum(power))


# -----------------------------------------------------------------------------
# Camera restart
# -----------------------------------------------------------------------------

def camera_restart(tx, at_sample, gap_samples):
    """Cut the camera stream at at_sample, stay silent, resume at the next symbol.

    Returns the new sample stream and the start of every symbol in it
    (-1 for symbols cut short or never sent).
    """
    samples = tx.samples
    starts = np.asarray(tx.starts, dtype=np.int64).copy()
    at_sample = int(at_sample)
    gap_samples = int(gap_samples)
    later = np.nonzero(starts >= at_sample)[0]
    resume = int(later[0]) if later.size else tx.symbols
    resume_at = int(starts[resume]) if resume < tx.symbols else samples.size

    stream = np.concatenate([samples[:at_sample],
                             np.zeros(gap_samples, dtype=np.complex128),
                             samples[resume_at:]])
    moved = starts.copy()
    if resume > 0 and at_sample < resume_at:
        moved[resume - 1] = -1
    moved[resume:] = starts[resume:] - resume_at + at_sample + gap_samples
    return stream, moved


# -----------------------------------------------------------------------------
# Channel
# -----------------------------------------------------------------------------

class Channel:

    def __init__(self, branches=None, paths=((0, 0.0, 0.0),), snr_db=None,
                 cfo_bins=0.0, sco_ppm=0.0, backoff_db=BACKOFF_DB, seed=0,
                 cfo_drift=0.0):
        self.branches = list(branches) if branches else \
            [BranchChannel() for _ in range(BRANCHES)]
        if len(self.branches) != BRANCHES:
            raise ValueError(f"need {BRANCHES} branches")
        self.snr_db = snr_db
        self.cfo_bins = float(cfo_bins)
        self.sco_ppm = float(sco_ppm)
        self.cfo_drift = float(cfo_drift)
        self.backoff_db = float(backoff_db)
        self.seed = int(seed)

        # path gains normalised to unit total power
        self.paths = [(float(d), 10 ** (g / 20) * np.exp(1j * np.radians(p)))
                      for d, g, p in paths]
        total = np.sqrt(sum(abs(a) ** 2 for _, a in self.paths))
        self.paths = [(d, a / total) for d, a in self.paths]

        # one axis of a unit-rms complex signal sits back-off below full scale
        self.code_scale = FULL_SCALE * 10 ** (-self.backoff_db / 20) * np.sqrt(2)

    def sample_times(self, b, count):
        """Time of ADC samples 0 .. count-1 of branch b, in nominal samples."""
        branch = self.branches[b]
        n = np.arange(count, dtype=np.float64)
        t = n / (1.0 + branch.adc_ppm * 1e-6)
        t = t + branch.phase_ps * 1e-12 * SAMPLE_RATE
        if branch.wander_ps and branch.wander_period_us:
            period = branch.wander_period_us * 1e-6 * SAMPLE_RATE
            t = t + branch.wander_ps * 1e-12 * SAMPLE_RATE * \
                np.sin(2 * np.pi * t / period)
        return t

    def camera_positions(self, b, count):
        """Camera sample position seen by each ADC sample of branch b."""
        t = self.sample_times(b, count) - self.branches[b].delay_samples
        return t * (1.0 + self.sco_ppm * 1e-6)

    def adc_index(self, b, camera_position, count):
        """Fractional ADC sample index of branch b at a camera position."""
        positions = self.camera_positions(b, count)
        return np.interp(camera_position, positions, np.arange(count))

    def noise_sigma(self):
        """Noise rms per complex sample, for a branch at 0 dB gain."""
        if self.snr_db is None:
            return 0.0
        band = plan.N / plan.ACTIVE_CARRIERS
        return np.sqrt(band / 10 ** (self.snr_db / 10))

    def received(self, b, samples, count):
        """Noiseless complex signal at branch b, unit rms at 0 dB gain."""
        branch = self.branches[b]
        positions = self.camera_positions(b, count)
        signal = np.zeros(count, dtype=np.complex128)
        for delay, gain in self.paths:
            signal += gain * interpolate(samples, positions - delay)

        t = self.sample_times(b, count)
        signal *= np.exp(2j * np.pi * (self.cfo_bins + branch.cfo_bins) * t / plan.N)

        # Carrier drift in bins per ms, a phase quadratic in time
        if self.cfo_drift:
            rate = self.cfo_drift / (SAMPLE_RATE * 1e-3)
            signal *= np.exp(1j * np.pi * rate * t * t / plan.N)

        signal *= 10 ** (branch.gain_db / 20) * np.exp(
            1j * np.radians(branch.phase_deg))

        for at_us, length_ns in branch.fades:
            start = at_us * 1e-6 * SAMPLE_RATE
            end = start + length_ns * 1e-9 * SAMPLE_RATE
            signal[(t >= start) & (t < end)] = 0.0
        signal *= 10 ** (level_db(branch.levels, t) / 20)
        return signal

    def run(self, samples, count):
        """ADC codes (i, q) of every branch for `count` samples each."""
        rng = np.random.default_rng(self.seed)
        sigma = self.noise_sigma()
        self.clean = []
        self.analogue = []
        out = []
        for b, branch in enumerate(self.branches):
            signal = self.received(b, samples, count)
            self.clean.append(signal)
            noise = rng.standard_normal((2, count)) * (sigma / np.sqrt(2))
            value = signal + noise[0] + 1j * noise[1]

            # Interferer. Its level is the peak of each axis relative to full
            # scale, which is the rms of the complex tone that the FFT
            # specification uses.
            if branch.tone is not None:
                level_dbfs, frequency = branch.tone
                amplitude = FULL_SCALE * 10 ** (level_dbfs / 20) / self.code_scale
                t = self.sample_times(b, count)
                value = value + amplitude * np.exp(2j * np.pi * frequency * t / plan.N)

            # I/Q imbalance split evenly between the two axes
            gain_db, phase_deg = branch.iq
            half = np.radians(phase_deg) / 2
            gain_i = 10 ** (gain_db / 40)
            gain_q = 10 ** (-gain_db / 40)
            real = gain_i * (np.cos(half) * value.real - np.sin(half) * value.imag)
            imag = gain_q * (np.cos(half) * value.imag - np.sin(half) * value.real)

            self.analogue.append((real * self.code_scale, imag * self.code_scale))
            codes_i = adc(real * self.code_scale + branch.dc[0])
            codes_q = adc(imag * self.code_scale + branch.dc[1])
            out.append((codes_i, codes_q))
        return out


def level_db(levels, t):
    """Level change in dB at sample times t from (at_us, ramp_ns, db) steps.

    Each step moves the level by db, linearly in dB over its ramp, and the
    steps add.
    """
    total = np.zeros(np.shape(t))
    for at_us, ramp_ns, db in levels:
        start = at_us * 1e-6 * SAMPLE_RATE
        ramp = ramp_ns * 1e-9 * SAMPLE_RATE
        if ramp > 0:
            total += db * np.clip((t - start) / ramp, 0.0, 1.0)
        else:
            total += np.where(t >= start, db, 0.0)
    return total


def adc(value):
    """Round half up and clip to the 12-bit code range."""
    codes = np.floor(np.asarray(value, dtype=np.float64) + 0.5)
    return np.clip(codes, CODE_MIN, CODE_MAX).astype(np.int64)
