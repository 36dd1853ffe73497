#!/usr/bin/env python3
# =============================================================================
# pilot_restart.py : pilot restart cases on the timing testbench
# =============================================================================

import argparse
import importlib
import importlib.util
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

# Symbols whose pilot_good is 0 (fails), whose guard keeps only a weak copy
# so that the peak part fails (weak), and the restart that the rule gives,
# as the symbol k whose judgement at b(k+3) restarts the branch.
CASES = {
    "three_fails":      dict(guard=128, fails={10, 11, 12}, restart=12),
    "three_fails_64":   dict(guard=64, fails={10, 11, 12}, restart=12),
    "two_fails":        dict(guard=128, fails={10, 11}, restart=None),
    "split_fails":      dict(guard=128, fails={10, 11, 13, 14}, restart=None),
    "pilot_peak_pilot": dict(guard=128, weak=(11,), fails={10, 12}, restart=None),
    "peak_pilot_peak":  dict(guard=64, weak=(10, 12), fails={11}, restart=None),
    "pilot_both_pilot": dict(guard=128, weak=(11,), fails={10, 11, 12}, restart=12),
    "peak_both_pilot":  dict(guard=128, weak=(10, 11), fails={11, 12}, restart=None),
}

# Whole branch with its estimator, symbols from 10 on arriving 29 samples
# late, and the latest track entry after the restart
JUMPS = {
    "jump_p29_64":  dict(guard=64, symbol=10, shift=29, retrack=7774),
    "jump_p29_128": dict(guard=128, symbol=10, shift=29, retrack=8222),
}
EARLY = 4


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# -----------------------------------------------------------------------------
# Model side
# -----------------------------------------------------------------------------

def write_case(bench, harness, name, case):
    cofdm = lambda module: importlib.import_module(f"cofdm.{module}")  # noqa: E731
    guard = case["guard"]
    codes_i, codes_q, starts = harness.camera_stream(cofdm, guard, weak=case.get("weak", ()))
    unit = harness.drive(cofdm, guard, codes_i, codes_q, starts,
                         verdict=harness.failing(case["fails"]))

    folder = bench.BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "input.txt", "w") as out:
        for a, b in zip(codes_i, codes_q):
            out.write(f"0 {int(a) & 0xfff:03x} {int(b) & 0xfff:03x}\n")

    # one line per window in window order, as the stand-in gave them
    with open(folder / "results.txt", "w") as out:
        for window in unit.windows:
            good = unit.verdicts.get(window["sequence"], True)
            out.write(f"{int(bool(good))} {int(window['search'])} 0\n")

    expected = bench.expected_dumps(unit, codes_i.size, unit.guards)
    config = {"guard": guard, "early": EARLY}
    return folder, expected, config


def write_jump(bench, harness, name, case):
    cofdm = lambda module: importlib.import_module(f"cofdm.{module}")  # noqa: E731
    guard = case["guard"]
    codes_i, codes_q, _ = harness.camera_stream(cofdm, guard,
                                                jump=(case["symbol"], case["shift"]))

    # End with the camera's last sample, so that the RTL's last window is as
    # far from complete as the model's
    codes_i, codes_q = codes_i[:-600], codes_q[:-600]
    unit = cofdm("branch").Branch({"guard": guard, "early": EARLY}, fixed=True)
    unit.run(codes_i, codes_q, np.zeros(codes_i.size, dtype=bool), np.arange(codes_i.size))

    folder = bench.BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "input.txt", "w") as out:
        for a, b in zip(codes_i, codes_q):
            out.write(f"0 {int(a) & 0xfff:03x} {int(b) & 0xfff:03x}\n")

    expected = bench.expected_dumps(unit, codes_i.size, unit.unit.guards)
    config = {"guard": guard, "early": EARLY}
    return folder, expected, config, unit


# -----------------------------------------------------------------------------
# Rule on the RTL logs
# -----------------------------------------------------------------------------

def rule_restarts(bench, folder, case):
    """Restart samples of the RTL after its first track entry, and those
    that the rule gives, from the RTL's own windows and NCO words."""
    guard = case["guard"]
    length = 1024 + guard
    states = bench.read_rows(folder / "rtl_states.txt")
    windows = bench.read_rows(folder / "rtl_windows.txt")
    words = bench.read_rows(folder / "rtl_words.txt")
    if not states or not windows or not words:
        return None, None
    entry = next((n for n, state in states if state == 2), None)
    if entry is None:
        return None, None
    actual = [n for n, state in states if state == 0 and n > entry]

    expected = []
    if case["restart"] is not None:
        symbol = case["restart"] + 2
        begin = next(time - guard + EARLY for time, _, _, _, _ in windows
                     if round((time - guard + EARLY) / length) == symbol)
        expected = [min(index for index, _ in words if index > begin)]
    return actual, expected


def jump_restarts(bench, folder, case):
    """Restarts of the RTL after the jump, and the one the rule gives at
    b(k+5) for the first symbol k after it, with the RTL's track entry."""
    guard = case["guard"]
    jump = case["symbol"] * (1024 + guard)
    states = bench.read_rows(folder / "rtl_states.txt")
    windows = bench.read_rows(folder / "rtl_windows.txt")
    words = bench.read_rows(folder / "rtl_words.txt")
    if not states or not windows or not words:
        return None, None, None
    after = sorted(time for time, _, _, _, _ in windows if time > jump)
    if len(after) < 5:
        return None, None, None
    rule = [min(index for index, _ in words if index > after[4] - guard + EARLY)]
    actual = [n for n, state in states if state == 0 and n > jump]
    entry = [n for n, state in states if state == 2 and actual and n > actual[0]]
    return actual, rule, entry[0] if entry else None


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--cases", nargs="*")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--busy", type=int, default=70)
    parser.add_argument("--root", type=Path, default=ROOT,
                        help="tree whose model and RTL are run")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "tb_pilot_restart")
    parser.add_argument("--break", dest="spoil", metavar="CASE",
                        help="expect the restart of CASE one sample late")
    parser.add_argument("--wrapper", action="store_true",
                        help="the jump cases on the whole branch with FFT and estimator")
    args = parser.parse_args()
    cases = args.cases or list(JUMPS if args.wrapper else CASES)

    # The tree's model is imported before the testbench runner, so that the
    # runner's own path insert finds cofdm already loaded.
    root = args.root.resolve()
    sys.path.insert(0, str(root / "model"))
    importlib.import_module("cofdm.timing")
    bench = load("branch_run", root / "tests/tb/branch/run.py")
    harness = load("pilot_harness", HERE.parents[1] / "model/test_pilot_restart.py")
    bench.ROOT = root
    bench.BUILD = args.build
    unit_files = [root / "rtl/frontend/frontend.sv", root / "rtl/frontend/agc.sv",
                  root / "rtl/timing/guard_correlator.sv",
                  root / "rtl/timing/guard_angle.sv", root / "rtl/timing/timing.sv"]
    wrapper_files = [root / "rtl/fft" / name for name in
                     ("fft_pkg.sv", "fft_adder.sv", "fft_butterfly.sv", "fft_rotator.sv",
                      "fft_twiddle.sv", "fft1024.sv")] + \
        [root / "rtl/estimator/estimator_ram.sv", root / "rtl/estimator/estimator.sv",
         root / "rtl/common/reset_pipe.sv", root / "rtl/branch/branch.sv"]
    bench.TESTBENCHES["tb_timing"] = unit_files + [root / "tests/tb/branch/tb_timing.sv"]
    bench.TESTBENCHES["tb_branch"] = unit_files + wrapper_files + \
        [root / "tests/tb/branch/tb_branch.sv"]
    print(f"model {sys.modules['cofdm.timing'].__file__}, RTL {root / 'rtl'}")

    if args.wrapper:
        return run_jumps(bench, harness, args, cases)

    bench.build(args.sim, "tb_timing")
    failures = 0
    for name in cases:
        case = CASES[name]
        folder, expected, config = write_case(bench, harness, name, case)
        code, log = bench.simulate(args.sim, "tb_timing", folder, config, args.seed,
                                   args.busy, 0, -1)
        ok, notes = bench.check_run(code, log, expected, folder)

        try:
            actual, rule = rule_restarts(bench, folder, case)
        except (bench.Unparsed, StopIteration, ValueError) as error:
            actual, rule = None, f"not derived ({error})"
        if rule is not None and args.spoil == name:
            rule = [n + 1 for n in rule] or [0]
        if actual is None or not isinstance(rule, list):
            notes.append(f"rule: no track entry or logs ({rule})")
            ok = False
        elif actual != rule:
            notes.append(f"rule: restarts {actual}, rule gives {rule}")
            ok = False
        else:
            notes.append(f"rule: restarts {actual}")
        print(f"{'PASS' if ok else 'FAIL'} {name:17s} " + ", ".join(notes))
        failures += not ok
    print(f"{len(cases) - failures} of {len(cases)} cases pass")
    return 1 if failures else 0


def run_jumps(bench, harness, args, cases):
    bench.build(args.sim, "tb_branch")
    failures = 0
    for name in cases:
        case = JUMPS[name]
        folder, expected, config, unit = write_jump(bench, harness, name, case)
        code, log = bench.simulate(args.sim, "tb_branch", folder, config, args.seed,
                                   args.busy, 0, -1)
        ok, notes = bench.check_run(code, log, expected, folder)
        for text, good in (bench.compare_fft(unit, folder / "rtl_fft.txt"),
                           bench.compare_records(unit, folder / "rtl_records.txt")):
            notes.append(text)
            ok = ok and good

        try:
            actual, rule, entry = jump_restarts(bench, folder, case)
        except bench.Unparsed as error:
            actual, rule, entry = None, None, None
            notes.append(f"rule: {error}")
        if rule is not None and args.spoil == name:
            rule = [n + 1 for n in rule]
        if actual is None or rule is None:
            notes.append("rule: fewer than five windows after the jump or no logs")
            ok = False
        elif actual[:1] != rule:
            notes.append(f"rule: restarts {actual}, rule gives {rule}")
            ok = False
        elif entry is None or entry - rule[0] > case["retrack"]:
            notes.append(f"rule: restart {rule[0]}, track entry {entry}, "
                         f"later than {case['retrack']} samples")
            ok = False
        else:
            notes.append(f"rule: restart {rule[0]}, track again {entry - rule[0]} "
                         f"samples later")
        print(f"{'PASS' if ok else 'FAIL'} {name:17s} " + ", ".join(notes))
        failures += not ok
    print(f"{len(cases) - failures} of {len(cases)} cases pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
