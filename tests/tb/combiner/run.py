#!/usr/bin/env python3
# =============================================================================
# run.py : build and run the combiner unit testbench
# =============================================================================
"""Usage: run.py [--build DIR] [--case NAME ...] [--bad]"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)

import cases  # noqa: E402

SOURCES = ["rtl/common/cdc_sync.sv", "rtl/common/cdc_pulse.sv",
           "rtl/common/async_fifo.sv", "rtl/combiner/combiner_skid.sv", "rtl/combiner/combiner_align.sv",
           "rtl/combiner/combiner_scale.sv", "rtl/combiner/combiner_cordic.sv",
           "rtl/combiner/combiner_delay.sv", "rtl/combiner/combiner_demap.sv",
           "rtl/combiner/combiner_output.sv", "rtl/combiner/combiner.sv",
           "tests/tb/combiner/combiner_tb.sv"]

# (build, scenario): the default build, and release 1.0's demapper, which
# reads a requested 256-QAM as 64-QAM
RUNS = [("default", name) for name in cases.CASES] + [("qam64", "modes"), ("qam64", "record_shifts")]

RESULT = re.compile(r"RESULT case=(\S+) symbols=(\d+) errors=(\d+) refused=(\d+) "
                    r"overflow=(\d+) peak=(\d+),(\d+),(\d+),(\d+) latency_ns=([\d.]+) "
                    r"memory=(\d+) hold=(\d+) backlog=(\d+)")


def build(folder, qam256):
    binary = os.path.join(folder, "Vcombiner_tb")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-O2", "-j", "2", "--Mdir", folder,
               "--top-module", "combiner_tb", f"-GQAM256={int(qam256)}"]
    command += [os.path.join(ROOT, s) for s in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return binary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tb_combiner"))
    parser.add_argument("--case", action="append")
    parser.add_argument("--bad", action="store_true",
                        help="flip one expected soft value, so every scenario must fail")
    args = parser.parse_args()

    runs = [r for r in RUNS if not args.case or r[1] in args.case]
    if not runs:
        sys.exit(f"no scenario matches {args.case}")
    binaries = {}
    for variant in sorted({v for v, _ in runs}):
        binaries[variant] = build(os.path.join(args.build, variant), variant != "qam64")

    failures = 0
    print(f"{'build':8} {'scenario':9} {'symbols':>7} {'errors':>6} "
          f"{'FIFO peak':>15} {'latency ns':>10} {'memory':>6} {'hold':>4} {'backlog':>7}  verdict")
    for variant, name in runs:
        folder = os.path.join(args.build, "cases", variant, name)
        cases.write_case(folder, name, seed=7, qam256=variant != "qam64", bad=args.bad)
        open_case = name in cases.OPEN_CASES
        command = [binaries[variant], f"+case={folder}"] + (["+open"] if open_case else [])
        done = subprocess.run(command, capture_output=True, text=True, timeout=600)
        text = done.stdout + done.stderr
        found = RESULT.search(text)
        # a pass needs the result line, no errors, PASS and a zero exit
        passed = done.returncode == 0 and found is not None and "PASS" in text \
            and int(found.group(3)) == 0

        # an open scenario's dump is judged here, and must exist
        outcome = []
        if open_case and passed:
            try:
                outcome = cases.check_outcome(folder, name, seed=7, qam256=variant != "qam64",
                                              bad=args.bad)
            except (OSError, ValueError, IndexError, KeyError) as error:
                outcome = [f"output dump unreadable: {error}"]
            passed = not outcome
        peak_note = None
        if found and max(int(found.group(i)) for i in range(6, 10)) > cases.PEAK_LIMIT:
            passed = False
            peak_note = f"FAIL FIFO peak above {cases.PEAK_LIMIT}"
        if passed == args.bad:
            failures += 1
        if found:
            peak = ",".join(found.group(i) for i in range(6, 10))
            print(f"{variant:8} {name:9} {found.group(2):>7} {found.group(3):>6} "
                  f"{peak:>15} {found.group(10):>10} {found.group(11):>6} {found.group(12):>4} "
                  f"{found.group(13):>7}  "
                  f"{'pass' if passed else 'FAIL'}")
        else:
            print(f"{variant:8} {name:9} {'-':>7} {'-':>6} {'-':>15} {'-':>10} {'-':>6} "
                  f"{'-':>4} {'-':>7}  FAIL (no result line)")
        if not passed:
            if peak_note:
                print(f"    {peak_note}")
            for problem in outcome[:6]:
                print(f"    FAIL {problem}")
            if len(outcome) > 6:
                print(f"    ... {len(outcome) - 6} more")
            for line in text.splitlines():
                if line.startswith("FAIL"):
                    print(f"    {line}")
                    break
    if args.bad:
        print(f"{len(runs) - failures} of {len(runs)} scenarios failed on the flipped value, "
              f"as they must")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
