#!/usr/bin/env python3
# ============================================================================
# clock_constraints.py : every planned clock constrained in a nextpnr log
# ============================================================================
"""Usage: clock_constraints.py LOG [--plan RST]

Reads the clock table of section 11.5 of the pin specification, with b
standing for the branches 0 to 3, and fails unless the nextpnr log holds
"constraining clock net 'NAME' to F MHz" for every clock at its frequency.
nextpnr places and routes without complaint when a constraint file is left
out, so the log is the only place where the loss shows.
"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLAN = ROOT / "doc" / "spec" / "pins.rst"
CONSTRAINED = re.compile(r"constraining clock net '([^']+)' to ([\d.]+) MHz")
ROW = re.compile(r"^``([^`]+)``\s+([\d.]+) MHz\s+(PORT|NET)\s")


def load_plan(path):
    planned = {}
    for line in Path(path).read_text().splitlines():
        match = ROW.match(line)
        if not match:
            continue
        name, frequency = match.group(1), float(match.group(2))
        for branch in (range(4) if "[b]" in name else [None]):
            planned[name if branch is None else name.replace("[b]", f"[{branch}]")] = frequency
    if not planned:
        raise SystemExit(f"clock_constraints: no clock table in {path}")
    return planned


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--plan", default=str(PLAN))
    args = parser.parse_args()
    for path in (args.log, args.plan):
        if not Path(path).is_file():
            sys.exit(f"clock_constraints: {path} is missing")

    planned = load_plan(args.plan)
    found = {m.group(1): float(m.group(2))
             for line in Path(args.log).read_text().splitlines()
             for m in [CONSTRAINED.search(line)] if m}
    problems = []
    for name, frequency in sorted(planned.items()):
        if name not in found:
            problems.append(f"{name}: no constraint in the log, planned {frequency} MHz")
        elif abs(found[name] - frequency) > 0.005:
            problems.append(f"{name}: constrained to {found[name]} MHz, planned {frequency} MHz")
    for name in sorted(set(found) - set(planned)):
        problems.append(f"{name}: constrained to {found[name]} MHz, not in the plan")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        return 1
    print(f"clock_constraints: {len(planned)} clocks constrained as planned")
    return 0


if __name__ == "__main__":
    sys.exit(main())
