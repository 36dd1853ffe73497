#!/usr/bin/env python3
# ============================================================================
# frozen.py : pins, clocks and floorplan against release 1.0
# ============================================================================
"""Usage: frozen.py [--base d893fce]

Prints the difference of constraints/ (pins and clocks) and of the regions
and owners of scripts/floorplan.py between the base commit and the working
tree, and fails when either is not empty or cannot be read.
"""

import argparse
import ast
import difflib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOORPLAN = "scripts/floorplan.py"
NAMES = ("REGIONS", "OWNERS")


def git(*command):
    result = subprocess.run(["git", *command], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(command)}: {result.stderr.strip()}")
    return result.stdout


def regions(text, origin):
    """The floorplan's region and owner tables, one line each."""
    found = {}
    for node in ast.parse(text, origin).body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 \
                and isinstance(node.targets[0], ast.Name) and node.targets[0].id in NAMES:
            found[node.targets[0].id] = ast.literal_eval(node.value)
    missing = [name for name in NAMES if name not in found]
    if missing:
        raise RuntimeError(f"{origin}: no {', '.join(missing)} table")
    lines = [f"region {name} {value}" for name, value in sorted(found["REGIONS"].items())]
    lines += [f"owner {prefix} {region}" for prefix, region in found["OWNERS"]]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default="d893fce")
    args = parser.parse_args()

    try:
        base = git("rev-parse", "--short", f"{args.base}^{{commit}}").strip()
        constraints = git("diff", base, "--", "constraints")
        untracked = git("ls-files", "--others", "--exclude-standard", "--", "constraints")
        old = regions(git("show", f"{base}:{FLOORPLAN}"), f"{base}:{FLOORPLAN}")
        new = regions((ROOT / FLOORPLAN).read_text(), FLOORPLAN)
    except (RuntimeError, OSError, SyntaxError, ValueError) as error:
        print(f"frozen: cannot compare with {args.base}: {error}")
        return 1

    floorplan = "".join(line + "\n" for line in difflib.unified_diff(
        old, new, f"{base}:{FLOORPLAN}", FLOORPLAN, lineterm=""))
    extra = "".join(f"untracked {name}\n" for name in untracked.splitlines())
    print(f"constraints/ against {base}:")
    print(constraints + extra if constraints or extra else "  no difference")
    print(f"floorplan regions and owners against {base}:")
    print(floorplan if floorplan else "  no difference")
    changed = bool(constraints or extra or floorplan)
    print(f"frozen: {'FAIL, pins, clocks or floorplan differ from ' + base if changed else 'pins, clocks and floorplan equal ' + base}")
    return 1 if changed else 0


if __name__ == "__main__":
    sys.exit(main())
