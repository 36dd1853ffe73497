# =============================================================================
# timing.py : guard correlator, symbol timing and lock of one branch
# =============================================================================

from collections import deque

import numpy as np

from . import agc, frontend

# -----------------------------------------------------------------------------
# Sizes, thresholds and decision offsets (samples)
# -----------------------------------------------------------------------------

N              = 1024
CORR_SHIFT     = 8        # corrected sample to correlator sample
CORR_MAX       = 127
SCALE_MAX      = 4        # correlator scale, left shift before the rounding
SCALE_HOLD     = 16       # scale reading's last sample to its restart
STORE_SHIFT    = 4        # products kept in the guard-length delay
PEAK_SPAN      = 8        # tracking peak search, samples either side
PULL_LEAST     = 2        # least early peak that pulls the search in
WINDOW_SEGMENT = 16       # window part of the guard test, last samples of the window
WINDOW_TAIL    = 8        # last pairs of the segment, against the 8 before them
TAIL_FLOOR     = 63       # least tail excess, above the rounding of the products
TAIL_MOVE      = 4        # boundary move after a window past its body
REFERENCE      = 64       # reference pairs of the window part
REFERENCE_LEAD = 80       # their copies start this far before b(k)
REFERENCE_BODY = 944      # and their samples this far after b(k)
RESTART_HOLD   = 32       # samples between a restart and the new epoch
FIRST_MARGIN   = 128      # least distance from search end to first boundary
RESULT_OFFSET  = 96       # estimator result read at b(k+2) + this
BAD_LIMIT      = 3
PILOT_LIMIT    = 3        # tracked symbols in a row failing the pilot check
ERROR_FRACTION = 4        # timing error filter, fraction bits
ERROR_SHIFT    = 4        # timing error filter gain 1/16
LATE_LIMIT     = 3        # largest late error the filter takes
EARLY_LEAST    = 2        # least E that a window is placed with
FREQ_SHIFT     = 2        # fractional loop gain 1/4
ERROR_BITS     = 14       # loop error wraps at half a bin
ANGLE_BITS     = 16
CORDIC_STEPS   = 16
INDEX_BITS     = 16
SEQUENCE_BITS  = 8

ACQUIRE = 0
SEARCH  = 1
TRACK   = 2


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def correlator_sample(value, scale=0):
    value = round_shift(int(value) << scale, CORR_SHIFT)
    return -CORR_MAX if value < -CORR_MAX else CORR_MAX if value > CORR_MAX else value


def scale_choice(scale, total):
    """Correlator scale after a scale reading of block sum `total`."""
    total = int(total)
    if total < (1 << agc.FLOOR_OCTAVE):
        return SCALE_MAX
    m = total.bit_length() - 1
    if m <= 16:
        return min(scale + ((19 - m) >> 1), SCALE_MAX)
    if m <= 20:
        return scale
    if m == 21:
        return max(scale - 1, 0)
    return 0


def magnitude(re, im):
    """max + 3/8 min, within -2.8 % and +6.2 % of the modulus."""
    a = abs(re)
    b = abs(im)
    big, small = (a, b) if a >= b else (b, a)
    return big + (small >> 2) + (small >> 3)


def atan_table():
    import math
    scale = 1 << ANGLE_BITS
    return [int(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * scale + 0.5))
            for i in range(CORDIC_STEPS)]


ATAN = atan_table()


def cordic_angle(re, im):
    """Angle of re + j im in 1/65536 turn, signed 16-bit, by vectoring."""
    x, y, z = int(re), int(im), 0
    if x < 0:
        x, y, z = -x, -y, 1 << (ANGLE_BITS - 1)
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return frontend.signed_word(z, ANGLE_BITS)


def angle_word(angle):
    """Correlation angle to NCO word. A full turn over 1,024 samples is one bin."""
    return angle >> (ANGLE_BITS - (frontend.PHASE_BITS - frontend.TABLE_BITS))


# -----------------------------------------------------------------------------
# Timing unit
# -----------------------------------------------------------------------------

class Timing:
    """Sample-by-sample timing unit in the bit-exact arithmetic.

    `nco` is the front end whose word this unit sets. Each window is handed to
    `on_window(window)` when its last sample has been collected, and
    `on_loss(n, cleared, aborted)` is called when the branch restarts from
    search or track. Estimator results come back through `result()`.

    With `settings` (receiver.Settings) the unit follows the branch's setting
    changes at their sample positions instead of the configuration, and
    `flags` holds the samples that carry a discontinuity flag.
    """

    def __init__(self, config, nco, on_window=None, on_loss=None,
                 settings=None, flags=()):
        self.settings = dict(settings.start) if settings is not None else None
        self.changes = deque(settings.changes) if settings is not None else deque()
        self.flags = np.asarray(flags, dtype=np.int64)
        self.hold_through = -1
        self.ahead = None
        self.deferred = None
        self.config = config
        self.nco = nco
        self.on_window = on_window
        self.on_loss = on_loss
        self.sequence = 0
        self.windows = []
        self.losses = []
        self.states = [(0, ACQUIRE)]
        self.words = []
        self.guards = []
        self.moves = []
        self.line = [(0, 0)] * N
        self.store = [(0, 0, 0)] * 128
        self.result_register = None
        self.window = None
        self.agc = agc.Agc(self.agc_settings)
        self.scale = 0
        self.scale_at = None
        self.scale_next = 0
        self.scales = []
        self.restart(-RESTART_HOLD, initial=True)
        if self.held():
            self.restart(0)

    # ---- configuration -----------------------------------------------------

    def guard_setting(self):
        if self.settings is not None:
            return int(self.settings["guard"])
        return int(self.config["guard"])

    def early_setting(self):
        if self.settings is not None:
            return min(int(self.settings["early"]), 4)
        return min(int(self.config["early"]), 4)

    def gain_setting(self):
        return self.agc.code

    def agc_settings(self):
        if self.settings is not None:
            return {"gain": int(self.settings["gain"]),
                    "auto": bool(self.settings.get("auto", False)),
                    "target": int(self.settings.get("target", 30))}
        b = getattr(self, "index", 0)
        return {"gain": int(self.config["gains"][b]),
                "auto": bool(self.config.get("agc_auto", [0] * 4)[b]),
                "target": int(self.config.get("agc_target", [30] * 4)[b])}

    # ---- setting changes ---------------------------------------------------

    def held(self):
        if self.settings is None:
            return False
        return bool(self.settings["loss"]) or not self.settings["enable"]

    def scale_conflict(self):
        return self.scale != 0 and self.agc_settings()["auto"]

    def settle(self, change):
        """Apply one change. Settings govern every decision from the next sample.

        Capture loss and a low enable restart the unit on every sample they
        cover, and a guard change in acquisition restarts it at once.
        """
        was_held = self.held()
        self.settings.update(change.values)
        base = max(change.after, 0)
        if self.held() and not was_held:
            if self.settings["loss"]:
                later = self.flags[self.flags > change.after]
                self.ahead = int(later[0]) - 1 if later.size else None
            if not change.first:
                self.restart(base)
        elif self.scale_conflict() and not change.first:
            self.restart(base)
        elif not self.held() and not self.locked() \
                and self.guard_setting() != self.guard:
            if not change.first:
                self.restart(base)
            self.hold_through = change.after + change.first + change.second

    # ---- restart -----------------------------------------------------------

    def restart(self, n, initial=False):
        """Back to acquisition. The new epoch starts RESTART_HOLD samples later."""
        if not initial and self.locked():
            self.lose(n)
        scale = 0 if self.agc_settings()["auto"] else \
            self.scale_next if n == self.scale_at else self.scale
        if scale != self.scale:
            self.scales.append((n, scale))
        self.scale = scale
        self.scale_at = None
        self.epoch = n + RESTART_HOLD
        self.agc.restart(self.epoch)
        self.guard = self.guard_setting()
        self.length = N + self.guard
        self.set_state(n, ACQUIRE)
        self.waiting = False
        self.count = None
        self.c_re = self.c_im = self.power = 0
        self.search_start = self.epoch + N - 1 + self.guard
        self.best = None
        self.next_boundary = None
        self.boundary = None
        self.peak = None
        self.error = 0
        self.early_last = 0
        self.moved_last = False
        self.bad = 0
        self.pilot_bad = 0
        self.history = deque([None, None, None], maxlen=3)
        self.integer_next = 0
        self.fraction = 0
        self.fraction_symbol = 0
        self.fraction_next = 0
        self.window_start = None
        self.copy_power = 0
        self.copy_head = 0
        self.segment_real = 0
        self.segment_power = 0
        self.head_real = 0
        self.head_power = 0
        self.position = None
        self.reference_copy = 0
        self.reference_lead = 0
        self.reference_real = 0
        self.reference_power = 0
        self.reference = 0
        self.window_good = False
        self.window_held = False
        self.window_fault = False
        self.window_close = False
        self.window_late = False
        if not initial:
            self.request(self.epoch, 0, 0)

    def lose(self, n):
        """Clear the window in progress and abort the symbol being sent."""
        started = [e["window"] for e in self.history
                   if e is not None and "window" in e]
        cleared = aborted = None
        if self.window is not None:
            cleared = self.window
            cleared["cleared"] = True
            older = [w for w in started if w is not cleared]
            if older and older[0]["track"] and not older[0]["cleared"]:
                aborted = older[0]
                aborted["abort"] = len(cleared["i"])
        elif started and started[0]["track"] and not started[0]["cleared"]:
            aborted = started[0]
            aborted["abort"] = 0
        self.losses.append({"sample": n, "cleared": cleared, "aborted": aborted})
        if self.on_loss is not None:
            self.on_loss(n, cleared, aborted)

    def locked(self):
        return self.state != ACQUIRE or self.waiting

    def set_state(self, n, state):
        self.state = state
        if self.states[-1][1] != state:
            self.states.append((n, state))

    # The front end has taken every sample before the flag when a capture
    # loss restarts the unit, so a word due among them is still applied.
    def request(self, at, integer, fraction):
        word = frontend.signed_word(integer * frontend.BIN_WORD + fraction)
        pending = self.nco.pending if self.ahead is not None else None
        if pending is not None and pending[0] <= self.ahead:
            self.deferred = (at, word)
        else:
            self.nco.schedule(at, word)
        self.words.append((at, word))

    # ---- correlator --------------------------------------------------------

    def correlate(self, n, fe_i, fe_q):
        r_re = correlator_sample(fe_i, self.scale)
        r_im = correlator_sample(fe_q, self.scale)
        slot = n % N
        d_re, d_im = self.line[slot]
        self.line[slot] = (r_re, r_im)

        if n == self.epoch:
            self.count = 0
            self.c_re = self.c_im = self.power = 0
        if self.count is None:
            return None
        k = self.count
        self.count += 1

        if k < N:
            d_re = d_im = 0
        x_re = r_re * d_re + r_im * d_im
        x_im = r_im * d_re - r_re * d_im
        q = r_re * r_re + r_im * r_im
        entry = (round_shift(x_re, STORE_SHIFT), round_shift(x_im, STORE_SHIFT),
                 round_shift(q, STORE_SHIFT))
        old = self.store_read(n, k)
        self.entry = entry
        self.store[n % 128] = entry
        self.c_re += entry[0] - old[0]
        self.c_im += entry[1] - old[1]
        self.power += entry[2] - old[2]

        a = magnitude(self.c_re, self.c_im)
        metric = a - (self.power >> 1) - (self.power >> 2)
        good = a > (self.power >> 1)
        return metric, good, self.c_re, self.c_im

    def store_read(self, n, k):
        if k < self.guard:
            return (0, 0, 0)
        return self.store[(n - self.guard) % 128]

    # ---- peak tracker --------------------------------------------------------

    def track_peak(self, n, value, first):
        metric, good, c_re, c_im = value
        if first or metric > self.best[0]:
            self.best = (metric, n, good, c_re, c_im)

    # ---- one sample --------------------------------------------------------

    def step(self, n, fe_i, fe_q, disc, time):
        if self.deferred is not None and self.nco.pending is None:
            self.nco.schedule(*self.deferred)
            self.deferred = None
        if self.ahead is not None and n > self.ahead:
            self.ahead = None
        while self.changes and self.changes[0].after < n:
            self.settle(self.changes.popleft())
        if self.agc_settings()["auto"]:
            self.scale_at = None
        disc = disc or self.held() or n <= self.hold_through \
            or n == self.scale_at or self.scale_conflict()

        self.agc.step(n, fe_i, fe_q, self.locked(), self.next_boundary, self.guard,
                      self.scale)
        if self.agc.scale_reading is not None:
            last, total = self.agc.scale_reading
            self.agc.scale_reading = None
            chosen = scale_choice(self.scale, total)
            if chosen != self.scale:
                self.scale_at, self.scale_next = last + SCALE_HOLD, chosen
        self.window_step(n, fe_i, fe_q, time)
        value = self.correlate(n, fe_i, fe_q)
        if disc:
            self.restart(n)
            return
        if self.count is None or value is None:
            return
        if self.state == ACQUIRE and not self.waiting:
            self.acquire(n, value)
        else:
            self.locked_step(n, value)

    def acquire(self, n, value):
        if n < self.search_start:
            return
        self.track_peak(n, value, n == self.search_start)
        if n < self.search_start + self.length - 1:
            return

        metric, peak, good, c_re, c_im = self.best
        if not good:
            self.search_start += self.length
            return
        boundary = peak + 1 + self.length
        if boundary < n + 1 + FIRST_MARGIN:
            boundary += self.length
        angle = angle_word(cordic_angle(c_re, c_im))
        self.waiting = True
        self.next_boundary = boundary
        self.peak = boundary - 1
        self.fraction_next = angle
        self.request(boundary, 0, angle)

    def locked_step(self, n, value):
        self.window_part(n)
        if self.peak is not None and self.peak - PEAK_SPAN <= n <= self.peak + PEAK_SPAN:
            self.track_peak(n, value, n == self.peak - PEAK_SPAN)
            if n == self.peak + PEAK_SPAN:
                self.measure(n)
        if n == self.next_boundary:
            self.cross_boundary(n)
        if self.boundary is not None and n == self.boundary + RESULT_OFFSET:
            self.read_result()

    def window_part(self, n):
        """Energy U of r - d over the last samples of the window, against the
        same energy Q over 64 pairs that straddle b(k)."""
        if self.next_boundary is None:
            return
        real, _, square = self.entry

        # reference pairs, copies before b(k) and samples late in the body.
        # The copy sum is held at its last copy, because after an early slip
        # with the 64-sample guard the copies of symbol k + 1 start at the
        # last reference pair of symbol k.
        lead = n - (self.next_boundary - REFERENCE_LEAD)
        if 0 <= lead < REFERENCE:
            self.reference_copy = (0 if lead == 0 else self.reference_copy) + square
            if lead == REFERENCE - 1:
                self.reference_lead = self.reference_copy
        if self.boundary is not None:
            body = n - (self.boundary + REFERENCE_BODY)
            if 0 <= body < REFERENCE:
                first = body == 0
                self.reference_real = (0 if first else self.reference_real) + real
                self.reference_power = (0 if first else self.reference_power) + square
                if body == REFERENCE - 1:
                    self.reference = (self.reference_lead + self.reference_power
                                      - 2 * self.reference_real)

        # segment, the last 16 samples of the window, and their copies, the
        # 16 samples before the window start
        head = WINDOW_SEGMENT - WINDOW_TAIL
        if self.window_start is not None:
            copy = n - (self.window_start[0] - WINDOW_SEGMENT)
            if 0 <= copy < WINDOW_SEGMENT:
                if copy == head:
                    self.copy_head = self.copy_power
                self.copy_power = (0 if copy == 0 else self.copy_power) + square
        pair = None if self.position is None else self.position - (N - WINDOW_SEGMENT)
        if pair is not None and pair >= 0:
            if pair == head:
                self.head_real, self.head_power = self.segment_real, self.segment_power
            first = pair == 0
            self.segment_real = (0 if first else self.segment_real) + real
            self.segment_power = (0 if first else self.segment_power) + square
            if pair == WINDOW_SEGMENT - 1:
                energy = self.copy_power + self.segment_power - 2 * self.segment_real
                energy_head = self.copy_head + self.head_power - 2 * self.head_real
                self.window_good = (energy << 6) < 5 * self.reference
                self.window_held = (energy << 5) < 3 * self.reference
                self.window_close = (energy << 5) < self.reference
                # the 8 last pairs hold more than 7 times the energy of the 8
                # before them: the window ends past its symbol
                self.window_late = energy - (energy_head << 3) > TAIL_FLOOR

    def measure(self, n):
        metric, peak, good, c_re, c_im = self.best
        delta = peak - self.peak
        early = delta if delta < 0 and metric >= 0 else 0

        # A late peak of 4 or more is mostly the slow late slope of M on a
        # multipath channel, so the filter takes it as 3.
        late_limited = min(delta, LATE_LIMIT)
        self.error += ((late_limited << ERROR_FRACTION) - self.error) >> ERROR_SHIFT
        slip = 0
        movable = self.state == TRACK or (self.state == SEARCH and self.searched == 2)
        # A window past its body moves the next boundary in, unless the
        # previous measurement moved it already, because this window still
        # lies where that move corrected.
        late = movable and self.window_late and not self.moved_last
        if self.state == TRACK:
            half = 1 << (ERROR_FRACTION - 1)
            if self.error > half:
                slip, self.error = 1, self.error - (1 << ERROR_FRACTION)
            elif self.error < -half:
                slip, self.error = -1, self.error + (1 << ERROR_FRACTION)
            if late:
                slip = -TAIL_MOVE
            self.moved_last = late
        # Pull-in of the search. The data move a single peak by a few samples
        # either way, so the boundary moves only when this and the previous
        # strong peak (M >= 0) both lie PULL_LEAST or more before the
        # predicted one, and then by the nearer of the two.
        else:
            if movable and early <= -PULL_LEAST and self.early_last <= -PULL_LEAST:
                slip = max(early, self.early_last)
            if late:
                slip = min(slip, -TAIL_MOVE)
            self.moved_last = slip != 0
        self.early_last = early
        self.next_boundary = self.boundary + self.length + slip
        if slip and not (self.state == TRACK and not late):
            self.moves.append((n, slip))
        self.peak = self.next_boundary - 1

        # Wrap the error into half a bin, so that the two aliases of a
        # half-bin offset are never averaged. F carries into the word's integer.
        # F is held when the peak part failed, because the angle of a
        # correlation that holds no signal is noise.
        if good:
            angle = angle_word(cordic_angle(c_re, c_im))
            estimate = self.fraction_symbol + angle
            error = frontend.signed_word(estimate - self.fraction, ERROR_BITS)
            self.fraction_next = self.fraction + (error >> FREQ_SHIFT)
        self.request(self.next_boundary, self.integer_next, self.fraction_next)

        # A failed window part counts toward the lock rule only under a
        # strong peak (A >= 3P/4), so that a fade does not restart the branch.
        # Once it has counted, the next symbol must pass 32 U < Q, because
        # the window is walked back toward its symbol until the restart.
        # A failed peak part excludes the symbol too, because a late jump of
        # nearly a guard passes both the pilot test and the window part.
        held = self.window_held or metric < 0
        passed = good and self.window_good and (self.window_close or not self.window_fault) \
            and not self.window_late
        self.window_fault = not held
        entry = self.history[1]
        if entry is not None:
            entry["guard_good"] = good and held
            self.guards.append((entry["sequence"], passed))
            if "window" in entry:
                entry["window"]["guard_fail"] = not passed

    def read_result(self):
        entry = self.history[2]
        if entry is None:
            return
        result = self.result_register
        if result is None or result["sequence"] != entry["sequence"]:
            return
        entry.update(pilot_good=result["pilot_good"],
                     shift_valid=result["shift_valid"], shift=result["shift"])
        self.result_register = None
        if entry["second"] and result["shift_valid"]:
            self.integer_next = result["shift"]
            self.request(self.next_boundary, self.integer_next, self.fraction_next)

    def cross_boundary(self, n):
        self.fraction_symbol = self.fraction
        self.boundary = n
        self.fraction = self.fraction_next

        if self.waiting:
            self.waiting = False
            self.set_state(n, SEARCH)
            self.searched = 0

        oldest = self.history[2]
        if oldest is not None:
            # The pilot count is kept apart from the guard test's, so that a
            # healthy branch at low SNR is not restarted by a mix of the two.
            bad = not oldest.get("guard_good", False)
            pilot_bad = oldest["track"] and not oldest.get("pilot_good", False)
            self.bad = self.bad + 1 if bad else 0
            self.pilot_bad = self.pilot_bad + 1 if pilot_bad else 0
            if self.bad >= BAD_LIMIT or self.pilot_bad >= PILOT_LIMIT:
                self.restart(n)
                return
            if oldest["second"]:
                if oldest.get("shift_valid", False):
                    self.set_state(n, TRACK)
                else:
                    self.restart(n)
                    return
        if self.guard_setting() != self.guard:
            self.restart(n)
            return

        # Below E = 2 the late bias of the tracked boundary on a multipath
        # channel would start the window past its body.
        early = max(self.early_setting(), EARLY_LEAST)
        search = self.state == SEARCH and self.searched < 2
        entry = {"sequence": self.sequence, "track": self.state == TRACK,
                 "search": search, "second": search and self.searched == 1}
        if search:
            self.searched += 1
        self.history.appendleft(entry)
        self.window_start = (n + self.guard - early, entry)

    # ---- window stage ------------------------------------------------------

    def window_step(self, n, fe_i, fe_q, time):
        if self.window is None and self.window_start is not None \
                and n == self.window_start[0]:
            entry = self.window_start[1]
            self.window_start = None
            self.window = {"start": n, "time": int(time), "gain": self.gain_setting(),
                           "nco": self.nco.word, "sequence": entry["sequence"], "track": entry["track"],
                           "search": entry["search"], "cleared": False, "abort": None,
                           "i": [], "q": []}
            entry["window"] = self.window
            self.windows.append(self.window)
            self.sequence = (self.sequence + 1) % (1 << SEQUENCE_BITS)
        self.position = None
        if self.window is not None:
            self.window["i"].append(fe_i)
            self.window["q"].append(fe_q)
            self.position = len(self.window["i"]) - 1
            if len(self.window["i"]) == N:
                done, self.window = self.window, None
                if self.on_window is not None:
                    self.on_window(done)

    # ---- estimator results -------------------------------------------------

    def result(self, sequence, pilot_good, shift_valid, shift):
        self.result_register = {"sequence": sequence, "pilot_good": bool(pilot_good),
                                "shift_valid": bool(shift_valid), "shift": int(shift)}
