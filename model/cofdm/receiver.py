# =============================================================================
# receiver.py : four branches, combiner and framer on captured streams
# =============================================================================

import importlib
from collections import deque
from dataclasses import dataclass, field

import numpy as np

from . import plan

BRANCHES       = 4
DEFAULT_CONFIG = {"mod": 2, "guard": 128, "early": 4, "enable": 0xF,
                  "gains": [0x20] * BRANCHES, "agc_auto": [0] * BRANCHES,
                  "agc_target": [30] * BRANCHES}
CHAIN = ("frontend", "timing", "fft", "estimator", "branch", "combiner",
         "framer")


class ChainMissing(RuntimeError):
    pass


def chain_module(name):
    """Import one unit model, failing plainly when it has not landed."""
    try:
        return importlib.import_module(f"cofdm.{name}")
    except ModuleNotFoundError as error:
        missing = error.name or name
        if missing.startswith("cofdm."):
            raise ChainMissing(f"bit-exact chain not available: "
                               f"{missing[len('cofdm.'):]}.py missing") from None
        raise


def check_chain():
    """Import every unit model of the bit-exact chain, in data order."""
    return {name: chain_module(name) for name in CHAIN}


def check_config(config):
    merged = dict(DEFAULT_CONFIG)
    unknown = set(config) - set(DEFAULT_CONFIG)
    if unknown:
        raise ValueError(f"unknown config keys {sorted(unknown)}")
    merged.update(config)
    if merged["mod"] not in (0, 1, 2, 3):
        raise ValueError(f"mod {merged['mod']} is not 0 to 3")
    plan.symbol_length(merged["guard"])
    if not 0 <= merged["early"] <= 4:
        raise ValueError(f"early {merged['early']} is not 0 to 4")
    if not 0 <= merged["enable"] <= 0xF:
        raise ValueError(f"enable {merged['enable']} is not a 4-bit mask")
    gains = list(merged["gains"])
    if len(gains) != BRANCHES or any(not 0 <= g <= 63 for g in gains):
        raise ValueError(f"gains {gains} are not four 6-bit codes")
    merged["gains"] = gains
    auto = [int(bool(a)) for a in merged["agc_auto"]]
    target = list(merged["agc_target"])
    if len(auto) != BRANCHES or len(target) != BRANCHES or \
            any(not 0 <= t <= 255 for t in target):
        raise ValueError(f"agc_auto {auto} and agc_target {target} are not "
                         f"four flags and four 8-bit targets")
    merged["agc_auto"] = auto
    merged["agc_target"] = target
    return merged


def empty_stream():
    return {"i": np.zeros(0, dtype=np.int64), "q": np.zeros(0, dtype=np.int64),
            "disc": np.zeros(0, dtype=bool), "time": np.zeros(0, dtype=np.int64)}


# -----------------------------------------------------------------------------
# Receiver
# -----------------------------------------------------------------------------

class Receiver:

    def __init__(self, config=None, fixed=True, qam256=False):
        self.config = check_config(config or {})
        self.fixed = bool(fixed)
        self.qam256 = bool(qam256)
        branch = chain_module("branch")
        self.combiner = chain_module("combiner")
        self.framer = chain_module("framer")
        self.branches = []
        for b in range(BRANCHES):
            unit = branch.Branch(self.config, fixed=self.fixed)
            unit.index = b
            self.branches.append(unit)

    def run_branches(self, streams, settings=None):
        """Branch symbols of every branch from its captured stream.

        settings, when given, holds one Settings per branch, and that branch
        then follows its setting changes instead of the configuration.
        """
        if len(streams) != BRANCHES:
            raise ValueError(f"need {BRANCHES} streams, got {len(streams)}")
        settings = settings or [None] * BRANCHES
        result = []
        for b, (unit, stream) in enumerate(zip(self.branches, streams)):
            stream = stream if stream is not None else empty_stream()
            arrays = (np.asarray(stream["i"], dtype=np.int64),
                      np.asarray(stream["q"], dtype=np.int64),
                      np.asarray(stream["disc"], dtype=bool),
                      np.asarray(stream["time"], dtype=np.int64))
            if settings[b] is not None:
                unit = settled_branch(self.config, b, settings[b], self.fixed)
                self.branches[b] = unit
            result.append(unit.run(*arrays))
        return result

    def combine(self, branch_symbols, config=None, qam256=None):
        config = self.config if config is None else check_config(config)
        qam256 = self.qam256 if qam256 is None else qam256
        return self.combiner.combine(branch_symbols, config, fixed=self.fixed,
                                     qam256=qam256)

    def frames(self, symbols):
        return [np.asarray(self.framer.frame_words(s), dtype=np.uint16)
                for s in symbols]

    def run(self, streams):
        self.branch_symbols = self.run_branches(streams)
        self.symbols = self.combine(self.branch_symbols)
        self.frame_list = self.frames(self.symbols) if self.fixed else []
        return self.symbols


# -----------------------------------------------------------------------------
# Branch that follows setting changes
# -----------------------------------------------------------------------------

@dataclass
class Change:
    """Settings that reach a timing unit after sample `after` (-1 for none).

    first and second say whether the unit handled a sample in the cycle that
    brought them and in the next cycle.
    """
    after: int
    first: bool
    second: bool
    values: dict


@dataclass
class Settings:
    """One branch's settings at its start, their changes and the segment end.

    values hold guard (128 or 64), early (register value), enable, gain (the
    branch's manual code), loss (capture loss), and auto and target (the
    branch's AGC register). iq holds the front end's I/Q settings as
    (sample, freeze, zero), each in force from that sample of the segment
    on.
    """
    start: dict
    changes: list = field(default_factory=list)
    flush: bool = False
    iq: list = field(default_factory=list)


SETTLED = {}


def settled_classes():
    """Timing and branch models that take settings at sample positions."""
    if SETTLED:
        return SETTLED["timing"], SETTLED["branch"]
    timing = chain_module("timing")
    branch = chain_module("branch")
    frontend = chain_module("frontend")

    class SettledTiming(timing.Timing):
        # Settings apply to every decision from the sample after the change.
        # Capture loss and a low enable restart the unit on every sample they
        # cover, and a guard change in acquisition restarts it at once.

        def __init__(self, config, nco, settings, flags, **callbacks):
            self.settings = dict(settings.start)
            self.changes = deque(settings.changes)
            self.flags = flags
            self.hold_through = -1
            self.ahead = None
            self.deferred = None
            super().__init__(config, nco, **callbacks)
            if self.held():
                self.restart(0)

        def held(self):
            return bool(self.settings["loss"]) or not self.settings["enable"]

        def guard_setting(self):
            return int(self.settings["guard"])

        def early_setting(self):
            return min(int(self.settings["early"]), 4)

        def agc_settings(self):
            return {"gain": int(self.settings["gain"]),
                    "auto": bool(self.settings.get("auto", False)),
                    "target": int(self.settings.get("target", 30))}

        def settle(self, change):
            was_held = self.held()
            self.settings.update(change.values)
            base = max(change.after, 0)
            if self.held() and not was_held:
                if self.settings["loss"]:
                    later = self.flags[self.flags > change.after]
                    self.ahead = int(later[0]) - 1 if later.size else None
                if not change.first:
                    self.restart(base)
            elif not self.held() and not self.locked() \
                    and self.guard_setting() != self.guard:
                if not change.first:
                    self.restart(base)
                self.hold_through = change.after + change.first + change.second

        # The front end has taken every sample before the flag when a capture
        # loss restarts the unit, so a word due among them is still applied.
        def request(self, at, integer, fraction):
            pending = self.nco.pending
            if self.ahead is not None and pending is not None \
                    and pending[0] <= self.ahead:
                word = frontend.signed_word(integer * frontend.BIN_WORD + fraction)
                self.deferred = (at, word)
                self.words.append((at, word))
                return
            super().request(at, integer, fraction)

        def step(self, n, fe_i, fe_q, disc, time):
            if self.deferred is not None and self.nco.pending is None:
                self.nco.schedule(*self.deferred)
                self.deferred = None
            if self.ahead is not None and n > self.ahead:
                self.ahead = None
            while self.changes and self.changes[0].after < n:
                self.settle(self.changes.popleft())
            hold = self.held() or n <= self.hold_through
            super().step(n, fe_i, fe_q, disc or hold, time)

    class SettledBranch(branch.Branch):

        def __init__(self, config, settings, fixed=True):
            super().__init__(config, fixed=fixed)
            self.settings = settings

        def run(self, i, q, disc, time):
            count = i.size
            self.symbols = []
            self.results = []
            self.fft_inputs = []
            self.fft_outputs = []
            self.waiting = None
            self.nco = frontend.FrontEnd(fixed=True)
            for at, freeze, zero in self.settings.iq:
                self.nco.control(at, freeze, zero)
            self.unit = SettledTiming(self.config, self.nco, self.settings,
                                      np.nonzero(disc)[0],
                                      on_window=self.window_done,
                                      on_loss=self.loss)
            self.unit.index = self.index
            self.decider = SETTLED["estimator"].Estimator(fixed=True)
            self.twin = None if self.fixed else \
                SETTLED["estimator"].Estimator(fixed=False)
            twin_front = None if self.fixed else frontend.FrontEnd(fixed=False)

            fe_i = np.zeros(count, dtype=np.int64)
            fe_q = np.zeros(count, dtype=np.int64)
            words = np.zeros(count, dtype=np.int64)
            self.twin_samples = np.zeros(0 if self.fixed else count,
                                         dtype=np.complex128)
            for n in range(count):
                a, b, word = self.nco.step(n, i[n], q[n])
                fe_i[n], fe_q[n], words[n] = a, b, word
                if twin_front is not None:
                    twin_front.follow(self.nco)
                    x, y, _ = twin_front.step(n, i[n], q[n])
                    self.twin_samples[n] = complex(x, y)
                self.unit.step(n, a, b, bool(disc[n]), int(time[n]))

            # A reset that ends the segment cuts the waiting symbol while its
            # records are leaving, so it is given out whole for trimming.
            if self.settings.flush and self.waiting is not None:
                waiting, self.waiting = self.waiting, None
                self.output(waiting)

            self.frontend_samples = (fe_i, fe_q)
            self.words = words
            self.windows = self.unit.windows
            self.states = self.unit.states
            self.losses = self.unit.losses
            return self.symbols

    SETTLED.update(timing=SettledTiming, branch=SettledBranch,
                   estimator=chain_module("estimator"))
    return SettledTiming, SettledBranch


def settled_branch(config, index, settings, fixed=True):
    _, branch_class = settled_classes()
    unit = branch_class(config, settings, fixed=fixed)
    unit.index = index
    return unit


def streams_from_channel(adc_streams, start_time=0):
    """Captured streams as the capture unit would deliver the channel's codes."""
    out = []
    for codes_i, codes_q in adc_streams:
        count = codes_i.size
        out.append({"i": codes_i, "q": codes_q,
                    "disc": np.zeros(count, dtype=bool),
                    "time": (start_time + np.arange(count)) % (1 << 24)})
    return out
