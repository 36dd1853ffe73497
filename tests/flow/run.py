#!/usr/bin/env python3
# =============================================================================
# run.py : checks of the place and route summary and edge clock check
# =============================================================================
"""Usage: run.py [--build DIR]

Places and routes the designs of hold_demo.sv and cdc_demo.sv and runs
pnr_summary.py, cdc_check.py and edge_clocks.py on their results, on cut
copies of their logs, on edited crossing tables and on small logs and
netlists written here, and runs carry_ends.py and carry_check.py on
carry_demo.sv and carry_hier.sv. Every case states whether the check must pass or fail, and
the run ends with "N passed, M failed".

The carry checks run alone on a netlist before and after the cut:

  run.py --carry-pack BEFORE.json AFTER.json
      AFTER packs into fewer TRELLIS_COMB and keeps every carry out that
      BEFORE reads
  run.py --carry-equal BEFORE.json AFTER.json
      Yosys proves the two netlists equivalent
  run.py --carry-packs NETLIST.json
      nextpnr packs the netlist with no warning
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
CDC = ROOT / "scripts" / "cdc_check.py"
CARRY = ROOT / "scripts" / "carry_ends.py"
CARRY_CHECK = ROOT / "scripts" / "carry_check.py"

sys.path.insert(0, str(ROOT / "scripts"))
import clock_constraints  # noqa: E402
import edge_clocks  # noqa: E402


def place(build, top, sources=("hold_demo.sv",), constraints="hold_demo.lpf"):
    folder = build / top
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{top}.json"
    files = " ".join(str(HERE / name) for name in sources)
    if top.startswith("cdc_"):
        files += " " + str(ROOT / "rtl" / "common" / "cdc_sync.sv")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_slang --best-effort-hierarchy {files} --top {top}; synth_ecp5 -noflatten -top {top} "
                    f"-json {netlist}"],
                   check=True)
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
                             "--json", str(netlist), "--lpf", str(HERE / constraints),
                             "--seed", "1", "--report", str(folder / "report.json"),
                             "--write", str(folder / "routed.json"),
                             "--sdf", str(folder / "routed.sdf"),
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


def stopped_in_routing(lines):
    """The log as the time limit leaves it: up to the first router line."""
    end = next(k for k, line in enumerate(lines) if "IterCnt" in line)
    return lines[:end + 2]


def time_limited(source, target):
    """A copy of a run that timeout stopped while routing, as pnr-run leaves it."""
    folder = cut_copy(source, target, stopped_in_routing)
    for name in ("report.json", "routed.json", "routed.sdf"):
        (folder / name).unlink(missing_ok=True)
    (folder / "nextpnr.exit").write_text("124\n")
    (folder / "nextpnr.limit").write_text("1\n")
    return folder


def pack_count(netlist):
    log = Path(str(netlist) + ".pack.log")
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
                    "--out-of-context", "--pack-only", "--json", str(netlist),
                    "--log", str(log)], capture_output=True, check=True)
    for line in log.read_text().splitlines():
        if "TRELLIS_COMB:" in line:
            return int(line.split("TRELLIS_COMB:")[1].split("/")[0])
    raise SystemExit(f"run.py: no TRELLIS_COMB line in {log}")


def read_carry_outs(netlist):
    """(module, cell) of every CCU2C whose COUT some cell input or output port reads."""
    kept = set()
    for name, module in json.load(open(netlist))["modules"].items():
        used = set()
        for entry in module.get("ports", {}).values():
            if entry["direction"] != "input":
                used.update(entry["bits"])
        for cell in module.get("cells", {}).values():
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] != "output":
                    used.update(bits)
        for cell_name, cell in module.get("cells", {}).items():
            if cell["type"] == "CCU2C" and cell["connections"]["COUT"][0] in used:
                kept.add((name, cell_name))
    return kept


def carry_pack(before, after):
    count_before, count_after = pack_count(before), pack_count(after)
    read = read_carry_outs(before)
    lost = read - read_carry_outs(after)
    print(f"TRELLIS_COMB before {count_before}, after {count_after}; "
          f"{len(read) - len(lost)} of {len(read)} read carry outputs kept")
    if lost:
        print(f"read carry outputs cut: {sorted(lost)}")
    if count_after >= count_before:
        print("the cut netlist takes no fewer TRELLIS_COMB")
    return 0 if count_after < count_before and not lost else 1


# ----------------------------------------------------------------------------
# Carry chain ends of a hierarchical netlist
# ----------------------------------------------------------------------------

TOOL_TIMEOUT = 300


def tool(command, log=None, cwd=None):
    """Exit status and output of a tool, or None and the reason it did not run."""
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=cwd,
                                timeout=TOOL_TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"{command[0]} did not run: {error}"
    output = result.stdout + result.stderr
    if log is not None and Path(log).exists():
        output += Path(log).read_text()
    return result.returncode, output


def load_netlist(path):
    netlist = json.loads(Path(path).read_text())
    if not isinstance(netlist, dict) or not isinstance(netlist.get("modules"), dict):
        raise ValueError(f"{path} is not a Yosys JSON netlist")
    return netlist


def is_library(module):
    return any(key in module.get("attributes", {}) for key in ("blackbox", "whitebox"))


def carry_outs(module):
    """{COUT bit: cell name} of the module's CCU2C cells."""
    return {cell["connections"]["COUT"][0]: cell_name
            for cell_name, cell in module.get("cells", {}).items()
            if cell["type"] == "CCU2C" and isinstance(cell["connections"]["COUT"][0], int)}


def open_outputs(source, target):
    """Design modules of a netlist, every constant on a cell output made a net of its own."""
    netlist = load_netlist(source)
    netlist["modules"] = {name: module for name, module in netlist["modules"].items()
                          if not is_library(module)}
    for module in netlist["modules"].values():
        bits = [bit for entry in module.get("netnames", {}).values() for bit in entry["bits"]]
        bits += [bit for entry in module.get("ports", {}).values() for bit in entry["bits"]]
        bits += [bit for cell in module.get("cells", {}).values()
                 for connection in cell["connections"].values() for bit in connection]
        fresh = max((bit for bit in bits if isinstance(bit, int)), default=1) + 1
        for cell in module.get("cells", {}).values():
            directions = cell.get("port_directions", {})
            for port, connection in cell["connections"].items():
                if directions.get(port) != "output":
                    continue
                for index, bit in enumerate(connection):
                    if not isinstance(bit, int):
                        connection[index] = fresh
                        fresh += 1
    Path(target).write_text(json.dumps(netlist))
    tops = [name for name, module in netlist["modules"].items()
            if "top" in module.get("attributes", {})]
    if len(tops) != 1:
        raise ValueError(f"{source}: {len(tops)} modules marked top")
    return tops[0]


def carry_equal(before_path, after_path):
    work = Path(str(after_path) + ".equal")
    work.mkdir(parents=True, exist_ok=True)

    # Yosys hierarchy refuses a cell output tied to a constant, so each x that
    # the cut leaves on a COUT is given an unread net of its own first. A read
    # carry out that was cut still leaves its readers on an undriven net. The
    # netlist's own library modules are black boxes and are left out, so that
    # the cell models are flattened in.
    top = open_outputs(before_path, work / "gold.json")
    if open_outputs(after_path, work / "gate.json") != top:
        print("the two netlists have different tops")
        return 1

    sides = ""
    for side in ("gold", "gate"):
        sides += (f"read_json {side}.json; "
                  f"read_verilog +/ecp5/common_sim.vh +/ecp5/ccu2c_sim.vh; "
                  f"hierarchy -top {top}; setattr -mod -unset keep_hierarchy; flatten; proc; "
                  f"opt_clean; select -assert-none c:* t:$* %d t:$paramod* %u; "
                  f"rename {top} {side}; design -stash {side}; ")
    script = (sides + "design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; "
              "equiv_make gold gate equiv; hierarchy -top equiv; async2sync; "
              "equiv_struct; equiv_simple; equiv_induct; equiv_status -assert")
    code, output = tool(["yosys", "-q", "-l", "equal.log", "-p", script], work / "equal.log", work)
    status = [line.strip() for line in output.splitlines()
              if "$equiv cells" in line or "are proven" in line or "ERROR" in line]
    print("\n".join(status[-4:]) if status else output.strip()[-2000:])
    proven = code == 0 and "Equivalence successfully proven!" in output \
        and "Found 0 $equiv" not in output
    print("equivalence proven" if proven else f"not proven equivalent (yosys exit {code})")
    return 0 if proven else 1


def carry_packs(netlist):
    log = Path(str(netlist) + ".packs.log")
    log.unlink(missing_ok=True)
    code, output = tool(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
                         "--pack-only", "--json", str(netlist), "--log", str(log)])
    text = log.read_text() if log.exists() else ""
    warnings = [line for line in text.splitlines() if "Warning" in line]
    if warnings or code != 0:
        print("\n".join(warnings) or output.strip()[-2000:])
    for line in text.splitlines():
        if "TRELLIS_COMB:" in line:
            print(line.split("Info:")[-1].strip())
    packed = code == 0 and not warnings and "Program finished normally" in text
    print("packed with no warning" if packed else f"not packed cleanly (nextpnr exit {code})")
    return 0 if packed else 1


def cut_one(source, target, module_prefix, pick, port="COUT"):
    """Copy of a cut netlist with one more output of the picked cell set to x."""
    target.unlink(missing_ok=True)
    if not source.exists():
        return
    netlist = load_netlist(source)
    for name, module in netlist["modules"].items():
        if not name.startswith(module_prefix) or is_library(module):
            continue
        cell = pick(module, name)
        if cell is not None:
            module["cells"][cell]["connections"][port] = ["x"]
            target.write_text(json.dumps(netlist))
            return


def run_check(command, expect_pass, expect_text):
    code, output = tool(command)
    passed = code == 0
    good = code is not None and passed == expect_pass and expect_text in output
    return good, passed, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--carry-pack", nargs=2, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--carry-equal", nargs=2, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--carry-packs", metavar="NETLIST")
    args = parser.parse_args()
    if args.carry_pack:
        return carry_pack(*args.carry_pack)
    checks = [(carry_equal, args.carry_equal), (carry_packs, args.carry_packs)]
    for check, netlists in checks:
        if netlists:
            try:
                return check(*netlists) if isinstance(netlists, list) else check(netlists)
            except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
                print(f"cannot check: {type(error).__name__}: {error}")
                return 1
    build = (ROOT / args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # ------------------------------------------------------------------------
    # Place and route runs
    # ------------------------------------------------------------------------

    race = place(build, "hold_race")
    unseen = place(build, "hold_unseen")
    clean = place(build, "hold_clean")
    margin = place(build, "hold_margin")
    crossing = place(build, "cdc_clean", ("cdc_demo.sv",), "cdc_demo.lpf")
    bare = place(build, "cdc_bare", ("cdc_demo.sv",), "cdc_demo.lpf")
    cut = cut_copy(clean, build / "hold_cut", until_routed)
    unrouted = cut_copy(clean, build / "hold_unrouted", without_routing)
    cut_sdf = cut_copy(margin, build / "hold_no_sdf", lambda lines: lines)
    stopped = time_limited(clean, build / "hold_stopped")
    (cut_sdf / "routed.sdf").unlink()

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
    # Crossing tables
    # ------------------------------------------------------------------------

    table = HERE / "cdc_demo.rst"
    text = table.read_text()
    row = "C1    clk_a           clk_b           cdc_sync    period         toggled level"
    if row not in text:
        raise SystemExit(f"run.py: no C1 row in {table}")
    tables = {
        "tight": row.replace("period        ", "0.01 ns       "),
        "missing": row + "\nC2    clk_b           clk_a           cdc_sync    period         "
                         "return level",
        "unlisted": row.replace("cdc_sync    period        ", "ODDRX2F     section 8.7   "),
    }
    for name, replacement in tables.items():
        (build / f"cdc_{name}.rst").write_text(text.replace(row, replacement))

    # ------------------------------------------------------------------------
    # Carry chain ends
    # ------------------------------------------------------------------------

    carry = build / "carry_demo"
    carry.mkdir(parents=True, exist_ok=True)
    subprocess.run(["yosys", "-q", "-p", f"read_slang {HERE / 'carry_demo.sv'} --top carry_demo; "
                    f"synth_ecp5 -noflatten -top carry_demo -json {carry / 'synth.json'}"], check=True)
    design = json.loads((carry / "synth.json").read_text())
    cells = design["modules"]["carry_demo"]["cells"]
    first = next(name for name, cell in cells.items() if cell["type"] == "CCU2C")
    undirected = json.loads(json.dumps(design))
    del undirected["modules"]["carry_demo"]["cells"][first]["port_directions"]
    (carry / "undirected.json").write_text(json.dumps(undirected))
    no_cout = json.loads(json.dumps(design))
    del no_cout["modules"]["carry_demo"]["cells"][first]["connections"]["COUT"]
    (carry / "no_cout.json").write_text(json.dumps(no_cout))

    # ------------------------------------------------------------------------
    # Carry chain ends across hierarchy
    # ------------------------------------------------------------------------

    # Synthesized as scripts/synth.ys does the whole design, with the slice
    # kept as a module of its own
    hier = build / "carry_hier"
    if hier.exists():
        shutil.rmtree(hier)
    hier.mkdir(parents=True)
    uncut, cut_hier = hier / "synth.json", hier / "cut.json"
    source = HERE / "carry_hier.sv"
    subprocess.run(["yosys", "-q", "-p",
                    f"read_slang --best-effort-hierarchy {source} --top carry_hier; "
                    f"hierarchy -top carry_hier; setattr -mod -set keep_hierarchy 1 carry_slice*; "
                    f"synth_ecp5 -nowidelut -top carry_hier; delete t:$scopeinfo; "
                    f"write_json {uncut}; write_verilog -noattr {hier / 'synth.v'}"], check=True)
    subprocess.run([sys.executable, str(CARRY), str(uncut), str(cut_hier)])

    def leaving(module, name):
        return carry_outs(module).get(module["ports"]["flags"]["bits"][1])

    def entering(module, name):
        return carry_outs(module).get(module["cells"]["slice"]["connections"]["steps"][1])

    def into_adder(module, name):
        couts = carry_outs(module)
        for cell in module["cells"].values():
            if cell["type"] == "CCU2C":
                for port in ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"):
                    if cell["connections"][port][0] in couts:
                        return couts[cell["connections"][port][0]]
        return None

    def first_adder(module, name):
        return next(cell_name for cell_name, cell in module["cells"].items()
                    if cell["type"] == "CCU2C")

    cut_one(cut_hier, hier / "leaving_cut.json", "carry_slice", leaving)
    cut_one(cut_hier, hier / "entering_cut.json", "carry_hier", entering)
    cut_one(cut_hier, hier / "adder_cut.json", "carry_hier", into_adder)
    cut_one(cut_hier, hier / "sum_cut.json", "carry_hier", first_adder, "S0")
    (hier / "truncated.json").write_text(uncut.read_text()[:4096])
    undirected_hier = load_netlist(cut_hier)
    for cell in undirected_hier["modules"]["carry_hier"]["cells"].values():
        if cell["type"] == "CCU2C":
            del cell["port_directions"]
            break
    (hier / "undirected.json").write_text(json.dumps(undirected_hier))

    # ------------------------------------------------------------------------
    # Cases
    # ------------------------------------------------------------------------

    summary = [sys.executable, str(SUMMARY), "--no-edge-clocks"]
    this = [sys.executable, __file__]
    structure = [sys.executable, str(CARRY_CHECK)]
    cut_verilog = hier / "cut.v"
    cells = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                check=True).stdout.strip()) / "ecp5"
    models = [str(cells / "common_sim.vh"), str(cells / "ccu2c_sim.vh")]
    verilator = ["verilator", "--lint-only", "-Wno-fatal", "--top-module", "carry_hier",
                 f"-I{cells}"] + models
    icarus = ["iverilog", "-g2012", "-s", "carry_hier", f"-I{cells}",
              "-o", str(hier / "cut.vvp")] + models
    edge = [sys.executable, str(EDGE)]
    cdc = [sys.executable, str(CDC), "--clocks", str(table)]
    crossings = summary + ["--crossings"]
    within = "every listed crossing has a figure within its bound"
    cases = [
        ("hold race placed and routed", summary + [str(race)], False, "hold violations"),
        ("margin design placed and routed", summary + [str(margin)], True, "PASS"),
        ("direct register pair", summary + [str(clean)], True,
         "NOT SHOWN: clock clk: worst hold slack"),
        # a real race that nextpnr does not report, kept to show when it starts to
        ("capture-side race, unseen", summary + [str(unseen)], True,
         "Hold: 0 violations in the post-route timing report"),
        ("clean log cut after routing", summary + [str(cut)], False,
         "no critical path report after routing"),
        ("clean log without routing", summary + [str(unrouted)], False,
         "no post-route timing report"),
        ("run stopped by the time limit", summary + [str(stopped)], False,
         "FAIL: last router line: 36 iterations, 0 arcs still to route"),
        ("seeds with one stopped by the time limit",
         summary + ["--seeds", str(margin), str(stopped), str(margin)], True,
         "hold_stopped: nextpnr was stopped by the flow's time limit of 1 minutes"),
        ("crossing within its bound", crossings + [str(table), str(crossing)], True, within),
        ("seeds side by side with crossings", crossings + [str(table), "--seeds", str(crossing),
                                                          str(crossing)], True,
         "C1  clk_a -> clk_b cdc_sync"),
        ("crossing over its bound", crossings + [str(build / "cdc_tight.rst"), str(crossing)],
         False, "C1 clk_a -> clk_b: "),
        ("crossing without a figure", crossings + [str(build / "cdc_missing.rst"), str(crossing)],
         False, "C2 clk_b -> clk_a: no routed figure for the pair"),
        ("crossing not listed", crossings + [str(build / "cdc_unlisted.rst"), str(crossing)],
         False, "unlisted crossing clk_a -> clk_b"),
        ("hold figures missing", summary + [str(cut_sdf)], False,
         "so no hold slack is derived"),
        ("netlist, synchronised crossing", cdc + ["--plan", str(table),
                                                 str(crossing / "cdc_clean.json")], True,
         "every crossing is synchronised"),
        ("netlist, bare crossing", cdc + ["--plan", str(table), str(bare / "cdc_bare.json")],
         False, "bare crossing clk_a -> clk_b: q_TRELLIS_FF_Q."),
        ("netlist, row not in the design", cdc + ["--plan", str(build / "cdc_missing.rst"),
                                                  str(crossing / "cdc_clean.json")], False,
         "C2 clk_b -> clk_a through cdc_sync is not in the netlist"),
        ("netlist, crossing not in the table", cdc + ["--plan", str(build / "cdc_unlisted.rst"),
                                                      str(crossing / "cdc_clean.json")], False,
         "crossing clk_a -> clk_b through cdc_sync is not in the table"),
        ("netlist, clock from a LUT", cdc + ["--plan", str(table), str(race / "hold_race.json")],
         False, "clock cannot be placed"),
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
        ("carry ends of carry_demo cut", [sys.executable, str(CARRY), str(carry / "synth.json"),
                                          str(carry / "cut.json")], True,
         "2 of 15 connected CCU2C carry outputs had no reader and were cut"),
        ("carry ends cut, packed smaller", [sys.executable, __file__, "--carry-pack",
                                            str(carry / "synth.json"), str(carry / "cut.json")],
         True, "TRELLIS_COMB before 46, after 42; 13 of 13 read carry outputs kept"),
        ("carry ends not cut, not smaller", [sys.executable, __file__, "--carry-pack",
                                             str(carry / "synth.json"), str(carry / "synth.json")],
         False, "the cut netlist takes no fewer TRELLIS_COMB"),
        ("carry ends, no port directions", [sys.executable, str(CARRY), str(carry / "undirected.json"),
                                            str(carry / "bad.json")], False,
         "gives no port direction for"),
        ("carry ends, CCU2C without COUT", [sys.executable, str(CARRY), str(carry / "no_cout.json"),
                                            str(carry / "bad.json")], False, "has no one-bit COUT"),
        ("carry ends of carry_hier cut", [sys.executable, str(CARRY), str(uncut), str(cut_hier)],
         True, ""),
        ("carry_hier cut, equivalent", this + ["--carry-equal", str(uncut), str(cut_hier)], True,
         "equivalence proven"),
        ("carry_hier, slice carry out cut", this + ["--carry-equal", str(uncut),
                                                    str(hier / "leaving_cut.json")], False,
         "unproven $equiv cells in 'equiv_status -assert'"),
        ("carry_hier, adder's carry in cut", this + ["--carry-equal", str(uncut),
                                                     str(hier / "adder_cut.json")], False,
         "unproven $equiv cells in 'equiv_status -assert'"),
        ("carry_hier, no yosys on the path", ["env", "PATH=/nonexistent"] + this
         + ["--carry-equal", str(uncut), str(cut_hier)], False, "yosys did not run"),
        ("carry_hier cut, only unread ends", structure + [str(uncut), str(cut_hier)], True,
         "only the unread carry outs are cut"),
        ("carry_hier, read carry out cut", structure + [str(uncut), str(hier / "leaving_cut.json")],
         False, "read carry out cut: carry_slice"),
        ("carry_hier, sum output cut", structure + [str(uncut), str(hier / "sum_cut.json")], False,
         "changed outside a CCU2C COUT: /modules/carry_hier/cells/"),
        ("carry_hier, nothing cut", structure + [str(uncut), str(uncut)], False,
         "unread carry out left connected"),
        ("carry_hier, truncated netlist", structure + [str(uncut), str(hier / "truncated.json")],
         False, "cannot check: " + str(hier / "truncated.json") + ": JSONDecodeError"),
        ("carry_hier, cut netlist missing", structure + [str(uncut), str(hier / "no_such.json")],
         False, "cannot check: " + str(hier / "no_such.json") + ": No such file"),
        ("carry_hier, no port directions", structure + [str(uncut), str(hier / "undirected.json")],
         False, "no port directions"),
        ("carry_hier cut, boundaries kept", structure + [str(uncut), str(cut_hier)], True,
         "2 of 2 carry outs read across a boundary kept"),
        ("carry_hier, slice output lost", structure + [str(uncut), str(hier / "leaving_cut.json")],
         False, ".flags[1] read in carry_hier (instance slice): lost"),
        ("carry_hier, slice input lost", structure + [str(uncut), str(hier / "entering_cut.json")],
         False, "into slice.steps[1]: lost"),
        ("carry_hier cut, self-test", structure + ["--self-test", "--work", str(hier / "self_test"),
                                                   str(uncut), str(cut_hier)], True,
         "6 of 6 planted faults caught"),
        ("carry_hier cut, packed", this + ["--carry-packs", str(cut_hier)], True,
         "packed with no warning"),
        ("carry_hier, truncated, packed", this + ["--carry-packs", str(hier / "truncated.json")],
         False, "Failed to parse JSON file"),
        # nextpnr leaves a reader of a cut carry out on an undriven net without a word
        ("carry_hier, slice carry out packed", this + ["--carry-packs",
                                                     str(hier / "leaving_cut.json")], True,
         "packed with no warning"),
        ("carry_hier cut, written as Verilog",
         ["yosys", "-q", "-p", f"read_json {cut_hier}; write_verilog -noattr {cut_verilog}; "
                               f"design -reset; read_verilog {cut_verilog}"], True, ""),
        ("carry_hier cut, Yosys hierarchy",
         ["yosys", "-q", "-p", f"read_json {cut_hier}; hierarchy -top carry_hier"], False,
         "is connected to constants: 1'x"),
        ("carry_hier cut, in Verilator", verilator + [str(cut_verilog)], False, "%Error-PORTSHORT"),
        ("carry_hier cut, in Icarus", icarus + [str(cut_verilog)], False,
         "Output port expression must support a continuous assignment"),
        ("carry_hier uncut, in Verilator", verilator + [str(hier / "synth.v")], True, ""),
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
