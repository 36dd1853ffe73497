# =============================================================================
# agc.py : gain word of one branch, manual and automatic
# =============================================================================

import math

import numpy as np

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

RESET_CODE     = 0x20
CODE_MIN       = 20       # the estimator's rescale table is exact from here
CODE_MAX       = 63
BLOCK          = 512      # samples summed per level reading
LEAD           = 34       # code for window k is loaded at sample b(k) - LEAD
DEAD_BAND      = 16       # 1 dB in 1/16 dB, no step inside it
FLOOR_OCTAVE   = 6        # readings below 2^6 are below the floor
FLOOR_STEP     = 6        # codes added per reading below the floor
FRACTION_BITS  = 5        # bits below the leading one that address F
FULL_SCALE_LOG = 24       # log2 of BLOCK x 2 x 128^2, a full-scale reading
UNIT_PER_DB    = 16
PER_OCTAVE     = 10 * UNIT_PER_DB * math.log10(2)   # 1/16 dB per factor of 2

# assumed board figures of the closed loop, in samples at 96 Msps
SETTLING_NS    = 50.0     # external gain stage, any step
ADC_PIPELINE   = 16       # ADC sampling instant to the end of its word
PIN_TO_TIMING  = 32       # end of a word at the pins to the timing unit
WORD_TO_PIN    = 3        # AGC input, gain_word and pin registers


def octave_table():
    """D[m]: level of 2^m against full scale, 1/16 dB."""
    return [int(math.floor(PER_OCTAVE * (FULL_SCALE_LOG - m) + 0.5))
            for m in range(FULL_SCALE_LOG)]


def fraction_table():
    """F[j]: level of 1 + (j + 1/2) / 32 against 1, 1/16 dB."""
    steps = 1 << FRACTION_BITS
    return [int(math.floor(PER_OCTAVE * math.log2(1 + (2 * j + 1) / (2 * steps)) + 0.5))
            for j in range(steps)]


OCTAVE   = octave_table()
FRACTION = fraction_table()


def correlator_sample(value, scale=0):
    """Correlator sample of section 4.3.2: round(v 2^s / 256) within +-127."""
    value = ((int(value) << scale) + 128) >> 8
    return -127 if value < -127 else 127 if value > 127 else value


def sample_power(fe_i, fe_q, scale=0):
    r_i = correlator_sample(fe_i, scale)
    r_q = correlator_sample(fe_q, scale)
    return r_i * r_i + r_q * r_q


def level(total):
    """Reading of a block sum as 1/16 dB below full scale, None below the floor."""
    total = int(total)
    if total <= 0:
        return None
    m = total.bit_length() - 1
    if m < FLOOR_OCTAVE:
        return None
    j = ((total << (FULL_SCALE_LOG - 1 - m)) >> (FULL_SCALE_LOG - 1 - FRACTION_BITS)) \
        & ((1 << FRACTION_BITS) - 1)
    return OCTAVE[m] - FRACTION[j]


def step_codes(total, target):
    """Codes to subtract from the code in force, target in 0.5 dB below full scale."""
    reading = level(total)
    if reading is None:
        return -FLOOR_STEP
    error = 8 * int(target) - reading
    if -DEAD_BAND < error < DEAD_BAND:
        return 0
    return (error + 8) >> 4


def next_code(code, total, target):
    value = int(code) - step_codes(total, target)
    return CODE_MIN if value < CODE_MIN else CODE_MAX if value > CODE_MAX else value


# -----------------------------------------------------------------------------
# Gain word of one branch
# -----------------------------------------------------------------------------

class Agc:
    """Gain word decisions, taken at sample indices.

    `settings()` returns the branch's gain (manual code), auto and target in
    force at the current sample. The timing unit calls `step` at the start of
    every sample and `restart` when it restarts.
    """

    def __init__(self, settings):
        self.settings = settings
        self.code = RESET_CODE
        self.codes = [(0, RESET_CODE)]
        self.readings = []
        self.restart(0)

    def restart(self, epoch):
        self.acquire_start = epoch
        self.acquire_first = True
        self.block = None
        self.result = None
        self.scale_reading = None

    def load(self, n, code):
        if code != self.code:
            self.code = code
            self.codes.append((n, code))

    # ---- one sample --------------------------------------------------------

    def step(self, n, fe_i, fe_q, locked, boundary, guard, scale=0):
        setting = self.settings()

        # load at b(k) - LEAD while a boundary is known
        if boundary is not None and n == boundary - LEAD:
            if setting["auto"]:
                if self.result is not None:
                    self.load(n, self.result)
            else:
                self.load(n, setting["gain"])
            self.result = None
            self.block = {"start": boundary + guard, "count": 0,
                          "sum": 0, "kind": "track"}

        # manual code at once in acquisition
        if not locked and not setting["auto"]:
            self.load(n, setting["gain"])

        # acquisition blocks from the epoch and each search period
        if not locked and n == self.acquire_start:
            self.block = {"start": n, "count": 0, "sum": 0, "kind": "acquire"}
            self.acquire_start += 1023 + guard + (0 if self.acquire_first else 1)
            self.acquire_first = False

        block = self.block
        if block is None or (block["count"] == 0 and n != block["start"]):
            return
        block["sum"] += sample_power(fe_i, fe_q, scale)
        block["count"] += 1
        if block["count"] < BLOCK:
            return
        self.block = None
        target = setting["target"]
        code = next_code(self.code, block["sum"], target)
        self.readings.append((n, block["kind"], block["sum"], self.code, code))
        if block["kind"] == "track":
            self.result = code
        elif not locked and setting["auto"]:
            self.load(n, code)
        elif not locked:
            self.scale_reading = (n, block["sum"])


# -----------------------------------------------------------------------------
# Closed loop in the model
# -----------------------------------------------------------------------------

def loop_delay():
    """Samples from the load sample to the first sample taken at the new gain."""
    return PIN_TO_TIMING + WORD_TO_PIN + ADC_PIPELINE


def quantise(analogue_i, analogue_q, dc, code):
    """ADC codes of analogue samples at a gain code (code 32 is unity)."""
    scale = 10 ** ((code - 32) / 20)
    codes_i = np.floor(np.asarray(analogue_i) * scale + dc[0] + 0.5)
    codes_q = np.floor(np.asarray(analogue_q) * scale + dc[1] + 0.5)
    return (np.clip(codes_i, -2048, 2047).astype(np.int64),
            np.clip(codes_q, -2048, 2047).astype(np.int64))


class Plant:
    """ADC of one branch behind its gain stage, for a closed loop in the model.

    Sample n is taken at the code loaded at or before sample n - delay.
    """

    def __init__(self, analogue, dc=(0.0, 0.0), delay=None):
        self.analogue_i = np.asarray(analogue[0], dtype=np.float64)
        self.analogue_q = np.asarray(analogue[1], dtype=np.float64)
        self.dc = dc
        self.delay = loop_delay() if delay is None else int(delay)

    def __call__(self, n, unit):
        code = RESET_CODE
        for loaded, value in unit.codes:
            if loaded > n - self.delay:
                break
            code = value
        i, q = quantise(self.analogue_i[n:n + 1], self.analogue_q[n:n + 1], self.dc, code)
        return int(i[0]), int(q[0])
