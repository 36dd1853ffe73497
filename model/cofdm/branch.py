# =============================================================================
# branch.py : one receive branch from captured samples to records
# =============================================================================

import numpy as np

from . import estimator, fft, frontend, timing

DEFAULTS = {"guard": 128, "early": 4, "gains": [0x20] * 4}


class Branch:
    """Front end and timing sample by sample, FFT and estimator per window.

    Timing decisions are always taken in the bit-exact arithmetic. The
    floating-point twin (fixed=False) runs its own front end, FFT and
    estimator on the same windows and NCO words. With `settings`
    (receiver.Settings) the branch follows its setting changes and I/Q
    settings at their sample positions instead of the configuration.
    """

    def __init__(self, config, fixed=True, settings=None):
        self.config = dict(DEFAULTS)
        self.config.update(config or {})
        self.fixed = bool(fixed)
        self.settings = settings
        self.index = 0
        self.front_end_class = frontend.FrontEnd

    # ---- per-window work ---------------------------------------------------

    def output(self, window, abort_at=None):
        """Run the FFT and estimator on a window whose output is now final."""
        track = window["track"] and not window["cleared"]
        search = window["search"] and not window["cleared"]
        guard_fail = window.get("guard_fail", True)
        re, im = fft.fft_fixed(np.asarray(window["i"], dtype=np.int64),
                               np.asarray(window["q"], dtype=np.int64))
        self.fft_inputs.append((window["i"], window["q"]))
        self.fft_outputs.append((re, im))
        records = self.decider.symbol(re, im, window["gain"], window["time"],
                                      window["sequence"], track, search, abort_at,
                                      guard_fail=guard_fail, nco=window["nco"])
        result = {"sequence": window["sequence"],
                  "pilot_good": self.decider.pilot_good,
                  "shift_valid": self.decider.shift_valid,
                  "shift": self.decider.shift}
        self.results.append(result)
        self.unit.result(**result)
        words = list(self.decider.words)
        fail = not self.decider.pilot_pass or guard_fail
        self.pilot_snr = self.decider.snr_register

        if not self.fixed:
            start = window["start"]
            y = fft.fft_float(self.twin_samples[start:start + timing.N])
            records = self.twin.symbol(np.real(y), np.imag(y), window["gain"],
                                       window["time"], window["sequence"], track,
                                       search, abort_at, guard_fail=guard_fail,
                                       nco=window["nco"])
        if words:
            self.symbols.append({"time": window["time"], "gain": window["gain"],
                                 "shift": self.decider.record_shift if self.fixed else 0,
                                 "sequence": window["sequence"], "records": records,
                                 "abort": abort_at is not None, "words": words,
                                 "fail": fail, "guard_fail": guard_fail,
                                 "pilot_fail": not self.decider.pilot_pass})

    def window_done(self, window):
        if self.waiting is not None:
            self.output(self.waiting)
        self.waiting = window

    def loss(self, n, cleared, aborted):
        if aborted is not None and aborted is self.waiting:
            self.waiting = None
            self.output(aborted, abort_at=aborted["abort"])

    # ---- stream ------------------------------------------------------------

    def run(self, i, q, disc, time, plant=None):
        """Symbols of a captured stream.

        With a plant, the codes of every sample come from plant(n, agc), the
        ADC behind the branch's own gain word, and i and q are overwritten.
        """
        i = np.array(i, dtype=np.int64)
        q = np.array(q, dtype=np.int64)
        disc = np.asarray(disc, dtype=bool)
        time = np.asarray(time, dtype=np.int64)
        count = i.size

        self.symbols = []
        self.results = []
        self.fft_inputs = []
        self.fft_outputs = []
        self.waiting = None
        self.nco = self.front_end_class(fixed=True)
        flags = ()
        if self.settings is not None:
            for at, freeze, zero in self.settings.iq:
                self.nco.control(at, freeze, zero)
            flags = np.nonzero(disc)[0]
        self.unit = timing.Timing(self.config, self.nco, on_window=self.window_done,
                                  on_loss=self.loss, settings=self.settings,
                                  flags=flags)
        self.unit.index = self.index
        self.decider = estimator.Estimator(fixed=True)
        self.twin = None if self.fixed else estimator.Estimator(fixed=False)
        twin_front = None if self.fixed else frontend.FrontEnd(fixed=False)

        fe_i = np.zeros(count, dtype=np.int64)
        fe_q = np.zeros(count, dtype=np.int64)
        words = np.zeros(count, dtype=np.int64)
        self.twin_samples = np.zeros(count if not self.fixed else 0,
                                     dtype=np.complex128)
        for n in range(count):
            if plant is not None:
                i[n], q[n] = plant(n, self.unit.agc)
            a, b, word = self.nco.step(n, i[n], q[n], bool(disc[n]))
            fe_i[n], fe_q[n], words[n] = a, b, word
            if twin_front is not None:
                twin_front.follow(self.nco)
                x, y, _ = twin_front.step(n, i[n], q[n], bool(disc[n]))
                self.twin_samples[n] = complex(x, y)
            self.unit.step(n, a, b, bool(disc[n]), int(time[n]))

        # A reset that ends the segment cuts the waiting symbol while its
        # records are leaving, so it is given out whole for trimming.
        if self.settings is not None and self.settings.flush \
                and self.waiting is not None:
            waiting, self.waiting = self.waiting, None
            self.output(waiting)

        self.codes = (i, q)
        self.frontend_samples = (fe_i, fe_q)
        self.words = words
        self.windows = self.unit.windows
        self.states = self.unit.states
        self.losses = self.unit.losses
        return self.symbols
