#!/usr/bin/env python3
# ============================================================================
# pnr_summary.py : clocks, hold, crossings and use of nextpnr runs
# ============================================================================
"""Usage: pnr_summary.py RUN_DIR [--no-fail] [--crossings RST]
       pnr_summary.py --seeds RUN_DIR RUN_DIR ... [--no-fail] [--crossings RST]

Reads RUN_DIR/nextpnr.log, RUN_DIR/report.json, RUN_DIR/routed.sdf and,
when present, RUN_DIR/nextpnr.exit, RUN_DIR/nextpnr.limit, RUN_DIR/ecppack.exit
and RUN_DIR/routed.json. A run whose nextpnr.exit holds 124 (the exit of
timeout) was stopped by the flow's time limit, in minutes in nextpnr.limit;
it fails with that reason and the router's last progress line. Every figure is taken from the timing report that
nextpnr prints after routing, and the hold slack from the SDF of the routed
design. A run fails when that report or the SDF is missing or incomplete,
a clock fails, a hold violation is listed, nextpnr or ecppack exited
non-zero, or an edge clock or divider is off its planned site, or a
planned clock has no constraint. It fails as well when a crossing of the
clock specification (section 2.3) has no routed figure or exceeds its
bound, or when the report holds a cross-domain pair that the table does
not list. A clock whose worst hold slack lies below the assumed clock skew
allowance of the budgets (section 12.6) is reported as not shown, apart
from the verdict.

With --seeds the runs are printed side by side. The first run is the
committed seed, and the set passes when it passes and at least one other
run passes. A missing or unreadable run counts as a failed one.
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_constraints  # noqa: E402
import crossings as crossing_plan  # noqa: E402
import edge_clocks  # noqa: E402
import hold_slack  # noqa: E402

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([-\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
PAIR = re.compile(r"Max frequency for ((?:pos|neg)edge \S+)\s+-> ((?:pos|neg)edge \S+)\s*: "
                  r"([-\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
CROSS = re.compile(r"Max delay (.+?)\s+-> (.+?)\s*: ([\d.]+) ns")
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation for (clock|path) '([^']+)'(?: -> '([^']+)')?")
BUDGETS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "spec", "budgets.rst")
ALLOWANCE = re.compile(r"^(Primary|Edge) clock skew allowance\s+([\d.]+) ns")
TIMED_OUT = 124
ROUTER_LINE = re.compile(r"Info:\s+\d+ \|\s+\d+\s+\d+ \|\s+\d+\s+\d+ \|\s+\d+\|")
KEEP = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B",
        "TRELLIS_IO", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DCCA", "IOLOGIC",
        "SIOLOGIC", "DELAYF"]


def clock_name(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

def read_status(path):
    if not os.path.exists(path):
        return None
    text = open(path).read().strip()
    if not text.lstrip("-").isdigit():
        return f"unreadable ({text[:20]!r})"
    return int(text)


def load_allowance(path=BUDGETS):
    """Clock skew allowances of the hold budget, primary and edge, in ns."""
    found = {}
    if os.path.exists(path):
        for line in open(path):
            match = ALLOWANCE.match(line)
            if match:
                found[match.group(1).lower()] = float(match.group(2))
    if set(found) != {"primary", "edge"}:
        raise SystemExit(f"pnr_summary: no primary and edge clock skew allowance in {path}")
    return found


def check_hold(result, run, allowance):
    """Worst hold slack of every clock from the SDF, against its skew allowance."""
    problems = result["problems"]
    sdf = os.path.join(run, "routed.sdf")
    if not os.path.exists(sdf):
        problems.append(f"{sdf} is missing, so no hold slack is derived")
        return
    try:
        worst, _ = hold_slack.analyse(sdf)
    except (ValueError, KeyError) as error:
        problems.append(f"{sdf} cannot be read ({error})")
        return
    for name, *_ in result["clocks"]:
        if " -> " in name:
            continue
        limit = allowance["edge" if "_edge" in name else "primary"]
        if name not in worst:
            problems.append(f"no hold figure for clock {name} in {sdf}")
            continue
        slack, launch, capture = worst[name]
        result["hold_slack"][name] = (slack, limit, launch, capture)
        if slack < limit:
            result["skew_short"].append(f"clock {name}: worst hold slack {slack:.3f} ns is below "
                                        f"the {limit:.2f} ns clock skew allowance "
                                        f"({launch} -> {capture})")


def check_crossings(result, table):
    """Every listed crossing against its bound, and every reported pair listed."""
    problems = result["problems"]
    before = len(problems)
    rows, ports = crossing_plan.load_plan(table)
    targets = {name: target for name, _, target, _ in result["clocks"]}
    timed = set()
    for row in rows:
        entry = {"row": row, "delay": None, "bound": None, "note": ""}
        result["crossing_rows"].append(entry)
        pair = (row.source, row.destination)
        if row.kind == "section":
            margin = crossing_plan.section_margin(row.bound)
            entry["note"] = (f"not timed by nextpnr, {margin} margin on assumed figures "
                             f"(section {row.bound})" if margin else
                             f"not timed by nextpnr (section {row.bound})")
            continue
        timed.add(pair)
        if row.kind == "ns":
            entry["bound"] = row.bound
        elif row.destination in targets:
            entry["bound"] = 1000.0 / targets[row.destination]
        else:
            problems.append(f"{row.number} {row.source} -> {row.destination}: no target for "
                            f"{row.destination}, so no bound")
            continue
        entry["delay"] = result["crossings"].get(pair)
        if entry["delay"] is None:
            problems.append(f"{row.number} {row.source} -> {row.destination}: no routed figure "
                            "for the pair")
        elif entry["delay"] >= entry["bound"]:
            problems.append(f"{row.number} {row.source} -> {row.destination}: {entry['delay']:.2f} ns "
                            f"is over its bound of {entry['bound']:.2f} ns")
    listed = timed | {(port.source, port.destination) for port in ports}
    for pair, delay in sorted(result["crossings"].items()):
        if pair not in listed:
            problems.append(f"unlisted crossing {pair[0]} -> {pair[1]} ({delay:.2f} ns)")
    result["crossing_problems"] = len(problems) - before


def analyse(run, edge_plan=True, crossing_table=None, allowance=None):
    """Figures of one run and the list of its problems."""
    result = {"run": run, "clocks": [], "hold": None, "crossings": {}, "paths": [],
              "use": {}, "problems": [], "hold_slack": {}, "skew_short": [], "crossing_rows": [],
              "crossing_problems": 0,
              "crossing_table": crossing_table}
    problems = result["problems"]
    log_path = os.path.join(run, "nextpnr.log")
    report_path = os.path.join(run, "report.json")
    # A run that the flow's time limit stopped (timeout exits 124) says so,
    # with the router's last progress line, before any file is missed
    if read_status(os.path.join(run, "nextpnr.exit")) == TIMED_OUT:
        limit = read_status(os.path.join(run, "nextpnr.limit"))
        problems.append(f"nextpnr was stopped by the flow's time limit of "
                        f"{limit if isinstance(limit, int) else 'unknown'} minutes")
        lines = open(log_path).read().splitlines() if os.path.exists(log_path) else []
        progress = [line for line in lines if ROUTER_LINE.match(line)]
        if progress:
            fields = [field.strip() for field in progress[-1].split("|")]
            problems.append(f"last router line: {fields[0].removeprefix('Info:').strip()} "
                            f"iterations, {fields[3]} arcs still to route")
        else:
            problems.append("no router progress line in the log, so it stopped before routing")
        return result
    for path in (log_path, report_path):
        if not os.path.exists(path):
            problems.append(f"{path} is missing")
    if problems:
        return result
    log = open(log_path).read().splitlines()
    try:
        report = json.load(open(report_path))
    except ValueError as error:
        problems.append(f"{report_path} is not JSON ({error})")
        return result

    for name in ("nextpnr", "ecppack"):
        status = read_status(os.path.join(run, f"{name}.exit"))
        if status not in (None, 0):
            problems.append(f"{name} exited with status {status}")
    if not any("Program finished normally" in line for line in log):
        problems.append("nextpnr did not finish normally")

    # Post-route timing report
    # The hold verdict rests on the report printed after routing, which lists
    # hold violations only when there are some and ends with the frequency
    # lines, so a log without that block is no evidence of zero violations.
    ends = [k for k, line in enumerate(log) if "Routing complete." in line]
    if not ends:
        problems.append("no 'Routing complete.' line, so no post-route timing report")
        return result
    section = log[ends[-1] + 1:]
    if not any("Critical path report" in line for line in section):
        problems.append("no critical path report after routing")
    # Related clocks (a common driver) get a frequency line of their own pair
    clocks = []
    for line in section:
        if "Max frequency for" not in line:
            continue
        match, pair = FMAX.search(line), PAIR.search(line)
        if match:
            clocks.append(match.groups())
        elif pair:
            launch, capture, achieved, verdict, target = pair.groups()
            clocks.append((f"{launch} -> {capture}", achieved, verdict, target))
        else:
            problems.append(f"unparsed line: {line.strip()}")
    if not clocks:
        problems.append("no 'Max frequency' lines after routing")
    for name, achieved, verdict, target in clocks:
        result["clocks"].append((clock_name(name), float(achieved), float(target), verdict))
        if verdict != "PASS":
            problems.append(f"clock {clock_name(name)} fails: {achieved} MHz against {target} MHz")

    counts = [int(m.group(1)) for line in section for m in [HOLD_COUNT.search(line)] if m]
    paths = [(m.group(1), clock_name(m.group(2))
              + (f" -> {clock_name(m.group(3))}" if m.group(3) else ""))
             for line in section for m in [HOLD_PATH.search(line)] if m]
    if len(counts) > 1:
        problems.append(f"{len(counts)} hold count lines after routing")
    result["hold"] = counts[-1] if counts else 0
    result["hold_paths"] = paths
    if result["hold"] or paths:
        problems.append(f"{max(result['hold'], len(paths))} hold violations, first on "
                        f"{paths[0][1] if paths else 'an unnamed path'}")

    for line in section:
        match = CROSS.search(line)
        if match:
            # A negative edge keeps its prefix, so it matches no row of the table
            key = tuple(clock_name(match.group(k).strip()).removeprefix("posedge ")
                        for k in (1, 2))
            result["crossings"][key] = float(match.group(3))

    for path in report.get("critical_paths", []):
        steps = path.get("path", [])
        if steps:
            result["paths"].append((clock_name(path["from"]), clock_name(path["to"]),
                                    sum(step.get("delay", 0.0) for step in steps),
                                    steps[0]["from"]["cell"], steps[-1]["to"]["cell"]))
    result["use"] = report.get("utilization", {})

    check_hold(result, run, allowance or load_allowance())
    if crossing_table:
        check_crossings(result, crossing_table)

    # Clock constraints and edge clock sites
    # Both plans belong to the device top level, so a small design skips them.
    routed = os.path.join(run, "routed.json")
    if edge_plan:
        planned = clock_constraints.load_plan(clock_constraints.PLAN)
        found = {m.group(1): float(m.group(2)) for line in log
                 for m in [clock_constraints.CONSTRAINED.search(line)] if m}
        for name, frequency in sorted(planned.items()):
            if abs(found.get(name, -1.0) - frequency) > 0.005:
                problems.append(f"clock {name} not constrained to its planned {frequency} MHz")
    if not edge_plan:
        result["edge_clocks"] = "clock constraints and edge clock sites not checked (--no-edge-clocks)"
    elif not os.path.exists(routed):
        problems.append(f"{routed} is missing, so the edge clock sites are not checked")
    else:
        clocks_plan, sites_plan = edge_clocks.load_plan(edge_clocks.PLAN)
        problems += edge_clocks.compare("edge clock", clocks_plan,
                                        edge_clocks.read_promotions(log_path))
        problems += edge_clocks.compare("cell", sites_plan, edge_clocks.read_sites(routed))
    return result


def crossing_line(entry):
    row = entry["row"]
    text = f"{row.number:5}{row.source:15}{row.destination:15}{row.cell:12}"
    if row.kind == "section":
        return text + entry["note"]
    if entry["bound"] is None:
        return text + "no bound"
    if entry["delay"] is None:
        return text + f"{'none':>7}{entry['bound']:>7.2f}{'':>8}  FAIL"
    margin = entry["bound"] - entry["delay"]
    return text + (f"{entry['delay']:>7.2f}{entry['bound']:>7.2f}{margin:>8.2f}  "
                   + ("PASS" if margin > 0 else "FAIL"))


def print_run(result):
    print(f"Run {result['run']}")
    print()
    print("Clocks (routed)")
    print(f"  {'clock':30}{'achieved':>10}{'target':>10}{'margin':>9}  result")
    for name, achieved, target, verdict in result["clocks"]:
        margin = 100.0 * (achieved / target - 1.0)
        print(f"  {name:30}{achieved:>10.2f}{target:>10.2f}{margin:>8.1f}%  {verdict}")
    print()
    if result["hold"] is not None:
        print(f"Hold: {result['hold']} violations in the post-route timing report")
        for kind, name in result.get("hold_paths", []):
            print(f"  on {kind} {name}")
        print()
    if result["hold_slack"]:
        print("Hold slack (routed SDF, no clock skew) against the clock skew allowance")
        print(f"  {'clock':22}{'slack':>9}{'allowance':>11}{'margin':>9}  result  worst path")
        for name, (slack, limit, launch, capture) in result["hold_slack"].items():
            verdict = "shown" if slack >= limit else "short"
            print(f"  {name:22}{slack:>9.3f}{limit:>11.2f}{slack - limit:>9.3f}  {verdict:6}  "
                  f"{launch} -> {capture}")
        print()
    print("Cross-domain maximum delays (routed)")
    for (source, sink), delay in sorted(result["crossings"].items()):
        print(f"  {source:22} -> {sink:22} {delay:6.2f} ns")
    print()
    if result["crossing_rows"]:
        print(f"Crossings of {os.path.relpath(result['crossing_table'])}, routed maximum delay "
              "against bound, in ns")
        print(f"  {'No.':5}{'from':15}{'to':15}{'cell':12}{'delay':>7}{'bound':>7}{'margin':>8}  result")
        for entry in result["crossing_rows"]:
            print("  " + crossing_line(entry))
        if not result.get("crossing_problems"):
            print("  every listed crossing has a figure within its bound, every reported "
                  "pair is listed")
        print()
    elif not result["crossing_table"]:
        print("Crossings: not checked against a crossing table (--no-edge-clocks)")
        print()
    print("Worst path per clock")
    for source, sink, total, first, last in result["paths"]:
        print(f"  {source} -> {sink}: {total:.2f} ns")
        print(f"      from {first}")
        print(f"      to   {last}")
    print()
    print("Device use")
    for kind in KEEP:
        entry = result["use"].get(kind)
        if entry and entry["used"]:
            share = 100.0 * entry["used"] / max(1, entry["available"])
            print(f"  {kind:14}{entry['used']:>8} of {entry['available']:<8}({share:.1f} %)")
    print()
    if "edge_clocks" in result:
        print(f"Plan: {result['edge_clocks']}")
    for short in result["skew_short"]:
        print(f"NOT SHOWN: {short}")
    for problem in result["problems"]:
        print(f"FAIL: {problem}")
    if not result["problems"]:
        print("PASS: every clock met, no hold violation in the post-route report"
              + ("" if "edge_clocks" in result else ", edge clocks on their sites")
              + (", every crossing within its bound" if result["crossing_table"] else ""))


# ----------------------------------------------------------------------------
# Seeds side by side
# ----------------------------------------------------------------------------

def print_seeds(results):
    names = [os.path.basename(os.path.normpath(r["run"])) for r in results]
    clocks = []
    for result in results:
        for name, *_ in result["clocks"]:
            if name not in clocks:
                clocks.append(name)
    print(f"  {'clock':20}{'target':>8}" + "".join(f"{name:>12}" for name in names))
    for clock in clocks:
        target = next((t for r in results for n, _, t, _ in r["clocks"] if n == clock), 0.0)
        cells = []
        for result in results:
            found = [(a, v) for n, a, _, v in result["clocks"] if n == clock]
            cells.append("missing" if not found else
                         f"{found[0][0]:.2f}" + ("" if found[0][1] == "PASS" else " F"))
        print(f"  {clock:20}{target:>8.1f}" + "".join(f"{c:>12}" for c in cells))
    holds = ["missing" if r["hold"] is None else str(r["hold"]) for r in results]
    print(f"  {'hold violations':28}" + "".join(f"{h:>12}" for h in holds))
    print()
    print(f"  {'hold slack, ns':20}{'allow':>8}" + "".join(f"{name:>12}" for name in names))
    for clock in clocks:
        if " -> " in clock:
            continue
        limit = next((r["hold_slack"][clock][1] for r in results if clock in r["hold_slack"]), None)
        cells = []
        for result in results:
            found = result["hold_slack"].get(clock)
            cells.append("missing" if not found else
                         f"{found[0]:.3f}" + ("" if found[0] >= found[1] else " S"))
        print(f"  {clock:20}" + (f"{limit:>8.2f}" if limit is not None else f"{'none':>8}")
              + "".join(f"{c:>12}" for c in cells))
    if any(r["crossing_rows"] for r in results):
        print()
        print(f"  {'crossing, ns':45}{'bound':>7}" + "".join(f"{name:>12}" for name in names)
              + f"{'margin':>9}")
        for index, entry in enumerate(results[0]["crossing_rows"]):
            row = entry["row"]
            label = f"{row.number:4}{row.source} -> {row.destination} {row.cell}"
            if row.kind == "section":
                print(f"  {label:45}  {entry['note']}")
                continue
            delays = [r["crossing_rows"][index]["delay"] if len(r["crossing_rows"]) > index
                      else None for r in results]
            bound = entry["bound"]
            cells = ["none" if d is None else f"{d:.2f}" + ("" if bound and d < bound else " F")
                     for d in delays]
            known = [d for d in delays if d is not None]
            margin = f"{bound - max(known):.2f}" if known and bound else "none"
            print(f"  {label:45}" + (f"{bound:>7.2f}" if bound else f"{'none':>7}")
                  + "".join(f"{c:>12}" for c in cells) + f"{margin:>9}")
    verdicts = ["FAIL" if r["problems"] else "PASS" for r in results]
    print(f"  {'verdict':28}" + "".join(f"{v:>12}" for v in verdicts))
    print()
    for name, result in zip(names, results):
        for problem in result["problems"]:
            print(f"{name}: {problem}")

    short = [name for name, r in zip(names, results) if r["skew_short"]]
    if short:
        print()
        print(f"NOT SHOWN: hold slack against the assumed clock skew allowance on "
              f"{', '.join(short)} (S above); the verdict takes hold from nextpnr's own analysis")

    committed = not results[0]["problems"]
    others = sum(1 for r in results[1:] if not r["problems"])
    print()
    if len(results) < 2:
        print("FAIL: fewer than two runs given")
        return False
    if committed and others:
        print(f"PASS: the committed seed ({names[0]}) and {others} of {len(results) - 1} others meet "
              "every clock with no hold violation"
              + (" and every crossing within its bound" if results[0]["crossing_table"] else ""))
        return True
    print(f"FAIL: committed seed {'passes' if committed else 'fails'}, "
          f"{others} of {len(results) - 1} others pass")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--seeds", action="store_true")
    parser.add_argument("--no-fail", action="store_true")
    parser.add_argument("--no-edge-clocks", action="store_true",
                        help="skip the edge clock sites, constraints and crossing table of top")
    parser.add_argument("--crossings", help="crossing table (RST), by default that of "
                        "section 2.3 unless --no-edge-clocks is given")
    args = parser.parse_args()
    table = args.crossings or (None if args.no_edge_clocks else str(crossing_plan.PLAN))
    allowance = load_allowance()

    if not args.seeds:
        if len(args.runs) != 1:
            sys.exit("pnr_summary: give one run, or --seeds with several")
        result = analyse(args.runs[0], not args.no_edge_clocks, table, allowance)
        print_run(result)
        return 0 if args.no_fail or not result["problems"] else 1

    results = [analyse(run, not args.no_edge_clocks, table, allowance) for run in args.runs]
    passed = print_seeds(results)
    return 0 if args.no_fail or passed else 1


if __name__ == "__main__":
    sys.exit(main())
