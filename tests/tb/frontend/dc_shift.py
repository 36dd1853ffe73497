#!/usr/bin/env python3
# =============================================================================
# dc_shift.py : DC loop shift schedule of the front end RTL
# =============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests/model"))

from cofdm import frontend  # noqa: E402
from test_dc_shift import HOLD, STEP_STARTS, Case  # noqa: E402

BENCH = ROOT / "tests/tb/frontend/tb_dc_shift.sv"

TRACK_GAP    = 1
TRACK_JOINED = 2
TRACK_LOST   = 3
RESTART      = 4
LATE         = 5
RESET        = 6

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

B = 9000
E = B + HOLD
LONG = E + STEP_STARTS[17] + 3000

CASES = {
    "steps":          dict(count=LONG, decisions=[(B, "track")]),
    "steps_joined":   dict(count=LONG, decisions=[(B, "track")], joined=True),
    "index_wrap":     dict(count=65500 + HOLD + STEP_STARTS[17] + 3000,
                           decisions=[(65500, "track")]),
    "restarts":       dict(count=E + 130000,
                           decisions=[(B, "track"), (E + 60000, "restart"),
                                      (E + 80000, "track"), (E + 110000, "restart")]),
    "restart_5":      dict(count=E + 20000, decisions=[(B, "track"), (B + 5, "restart")]),
    "restart_31":     dict(count=E + 20000, decisions=[(B, "track"), (B + 31, "restart")]),
    "return_wins":    dict(count=E + 20000, decisions=[(B, "track"), (B, "restart")],
                           probes=[(E, 14), (E + 1, 14)]),
    "pending":        dict(count=E + 30000,
                           decisions=[(B, "track"), (E + 20000, "restart"),
                                      (E + 20010, "restart")]),
    "frozen":         dict(count=E + 60000, decisions=[(B, "track")],
                           frozen=[(E - 500, E + 20000)],
                           probes=[(E + 20000, 13), (E + 20000, 14)]),
    "late_point":     dict(count=E + 3000, decisions=[(B, "track")], late=E + 1000),
    "deep":           dict(count=E + 60000, decisions=[(B, "track"), (E + 20000, "restart"),
                                                   (E + 40000, "track")], delay=18, busy=100),
    "reset_pending":  dict(count=B + 10 + E + 20000, decisions=[(B, "track")], reset=B + 10,
                           after=dict(probes=[(E, 14), (E + 1, 14)])),
    "reset_in_track": dict(count=E + 20000 + 30000, decisions=[(B, "track")],
                           reset=E + 20000, after=dict(probes=[(0, 15), (1, 15)])),
}


def events(case, lag=0):
    rows = []
    by_sample = {}
    for m, kind in case["decisions"]:
        by_sample.setdefault(m, []).append(kind)
    for m, kinds in sorted(by_sample.items()):
        if kinds == ["track"]:
            rows.append((TRACK_JOINED if case.get("joined") else TRACK_GAP, m + lag))
        elif kinds == ["restart"]:
            rows.append((RESTART, m + lag))
        else:
            rows.append((TRACK_LOST, m + lag))
    if "late" in case:
        rows.append((LATE, case["late"]))
    if "reset" in case:
        rows.append((RESET, case["reset"]))
    return rows


# -----------------------------------------------------------------------------
# Simulator
# -----------------------------------------------------------------------------

def build(folder, jobs, design):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-O2", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--top-module", "tb_dc_shift",
               "-Mdir", str(folder / "obj"), "-j", str(jobs), "-o", "tb_dc_shift",
               f"-I{design.parent}", str(design), str(BENCH)]
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise SystemExit("FAIL simulator build")


def read_rows(path, width):
    if not path.exists():
        raise RuntimeError(f"{path.name} missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != width:
            raise RuntimeError(f"{path.name} line {number} unparsed: {line!r}")
        rows.append(tuple(int(v) for v in fields))
    return rows


def design_reports(log):
    """Lines of the simulation log that report an error or an assertion."""
    return [line for line in log.splitlines()
            if re.search(r"error|assert", line, re.IGNORECASE)
            and not line.startswith("TB ")]


def parts(spec, seed):
    """Expected loop of the stream, split at a reset into (first sample, case)."""
    reset = spec.get("reset", spec["count"])
    result = [(0, Case(reset, decisions=[d for d in spec["decisions"] if d[0] < reset],
                       frozen=spec.get("frozen", ()), probes=spec.get("probes", ()),
                       seed=seed))]
    if reset < spec["count"]:
        result.append((reset, Case(spec["count"] - reset, seed=seed + 1,
                                   **spec.get("after", {}))))
    return result


def run_case(name, spec, folder, seed, busy, bad_input, lag):
    folder = folder / name
    folder.mkdir(parents=True, exist_ok=True)
    pieces = parts(spec, seed)
    for _, case in pieces:
        separation = case.separation()
        if separation > 16:
            return False, f"a shift moved by one sample shows only after {separation} samples"

    case = pieces[0][1]
    codes = np.concatenate([piece.codes for _, piece in pieces])
    frozen = [piece.is_frozen(n) for _, piece in pieces for n in range(piece.count)]
    if bad_input:
        codes[case.changes[0] + 1 if case.changes else pieces[-1][0] + 1, 0] ^= 0x20
    with open(folder / "input.txt", "w") as out:
        for n in range(spec["count"]):
            out.write(f"{int(frozen[n])} {int(codes[n, 0]) & 0xfff:03x} "
                      f"{int(codes[n, 1]) & 0xfff:03x}\n")
    with open(folder / "events.txt", "w") as out:
        for kind, sample in events(spec, lag):
            out.write(f"{kind} {sample}\n")

    command = [str(folder.parent / "obj" / "tb_dc_shift"), f"+dir={folder}",
               f"+busy={spec.get('busy', busy)}", f"+seed={seed}",
               f"+delay={spec.get('delay', 14)}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1200)
    log = result.stdout + result.stderr
    (folder / "sim.log").write_text(log)
    reports = design_reports(log)

    if "late" in spec:
        if not reports:
            return False, "no assertion reported a return point that had passed"
        return True, f"reported: {reports[0].strip()[:120]}"
    if result.returncode != 0 or "TB DONE" not in result.stdout:
        return False, f"simulation failed, see {folder / 'sim.log'}"
    if reports:
        return False, f"simulation reported: {reports[0].strip()[:160]}"

    try:
        rtl = read_rows(folder / "rtl_fe.txt", 3)
        final = read_rows(folder / "rtl_final.txt", 2)
    except RuntimeError as error:
        return False, str(error)
    expected = []
    where = []
    for first, piece in pieces:
        outputs = piece.outputs(frontend.cos_sin)
        expected += [(n & 0xffff, int(outputs[n, 0]), int(outputs[n, 1]))
                     for n in range(piece.count)]
        where += [(first, n, piece) for n in range(piece.count)]
    for want, got, (first, n, piece) in zip(expected, rtl, where):
        if want != got:
            entries = [e for e in piece.schedule.entries if e <= n]
            since = f", n - e = {n - entries[-1]}" if entries else ""
            return False, (f"sample {first + n} (index {n}, shift {piece.shifts[n]}{since}): "
                           f"expected {want}, rtl {got}")
    if len(rtl) != len(expected):
        return False, f"{len(rtl)} samples out of the RTL, {len(expected)} expected"
    last = pieces[-1][1]
    if tuple(final[0]) != tuple(int(v) for v in last.estimates[-1]):
        return False, f"dc_i dc_q {final[0]}, expected {tuple(last.estimates[-1])}"
    changes = [first + c for first, piece in pieces for c in piece.changes]
    return True, f"{len(rtl)} samples, changes at {changes}, dc_i dc_q {final[0]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "tb_dc_shift"))
    parser.add_argument("--cases", nargs="*")
    parser.add_argument("--busy", type=int, default=80,
                        help="percent of cycles with a sample")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--rtl", default=str(ROOT / "rtl/frontend/frontend.sv"),
                        help="front-end source to test")
    parser.add_argument("--bad-input", action="store_true",
                        help="flip bit 5 of one I code after the first change or the reset, "
                             "RTL side only")
    parser.add_argument("--late-events", action="store_true",
                        help="drive every lock event one sample after the expected one")
    args = parser.parse_args()

    names = args.cases or list(CASES)
    unknown = [n for n in names if n not in CASES]
    if unknown:
        raise SystemExit(f"FAIL unknown cases {unknown}")
    folder = Path(args.build)
    build(folder, args.jobs, Path(args.rtl).resolve())
    failed = 0
    for name in names:
        ok, text = run_case(name, CASES[name], folder, args.seed, args.busy, args.bad_input,
                            int(args.late_events))
        print(f"{'PASS' if ok else 'FAIL'} {name:12} {text}", flush=True)
        failed += not ok
    print(f"{len(names) - failed} of {len(names)} cases pass")
    return 1 if failed else 0


if __name__ == "__main__":
    raise SystemExit(main())
