#!/usr/bin/env python3
# ============================================================================
# run.py : cell model tests and netlist smoke test
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[3]
GATE = ROOT / "tests" / "tb" / "gate"

SMOKE_SCENARIO = "clean_64qam"
TAPS = ["clk_dp", "time_now", "smp_valid", "smp_disc", "smp_i", "smp_q", "rst_rx", "rst_host", "rst_dp",
        "rst_datapath", "loss_event", "capture_loss", "cfg_guard64", "cfg_early", "cfg_enable", "cfg_gain",
        "cfg_iq_freeze", "cfg_iq_zero", "clk_cmb", "rec_valid", "rec_data"]
UNIT_TAPS = ["s_valid", "s_time", "desc_push", "desc_time", "desc_track", "state", "waiting"]
BRANCH_TAPS = ["gain_word", "cfg_agc_auto", "cfg_agc_target"]

# Cell models, their testbenches, and planted faults that each testbench
# must catch
MODELS = {
    "MULT18X18D": ("tb_mult", {
        "sign_ignored": ("{input_a[18] & input_a[17], input_a[17:0]}", "{1'b0, input_a[17:0]}"),
        "no_pipeline": (".CLOCK(REG_PIPELINE_CLK)", '.CLOCK("NONE")'),
        "reset_not_async": ('if (RESETMODE == "ASYNC") begin : g_async', "if (0) begin : g_async"),
        "enable_ignored": ("else if (enable) state <= d;", "else state <= d;"),
    }),
    "DP16KD": ("tb_ram", {
        "byte_enables_ignored": ("(lane < width / 9 && address[lane])", "(lane < width / 9)"),
        "halves_swapped": ("{words[{address[13:5], 1'b1}], words[{address[13:5], 1'b0}]}",
                           "{words[{address[13:5], 1'b0}], words[{address[13:5], 1'b1}]}"),
        "read_before_write_lost": ('WRITEMODE_A == "READBEFOREWRITE"', 'WRITEMODE_A == "NONE"'),
        "reset_not_async": ('assign reset_b = (RESETMODE == "ASYNC") && RSTB;', "assign reset_b = 1'b0;"),
        "init_fields_packed": ("(word % 16) * 20 +: 18", "(word % 16) * 18 +: 18"),
    }),
}

def run(command, log, timeout=None):
    """Run a command into a log and return its exit code, or "time-out"."""
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            return subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "time-out"


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def model_case(model, bench, work, simulator):
    """Build and run one model testbench on one simulator, and return (passed, detail)."""
    work.mkdir(parents=True, exist_ok=True)
    sources = [str(model), str(GATE / f"{bench}.sv")]
    if simulator == "verilator":
        code = run(["verilator", "--binary", "--timing", "-Wall", "-Wno-DECLFILENAME", "--top-module", bench,
                    "--Mdir", str(work / "obj"), "-o", bench, *sources], work / "build.log")
        binary = [str(work / "obj" / bench)]
    else:
        code = run(["iverilog", "-g2012", "-s", bench, "-o", str(work / f"{bench}.vvp"), *sources],
                   work / "build.log")
        binary = ["vvp", "-n", str(work / f"{bench}.vvp")]
    if code != 0:
        return False, f"build exit {code}, see {work / 'build.log'}"
    code = run(binary, work / "sim.log", timeout=300)
    log = (work / "sim.log").read_text(errors="replace")
    verdict = re.search(r"^(MULT|RAM) (PASS|FAIL).*$", log, re.M)
    if code != 0 or verdict is None:
        return False, f"simulation exit {code}, no verdict, see {work / 'sim.log'}"
    return verdict.group(2) == "PASS", verdict.group(0)


def models(args):
    build = pathlib.Path(args.build).resolve() / "models"
    failures = 0
    simulators = ["verilator", "icarus"] if args.simulator == "both" else [args.simulator]
    for cell, (bench, faults) in MODELS.items():
        model = ROOT / "rtl" / "sim" / f"{cell}.sv"
        for simulator in simulators:
            passed, detail = model_case(model, bench, build / cell / simulator, simulator)
            print(f"{'PASS' if passed else 'FAIL'} {cell:10s} on {simulator:9s} {detail}", flush=True)
            failures += not passed
        if not args.faults:
            continue

        # A planted fault passes only when the testbench rejects it
        text = model.read_text()
        for name, (original, planted) in faults.items():
            if original not in text:
                print(f"FAIL {cell:10s} fault {name}: its line is no longer in the model")
                failures += 1
                continue
            work = build / cell / "faults" / name
            work.mkdir(parents=True, exist_ok=True)
            (work / model.name).write_text(text.replace(original, planted))
            passed, detail = model_case(work / model.name, bench, work, "verilator")
            caught = not passed and " FAIL " in detail
            print(f"{'PASS' if caught else 'FAIL'} {cell:10s} fault {name} {'caught' if caught else 'missed'}: "
                  f"{detail}", flush=True)
            failures += not caught
    print(f"cell models: {'passed' if failures == 0 else f'{failures} failed'}")
    return 0 if failures == 0 else 1


# ----------------------------------------------------------------------------
# Netlist smoke test
# ----------------------------------------------------------------------------

def module_body(text, header):
    start = text.find(f"\nmodule {header}")
    if start < 0:
        return None
    return text[start:text.find("\nendmodule", start)]


def missing_taps(netlist):
    """Taps that the netlist's top module or timing units do not declare."""
    text = netlist.read_text(errors="replace")
    body = module_body(text, "top_netlist(")
    if body is None:
        return ["module top_netlist"]
    missing = [tap for tap in TAPS if not re.search(rf"^\s*wire (\[\d+:0\] )?{tap};", body, re.M)]
    for b in range(4):
        unit = module_body(text, f"\\timing$top.gen_branch[{b}].datapath.unit (")
        if unit is None or f"\\gen_branch[{b}].datapath  (" not in body:
            missing.append(f"timing unit {b}")
            continue
        missing += [f"{tap} of timing unit {b}" for tap in UNIT_TAPS
                    if not re.search(rf"^\s*wire (\[\d+:0\] )?{tap};", unit, re.M)]
        branch = module_body(text, f"\\branch$top.gen_branch[{b}].datapath (")
        missing += [f"{tap} of branch {b}" for tap in BRANCH_TAPS
                    if branch is None or not re.search(rf"^\s*(input|output) (\[\d+:0\] )?{tap};", branch, re.M)]
    return missing


def wrapper_gaps():
    """Names that tb_top.sv reads below dut and top_wrapper.sv does not declare."""
    bench = (ROOT / "tests" / "tb" / "top" / "tb_top.sv").read_text()
    wrapper = (GATE / "top_wrapper.sv").read_text()

    # A netlist build defines NO_FRAMER_MONITOR, so the monitor needs no names
    bench = re.sub(r"^`ifndef NO_FRAMER_MONITOR\n.*?^`endif\n", "", bench, flags=re.M | re.S)
    names = set(re.findall(r"\bdut\.(\w+)", bench)) - {"gen_branch"}
    names |= set(re.findall(r"\bdut\.gen_branch\[b\]\.datapath\.(\w+)", bench)) - {"unit"}
    names |= set(re.findall(r"\bdut\.gen_branch\[b\]\.datapath\.unit\.(\w+)", bench))
    other = set(re.findall(r"\bdut\.gen_branch\[b\]\.(?!datapath\.)(\w+)", bench))
    gaps = [n for n in names if not re.search(rf"^\s*(wire|logic)\b[^;=]*\b{n}\s*[;=]", wrapper, re.M)]
    declared = re.findall(r"^    (?:wire|logic)\b[^;=]*?\b(\w+)\s*[;=]", wrapper, re.M)
    twice = sorted({f"{n} declared twice" for n in declared if declared.count(n) > 1})
    return sorted(f"{n} missing" for n in gaps + [f"gen_branch[b].{n}" for n in other]) + twice


def smoke(args):
    gaps = wrapper_gaps()
    if gaps:
        print(f"FAIL wrapper: {', '.join(gaps)}, where every name that tb_top.sv reads below dut must be "
              f"declared once in top_wrapper.sv")
        return 1

    build = pathlib.Path(args.build).resolve()
    work = build / "netlist"
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # Netlist
    if args.netlist:
        netlist = pathlib.Path(args.netlist).resolve()
    else:
        source = pathlib.Path(args.json).resolve()
        if not source.exists():
            print(f"FAIL netlist: {source} is missing, run make synth first")
            return 1
        netlist = work / "top_netlist.v"
        # The MISO tristate is left as a Yosys gate cell, which the writer
        # keeps as an instance, so it is mapped to an assignment first and
        # its intermediate wire removed
        code = run(["yosys", "-q", "-p", f"read_json {source}; techmap -map +/simcells.v t:$_TBUF_; opt_clean; "
                    f"rename top top_netlist; write_verilog -noattr {netlist}"], work / "yosys.log", timeout=1800)
        if code != 0 or not netlist.exists():
            print(f"FAIL netlist: yosys exit {code}, see {work / 'yosys.log'}")
            return 1
    written = time.monotonic()
    print(f"netlist {netlist} in {written - started:.0f} s", flush=True)

    missing = missing_taps(netlist)
    if missing:
        print(f"FAIL netlist: no {', '.join(missing)} in top")
        return 1

    # Top-level testbench on the netlist
    tb_build = build / ("tb_icarus" if args.simulator == "icarus" else "tb")
    command = [sys.executable, str(ROOT / "tests" / "tb" / "top" / "run.py"), "--netlist", str(netlist),
               "--build", str(tb_build), "--simulator", args.simulator, "--jobs", "1",
               "--timeout", str(args.timeout), SMOKE_SCENARIO]
    print(" ".join(command), flush=True)
    result = subprocess.run(command, cwd=ROOT)
    finished = time.monotonic()
    print(f"smoke: testbench build and {SMOKE_SCENARIO} in {finished - written:.0f} s, "
          f"{finished - started:.0f} s in all, {'passed' if result.returncode == 0 else 'failed'}")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Cell model tests and netlist smoke test")
    parser.add_argument("test", choices=["models", "smoke"])
    parser.add_argument("--build", default=str(ROOT / "build" / "gate"))
    parser.add_argument("--simulator", choices=["verilator", "icarus", "both"], default=None,
                        help="models run on both by default, smoke on Verilator")
    parser.add_argument("--faults", action="store_true", help="models: also check that every planted fault fails")
    parser.add_argument("--json", default=str(ROOT / "build" / "synth" / "synth.json"),
                        help="smoke: synthesised design from make synth, before scripts/carry_ends.py "
                             "cuts the unread carry outs, which Verilator would take as shorts")
    parser.add_argument("--netlist", help="smoke: a netlist already written, in place of the JSON")
    parser.add_argument("--timeout", type=float, default=3600.0, help="smoke: simulation time-out in seconds")
    args = parser.parse_args()
    if args.test == "models":
        args.simulator = args.simulator or "both"
        return models(args)
    args.simulator = args.simulator or "verilator"
    if args.simulator == "both":
        print("smoke: name one simulator")
        return 1
    return smoke(args)


if __name__ == "__main__":
    sys.exit(main())
