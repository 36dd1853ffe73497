#!/usr/bin/env python3
# =============================================================================
# run.py : front-end and timing testbench against the model
# =============================================================================

import argparse
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from cofdm import branch, channel, plan, tx  # noqa: E402

BUILD = ROOT / "build" / "tb_branch"
UNIT = [ROOT / "rtl/frontend/frontend.sv",
        ROOT / "rtl/frontend/agc.sv",
        ROOT / "rtl/timing/guard_correlator.sv",
        ROOT / "rtl/timing/guard_angle.sv",
        ROOT / "rtl/timing/timing.sv"]
WRAPPER = [ROOT / "rtl/fft" / name for name in
           ("fft_pkg.sv", "fft_adder.sv", "fft_butterfly.sv", "fft_rotator.sv",
            "fft_twiddle.sv", "fft1024.sv")] + \
          [ROOT / "rtl/estimator/estimator_ram.sv", ROOT / "rtl/estimator/estimator.sv",
           ROOT / "rtl/common/reset_pipe.sv", ROOT / "rtl/branch/branch.sv"]
TESTBENCHES = {"tb_timing": UNIT + [ROOT / "tests/tb/branch/tb_timing.sv"],
               "tb_branch": UNIT + WRAPPER + [ROOT / "tests/tb/branch/tb_branch.sv"]}
KIND_START, KIND_ABORT = 1, 3

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

CASES = {
    "clean_p074":   dict(symbols=12, cfo=0.74),
    "noisy_m160":   dict(symbols=14, cfo=-1.6, snr=20.0, sco=40.0,
                         paths=((0, 0.0, 0.0), (16, -6.0, 40.0)), early=2),
    "guard64_p240": dict(symbols=12, cfo=2.4, snr=25.0, guard=64, early=0),
    "half_p050":    dict(symbols=20, cfo=0.5, snr=20.0),
    "disc_window":  dict(symbols=18, cfo=0.3, snr=30.0, disc_at=12000),
    "fade":         dict(symbols=22, cfo=-0.2, snr=30.0, fade=(100.0, 40000.0)),
    "late_start":   dict(symbols=12, cfo=-0.4, snr=25.0, early=3, lead=700),
    "drift_p100":   dict(symbols=30, cfo=1.2, snr=25.0, sco=100.0),
    # camera restarts whose phase moves 16 samples early, 128 late, and 29
    # late inside the guard, which only the pilot count sees
    "jump_m16":     dict(symbols=20, cfo=0.3, snr=30.0, jump=(10, -16)),
    "jump_p128_64": dict(symbols=20, cfo=-0.3, snr=25.0, guard=64, jump=(10, 128)),
    "jump_p29_64":  dict(symbols=26, cfo=0.3, snr=30.0, guard=64, jump=(10, 29)),
    # estimator results given with sample b(k+2) + 95, the last one in time
    # for the read at + 96, and with + 96, which the deadline assertion stops
    # branch 43 dB and 20 dB below the nominal level, correlator scales 4 and 3,
    # noise left out because the channel adds it at the nominal level
    "weak_m43":     dict(symbols=14, cfo=0.3, level=-43.0),
    "weak_m20":     dict(symbols=14, cfo=-0.4, level=-20.0, early=2),
    "deadline_95":  dict(symbols=12, cfo=0.74, deadline=95),
    "deadline_96":  dict(symbols=12, cfo=0.74, deadline=96, missed=True),
}
MISSED = "timing: estimator result for symbol"


def stream(case, seed):
    guard = case.get("guard", 128)
    sent = tx.transmit(case["symbols"], mod=2, guard=guard, seed=seed)
    samples = sent.samples
    if "jump" in case:
        symbol, shift = case["jump"]
        resume = int(sent.starts[symbol])
        gap = 192
        samples = np.concatenate([samples[:resume - gap + shift],
                                  np.zeros(gap, dtype=np.complex128), samples[resume:]])
    fades = [case["fade"]] if "fade" in case else []
    branches = [channel.BranchChannel(fades=fades, gain_db=case.get("level", 0.0))] + \
        [channel.BranchChannel() for _ in range(channel.BRANCHES - 1)]
    radio = channel.Channel(branches=branches, paths=case.get("paths", ((0, 0.0, 0.0),)),
                            snr_db=case.get("snr"), cfo_bins=case.get("cfo", 0.0),
                            sco_ppm=case.get("sco", 0.0), seed=seed)
    codes_i, codes_q = radio.run(samples, samples.size)[0]
    if "lead" in case:
        rng = np.random.default_rng(seed)
        quiet = np.round(rng.standard_normal((2, case["lead"])) * 4).astype(np.int64)
        codes_i = np.concatenate([quiet[0], codes_i])
        codes_q = np.concatenate([quiet[1], codes_q])
    disc = np.zeros(codes_i.size, dtype=bool)
    if "disc_at" in case:
        disc[case["disc_at"]] = True
    return codes_i, codes_q, disc


# -----------------------------------------------------------------------------
# Model side
# -----------------------------------------------------------------------------

def expected_dumps(unit, samples, guards):
    """The model's front end samples, windows, NCO words, states, losses and
    guard results, in the form of the testbench's dumps."""
    fe_i, fe_q = unit.frontend_samples
    return {
        "fe": [(n, int(fe_i[n]), int(fe_q[n])) for n in range(samples)],
        "windows": [(w["time"], w["gain"], w["sequence"], int(w["track"]),
                     int(w["search"])) for w in unit.windows],
        "words": list(unit.nco.applied),
        "states": unit.states[1:],
        "losses": [(loss["sample"], int(loss["cleared"] is not None),
                    loss["cleared"]["sequence"] if loss["cleared"] else None,
                    int(loss["aborted"] is not None),
                    loss["aborted"]["sequence"] if loss["aborted"] else None)
                   for loss in unit.losses],
        "guards": [(sequence, int(good)) for sequence, good in guards],
    }


def write_case(name, case, seed, bad_input):
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    codes_i, codes_q, disc = stream(case, seed)
    config = {"guard": case.get("guard", 128), "early": case.get("early", 4)}
    unit = branch.Branch(config, fixed=True)
    unit.run(codes_i, codes_q, disc, np.arange(codes_i.size))

    driven_i = codes_i.copy()
    if bad_input:
        driven_i[codes_i.size // 2] ^= 0x20
    with open(folder / "input.txt", "w") as out:
        for d, a, b in zip(disc, driven_i, codes_q):
            out.write(f"{int(d)} {int(a) & 0xfff:03x} {int(b) & 0xfff:03x}\n")
    with open(folder / "results.txt", "w") as out:
        for r in unit.results:
            out.write(f"{int(r['pilot_good'])} {int(r['shift_valid'])} "
                      f"{int(r['shift']) & 7}\n")

    expected = expected_dumps(unit, codes_i.size, unit.unit.guards)
    expected["scales"] = [(n % (1 << 16), scale) for n, scale in unit.unit.scales]
    return folder, expected, config, unit


# -----------------------------------------------------------------------------
# Simulator side
# -----------------------------------------------------------------------------

def build(simulator, top):
    BUILD.mkdir(parents=True, exist_ok=True)
    sources = [str(s) for s in TESTBENCHES[top]]
    includes = [f"-I{ROOT / 'rtl/frontend'}", f"-I{ROOT / 'rtl/fft'}"]
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-O2", "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "--top-module", top,
                   "-Mdir", str(BUILD / f"obj_{top}"), "-j", "2", "-o", top] + \
            includes + sources
    else:
        command = ["iverilog", "-g2012", "-s", top, "-o",
                   str(BUILD / f"{top}.vvp")] + includes + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit("FAIL simulator build")


def simulate(simulator, top, folder, config, seed, busy, late, deadline):
    arguments = [f"+dir={folder}", f"+busy={busy}", f"+seed={seed}", f"+late={late}",
                 f"+deadline={deadline}",
                 f"+guard64={int(config['guard'] == 64)}", f"+early={config['early']}"]
    if simulator == "verilator":
        command = [str(BUILD / f"obj_{top}" / top)] + arguments
    else:
        command = ["vvp", "-n", str(BUILD / f"{top}.vvp")] + arguments
    result = subprocess.run(command, capture_output=True, text=True, timeout=1200)
    log = result.stdout + result.stderr
    (folder / "sim.log").write_text(log)
    return result.returncode, log


class Unparsed(Exception):
    pass


def read_rows(path):
    if not path.exists():
        return None
    rows = []
    for number, line in enumerate(path.read_text().split("\n"), 1):
        if line.strip():
            try:
                rows.append(tuple(int(v) for v in line.split()))
            except ValueError:
                raise Unparsed(f"{path.name} line {number}: {line.strip()}") from None
    return rows


def rtl_losses(rows):
    out = []
    for sample, clear, clear_seq, abort, abort_seq in rows:
        out.append((sample, clear, clear_seq if clear else None,
                    abort, abort_seq if abort else None))
    return out


def compare(name, expected, path):
    try:
        actual = read_rows(path)
    except Unparsed as error:
        return f"{name}: unparsed {error}", False
    if actual is None:
        return f"{name}: no log", False
    if name == "losses":
        actual = rtl_losses(actual)
    expected = [tuple(row) for row in expected]
    if actual == expected:
        return f"{name} {len(expected)}", True
    for k, (e, a) in enumerate(zip(expected, actual)):
        if e != a:
            return f"{name}: row {k} model {e} rtl {a}", False
    return f"{name}: {len(expected)} rows in the model, {len(actual)} in the RTL", False


def check_run(code, log, expected, folder):
    """The simulator's exit and log, then every dump of expected against the
    RTL's, in the order expected lists them."""
    ok = code == 0 and "DONE" in log and \
        not any(mark in log for mark in ("FAIL", "%Error", "ERROR:"))
    notes = [] if ok else ["simulator reported an error (see sim.log)"]
    for key in expected:
        text, good = compare(key, expected[key], folder / f"rtl_{key}.txt")
        notes.append(text)
        ok = ok and good
    return ok, notes


def compare_fft(unit, path):
    """Every complete FFT output window against the model's FFT."""
    try:
        rows = read_rows(path)
    except Unparsed as error:
        return f"fft: unparsed {error}", False
    if rows is None:
        return "fft: no log", False
    windows = []
    for first, re, im in rows:
        if first:
            windows.append([])
        if windows:
            windows[-1].append((re, im))
    complete = [w for w in windows if len(w) == 1024]
    for k, window in enumerate(complete):
        if k >= len(unit.fft_outputs):
            return f"fft: window {k} has no model output", False
        re, im = unit.fft_outputs[k]
        if [tuple(v) for v in window] != list(zip(re.tolist(), im.tolist())):
            return f"fft: window {k} differs from the model", False
    if len(complete) < len(unit.fft_outputs):
        return (f"fft: {len(unit.fft_outputs)} windows in the model, "
                f"{len(complete)} complete in the RTL"), False
    return f"fft {len(complete)}", True


def split_symbols(words):
    symbols = []
    for word in words:
        if word >> 70 == KIND_START:
            symbols.append([])
        if not symbols:
            return None
        symbols[-1].append(word)
    return symbols


def compare_records(unit, path):
    """Whole symbols bit for bit. An aborted symbol keeps its start record
    and ends in an abort record, and the carriers between them are free."""
    if not path.exists():
        return "records: no log", False
    try:
        words = [int(line, 16) for line in path.read_text().split()]
    except ValueError:
        return "records: unparsed line", False
    actual = split_symbols(words)
    if actual is None:
        return "records: carrier record before any start record", False
    expected = [symbol["words"] for symbol in unit.symbols]
    if len(actual) != len(expected):
        return (f"records: {len(expected)} symbols in the model, "
                f"{len(actual)} in the RTL"), False
    aborted = 0
    for k, (e, a) in enumerate(zip(expected, actual)):
        if e[-1] >> 70 == KIND_ABORT:
            aborted += 1
            if a[0] != e[0] or a[-1] >> 70 != KIND_ABORT:
                return f"records: aborted symbol {k} differs", False
        elif e != a:
            first = next(j for j in range(min(len(e), len(a)) + 1)
                         if j >= min(len(e), len(a)) or e[j] != a[j])
            return (f"records: symbol {k} differs at record {first} "
                    f"({len(e)} in the model, {len(a)} in the RTL)"), False
    return f"records {len(expected)} symbols ({aborted} aborted)", True


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--cases", nargs="*", default=list(CASES))
    parser.add_argument("--busy", type=int, default=70,
                        help="percent of cycles that carry a sample")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--bad-input", action="store_true",
                        help="flip one ADC bit on the RTL side only")
    parser.add_argument("--late", type=int, default=0,
                        help="extra cycles before each estimator result")
    parser.add_argument("--wrapper", action="store_true",
                        help="run the whole branch with FFT and estimator")
    args = parser.parse_args()

    top = "tb_branch" if args.wrapper else "tb_timing"
    # the wrapper has the real estimator, so its results cannot be placed
    cases = [name for name in args.cases if not (args.wrapper and "deadline" in CASES[name])]
    build(args.sim, top)
    failures = 0
    for name in cases:
        case = CASES[name]
        folder, expected, config, unit = write_case(name, case, args.seed, args.bad_input)
        code, log = simulate(args.sim, top, folder, config, args.seed, args.busy,
                             args.late, case.get("deadline", -1))
        if case.get("missed"):
            ok = MISSED in log and "missing" in log
            print(f"{'PASS' if ok else 'FAIL'} {name:13s} result one sample late, deadline "
                  f"assertion {'fired' if ok else 'did not fire'}")
            failures += not ok
            continue
        ok, notes = check_run(code, log, expected, folder)
        if args.wrapper:
            for text, good in (compare_fft(unit, folder / "rtl_fft.txt"),
                               compare_records(unit, folder / "rtl_records.txt")):
                notes.append(text)
                ok = ok and good
        tracked = sum(1 for w in unit.windows if w["track"])
        starts = [w["start"] for w in unit.windows if w["track"]]
        slips = sum(1 for a, b in zip(starts, starts[1:])
                    if abs(b - a - plan.N - config["guard"]) == 1)
        states = " ".join(f"{n}:{s}" for n, s in unit.states)
        print(f"{'PASS' if ok else 'FAIL'} {name:13s} windows {len(unit.windows):3d} "
              f"tracked {tracked:3d} slips {slips} states {states}")
        print("     " + ", ".join(notes))
        failures += not ok
    print(f"{len(cases) - failures} of {len(cases)} cases pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
