#!/usr/bin/env python3
# ============================================================================
# edge_clocks.py : edge clock and divider sites against the plan
# ============================================================================
"""Usage: edge_clocks.py LOG [NETLIST] [--plan RST]

Compares the edge clock promotions in a nextpnr pack or place log, and the
sites of every ECLKSYNCB, CLKDIVF and ECLKBRIDGECS in a packed or routed
netlist, with the tables of section 11.8 of the pin specification. Exits 1
on any difference, a missing file, a missing table or a line it cannot read.
"""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLAN = ROOT / "doc" / "spec" / "pins.rst"
PROMOTED = re.compile(r"Promoted '([^']+)' to bank (\d+) ECLK(\d+)\.")
KINDS = ("ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS")


# ----------------------------------------------------------------------------
# Plan tables
# ----------------------------------------------------------------------------

def table_rows(text, heading):
    """Rows of the simple table whose title row holds exactly the words heading."""
    lines = text.splitlines()
    starts = [k for k, line in enumerate(lines) if line.split() == heading]
    if len(starts) != 1:
        raise SystemExit(f"edge_clocks: no single table headed {' '.join(heading)} in the plan")
    start = starts[0]
    rules = [k for k in range(start - 1, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[k])]
    if len(rules) < 3 or rules[0] != start - 1 or rules[1] != start + 1:
        raise SystemExit(f"edge_clocks: table '{heading}' is not complete")
    return [line.split() for line in lines[rules[1] + 1:rules[2]] if line.strip()]


def load_plan(path):
    text = Path(path).read_text()
    clocks = {}
    for row in table_rows(text, ["Edge", "clock", "net", "Bank", "Index"]):
        if len(row) != 3 or not (row[1].isdigit() and row[2].isdigit()):
            raise SystemExit(f"edge_clocks: cannot read plan row {' '.join(row)}")
        clocks[row[0]] = (int(row[1]), int(row[2]))
    sites = {}
    for row in table_rows(text, ["Cell", "Type", "Site"]):
        if len(row) != 3 or row[1] not in KINDS:
            raise SystemExit(f"edge_clocks: cannot read plan row {' '.join(row)}")
        sites[row[0]] = (row[1], row[2])
    if not clocks or not sites:
        raise SystemExit("edge_clocks: the plan tables are empty")
    return clocks, sites


# ----------------------------------------------------------------------------
# Tool results
# ----------------------------------------------------------------------------

def read_promotions(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        if "Promoted '" not in line:
            continue
        match = PROMOTED.search(line)
        if not match:
            raise SystemExit(f"edge_clocks: cannot read log line: {line.strip()}")
        found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return found


def read_sites(path):
    netlist = json.load(open(path))
    top = netlist.get("modules", {}).get("top")
    if top is None:
        raise SystemExit(f"edge_clocks: {path} has no module top")
    sites = {}
    for name, cell in top["cells"].items():
        if cell["type"] not in KINDS:
            continue
        attributes = cell.get("attributes", {})
        site = attributes.get("NEXTPNR_BEL") or attributes.get("BEL")
        sites[name] = (cell["type"], site or "unplaced")
    return sites


def compare(kind, planned, found):
    problems = []
    for name, value in sorted(planned.items()):
        if name not in found:
            problems.append(f"{kind} {name}: planned {value}, not found")
        elif found[name] != value:
            problems.append(f"{kind} {name}: planned {value}, found {found[name]}")
    for name in sorted(set(found) - set(planned)):
        problems.append(f"{kind} {name}: found {found[name]}, not in the plan")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--plan", default=str(PLAN))
    args = parser.parse_args()

    for path in [args.log, args.plan] + ([args.netlist] if args.netlist else []):
        if not Path(path).is_file():
            sys.exit(f"edge_clocks: {path} is missing")
    clocks, sites = load_plan(args.plan)

    problems = compare("edge clock", clocks, read_promotions(args.log))
    checked = f"{len(clocks)} edge clocks"
    if args.netlist:
        problems += compare("cell", sites, read_sites(args.netlist))
        checked += f" and {len(sites)} clock cells"

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        return 1
    print(f"edge_clocks: {checked} on their planned sites")
    return 0


if __name__ == "__main__":
    sys.exit(main())
