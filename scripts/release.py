#!/usr/bin/env python3
# ============================================================================
# release.py : every full-size run of a release, with verdicts
# ============================================================================
"""Usage: release.py [--build build]

Installs the Python packages of scripts/python-packages.txt, compares the
pins, clocks and floorplan with release 1.0 and runs make ci first, then
three lanes side by side: the four place-and-route seeds; coverage, the
netlist smoke test, the four-state run and the unit growth against release
1.0; every top-level scenario (long ones too) and the model figures. Each
step's output goes to build/release/STEP.log, and build/release/verdicts.txt
gives each step's exit status and time. Any step that fails makes the
release fail, and a step is never skipped because another failed.
"""

import argparse
import concurrent.futures
import os
import subprocess
import sys
import time

PYTHON = "python3"


def lanes(build):
    return [
        [("seeds", ["make", "seeds"])],
        [("coverage", ["make", "coverage"]),
         ("gate", ["make", "gate"]),
         ("icarus", ["make", "icarus"]),
         ("growth", ["make", "growth"])],
        [("scenarios", [PYTHON, "tests/tb/top/run.py", "--build", f"{build}/tb_all", "--all",
                        "--allow-known", "--jobs", "4"]),
         ("figures", ["make", "figures"])],
    ]


def run_step(folder, name, command):
    start = time.time()
    with open(os.path.join(folder, f"{name}.log"), "w") as log:
        log.write("$ " + " ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    return name, " ".join(command), status, time.time() - start


def run_lane(folder, steps):
    return [run_step(folder, name, command) for name, command in steps]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    args = parser.parse_args()

    folder = os.path.join(args.build, "release")
    os.makedirs(folder, exist_ok=True)
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True,
                            text=True).stdout.strip() or "unknown"
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True).stdout.strip()

    # The Python packages that the flow imports, as .ci/run installs them
    results = [run_step(folder, "packages", [PYTHON, "-m", "pip", "install", "--quiet",
                                             "--disable-pip-version-check", "-r",
                                             "scripts/python-packages.txt"])]
    results.append(run_step(folder, "frozen", ["make", "frozen"]))
    results.append(run_step(folder, "ci", ["make", "ci"]))
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        for lane_results in pool.map(lambda steps: run_lane(folder, steps), lanes(args.build)):
            results += lane_results

    # Verdicts
    lines = [f"commit {commit}{' with local changes' if dirty else ''}", ""]
    lines.append(f"{'step':<12}{'status':>8}{'minutes':>10}  command")
    for name, command, status, seconds in results:
        lines.append(f"{name:<12}{('pass' if status == 0 else f'FAIL {status}'):>8}"
                     f"{seconds / 60:>10.1f}  {command}")
    failed = [name for name, _, status, _ in results if status != 0]
    lines.append("")
    lines.append(f"release: {'FAIL, ' + ', '.join(failed) if failed else 'every step passed'}")
    text = "\n".join(lines) + "\n"
    open(os.path.join(folder, "verdicts.txt"), "w").write(text)
    print(text, end="")
    return 1 if failed or dirty else 0


if __name__ == "__main__":
    sys.exit(main())
