# =============================================================================
# receiver.py : four branches, combiner and framer on captured streams
# =============================================================================

import importlib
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

    def __init__(self, config=None, fixed=True, qam256=True):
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
# Setting changes at sample positions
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


def settled_branch(config, index, settings, fixed=True):
    unit = chain_module("branch").Branch(config, fixed=fixed, settings=settings)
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
