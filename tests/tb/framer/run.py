#!/usr/bin/env python3
# =============================================================================
# run.py : framer testbench scenarios checked against the model
# =============================================================================

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from cofdm import framer, plan  # noqa: E402

SOURCES = ["rtl/common/cdc_sync.sv", "rtl/common/async_fifo.sv",
           "rtl/framer/framer.sv", "tests/tb/framer/framer_tb.sv"]
LVDS_SOURCES = ["ODDRX2F.sv", "ECLKSYNCB.sv"]
TIMEOUT = 120
SYMBOL_CYCLES = 1008
BREAKS = ("data", "fill", "pattern", "overflow", "starve", "order")


# -----------------------------------------------------------------------------
# Symbols and stimulus
# -----------------------------------------------------------------------------

def make_symbol(rng, count, mod, drop=0, first=None):
    m = mod + 1
    return {"count": count, "mod": mod, "guard": int(rng.choice([128, 64])),
            "mask": int(rng.integers(1, 16)) | drop, "scale": int(rng.integers(0, 1 << 16)),
            "soft": rng.integers(-7, 8, plan.DATA_CARRIERS * 2 * m),
            "drop": drop, "first": first or [framer.NOT_DROPPED] * 4}


class Stimulus:

    def __init__(self, rng):
        self.rng = rng
        self.lines = []

    def line(self, kind=0, rst_cmb=0, rst_tx=0, fields=(0, 0, 0, 0, 0)):
        self.lines.append((kind, rst_cmb, rst_tx) + tuple(int(f) for f in fields))

    def idle(self, cycles, rst_cmb=0, rst_tx=0):
        for _ in range(cycles):
            self.line(0, rst_cmb, rst_tx)

    def header(self, symbol):
        self.line(1, fields=(symbol["count"], symbol["mod"],
                             framer.guard_bit(symbol["guard"]), symbol["mask"],
                             symbol["scale"]))

    def carrier(self, symbol, d, rst_tx=0):
        m = symbol["mod"] + 1
        values = symbol["soft"][d * 2 * m:(d + 1) * 2 * m]
        word = 0
        for value in values:
            word = (word << 4) | (int(value) & 0xF)
        spare = 32 - 8 * m
        # unused low bits carry junk, which the framer must ignore
        if spare:
            word = (word << spare) | int(self.rng.integers(0, 1 << spare))
        self.line(2, rst_tx=rst_tx, fields=(word, 0, 0, 0, 0))

    def trailer(self, symbol):
        self.line(3, fields=[symbol["drop"]] + list(symbol["first"]))

    def symbol(self, symbol, pace="full", lead=100, stop=None, tx_reset=None):
        """One symbol: header, pilot pass, data carriers at the given pace."""
        self.header(symbol)
        self.idle(lead)
        for d in range(plan.DATA_CARRIERS):
            if stop is not None and d == stop:
                return
            in_reset = tx_reset is not None and tx_reset[0] <= d < tx_reset[0] + tx_reset[1]
            if pace == "paced":
                # 75 carriers for every 84 cycles, as during the data span
                if self.rng.random() < 9 / 84:
                    self.idle(1, rst_tx=int(in_reset))
            elif pace == "slow":
                self.idle(3)
            self.carrier(symbol, d, rst_tx=int(in_reset))
        self.idle(2)
        self.trailer(symbol)

    def write(self, path):
        with open(path, "w") as out:
            for kind, rst_cmb, rst_tx, *fields in self.lines:
                out.write(f"{kind} {rst_cmb} {rst_tx} "
                          + " ".join(f"{f:x}" for f in fields) + "\n")


def pad_to(stimulus, start, cycles):
    used = len(stimulus.lines) - start
    stimulus.idle(max(cycles - used, 2))


# -----------------------------------------------------------------------------
# Scenarios
# -----------------------------------------------------------------------------

def scenario_nominal(rng):
    """All modulations, a starved QPSK frame, drops in a trailer, an empty frame."""
    stim = Stimulus(rng)
    stim.idle(40, rst_cmb=1, rst_tx=1)
    stim.idle(20)
    empty = dict(make_symbol(rng, 15, 2), mask=0, scale=0, drop=0,
                 soft=np.zeros(plan.DATA_CARRIERS * 6, dtype=np.int64))
    symbols = [make_symbol(rng, 10, 2),
               make_symbol(rng, 11, 1, drop=0b0101, first=[17, 1023, 699, 1023]),
               make_symbol(rng, 12, 0),
               make_symbol(rng, 13, 3),
               make_symbol(rng, 14, 2),
               empty]
    paces = ["full", "paced", "slow", "full", "paced", "full"]
    for index, (symbol, pace) in enumerate(zip(symbols, paces)):
        start = len(stim.lines)
        stim.symbol(symbol, pace=pace)
        if index == 3:
            stim.idle(1)
        else:
            pad_to(stim, start, SYMBOL_CYCLES if pace != "slow" else 3000)
    return stim, symbols, {"lost": [], "overflow": 0, "starved": [2]}


def scenario_back_to_back(rng):
    """256-QAM headers straight after trailers, until the FIFO overflows."""
    stim = Stimulus(rng)
    stim.idle(40, rst_cmb=1, rst_tx=1)
    stim.idle(20)
    symbols = [make_symbol(rng, 20 + n, 3) for n in range(4)]
    for symbol in symbols[:3]:
        stim.symbol(symbol, pace="full", lead=0)
    stim.idle(3000)
    stim.symbol(symbols[3], pace="full")
    return stim, symbols, {"lost": [2], "overflow": 1, "starved": []}


def scenario_tx_reset(rng):
    """Transmitter reset in mid-frame while the combiner keeps sending."""
    stim = Stimulus(rng)
    stim.idle(40, rst_cmb=1, rst_tx=1)
    stim.idle(20)
    symbols = [make_symbol(rng, 30 + n, 2) for n in range(3)]
    for index, symbol in enumerate(symbols):
        start = len(stim.lines)
        stim.symbol(symbol, pace="paced", tx_reset=(300, 80) if index == 1 else None)
        pad_to(stim, start, SYMBOL_CYCLES)
    return stim, symbols, {"lost": [1], "overflow": 1, "starved": []}


def scenario_tx_reset_quiet(rng):
    """Transmitter reset during a pilot pass, and just after a queued frame."""
    stim = Stimulus(rng)
    stim.idle(40, rst_cmb=1, rst_tx=1)
    stim.idle(20)
    symbols = [make_symbol(rng, 50, 2), make_symbol(rng, 51, 2),
               make_symbol(rng, 52, 3), make_symbol(rng, 53, 1)]
    start = len(stim.lines)
    stim.symbol(symbols[0], pace="paced")
    pad_to(stim, start, SYMBOL_CYCLES)
    stim.header(symbols[1])
    stim.idle(20)
    stim.idle(80, rst_tx=1)
    stim.idle(20)
    for d in range(plan.DATA_CARRIERS):
        stim.carrier(symbols[1], d)
    stim.trailer(symbols[1])
    stim.idle(400)
    stim.symbol(symbols[2], pace="full", lead=10)
    stim.idle(5)
    stim.idle(80, rst_tx=1)
    stim.idle(400)
    stim.symbol(symbols[3], pace="paced")
    return stim, symbols, {"lost": [1, 2], "overflow": 2, "starved": []}


def scenario_cmb_reset(rng):
    """Combiner-side reset in mid-frame, next header in its first cycle."""
    stim = Stimulus(rng)
    stim.idle(40, rst_cmb=1, rst_tx=1)
    stim.idle(20)
    symbols = [make_symbol(rng, 40 + n, 1) for n in range(3)]
    stim.symbol(symbols[0], pace="paced")
    stim.idle(200)
    stim.symbol(symbols[1], pace="paced", stop=350)
    stim.idle(60, rst_cmb=1)
    stim.symbol(symbols[2], pace="paced")
    return stim, symbols, {"lost": [1], "overflow": 0, "starved": [],
                           "entry_in_reset": 0}


SCENARIOS = {"nominal": scenario_nominal, "back_to_back": scenario_back_to_back,
             "tx_reset": scenario_tx_reset, "tx_reset_quiet": scenario_tx_reset_quiet,
             "cmb_reset": scenario_cmb_reset}


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def read_link(path):
    patterns, data = [], []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            parts = line.split()
            if len(parts) != 2:
                raise ValueError(f"link line {number} unparsed: {line!r}")
            patterns.append(int(parts[0], 2))
            data.append(int(parts[1], 16))
    return patterns, data


def inner_fills(patterns):
    """Fill words inside each frame, in frame order."""
    counts = []
    pending = 0
    inside = False
    for pattern in patterns:
        if pattern == framer.FRAME_FIRST:
            counts.append(0)
            inside = True
            pending = 0
        elif pattern == framer.FRAME_WORD and inside:
            counts[-1] += pending
            pending = 0
        elif pattern == framer.FRAME_FILL and inside:
            pending += 1
    return counts


def read_result(path):
    result = {}
    with open(path) as lines:
        for line in lines:
            key, value = line.split()
            result[key] = int(value)
    for key in ("overflow", "fifo_peak_entries", "entry_in_reset"):
        if key not in result:
            raise ValueError(f"result file lacks {key}")
    return result


def check(name, symbols, expect, patterns, data, result):
    problems = []
    expected = [framer.frame_words(s) for s in symbols]
    frames, fills = framer.parse_link(patterns, data)
    good = [f for f in frames if framer.frame_is_good(f)]
    bad = len(frames) - len(good)
    kept = [expected[n] for n in range(len(expected)) if n not in expect["lost"]]

    if len(good) != len(kept):
        problems.append(f"{len(good)} good frames, {len(kept)} expected")
    for index, (got, want) in enumerate(zip(good, kept)):
        if len(got) != len(want) or np.any(got != want):
            where = next((i for i, (a, b) in enumerate(zip(got, want)) if a != b),
                         min(len(got), len(want)))
            problems.append(f"good frame {index} differs from the model at word {where}")
    if bad > len(expect["lost"]):
        problems.append(f"{bad} bad frames, at most {len(expect['lost'])} allowed")
    if expect["lost"] and bad + len(good) < len(kept):
        problems.append("frames missing")
    if result["overflow"] != expect["overflow"]:
        problems.append(f"overflow pulsed {result['overflow']} times, "
                        f"{expect['overflow']} expected")
    if result["entry_in_reset"] != expect.get("entry_in_reset", 0):
        problems.append("an entry was written while rst_cmb was asserted")

    counts = inner_fills(patterns)
    good_index = [i for i, f in enumerate(frames) if framer.frame_is_good(f)]
    for lost_free_index in expect["starved"]:
        position = lost_free_index - sum(1 for n in expect["lost"] if n < lost_free_index)
        if position >= len(good_index) or counts[good_index[position]] == 0:
            problems.append(f"frame {lost_free_index} was expected to starve the link")

    stats = {"frames": len(frames), "good": len(good), "bad": bad, "fills": fills,
             "inner_fills": counts, "overflow": result["overflow"],
             "fifo_peak_entries": result["fifo_peak_entries"],
             "fifo_peak_bits": 32 * result["fifo_peak_entries"]}
    return problems, stats


def apply_break(mode, symbols, expect, patterns, data):
    """Spoil one input so that a check must fail."""
    if mode == "data":
        words = [i for i, p in enumerate(patterns) if p == framer.FRAME_WORD]
        data[words[40]] ^= 0x0100
    elif mode == "fill":
        index = len(patterns) - 10
        data[index] = 0x0001
    elif mode == "pattern":
        index = next(i for i, p in enumerate(patterns) if p == framer.FRAME_WORD) + 7
        patterns[index] = 0b1010
    elif mode == "overflow":
        expect["overflow"] += 1
    elif mode == "starve":
        inside = False
        keep = []
        for pattern in patterns:
            if pattern == framer.FRAME_FIRST:
                inside = True
            keep.append(not (inside and pattern == framer.FRAME_FILL))
        patterns[:] = [p for p, k in zip(patterns, keep) if k]
        data[:] = [d for d, k in zip(data, keep) if k]
    elif mode == "order":
        symbols[0], symbols[1] = symbols[1], symbols[0]


# -----------------------------------------------------------------------------
# Driver
# -----------------------------------------------------------------------------

def build(folder, sources, name="framer_tb.vvp", defines=()):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise RuntimeError(f"{tool} is not on PATH")
    image = folder / name
    command = ["iverilog", "-g2012", *[f"-D{d}" for d in defines], "-o", str(image)]
    command += [str(s) for s in sources]
    run = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    errors = [line for line in run.stderr.splitlines() if "sorry" not in line]
    if run.returncode != 0:
        raise RuntimeError("iverilog failed:\n" + "\n".join(errors))
    return image


def run_scenario(image, folder, name, mode):
    rng = np.random.default_rng(sum(map(ord, name)))
    stim, symbols, expect = SCENARIOS[name](rng)
    case = folder / name
    case.mkdir(parents=True, exist_ok=True)
    for stale in ("link.txt", "result.txt"):
        (case / stale).unlink(missing_ok=True)
    stim.write(case / "stimulus.txt")
    run = subprocess.run(["vvp", "-n", str(image), f"+stimulus={case / 'stimulus.txt'}",
                          f"+link={case / 'link.txt'}", f"+result={case / 'result.txt'}"],
                         capture_output=True, text=True, timeout=TIMEOUT)
    (case / "sim.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or "DONE framer_tb" not in run.stdout:
        return [f"simulation failed (exit {run.returncode})"], {}
    patterns, data = read_link(case / "link.txt")
    result = read_result(case / "result.txt")
    if mode:
        apply_break(mode, symbols, expect, patterns, data)
    try:
        problems, stats = check(name, symbols, expect, patterns, data, result)
    except framer.LinkError as error:
        return [f"link malformed: {error}"], {}
    (case / "stats.json").write_text(json.dumps(stats, indent=1))
    return problems, stats


def run_lvds_tx(folder, sim_folder):
    """Gearbox bit order and reset sequence on the project's primitive models."""
    sources = [sim_folder / name for name in LVDS_SOURCES]
    sources += [ROOT / "rtl/framer/lvds_tx.sv", ROOT / "tests/tb/framer/lvds_tx_tb.sv"]
    missing = [str(source) for source in sources if not source.exists()]
    if missing:
        return False, "missing " + ", ".join(missing)
    image = build(folder, sources, "lvds_tx_tb.vvp")
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                         timeout=TIMEOUT)
    lines = [line for line in run.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    passed = run.returncode == 0 and len(lines) == 1 and lines[0].startswith("PASS")
    return passed, "; ".join(lines) or f"no verdict (exit {run.returncode})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "units" / "framer"))
    parser.add_argument("--break", dest="mode", choices=BREAKS)
    parser.add_argument("--rtl", help="framer source to test in place of rtl/framer/framer.sv")
    parser.add_argument("--sim", default=str(ROOT / "rtl" / "sim"),
                        help="folder of the ECP5 primitive models")
    parser.add_argument("--ram-cell", action="store_true",
                        help="build the link FIFO's DP16KD instance, as synthesis does, with its model")
    parser.add_argument("scenarios", nargs="*")
    args = parser.parse_args()
    folder = pathlib.Path(args.build)
    folder.mkdir(parents=True, exist_ok=True)
    names = args.scenarios or list(SCENARIOS) + ["lvds_tx"]

    passed = failed = 0
    try:
        sources = [ROOT / source for source in SOURCES]
        if args.rtl:
            sources[SOURCES.index("rtl/framer/framer.sv")] = pathlib.Path(args.rtl)
        defines = ()
        if args.ram_cell:
            # SYNTHESIS selects the DP16KD instance, and the model stands in
            # for the declaration that synthesis reads
            sources.insert(0, pathlib.Path(args.sim) / "DP16KD.sv")
            defines = ("SYNTHESIS",)
        image = build(folder, sources, defines=defines)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL build: {error}")
        print(f"0 passed, {len(names)} failed")
        return 1
    for name in names:
        if name == "lvds_tx":
            try:
                ok, verdict = run_lvds_tx(folder, pathlib.Path(args.sim))
            except (RuntimeError, subprocess.TimeoutExpired) as error:
                ok, verdict = False, str(error)
            passed += ok
            failed += not ok
            print(f"{'PASS' if ok else 'FAIL'} lvds_tx: {verdict}")
            continue
        try:
            problems, stats = run_scenario(image, folder, name, args.mode)
        except (OSError, ValueError, subprocess.TimeoutExpired) as error:
            problems, stats = [f"{type(error).__name__}: {error}"], {}
        if problems:
            failed += 1
            print(f"FAIL {name}: " + "; ".join(problems))
        else:
            passed += 1
            print(f"PASS {name}: {stats['good']} good frames, {stats['bad']} bad, "
                  f"overflow {stats['overflow']}, inner fills {stats['inner_fills']}, "
                  f"FIFO peak {stats['fifo_peak_entries']} entries "
                  f"({stats['fifo_peak_bits']} bits)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
