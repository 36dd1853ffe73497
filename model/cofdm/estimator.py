# =============================================================================
# estimator.py : pilot channel estimate, branch records, carrier search
# =============================================================================

import numpy as np

from . import plan

# -----------------------------------------------------------------------------
# Widths and shifts
# -----------------------------------------------------------------------------

WIDTH = 18
FIELD_MAX = (1 << (WIDTH - 1)) - 1
FIELD_MIN = -(1 << (WIDTH - 1))
WEIGHT_MAX = (1 << WIDTH) - 1

PILOT_INDICES = 128
PILOT_SPAN = 128            # output positions 0 to 127 hold every pilot
INTERP_SHIFT = 8
DC_NUMERATOR = 85           # 85 / 512 stands for 1/6
DC_SHIFT = 9
GAIN_SHIFT = 13
GAIN_REFERENCE = 32
GAIN_DB_PER_CODE = 1.0      # assumed figure of the external gain stage
PRODUCT_SHIFT = 13
LEVEL_FLOOR = 12            # pilot peak bit from which no record shift is taken
SHIFT_MAX = 15              # record shift, 4 bits of the start record
ERASE_LIMIT = 1 << 15       # FFT part that marks a data carrier as a tone

EDGE_UPPER = 49             # interval 392..400, no pilot at 408
EDGE_LOWER = 78             # interval -400..-392, no pilot at -408
OWN_PILOTS = (1, 127, 49, 79, 50, 78)   # +-8, +-392, +-400
SEARCH_OFFSETS = (0, 2, -2, 1, -1)

# pilot SNR in 0.25 dB from the pilot records, log2 in 1/64 steps
SNR_MANTISSA_BITS = 5
SNR_LOG_TABLE = np.array([int(np.floor(64 * np.log2(1 + f / 32) + 0.5))
                          for f in range(1 << SNR_MANTISSA_BITS)], dtype=np.int64)
SNR_SLOPE = 385             # 80 log10(2) / 64 in 2^-10
SNR_OFFSET = 8704           # 2.0 dB of the error statistic, in 2^-10 of 0.25 dB
SNR_MAX = (1 << 10) - 1

KIND_CARRIER, KIND_START, KIND_END, KIND_ABORT = 0, 1, 2, 3

RECORD_FIXED = np.dtype([("kind", np.int64), ("pilot", np.int64),
                         ("bin", np.int64), ("z_re", np.int64),
                         ("z_im", np.int64), ("w", np.int64)])
RECORD_FLOAT = np.dtype([("kind", np.int64), ("pilot", np.int64),
                         ("bin", np.int64), ("z_re", np.float64),
                         ("z_im", np.float64), ("w", np.float64)])


def gain_linear(code):
    """Input-referred power scale 1/g^2 of a gain code."""
    return 10.0 ** ((GAIN_REFERENCE - code) * GAIN_DB_PER_CODE / 10.0)


# The exponent rounds up, so the mantissa G lies 0 to 3 dB below 2^13 and
# never lifts a field above its code-32 level.
def code_exponent(code):
    return int(np.ceil((GAIN_REFERENCE - int(code)) * GAIN_DB_PER_CODE
                       * np.log2(10.0) / 10.0 - 1e-9))


EXPONENT_TABLE = np.array([code_exponent(c) for c in range(64)], dtype=np.int64)
GAIN_TABLE = np.array([int(np.floor(gain_linear(c)
                                    * 2.0 ** -EXPONENT_TABLE[c]
                                    * (1 << GAIN_SHIFT) + 0.5))
                       for c in range(64)], dtype=np.int64)


def exponent(code):
    """Exponent e of a gain code, the records carrying 2^-e of the input."""
    return int(EXPONENT_TABLE[int(code)])


def record_shift(level):
    """Record shift L of a branch symbol from the OR of its pilot parts.

    level is the OR over the symbol's pilots of every part taken as x or
    -x - 1. With its leading one at bit p the pilot W lies below 2^(2p - 10),
    so L = 26 - 2p brings it to below 2^16, and a symbol at p of 12 or more
    keeps the unshifted records.
    """
    lead = int(level).bit_length() - 1
    if lead >= LEVEL_FLOOR:
        return 0
    return min(26 - 2 * lead, SHIFT_MAX)


def pilot_level(values):
    """OR of the pilots' real and imaginary parts, each as x or -x - 1."""
    level = 0
    for part in (np.real(values), np.imag(values)):
        part = np.asarray(part, dtype=np.int64)
        folded = np.where(part < 0, -part - 1, part)
        level |= int(np.bitwise_or.reduce(folded)) if folded.size else 0
    return level


def mantissa(code):
    """Power scale of a code's records against the input-referred scale."""
    code = int(code)
    return gain_linear(code) * 2.0 ** -int(EXPONENT_TABLE[code])


# -----------------------------------------------------------------------------
# Carrier plan in the estimator's terms
# -----------------------------------------------------------------------------

def pilot_index_set():
    indices = plan.PILOT_BINS_BY_FREQ // plan.PILOT_STEP
    mask = np.zeros(PILOT_INDICES, dtype=bool)
    mask[indices] = True
    return mask


IS_PILOT_INDEX = pilot_index_set()
PILOT_SIGN = np.array([plan.PILOT_OF_BIN[8 * i] for i in range(PILOT_INDICES)],
                      dtype=np.int64)

PILOT_POSITIONS = plan.PILOT_POSITIONS
DATA_POSITIONS = plan.DATA_POSITIONS
ACTIVE_POSITIONS = plan.ACTIVE_POSITIONS

# pilot_good pairs: pilot i (odd) against i - 1, both pilots
GOOD_PAIRS = np.array([i for i in range(1, PILOT_INDICES, 2)
                       if IS_PILOT_INDEX[i] and IS_PILOT_INDEX[i - 1]],
                      dtype=np.int64)


def search_bins(offset):
    """Bins p + offset for every pilot bin p, in pilot index order."""
    indices = np.nonzero(IS_PILOT_INDEX)[0]
    return indices, (8 * indices + offset) % plan.N


# -----------------------------------------------------------------------------
# Fixed-point helpers
# -----------------------------------------------------------------------------

def saturate(x, low=FIELD_MIN, high=FIELD_MAX):
    return np.clip(np.asarray(x, dtype=np.int64), low, high)


def round_shift(x, shift):
    """Round half up, then arithmetic shift right."""
    return (np.asarray(x, dtype=np.int64) + (1 << (shift - 1))) >> shift


def magnitude(re, im, fixed=True):
    """max + min / 2, no square root."""
    if fixed:
        a = abs(int(np.round(re)))
        b = abs(int(np.round(im)))
        return max(a, b) + (min(a, b) >> 1)
    a = abs(float(re))
    b = abs(float(im))
    return max(a, b) + 0.5 * min(a, b)


def dc_carriers(nco):
    """Data carriers erased for lying next to the ADC's DC.

    The DC lies at carrier -m - f for the NCO offset m + f in bins, with m
    from word bits 16 to 14 and f in sixteenths from bits 13 to 10. With f
    below 1/16 or from 15/16 on, only the carrier nearest the DC is erased,
    otherwise every carrier within 2 bins of it.
    """
    if nco is None:
        return ()
    m = ((int(nco) >> 14) + 4) % 8 - 4
    sixteenth = (int(nco) >> 10) & 15
    if sixteenth == 0:
        carriers = [-m]
    elif sixteenth == 15:
        carriers = [-m - 1]
    else:
        carriers = range(-m - 2, -m + 2)
    return tuple(k for k in carriers if k != 0)


def record_word(record):
    """72-bit branch record of one carrier (formats 3.7)."""
    mask = (1 << WIDTH) - 1
    return ((int(record["kind"]) << 70) | (int(record["pilot"]) << 69)
            | (int(record["bin"]) << 59)
            | ((int(record["z_re"]) & mask) << 41)
            | ((int(record["z_im"]) & mask) << 23)
            | ((int(record["w"]) & mask) << 5))


def start_word(time, gain, sequence, fail=False, guard_fail=False, shift=0):
    return ((KIND_START << 70) | ((int(time) & 0xFFFFFF) << 46)
            | ((int(gain) & 0x3F) << 40) | ((int(sequence) & 0xFF) << 32)
            | (int(bool(fail) or bool(guard_fail)) << 31)
            | (int(bool(guard_fail)) << 30) | ((int(shift) & 0xF) << 26))


def log_code(value):
    """log2 of a positive sum in 1/64 steps, leading one and a 5-bit mantissa."""
    value = max(int(value), 1)
    lead = value.bit_length() - 1
    if lead >= SNR_MANTISSA_BITS:
        fraction = (value >> (lead - SNR_MANTISSA_BITS)) & 31
    else:
        fraction = (value << (SNR_MANTISSA_BITS - lead)) & 31
    return 64 * lead + int(SNR_LOG_TABLE[fraction])


def snr_code(weight_sum, error_sum):
    """Pilot SNR in 0.25 dB from sum(W) and sum(mag(e)) over the pilot records."""
    difference = log_code(weight_sum) - log_code(error_sum)
    return int(min(max((SNR_SLOPE * difference + SNR_OFFSET) >> 10, 0), SNR_MAX))


# -----------------------------------------------------------------------------
# Estimator
# -----------------------------------------------------------------------------

class Estimator:

    def __init__(self, fixed=True):
        self.fixed = bool(fixed)
        self.previous_pilots = np.zeros(PILOT_INDICES, dtype=np.complex128)
        self.previous_search = None
        self.drops = 0
        self.words = []
        self.pilot_good = False
        self.pilot_pass = False
        self.pilot_snr = 0
        self.snr_register = 0
        self.shift_valid = False
        self.shift = 0
        self.correlation = {}
        self.record_shift = 0

    # -------------------------------------------------------------------------
    # Pilot table
    # -------------------------------------------------------------------------

    def pilot_table(self, y):
        """H at every pilot index, with the virtual pilot at DC in entry 0."""
        bins = plan.POSITION_BINS[PILOT_POSITIONS]
        indices = bins // plan.PILOT_STEP
        table_re = np.zeros(PILOT_INDICES, dtype=np.int64)
        table_im = np.zeros(PILOT_INDICES, dtype=np.int64)
        sign = PILOT_SIGN[indices]
        values = y[PILOT_POSITIONS]
        if self.fixed:
            table_re[indices] = saturate(sign * values.real.astype(np.int64))
            table_im[indices] = saturate(sign * values.imag.astype(np.int64))
            table = table_re + 1j * table_im
        else:
            table = np.zeros(PILOT_INDICES, dtype=np.complex128)
            table[indices] = sign * values
        table[0] = self.cubic(table[126], table[127], table[1], table[2])
        return table

    def interpolate(self, table, bins):
        """Four-tap estimate at data bins from the pilot table."""
        interval = bins >> 3
        offset = bins & 7
        minus = table[(interval - 1) % PILOT_INDICES]
        here = table[interval]
        plus = table[(interval + 1) % PILOT_INDICES]
        beyond = table[(interval + 2) % PILOT_INDICES]

        # hold at the band edges
        beyond = np.where(interval == EDGE_UPPER, plus, beyond)
        minus = np.where(interval == EDGE_LOWER, here, minus)

        return self.four_tap(minus, here, plus, beyond, offset)

    def leave_one_out(self, table, indices):
        """Estimate at each pilot from the pilots 16 and 8 below and above it.

        The cubic through them is (-1, 4, 4, -1) / 6, formed as the DC entry
        is. A tap at DC is the DC entry. The pilots at +-8, +-392 and +-400
        have no such neighbourhood and keep their own value.
        """
        indices = np.asarray(indices, dtype=np.int64)
        minus = table[(indices - 2) % PILOT_INDICES]
        here = table[(indices - 1) % PILOT_INDICES]
        plus = table[(indices + 1) % PILOT_INDICES]
        beyond = table[(indices + 2) % PILOT_INDICES]
        estimate = self.cubic(minus, here, plus, beyond)
        return np.where(np.isin(indices, OWN_PILOTS), table[indices], estimate)

    def cubic(self, minus, here, plus, beyond):
        """(4 (here + plus) - minus - beyond) 85 / 512, rounded down."""
        total = 4 * (here + plus) - minus - beyond
        if not self.fixed:
            return total * DC_NUMERATOR / (1 << DC_SHIFT)
        re = saturate((np.real(total).astype(np.int64) * DC_NUMERATOR) >> DC_SHIFT)
        im = saturate((np.imag(total).astype(np.int64) * DC_NUMERATOR) >> DC_SHIFT)
        return re + 1j * im

    def four_tap(self, minus, here, plus, beyond, offset):
        step = plus - here
        curve = minus + beyond - here - plus
        if not self.fixed:
            return here + (32 * offset * step
                           - offset * (8 - offset) * curve) / (1 << INTERP_SHIFT)
        result = []
        for part in (np.real, np.imag):
            h = part(here).astype(np.int64)
            s = part(step).astype(np.int64)
            c = part(curve).astype(np.int64)
            total = 32 * offset * s - offset * (8 - offset) * c
            result.append(saturate(h + round_shift(total, INTERP_SHIFT)))
        return result[0] + 1j * result[1]

    # -------------------------------------------------------------------------
    # Products
    # -------------------------------------------------------------------------

    # The record shift L is split in two. Its low two bits scale the mantissa
    # G, and its high two bits take 4, 8 or 12 bits off the product shift.
    def rescale(self, h, gain_code, shift=0):
        if not self.fixed:
            return h * mantissa(gain_code) * 2.0 ** shift
        g = int(GAIN_TABLE[gain_code]) << (shift & 3)
        re = saturate(round_shift(np.real(h).astype(np.int64) * g, GAIN_SHIFT))
        im = saturate(round_shift(np.imag(h).astype(np.int64) * g, GAIN_SHIFT))
        return re + 1j * im

    def conj_product(self, a, b, shift=0):
        """conj(a) b on the record scale."""
        if not self.fixed:
            return np.conj(a) * b / (1 << PRODUCT_SHIFT)
        drop = PRODUCT_SHIFT - (shift & ~3)
        a_re, a_im = np.real(a).astype(np.int64), np.imag(a).astype(np.int64)
        b_re, b_im = np.real(b).astype(np.int64), np.imag(b).astype(np.int64)
        re = round_shift(a_re * b_re + a_im * b_im, drop)
        im = round_shift(a_re * b_im - a_im * b_re, drop)
        return saturate(re) + 1j * saturate(im)

    def weight(self, scaled, h, shift=0):
        if not self.fixed:
            return np.real(np.conj(scaled) * h) / (1 << PRODUCT_SHIFT)
        drop = PRODUCT_SHIFT - (shift & ~3)
        total = (np.real(scaled).astype(np.int64) * np.real(h).astype(np.int64)
                 + np.imag(scaled).astype(np.int64) * np.imag(h).astype(np.int64))
        return saturate(round_shift(total, drop), 0, WEIGHT_MAX)

    # -------------------------------------------------------------------------
    # Symbol
    # -------------------------------------------------------------------------

    def symbol(self, fft_re, fft_im, gain_code, time=0, sequence=0,
               track=True, search=False, abort_at=None, full=False,
               guard_fail=False, shift=None, nco=None):
        """Records of one symbol's 1,024 FFT outputs in output order.

        abort_at is the number of outputs received before an abort request
        (None for none). full is rec_full at the start record. guard_fail is
        the timing unit's guard test result, taken with the start record.
        shift forces the record shift, which is otherwise taken from the
        symbol's pilots (fixed) or zero (twin). nco is the NCO word in force
        for the window, whose carriers next to the ADC's DC are erased (None
        for none).
        """
        fft_re = np.asarray(fft_re)
        fft_im = np.asarray(fft_im)
        if fft_re.size != plan.N or fft_im.size != plan.N:
            raise ValueError(f"need {plan.N} FFT outputs per symbol")
        if not 0 <= int(gain_code) <= 63:
            raise ValueError(f"gain code {gain_code} is not 0 to 63")
        if self.fixed:
            for part in (fft_re, fft_im):
                if np.any(part != np.round(part)) or \
                        np.any(part < FIELD_MIN) or np.any(part > FIELD_MAX):
                    raise ValueError("fixed-point FFT outputs must be "
                                     "18-bit integers")
            y = fft_re.astype(np.int64) + 1j * fft_im.astype(np.int64)
        else:
            y = fft_re.astype(np.float64) + 1j * fft_im.astype(np.float64)

        table = self.pilot_table(y)
        if shift is None:
            shift = record_shift(pilot_level(y[PILOT_POSITIONS])) if self.fixed else 0
        self.record_shift = int(shift)
        records = self.carrier_records(y, table, gain_code, self.record_shift,
                                       dc_carriers(nco))
        self.goodness(table, gain_code, search)
        aborted = abort_at is not None and abort_at < plan.N
        self.integer_search(y, table, search, aborted)
        self.previous_pilots = table

        # framing
        self.words = []
        sent = bool(track) and not search
        if not sent:
            return records[:0]
        # the start record waits with the pilot records for position 127
        if aborted and abort_at < PILOT_SPAN:
            return records[:0]
        if full:
            self.drops += 1
            return records[:0]
        if aborted:
            records = records[ACTIVE_POSITIONS < abort_at]
        self.words.append(start_word(time, gain_code, sequence,
                                     fail=not self.pilot_pass,
                                     guard_fail=guard_fail,
                                     shift=self.record_shift))
        self.snr_register = self.pilot_snr
        if self.fixed:
            self.words.extend(record_word(r) for r in records)
        self.words.append((KIND_ABORT if aborted else KIND_END) << 70)
        return records

    def carrier_records(self, y, table, gain_code, shift=0, near_dc=()):
        pilot_bins = plan.POSITION_BINS[PILOT_POSITIONS]
        data_bins = plan.POSITION_BINS[DATA_POSITIONS]
        dtype = RECORD_FIXED if self.fixed else RECORD_FLOAT
        records = np.zeros(plan.ACTIVE_CARRIERS, dtype=dtype)

        # pilots against the estimate from their neighbours
        h = self.leave_one_out(table, pilot_bins >> 3)
        scaled = self.rescale(h, gain_code, shift)
        z = self.conj_product(scaled, y[PILOT_POSITIONS], shift)
        pilots = slice(0, plan.PILOT_CARRIERS)
        records["pilot"][pilots] = 1
        records["bin"][pilots] = pilot_bins
        records["w"][pilots] = self.weight(scaled, h, shift)
        records["z_re"][pilots] = np.real(z)
        records["z_im"][pilots] = np.imag(z)
        self.measure_snr(records[pilots])

        # data
        h = self.interpolate(table, data_bins)
        scaled = self.rescale(h, gain_code, shift)
        z = self.conj_product(scaled, y[DATA_POSITIONS], shift)
        data = slice(plan.PILOT_CARRIERS, plan.ACTIVE_CARRIERS)
        w = self.weight(scaled, h, shift)

        # Erased data carriers: those next to the ADC's DC, and those whose
        # FFT output sits at the format's limit, which carry an interferer.
        erased = np.isin(data_bins, [k % plan.N for k in near_dc])
        if self.fixed:
            values = y[DATA_POSITIONS]
            for part in (np.real(values), np.imag(values)):
                erased |= (part < -ERASE_LIMIT) | (part >= ERASE_LIMIT)
        z = np.where(erased, 0, z)
        w = np.where(erased, 0, w)
        records["bin"][data] = data_bins
        records["w"][data] = w
        records["z_re"][data] = np.real(z)
        records["z_im"][data] = np.imag(z)
        return records

    def measure_snr(self, pilots):
        """pilot_snr from the error c Z - W of every pilot record."""
        sign = PILOT_SIGN[pilots["bin"] >> 3]
        error_re = sign * pilots["z_re"] - pilots["w"]
        error_im = pilots["z_im"]
        self.snr_weight = np.sum(pilots["w"])
        if not self.fixed:
            error = np.abs(error_re + 1j * error_im)
            self.snr_error = np.sum(error)
            return
        low = np.minimum(np.abs(error_re), np.abs(error_im)).astype(np.int64)
        high = np.maximum(np.abs(error_re), np.abs(error_im)).astype(np.int64)
        self.snr_error = int(np.sum(high + (low >> 1)))
        self.snr_weight = int(self.snr_weight)
        self.pilot_snr = snr_code(self.snr_weight, self.snr_error)

    # -------------------------------------------------------------------------
    # Pilot correlation and integer search
    # -------------------------------------------------------------------------

    def goodness(self, table, gain_code, search):
        """pilot_good: Re(sum conj(H_a) H'_b) above half of sum W_b.

        The same result is the quality test of the start record (pilot_pass)
        and the pilot check of the lock rule.
        """
        self.pilot_sum = 0
        self.pilot_power = 0
        if search:
            self.pilot_good = False
            self.pilot_pass = False
            return
        later = table[GOOD_PAIRS]
        earlier = table[GOOD_PAIRS - 1]
        scaled = self.rescale(later, gain_code)
        terms = self.conj_product(earlier, scaled)
        total = np.sum(terms)
        power = np.sum(self.weight(scaled, later))
        self.pilot_sum = total
        self.pilot_power = power
        self.pilot_pass = bool(2 * np.real(total) > power)
        self.pilot_good = self.pilot_pass

    def integer_search(self, y, table, search, aborted):
        """M(d) between this symbol and the last, d = -2 .. 2."""
        self.shift_valid = False
        self.correlation = {}
        stored = {}
        if search:
            for offset in (-2, -1, 1, 2):
                _, bins = search_bins(offset)
                stored[offset] = y[plan.bitrev(bins)]
            if self.previous_search is not None and not aborted:
                pilots = np.nonzero(IS_PILOT_INDEX)[0]
                sums = {0: np.sum(self.conj_product(
                    self.previous_pilots[pilots], table[pilots]))}
                for offset in (-2, -1, 1, 2):
                    sums[offset] = np.sum(self.conj_product(
                        self.previous_search[offset], stored[offset]))
                best = None
                for offset in SEARCH_OFFSETS:
                    value = magnitude(np.real(sums[offset]),
                                      np.imag(sums[offset]), self.fixed)
                    self.correlation[offset] = value
                    if best is None or value > self.correlation[best]:
                        best = offset
                self.shift_valid = True
                self.shift = best
        self.previous_search = stored if search and not aborted else None
