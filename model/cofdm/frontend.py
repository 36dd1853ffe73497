# =============================================================================
# frontend.py : DC removal, I/Q correction and NCO derotation
# =============================================================================

import numpy as np

# -----------------------------------------------------------------------------
# Widths and constants
# -----------------------------------------------------------------------------

CODE_SHIFT   = 4          # one ADC LSB is 16 LSB of the corrected sample
DC_SHIFT     = 13         # DC loop time constant, 8192 samples
SAMPLE_MAX   = (1 << 15) - 1
SAMPLE_MIN   = -(1 << 15)

TERM_FRACTION  = 20          # I/Q terms in 2^-20, range -0.5 to 0.5
TERM_MAX       = (1 << (TERM_FRACTION - 1)) - 1
TERM_MIN       = -(1 << (TERM_FRACTION - 1))
REPORT_SHIFT   = 4           # registers show the terms in 2^-16
COEFF_SHIFT    = 8           # products take 12-bit terms in 2^-12
COEFF_FRACTION = TERM_FRACTION - COEFF_SHIFT
IQ_DELAY       = 128         # pilot waveform period
IQ_LAG         = 8           # samples from a sign to its update
IQ_FLOOR       = 256         # 16 ADC LSB, below it no update
IQ_SWITCH      = 1 << 14     # count from which the differences are used
GEAR_FIRST     = 8           # first step 2^-8
GEAR_LAST      = 20          # last step 2^-20
GEAR_HOLD      = 9           # count bits held in the first gear
COUNT_MAX      = 1 << (GEAR_LAST - GEAR_FIRST + GEAR_HOLD - 1)

HOLD_MARGIN    = 4        # held DC: segment ends this far before the guard's end
HOLD_SEGMENT   = {128: 64, 64: 27}            # L, guard samples summed
HOLD_WEIGHT    = {128: 4096, 64: 9709}        # round(2^19 / 2L)
HOLD_SHIFT_MAX = {128: 2, 64: 4}              # last smoothing shift
HOLD_RESULT    = 2        # product sum to accumulator units, right shift
HOLD_HALF      = 1 << (DC_SHIFT - 1)           # so that acc >> 13 rounds
HOLD_LOAD      = 9        # load sample b + G - 9
HOLD_COUNT_MAX = 2047
HOLD_ACC_MAX   = (1 << 30) - 1
HOLD_ACC_MIN   = -(1 << 30)
COPY_DISTANCE  = 1024

PHASE_BITS   = 24
PHASE_MASK   = (1 << PHASE_BITS) - 1
TABLE_BITS   = 10         # phase bits that address the sine table
QUARTER      = 1 << (TABLE_BITS - 2)
TABLE_SCALE  = (1 << 15) - 1
PRODUCT_SHIFT = 15
BIN_WORD     = 1 << (PHASE_BITS - TABLE_BITS)   # frequency word of one bin


def quarter_table():
    """Quarter-wave sine at half-step phases, so no entry is 0 or full scale."""
    a = np.arange(QUARTER)
    angle = 2 * np.pi * (a + 0.5) / (1 << TABLE_BITS)
    return np.floor(TABLE_SCALE * np.sin(angle) + 0.5).astype(np.int64)


TABLE = [int(v) for v in quarter_table()]


def cotangent_table(guard):
    """Weighted cotangent of the held DC, round(W cot(pi (a + 0.5) / 1024)).

    Entries below 64 lie within 1/16 bin of a bin, where no estimate is
    formed, and hold 0.
    """
    a = np.arange(512)
    value = HOLD_WEIGHT[guard] / np.tan(np.pi * (a + 0.5) / 1024)
    value = np.floor(value + 0.5).astype(np.int64)
    value[a < 64] = 0
    return [int(v) for v in value]


COTANGENT = {guard: cotangent_table(guard) for guard in HOLD_SEGMENT}


def saturate(value, low=SAMPLE_MIN, high=SAMPLE_MAX):
    return low if value < low else high if value > high else value


def cos_sin(phase):
    """Table cosine and sine of a 24-bit phase, as 16-bit signed integers."""
    address = phase >> (PHASE_BITS - TABLE_BITS)
    quadrant = address >> (TABLE_BITS - 2)
    a = address & (QUARTER - 1)
    low = TABLE[a]
    high = TABLE[QUARTER - 1 - a]
    if quadrant == 0:
        return high, low
    if quadrant == 1:
        return -low, high
    if quadrant == 2:
        return -high, -low
    return low, -high


def signed_word(value, bits=PHASE_BITS):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def hold_estimate(guard, word, sums, differences):
    """DC estimate of one segment and its copies, in accumulator units.

    sums and differences are the (I, Q) pairs of S0 + S1 and S1 - S0 in ADC
    codes, and word the NCO word in force. Returns None where the DC lies
    within 1/16 bin of a bin (word bits 13:10 at 0 or 15).
    """
    fraction = (int(word) >> 4) & 1023              # word bits 13:4
    if (fraction >> 6) in (0, 15):
        return None
    upper = fraction >> 9
    cotangent = COTANGENT[guard][1023 - fraction if upper else fraction]
    if upper:
        cotangent = -cotangent
    weight = HOLD_WEIGHT[guard]
    products = (weight * sums[0] - cotangent * differences[1],
                weight * sums[1] + cotangent * differences[0])
    return tuple((p >> HOLD_RESULT) + HOLD_HALF for p in products)


def hold_shift(updates, guard):
    """Smoothing shift of the held DC after `updates` loads."""
    return min(updates, HOLD_SHIFT_MAX[guard])


def sign(value):
    return (value > 0) - (value < 0)


def sample_signs(x, y):
    """Signs of x^2 - y^2 and of x y, zero when both are below the floor."""
    if max(abs(x), abs(y)) < IQ_FLOOR:
        return (0, 0)
    return (sign(x + y) * sign(x - y), sign(x) * sign(y))


def gear_step(count):
    """Term step in 2^-20 after `count` updates since reset or clear."""
    shift = GEAR_FIRST + max(0, count.bit_length() - GEAR_HOLD)
    return 1 << (TERM_FRACTION - min(shift, GEAR_LAST))


def iq_correct(i, q, gain_term, phase_term):
    """q' = (1 + a) q - p i with a and p taken in 2^-12, rounded half up."""
    a = gain_term >> COEFF_SHIFT
    p = phase_term >> COEFF_SHIFT
    half = 1 << (COEFF_FRACTION - 1)
    return saturate(q + ((a * q - p * i + half) >> COEFF_FRACTION))


def image_rejection_db(gain_db, phase_deg, gain_term, phase_term):
    """Image rejection of the corrected front end on the channel's imbalance.

    The channel splits the imbalance evenly between the axes, so
    i = g (c x - s y) and q = (c y - s x) / g with g = 10^(gain_db / 40),
    c = cos(phase / 2) and s = sin(phase / 2). The terms are in 2^-20 and
    may be arrays. Returns 10 log10 |alpha|^2 / |beta|^2 for the output
    alpha z + beta z* of the input z = x + j y.
    """
    half = np.radians(phase_deg) / 2
    g = 10 ** (gain_db / 40)
    a = np.asarray(gain_term, dtype=np.float64) / (1 << TERM_FRACTION)
    p = np.asarray(phase_term, dtype=np.float64) / (1 << TERM_FRACTION)
    ix, iy = g * np.cos(half), -g * np.sin(half)
    qx, qy = -np.sin(half) / g, np.cos(half) / g
    ox = ix + 1j * ((1 + a) * qx - p * ix)
    oy = iy + 1j * ((1 + a) * qy - p * iy)
    alpha = (ox - 1j * oy) / 2
    beta = (ox + 1j * oy) / 2
    with np.errstate(divide="ignore"):
        return 10 * np.log10(np.abs(alpha) ** 2 / np.abs(beta) ** 2)


# -----------------------------------------------------------------------------
# Front end
# -----------------------------------------------------------------------------

class FrontEnd:
    """One sample at a time, so the NCO word can change at any sample index.

    The word in force at sample n advances the phase from n to n + 1, and
    sample n is derotated by the phase reached before it. Sample n is
    corrected with the I/Q terms a(n) and p(n), and the update that forms
    a(n + 1) uses the signs of sample n - IQ_LAG, of the sample itself while
    the count is below IQ_SWITCH and of its difference over IQ_DELAY after. The twin takes the terms
    and the word of the bit-exact front end through follow().
    """

    def __init__(self, fixed=True):
        self.fixed = bool(fixed)
        self.reset()

    def reset(self):
        self.dc_i = 0
        self.dc_q = 0
        self.phase = 0
        self.word = 0
        self.phase_float = 0.0
        self.pending = None
        self.applied = []
        self.gain_term = 0
        self.phase_term = 0
        self.count = 0
        self.freeze = False
        self.zero = False
        self.line = [(0, 0)] * IQ_DELAY
        self.signs = [(0, 0, 0, 0)] * IQ_LAG
        self.controls = []
        self.used = (0, 0)
        self.hold = False
        self.hold_guard = 128
        self.hold_count = HOLD_COUNT_MAX
        self.hold_updates = 0
        self.hold_next = None
        self.hold_sums = [0, 0, 0, 0]
        self.used_dc = (0, 0, False)

    def schedule(self, at, word, lock=False, guard=128):
        """Load `word` from sample index `at` on. A later request replaces it.

        lock marks a request of the timing unit in lock (a boundary), and
        guard is the timing unit's guard length when it was made.
        """
        self.pending = (int(at), signed_word(int(word)), bool(lock), int(guard))

    def control(self, at, freeze, zero):
        """Freeze and zero settings in force from sample index `at` on."""
        self.controls.append((int(at), bool(freeze), bool(zero)))
        self.controls.sort(key=lambda entry: entry[0])

    def follow(self, other):
        """Take the word, the settings and the terms that `other` used last."""
        self.word = other.word
        self.freeze = other.freeze
        self.zero = other.zero
        self.gain_term, self.phase_term = other.used
        self.used_dc = other.used_dc

    @property
    def iq_terms(self):
        """Gain and phase terms as the registers show them, in 2^-16."""
        return (self.gain_term >> REPORT_SHIFT, self.phase_term >> REPORT_SHIFT)

    @property
    def dc_estimate(self):
        """DC estimates (I, Q) in 1/16 ADC LSB, saturated to 16 bits."""
        return (saturate(self.dc_i >> DC_SHIFT), saturate(self.dc_q >> DC_SHIFT))

    def dc_fixed(self, code_i, code_q, disc=False):
        x_i = int(code_i) << CODE_SHIFT
        x_q = int(code_q) << CODE_SHIFT
        y_i = x_i - (self.dc_i >> DC_SHIFT)
        y_q = x_q - (self.dc_q >> DC_SHIFT)
        self.used_dc = (self.dc_i, self.dc_q, self.hold)
        if self.hold and not disc:
            self.hold_step(int(code_i), int(code_q))
        elif not self.freeze and not self.hold:
            self.dc_i += y_i
            self.dc_q += y_q
        if disc:
            self.hold_end()
            if not self.freeze:
                self.dc_i = self.dc_q = 0
        return saturate(y_i), saturate(y_q)

    def dc_float(self, code_i, code_q, disc=False):
        x_i = float(code_i) * (1 << CODE_SHIFT)
        x_q = float(code_q) * (1 << CODE_SHIFT)
        acc_i, acc_q, hold = self.used_dc
        if hold:
            self.dc_i, self.dc_q = float(acc_i), float(acc_q)
        y_i = x_i - self.dc_i / (1 << DC_SHIFT)
        y_q = x_q - self.dc_q / (1 << DC_SHIFT)
        if not self.freeze and not hold:
            self.dc_i += y_i
            self.dc_q += y_q
        if disc and not self.freeze:
            self.dc_i = self.dc_q = 0.0
        return y_i, y_q

    # ---- held DC ---------------------------------------------------------

    def hold_apply(self, lock, guard):
        """A word applied at this sample. A boundary word keeps or starts the
        held DC and restarts the segment count, any other word ends it."""
        if not lock:
            self.hold_end()
            return
        if not self.hold:
            self.hold = True
            self.hold_updates = 0
        self.hold_guard = guard
        self.hold_count = 0
        self.hold_sums = [0, 0, 0, 0]

    def hold_end(self):
        self.hold = False
        self.hold_next = None
        self.hold_count = HOLD_COUNT_MAX

    def hold_step(self, code_i, code_q):
        """Sums of the segment and its copies, the estimate, and the load."""
        guard = self.hold_guard
        length = HOLD_SEGMENT[guard]
        first = guard - HOLD_MARGIN - length
        count = self.hold_count
        sums = self.hold_sums

        # S0 + S1 and S1 - S0 per axis
        if first <= count < first + length:
            sums[0] += code_i
            sums[1] += code_q
            sums[2] -= code_i
            sums[3] -= code_q
        elif first + COPY_DISTANCE <= count < first + length + COPY_DISTANCE:
            sums[0] += code_i
            sums[1] += code_q
            sums[2] += code_i
            sums[3] += code_q

        # Estimate at the last copy, smoothed against the value in force
        if count == first + length + COPY_DISTANCE - 1:
            estimate = hold_estimate(guard, self.word, sums[0:2], sums[2:4])
            if estimate is not None:
                shift = hold_shift(self.hold_updates, guard)
                self.hold_next = tuple(
                    saturate(acc + ((value - acc) >> shift), HOLD_ACC_MIN, HOLD_ACC_MAX)
                    for acc, value in zip((self.dc_i, self.dc_q), estimate))

        # Load ahead of the next window
        if count == guard - HOLD_LOAD and self.hold_next is not None:
            if not self.freeze:
                self.dc_i, self.dc_q = self.hold_next
                self.hold_updates += 1
            self.hold_next = None
        self.hold_count = min(count + 1, HOLD_COUNT_MAX)

    def iq_fixed(self, n, i, q, disc=False):
        """Corrected q' of sample n, then the term update of the sample."""
        self.used = (self.gain_term, self.phase_term)
        if self.zero:
            q_out = q
        else:
            q_out = iq_correct(i, q, self.gain_term, self.phase_term)

        # Signs of the sample and of its difference over one pilot period
        slot = n % IQ_DELAY
        old_i, old_q = self.line[slot]
        self.line[slot] = (i, q_out)
        d_i, d_q = i - old_i, q_out - old_q
        own = sample_signs(i, q_out)
        if n >= IQ_DELAY:
            self.signs.append(own + sample_signs(d_i, d_q))
        else:
            self.signs.append(own + (0, 0))
        entry = self.signs.pop(0)
        gain_sign, phase_sign = entry[:2] if self.count < IQ_SWITCH else entry[2:]

        if self.zero or (disc and not self.freeze):
            self.gain_term = self.phase_term = self.count = 0
        elif not self.freeze:
            step = gear_step(self.count)
            self.gain_term = saturate(self.gain_term + gain_sign * step,
                                      TERM_MIN, TERM_MAX)
            self.phase_term = saturate(self.phase_term + phase_sign * step,
                                       TERM_MIN, TERM_MAX)
            self.count = min(self.count + 1, COUNT_MAX)
        return q_out

    def iq_float(self, i, q):
        if self.zero:
            return q
        a = self.gain_term / (1 << TERM_FRACTION)
        p = self.phase_term / (1 << TERM_FRACTION)
        return (1 + a) * q - p * i

    def step(self, n, code_i, code_q, disc=False):
        """Corrected sample n. Returns (fe_i, fe_q) and the word in force.

        A sample with the discontinuity flag is corrected with the DC and I/Q
        terms as they stand, and then restarts them unless they are frozen.
        """
        if self.pending is not None and self.pending[0] == n:
            _, self.word, lock, guard = self.pending
            self.pending = None
            self.applied.append((n, self.word))
            if self.fixed:
                self.hold_apply(lock, guard)
        while self.controls and self.controls[0][0] <= n:
            _, self.freeze, self.zero = self.controls.pop(0)

        if self.fixed:
            y_i, y_q = self.dc_fixed(code_i, code_q, disc)
            y_q = self.iq_fixed(n, y_i, y_q, disc)
            c, s = cos_sin(self.phase)
            rounding = 1 << (PRODUCT_SHIFT - 1)
            out_i = saturate((y_i * c + y_q * s + rounding) >> PRODUCT_SHIFT)
            out_q = saturate((y_q * c - y_i * s + rounding) >> PRODUCT_SHIFT)
            self.phase = (self.phase + self.word) & PHASE_MASK
        else:
            y_i, y_q = self.dc_float(code_i, code_q, disc)
            y_q = self.iq_float(y_i, y_q)
            rotation = np.exp(-2j * np.pi * self.phase_float)
            value = complex(y_i, y_q) * rotation
            out_i, out_q = value.real, value.imag
            self.phase_float = (self.phase_float
                                + self.word / (1 << PHASE_BITS)) % 1.0
        return out_i, out_q, self.word
