#!/usr/bin/env python3
# =============================================================================
# run.py : checks of the place and route summary and edge clock check
# =============================================================================
"""Usage: run.py [--build DIR]

Places and routes the two designs of hold_demo.sv and runs pnr_summary.py
and edge_clocks.py on their results, on cut copies of their logs and on
small logs and netlists written here. Every case states whether the check
must pass or fail, and the run ends with "N passed, M failed".
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "flow"
SUMMARY = ROOT / "scripts" / "pnr_summary.py"
EDGE = ROOT / "scripts" / "edge_clocks.py"
CONSTRAINTS = ROOT / "scripts" / "clock_constraints.py"

sys.path.insert(0, str(ROOT / "scripts"))
import clock_constraints  # noqa: E402
import edge_clocks  # noqa: E402


def place(build, top):
    folder = build / top
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{top}.json"
    subprocess.run(["yosys", "-q", "-p",
                    f"read_slang {HERE / 'hold_demo.sv'}; synth_ecp5 -top {top} -json {netlist}"],
                   check=True)
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
                             "--json", str(netlist), "--lpf", str(HERE / "hold_demo.lpf"),
                             "--seed", "1", "--report", str(folder / "report.json"),
                             "--write", str(folder / "routed.json"),
                             "--log", str(folder / "nextpnr.log")],
                            capture_output=True, text=True)
    (folder / "nextpnr.exit").write_text(f"{result.returncode}\n")
    return folder


def cut_copy(source, target, keep):
    """A copy of a run whose log keeps only the lines that keep() accepts."""
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    lines = (source / "nextpnr.log").read_text().splitlines()
    (target / "nextpnr.log").write_text("\n".join(keep(lines)) + "\n")
    return target


def until_routed(lines):
    end = next(k for k, line in enumerate(lines) if "Routing complete." in line)
    return lines[:end + 1] + [line for line in lines[end + 1:] if "Program finished" in line]


def without_routing(lines):
    return [line for line in lines if "Routing complete." not in line]


def run_check(command, expect_pass, expect_text):
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    passed = result.returncode == 0
    good = passed == expect_pass and expect_text in output
    return good, passed, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/flow")
    args = parser.parse_args()
    build = (ROOT / args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # ------------------------------------------------------------------------
    # Place and route runs
    # ------------------------------------------------------------------------

    race = place(build, "hold_race")
    unseen = place(build, "hold_unseen")
    clean = place(build, "hold_clean")
    cut = cut_copy(clean, build / "hold_cut", until_routed)
    unrouted = cut_copy(clean, build / "hold_unrouted", without_routing)

    # ------------------------------------------------------------------------
    # Edge clock inputs
    # ------------------------------------------------------------------------

    clocks, sites = edge_clocks.load_plan(edge_clocks.PLAN)
    promoted = [f"Info: Promoted '{net}' to bank {bank} ECLK{index}."
                for net, (bank, index) in clocks.items()]
    (build / "edge_planned.log").write_text("\n".join(promoted) + "\n")
    swapped = [line.replace("ECLK0", "ECLKx").replace("ECLK1", "ECLK0").replace("ECLKx", "ECLK1")
               if "bank 2 " in line else line for line in promoted]
    (build / "edge_swapped.log").write_text("\n".join(swapped) + "\n")

    def netlist(moved):
        cells = {}
        for name, (kind, site) in sites.items():
            if name == moved:
                site = site.replace("CLKDIV1", "CLKDIV0")
            cells[name] = {"type": kind, "attributes": {"BEL": site}}
        return {"modules": {"top": {"cells": cells}}}

    (build / "edge_planned.json").write_text(json.dumps(netlist(None)))
    (build / "edge_moved.json").write_text(json.dumps(netlist("gen_branch[0].capture.divider")))

    # ------------------------------------------------------------------------
    # Clock constraint inputs
    # ------------------------------------------------------------------------

    planned = clock_constraints.load_plan(clock_constraints.PLAN)
    lines = [f"Info: constraining clock net '{name}' to {frequency:.2f} MHz"
             for name, frequency in planned.items()]
    (build / "constraints_planned.log").write_text("\n".join(lines) + "\n")
    (build / "constraints_pins_only.log").write_text(
        "\n".join(line for line in lines if "adc_dco" in line or "clk_ref_24" in line) + "\n")

    # ------------------------------------------------------------------------
    # Cases
    # ------------------------------------------------------------------------

    summary = [sys.executable, str(SUMMARY), "--no-edge-clocks"]
    edge = [sys.executable, str(EDGE)]
    cases = [
        ("hold race placed and routed", summary + [str(race)], False, "hold violations"),
        ("clean design placed and routed", summary + [str(clean)], True, "PASS"),
        # a real race that nextpnr does not report, kept to show when it starts to
        ("capture-side race, unseen", summary + [str(unseen)], True, "0 violations"),
        ("clean log cut after routing", summary + [str(cut)], False,
         "no critical path report after routing"),
        ("clean log without routing", summary + [str(unrouted)], False,
         "no post-route timing report"),
        ("edge clocks as planned", edge + [str(build / "edge_planned.log"),
                                           str(build / "edge_planned.json")], True, "on their planned"),
        ("bank 2 edge clocks swapped", edge + [str(build / "edge_swapped.log")], False,
         "clk_tx_edge: planned (2, 0), found (2, 1)"),
        ("capture 0 divider moved", edge + [str(build / "edge_planned.log"),
                                            str(build / "edge_moved.json")], False,
         "gen_branch[0].capture.divider: planned"),
        ("edge clock log missing", edge + [str(build / "no_such.log")], False, "is missing"),
        ("every clock constrained", [sys.executable, str(CONSTRAINTS),
                                     str(build / "constraints_planned.log")], True, "as planned"),
        ("only the port clocks constrained", [sys.executable, str(CONSTRAINTS),
                                              str(build / "constraints_pins_only.log")], False,
         "clk_dp: no constraint"),
    ]

    failures = 0
    for name, command, expect_pass, text in cases:
        good, passed, output = run_check(command, expect_pass, text)
        failures += not good
        verdict = "PASS" if good else "FAIL"
        print(f"{verdict} {name:34} check {'passed' if passed else 'failed'}, "
              f"expected to {'pass' if expect_pass else 'fail'}")
        if not good:
            print("     " + "\n     ".join(output.strip().splitlines()[-8:]))
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
