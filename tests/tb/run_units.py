#!/usr/bin/env python3
# ============================================================================
# run_units.py : run every unit testbench, one line each
# ============================================================================
"""Usage: run_units.py [--build DIR] [--only NAME ...]

Every testbench listed below runs with a wall-clock limit. A missing script,
a non-zero exit or a time-out is a failure, and the last line reads
"N passed, M failed".
"""

import argparse
import os
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def benches(build):
    return [
        ("crossing fifo", "tests/tb/common/run.sh",
         ["bash", "tests/tb/common/run.sh", f"{build}/common"], 120),
        ("capture", "tests/tb/capture/run.sh",
         ["bash", "tests/tb/capture/run.sh", f"{build}/capture"], 600),
        ("fft", "tests/tb/fft/Makefile",
         ["make", "-C", "tests/tb/fft", "all"], 900),
        ("front end", "tests/tb/frontend/run.py",
         [sys.executable, "tests/tb/frontend/run.py", "--build", f"{build}/frontend"], 600),
        ("front end and timing", "tests/tb/branch/run.py",
         [sys.executable, "tests/tb/branch/run.py"], 900),
        ("pilot restart", "tests/tb/branch/pilot_restart.py",
         [sys.executable, "tests/tb/branch/pilot_restart.py",
          "--build", f"{build}/pilot_restart"], 600),
        ("estimator", "tests/tb/estimator/run.py",
         [sys.executable, "tests/tb/estimator/run.py", "--build", f"{build}/estimator"], 900),
        ("combiner", "tests/tb/combiner/run.py",
         [sys.executable, "tests/tb/combiner/run.py", "--build", f"{build}/combiner"], 900),
        ("framer", "tests/tb/framer/run.py",
         [sys.executable, "tests/tb/framer/run.py"], 600),
        ("host", "tests/tb/host/run.py",
         [sys.executable, "tests/tb/host/run.py"], 600),
        ("host registers", "tests/tb/host/registers.py",
         [sys.executable, "tests/tb/host/registers.py", "--build", f"{build}/host_registers"], 900),
        ("snapshot", "tests/tb/snapshot/run.py",
         [sys.executable, "tests/tb/snapshot/run.py", "--build", f"{build}/snapshot"], 900),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/units")
    parser.add_argument("--only", action="append")
    args = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(args.build, exist_ok=True)
    for folder in ("common", "capture", "combiner", "estimator"):
        os.makedirs(os.path.join(args.build, folder), exist_ok=True)
    model = os.path.join(ROOT, "model")
    os.environ["PYTHONPATH"] = model + os.pathsep + os.environ.get("PYTHONPATH", "")

    passed = failed = 0
    for name, script, command, limit in benches(os.path.abspath(args.build)):
        if args.only and name not in args.only:
            continue
        log = os.path.join(args.build, name.replace(" ", "_") + ".log")
        start = time.time()
        if not os.path.exists(script):
            verdict = f"FAIL (missing {script})"
        else:
            try:
                with open(log, "w") as handle:
                    result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                            timeout=limit)
                verdict = "PASS" if result.returncode == 0 else f"FAIL (exit {result.returncode}, see {log})"
            except subprocess.TimeoutExpired:
                verdict = f"FAIL (time-out after {limit} s, see {log})"
        if verdict == "PASS":
            passed += 1
        else:
            failed += 1
        print(f"{name:24} {verdict}  {time.time() - start:6.1f} s", flush=True)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
