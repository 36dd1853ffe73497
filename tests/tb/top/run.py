#!/usr/bin/env python3
# ============================================================================
# run.py : build, run and check the top-level scenarios
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import expect  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[3]
CASES = ROOT / "tests" / "cases"
TB = ROOT / "tests" / "tb" / "top"
SAMPLE_PS = 1e12 / 96e6

TB_SOURCES = ["adc_driver.sv", "host_bfm.sv", "link_decoder.sv", "tb_top.sv"]
TB_WARNINGS = ["-Wno-DECLFILENAME", "-Wno-BLKSEQ", "-Wno-ZERODLY", "-Wno-MULTITOP"]

CONTROL_RESET = 0x0F42
GAIN_RESET = 0x20
RESET_BITS = {f"capture{b}": b for b in range(4)}
RESET_BITS.update({f"branch{b}": 4 + b for b in range(4)})
RESET_BITS.update({"datapath": 8, "combiner": 9, "transmitter": 10})
HOST_FORCE_TARGET = 4

KNOWN_MISSES = TB / "known_misses.txt"

# Longest record gap and its limit in clk_cmb cycles, from each TB GAPS line
GAPS = {}

# Framer FIFO high-water mark and depth in entries, from each fifo.txt
FIFO_PEAKS = {}

# An SPI write takes 24 SCLK periods, so a shorter reset has to be forced
SHORTEST_REGISTER_RESET_NS = 2500

# DCO clock path that the default DELAYF taps match (input timing budget)
CLOCK_PATH_PS = 1000.0
BRIDGE_PS = 250.0
BRIDGE_ADC = 2


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

def shown(path):
    """A path as the commands show it: from the root when it lies inside."""
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def netlist_list(build_dir, netlist):
    """Write the source list that stands in for rtl/sources.f in a netlist build."""
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    cells = pathlib.Path(datdir.stdout.strip()) / "ecp5"
    needed = [cells / "common_sim.vh", cells / "ccu2c_sim.vh", netlist]
    missing = [str(p) for p in needed if not p.exists()]
    if datdir.returncode != 0 or missing:
        return None, f"netlist build: yosys-config exit {datdir.returncode}, missing {', '.join(missing) or 'nothing'}"
    lines = [f"+incdir+{cells}", *[str(p) for p in needed]]
    lines += (ROOT / "tests" / "tb" / "gate" / "netlist.f").read_text().splitlines()
    path = build_dir / "netlist_sources.f"
    path.write_text("\n".join(lines) + "\n")
    return path, None


def build(build_dir, log, coverage=False, simulator="verilator", netlist=None):
    lists = [ROOT / "rtl" / "sim" / "sources.f", ROOT / "rtl" / "sources.f"]
    if netlist is not None:
        lists = [ROOT / "rtl" / "sim" / "sources.f", ROOT / "tests" / "tb" / "gate" / "netlist.f"]
    missing = [shown(p) for p in lists if not p.exists()]
    if missing:
        log.write(f"missing source list {', '.join(missing)}\n")
        return None, f"missing source list {', '.join(missing)}"
    if netlist is not None:
        path, error = netlist_list(build_dir, netlist)
        if error:
            log.write(error + "\n")
            return None, error
        lists[1] = path
    if simulator == "icarus":
        return build_icarus(build_dir, log, lists)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "tb_top",
               "-Wno-fatal", *TB_WARNINGS, "--Mdir", str(build_dir / "obj"), "-o", "tb_top"]
    if coverage:
        command.append("--coverage-line")

    # Forced resets reach the netlist's own nets, below the tap wrapper. The
    # netlist's C++ is compiled at -O0, because at -Os the unit that holds
    # the cells' evaluation code takes more than an hour to compile.
    if netlist is not None:
        command += ["--timescale", "1ns/1ps", "+define+CAPTURE_RESET=dut.netlist.rst_rx", "+define+NO_FRAMER_MONITOR",
                    "+define+HOST_RESET=dut.netlist.rst_host",
                    "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0"]
    for path in lists:
        command += ["-f", shown(path)]
    command += [str((TB / name).relative_to(ROOT)) for name in TB_SOURCES]
    log.write(" ".join(command) + "\n")
    log.flush()
    result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    binary = build_dir / "obj" / "tb_top"
    if result.returncode != 0 or not binary.exists():
        return None, f"verilator exit {result.returncode}"
    return binary, None


def build_icarus(build_dir, log, lists):
    """Four-state build. Icarus takes no -f list with Verilator options, so the lists are unpacked."""
    command = ["iverilog", "-g2012", "-DICARUS", "-s", "tb_top", "-o", str(build_dir / "obj" / "tb_top.vvp")]
    files = []
    for path in lists:
        for line in path.read_text().splitlines():
            line = line.strip()
            if not line or line.startswith(("#", "//")):
                continue
            if line.startswith("-I"):
                command.append(line)
            elif line.startswith("+incdir+"):
                command.append("-I" + line[len("+incdir+"):])
            elif line.startswith(("-", "+")):
                log.write(f"{shown(path)}: option {line} has no Icarus form\n")
                return None, f"option {line} in {shown(path)} has no Icarus form"
            else:
                files.append(line)
    command += files + [str((TB / name).relative_to(ROOT)) for name in TB_SOURCES]
    (build_dir / "obj").mkdir(parents=True, exist_ok=True)
    log.write(" ".join(command) + "\n")
    log.flush()
    result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    binary = build_dir / "obj" / "tb_top.vvp"
    if result.returncode != 0 or not binary.exists():
        return None, f"iverilog exit {result.returncode}"
    return binary, None


# ----------------------------------------------------------------------------
# Build stamp
# ----------------------------------------------------------------------------

# A reused build must be of the sources in the tree, or a run checks one
# design against the model of another. The stamp covers every RTL and
# testbench source and the netlist, if any.
def source_digest(netlist=None):
    digest = hashlib.sha256()
    files = sorted(p for p in (ROOT / "rtl").rglob("*") if p.is_file() and p.suffix in (".sv", ".svh", ".v", ".f"))
    files += [TB / name for name in TB_SOURCES]
    if netlist is not None:
        files += [pathlib.Path(netlist), ROOT / "tests" / "tb" / "gate" / "netlist.f"]
    for path in files:
        digest.update(shown(path).encode() + b"\0" + path.read_bytes() + b"\0")
    return digest.hexdigest()


def stamp_path(binary):
    return binary.parent / "sources.sha256"


def check_stamp(binary, netlist=None):
    """None when the build is of the present sources, else the reason it is not."""
    path = stamp_path(binary)
    if not path.exists():
        return f"{shown(path)} missing, so the build cannot be matched to the sources"
    if path.read_text().strip() != source_digest(netlist):
        return "the RTL or testbench sources changed since the build"
    return None


# ----------------------------------------------------------------------------
# Testbench configuration
# ----------------------------------------------------------------------------

def control_word(config, guard):
    return (config["mod"] & 3) | (4 if guard == 64 else 0) | (min(config["early"], 4) << 4) \
        | (config["enable"] & 0xF) << 8


def write_config(expected, path, forced_resets=True):
    """Write tb.cfg and return the stimulus start and the final read time in ps."""
    config = expected["config"]
    control = control_word(config, expected["guards"][0])
    gains = config["gains"]

    # Lead-in of idle codes covers the board reset, the ID poll and the setup writes
    setup_us = 6.0 + (2.5 if control != CONTROL_RESET else 0.0) \
        + 2.5 * sum(1 for g in gains if g != GAIN_RESET)
    lead_ps = round(setup_us * 1e6 / SAMPLE_PS) * SAMPLE_PS

    lines = [f"lead {lead_ps:.3f} 0 0 0 0", "boot 2000000 0 0 0 0", f"control {control} 0 0 0 0"]
    lines += [f"gain {b} {gains[b]} 0 0 0" for b in range(4)]
    for b, adc in enumerate(expected["adc"]):
        lines.append(f"adc {b} {adc['adc_ppm']} {adc['phase_ps']} {adc['wander_ps']} "
                     f"{adc['wander_period_us'] * 1e6}")
        clock_path = CLOCK_PATH_PS + (BRIDGE_PS if b == BRIDGE_ADC else 0.0)
        lines.append(f"clock_path {b} {clock_path} 0 0 0")

    # Analogue samples, scaled by the gain pins behind the assumed gain stage
    if expected.get("analogue"):
        stage = expected["gain_stage"]
        lines.append(f"early {config['early']} 0 0 0 0")
        for b, adc in enumerate(expected["adc"]):
            lines.append(f"analogue {b} {adc['dc'][0]} {adc['dc'][1]} "
                         f"{stage['settling_ns'] * 1e3} {stage['pipeline']}")

    for event in expected["events"]:
        at_ps = lead_ps + event["at_us"] * 1e6
        length_ps = event["length_ns"] * 1e3
        if event["kind"] == "dco_pause":
            lines.append(f"pause {event['branch']} {at_ps:.3f} {length_ps:.3f} 0 0")
        elif event["kind"] == "lane_error":
            lines.append(f"lane_error {event['branch']} {at_ps:.3f} {length_ps:.3f} 0 0")
        elif event["kind"] == "test_pattern":
            lines.append(f"pattern {event['branch']} {at_ps:.3f} {length_ps:.3f} "
                         f"{expected['test_pattern']} 0")

    operations = []
    for write in expected["writes"]:
        operations.append((lead_ps + write["at_us"] * 1e6,
                           f"write {{:.3f}} {write['address']} {write['data']} 0 0"))
    for scan in expected.get("eye_scans", []):
        operations.append((lead_ps + scan["at_us"] * 1e6,
                           f"eye {{:.3f}} {scan['adc']} {scan['lane']} {scan['step']} {scan['dwell_ns'] * 1e3}"))

    # Register reads at given times
    for read in expected["expect"].get("reads", []):
        operations.append((lead_ps + read["at_us"] * 1e6,
                           f"read {{:.3f}} {read['address']} {read['count']} 0 0"))

    # Snapshot reads, and snapshot reads as the first access after a reset
    first_reads = {}
    for snapshot in expected["expect"].get("snapshot", []):
        for first, count, *branches in snapshot["entries"]:
            mask = sum(1 << b for b in (branches[0] if branches else range(4)))
            operations.append((lead_ps + snapshot["read_us"] * 1e6, f"snap {{:.3f}} {first} {count} {mask} 0"))
        for item in snapshot.get("after_reset", []):
            address = item.get("branch", 0) << 13 | item.get("entry", 0) << 1
            first_reads[item["domain"]] = f"{item['samples']} {address}"

    for reset in expected["resets"]:
        at_ps = lead_ps + reset["at_us"] * 1e6
        domain, length_ns = reset["domain"], reset["length_ns"]
        first = first_reads.pop(domain, "0 0")
        if not forced_resets and (domain == "host" or length_ns < SHORTEST_REGISTER_RESET_NS):
            raise ValueError(f"reset of {domain} for {length_ns} ns needs a forced reset, which this build lacks")
        if domain == "host":
            operations.append((at_ps, f"force {{:.3f}} {HOST_FORCE_TARGET} {length_ns * 1e3} {first}"))
        elif domain.startswith("capture") and length_ns < SHORTEST_REGISTER_RESET_NS:
            operations.append((at_ps, f"force {{:.3f}} {RESET_BITS[domain]} {length_ns * 1e3} {first}"))
        elif domain in RESET_BITS and length_ns >= SHORTEST_REGISTER_RESET_NS:
            operations.append((at_ps, f"reset {{:.3f}} {RESET_BITS[domain]} {length_ns * 1e3} {first}"))

            # Reads while the bit is set (phase 1) and first after the clear
            # (phase 2). The sort below is stable, so they stay behind their reset.
            held = expected["expect"].get("reset_status", {})
            for phase, key in ((1, "during"), (2, "after")):
                for address, count in held.get(key, []):
                    operations.append((at_ps, f"hold_read {{:.3f}} {address} {count} {phase} 0"))
        else:
            raise ValueError(f"reset of {domain} for {length_ns} ns cannot be applied")
    if first_reads:
        raise ValueError(f"snapshot read after a reset of {', '.join(first_reads)}, which the scenario lacks")

    stimulus_ps = expected["samples"] * SAMPLE_PS
    final_ps = lead_ps + stimulus_ps + 2 * (1024 + max(expected["guards"])) * SAMPLE_PS + 2e6
    operations.append((final_ps, "final {:.3f} 0 0 0 0"))
    operations.sort(key=lambda item: item[0])
    lines += [text.format(at_ps) for at_ps, text in operations]

    path.write_text("\n".join(lines) + "\n")
    return lead_ps, final_ps


# ----------------------------------------------------------------------------
# Framer FIFO
# ----------------------------------------------------------------------------

def read_fifo(path):
    """(peak, depth, time in ps of the peak) from the testbench's fifo.txt."""
    if not path.exists():
        raise ValueError(f"{path.name} missing, so the framer FIFO was not measured")
    depth, peak, at_ps = None, 0, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "depth":
            depth = int(fields[1])
        elif len(fields) == 3 and fields[0] == "peak":
            at_ps, peak = int(fields[1]), int(fields[2])
        else:
            raise ValueError(f"{path.name}:{number}: unparsed line {line.strip()!r}")
    if depth is None:
        raise ValueError(f"{path.name} has no depth line")
    return peak, depth, at_ps


# ----------------------------------------------------------------------------
# One scenario
# ----------------------------------------------------------------------------

def run_case(name, binary, build_dir, timeout_s, model_link=False, coverage=False, simulator="verilator",
             netlist=False, fifo_limit=None):
    case_dir = build_dir / "cases" / name
    run_dir = build_dir / "runs" / name
    run_dir.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    started = time.monotonic()

    def step(command, log_name, limit):
        with open(run_dir / log_name, "w") as log:
            try:
                return subprocess.run(command, cwd=ROOT, env=environment, stdout=log,
                                      stderr=subprocess.STDOUT, timeout=limit).returncode
            except subprocess.TimeoutExpired:
                return "time-out"

    code = step([sys.executable, "-m", "cofdm.stimulus", str(CASES / f"{name}.json"), str(case_dir)],
                "stimulus.log", 600)
    if code != 0:
        return False, f"stimulus: exit {code}, see {run_dir / 'stimulus.log'}"

    try:
        expected = json.loads((case_dir / "expected.json").read_text())
        lead_ps, final_ps = write_config(expected, run_dir / "tb.cfg", simulator == "verilator")
    except (OSError, ValueError, KeyError) as error:
        return False, f"configuration: {error}"

    # Long scenarios get a time-out in proportion to their length
    limit = timeout_s * max(1.0, expected["symbols"] / 14)
    command = [str(binary), f"+case={case_dir}", f"+out={run_dir}", f"+cfg={run_dir / 'tb.cfg'}"]
    if simulator == "icarus":
        command = ["vvp", "-n"] + command
    if coverage:
        command.append(f"+verilator+coverage+file+{run_dir / 'coverage.dat'}")
    code = step(command, "sim.log", limit)
    sim_s = time.monotonic() - started
    log = (run_dir / "sim.log").read_text(errors="replace")
    done = re.search(r"^TB DONE errors=(\d+)", log, re.M)
    if code != 0 or done is None:
        return False, f"simulation: exit {code}, no TB DONE line, see {run_dir / 'sim.log'}"
    gaps = re.search(r"^TB GAPS longest=(\d+) limit=(\d+) .*$", log, re.M)
    if gaps is None:
        return False, "testbench: no TB GAPS line, so the record gaps were not measured"
    GAPS[name] = (int(gaps.group(1)), int(gaps.group(2)))
    if int(done.group(1)) != 0:
        first = re.search(r"^TB ERROR.*$", log, re.M)
        return False, f"testbench: {done.group(1)} errors, first: {first.group(0) if first else '?'}"
    for required in ["link.txt", "registers.txt"] + [f"capture{b}.txt" for b in range(4)]:
        path = run_dir / required
        if not path.exists() or path.stat().st_size == 0:
            return False, f"testbench: {required} missing or empty"

        # Any unknown or floating bit at the pins or taps shows as x or z
        unknown = re.search(r"^.*[xXzZ].*$", path.read_text(), re.M)
        if unknown:
            return False, f"unknown value in {required}: {unknown.group(0)[:60]}"
    # Framer FIFO against its depth, or a lower limit given for a check of the check
    fifo_note = "framer FIFO not monitored on the netlist"
    if not netlist:
        try:
            peak, depth, at_ps = read_fifo(run_dir / "fifo.txt")
        except (OSError, ValueError) as error:
            return False, f"testbench: {error}"
        FIFO_PEAKS[name] = (peak, depth)
        fifo_bound = depth if fifo_limit is None else fifo_limit
        fifo_note = f"framer FIFO peak {peak} of {depth}"
        if peak >= fifo_bound:
            at_us = (at_ps - lead_ps) / 1e6
            return False, f"framer FIFO reached {peak} entries at {at_us:.2f} us, limit {fifo_bound}"

    # The estimator field check must have run
    if not re.search(r"^TB FIELDS records=\d+ excused=\d+$", log, re.M):
        return False, "testbench: no TB FIELDS line, so the estimator field check did not run"

    pins = re.search(r"^TB PINS.*$", log, re.M)
    if pins and re.search(r"[xXzZ]", pins.group(0).split(" ", 2)[2]):
        return False, f"unknown value on the pins: {pins.group(0)}"

    # A model link stands in for the design's output, to try the checks alone
    link = run_dir / "link.txt"
    if model_link:
        link = run_dir / "model_link.txt"
        code = step([sys.executable, str(TB / "model_link.py"), "--case", str(case_dir), "--run", str(run_dir),
                     "--link", str(link)], "model_link.log", limit)
        if code != 0:
            return False, f"model link: exit {code}, see {run_dir / 'model_link.log'}"

    code = step([sys.executable, "-m", "cofdm.frames", "--case", str(case_dir), "--capture", str(run_dir),
                 "--link", str(link)], "checker.log", limit)
    checker = (run_dir / "checker.log").read_text(errors="replace").splitlines()
    failures = [line for line in checker if "FAIL" in line]
    problems = []
    if code != 0:
        problems.append(f"checker exit {code}: " + (failures[0] if failures else checker[0] if checker else "no output"))

    # The expectations run even after a checker failure, for their own findings
    try:
        found, notes = expect.check(expected, run_dir, lead_ps, link)
        problems += found
    except (OSError, ValueError, KeyError, IndexError) as error:
        problems.append(f"expectations: {error}")
        notes = []
    notes += [line[len("frames: note windows: "):] for line in checker
              if line.startswith("frames: note windows: ")]
    if problems:
        return False, "; ".join(problems[:4])
    return True, f"{', '.join(notes)}, longest record gap {gaps.group(1)} cycles, {fifo_note}, {sim_s:.0f} s"


# ----------------------------------------------------------------------------
# Line coverage
# ----------------------------------------------------------------------------

def coverage_report(build_dir, names):
    """Merge the scenarios' line coverage and sum it per RTL folder."""
    data = [build_dir / "runs" / n / "coverage.dat" for n in names]
    data = [str(path) for path in data if path.exists()]
    if not data:
        return None, "no coverage data was written"
    info = build_dir / "coverage.info"
    result = subprocess.run(["verilator_coverage", "--write-info", str(info), *data],
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not info.exists():
        return None, f"verilator_coverage exit {result.returncode}"
    folders = {}
    source = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            path = pathlib.Path(line[3:])
            source = path.resolve().relative_to(ROOT) if path.is_absolute() else path
        elif line.startswith("DA:") and source is not None and source.parts[0] == "rtl":
            count = int(line[3:].split(",")[1])
            folder = "/".join(source.parts[:2])
            total, hit = folders.get(folder, (0, 0))
            folders[folder] = (total + 1, hit + (count > 0))
    return folders, None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Top-level testbench scenarios")
    parser.add_argument("names", nargs="*", help="scenario names (default: every CI scenario)")
    parser.add_argument("--build", default=str(ROOT / "build" / "tb"))
    parser.add_argument("--ci", action="store_true", help="the CI scenarios (the default)")
    parser.add_argument("--all", action="store_true", help="every scenario, long ones too")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds per 14 symbols")
    parser.add_argument("--no-build", action="store_true", help="reuse the last testbench build")
    parser.add_argument("--allow-known", action="store_true",
                        help="report a failure listed in known_misses.txt as a miss, and a pass there as a failure")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="icarus runs four-state, without forced resets")
    parser.add_argument("--coverage", action="store_true",
                        help="build with line coverage and report it per RTL folder")
    parser.add_argument("--model-link", action="store_true",
                        help="check the bit-exact model's link on the captured streams instead of the design's")
    parser.add_argument("--fifo-limit", type=int,
                        help="fail at this framer FIFO level instead of the depth (a check of the check)")
    parser.add_argument("--netlist", type=pathlib.Path,
                        help="Verilog netlist of top, simulated with the cell models in place of rtl/sources.f")
    args = parser.parse_args()
    netlist = args.netlist.resolve() if args.netlist else None

    build_dir = pathlib.Path(args.build).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)

    # The run record needs the tree the sources came from, edits included
    described = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT,
                               capture_output=True, text=True)
    print(f"sources: {described.stdout.strip() if described.returncode == 0 else 'no git checkout'}", flush=True)

    known = {}
    if args.allow_known:
        for line in KNOWN_MISSES.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                name, reason = line.split(None, 1)
                known[name] = reason

    names = args.names
    if not names:
        for path in sorted(CASES.glob("*.json")):
            scenario = json.loads(path.read_text())
            if args.all or scenario.get("expect", {}).get("ci", False):
                names.append(path.stem)
    unknown = [n for n in names if not (CASES / f"{n}.json").exists()]

    results = {n: (False, "no such scenario") for n in unknown}
    names = [n for n in names if n not in unknown]
    if args.coverage and args.simulator != "verilator":
        print("coverage: only the Verilator build records coverage")
        return 1

    # One build for every scenario
    binary = build_dir / "obj" / ("tb_top.vvp" if args.simulator == "icarus" else "tb_top")
    error = None
    if not args.no_build:
        with open(build_dir / "build.log", "w") as log:
            binary, error = build(build_dir, log, args.coverage, args.simulator, netlist)
        if not error:
            stamp_path(binary).write_text(source_digest(netlist) + "\n")
    elif not binary.exists():
        error = "no earlier build"
    else:
        error = check_stamp(binary, netlist)
    if error:
        print(f"build: {error}" + ("" if args.no_build else f", see {build_dir / 'build.log'}"))
        for name in names:
            results[name] = (False, "testbench did not build")

    runnable = [] if error else names
    if runnable:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {n: pool.submit(run_case, n, binary, build_dir, args.timeout,
                                      args.model_link, args.coverage, args.simulator,
                                      netlist is not None, args.fifo_limit)
                       for n in runnable}
            for name in runnable:
                try:
                    results[name] = futures[name].result()
                except Exception as failure:  # a crash in one scenario is its own failure
                    results[name] = (False, f"crash: {failure!r}")
                ok, detail = results[name]
                if name in known and ok:
                    print(f"FAIL {name:22s} passes but is listed in {KNOWN_MISSES.name}: {detail}", flush=True)
                elif name in known:
                    print(f"MISS {name:22s} known miss ({known[name]}): {detail}", flush=True)
                else:
                    print(f"{'PASS' if ok else 'FAIL'} {name:22s} {detail}", flush=True)

    for name in unknown + [n for n in names if n not in runnable]:
        print(f"FAIL {name:22s} {results[name][1]}")
    error = None if len(runnable) == len(names) else "a testbench build failed"

    # A listed miss that now passes fails the run, so the list stays current
    misses = [n for n, (ok, _) in results.items() if not ok and n in known]
    fixed = [n for n, (ok, _) in results.items() if ok and n in known]
    passed = sum(1 for n, (ok, _) in results.items() if ok and n not in fixed)
    failed = len(results) - passed - len(misses)
    if args.coverage and not error:
        folders, problem = coverage_report(build_dir, names)
        if problem:
            print(f"FAIL coverage: {problem}")
            failed += 1
        else:
            for folder, (total, hit) in sorted(folders.items()):
                print(f"coverage {folder:16s} {hit:6d} of {total:6d} lines, {100 * hit / total:5.1f} %")
            design = [v for f, v in folders.items() if f != "rtl/sim"]
            total, hit = sum(v[0] for v in design), sum(v[1] for v in design)
            print(f"coverage {'rtl less rtl/sim':16s} {hit:6d} of {total:6d} lines, {100 * hit / total:5.1f} %")
    if GAPS:
        widest = max(GAPS, key=lambda n: GAPS[n][0])
        print(f"longest record gap {GAPS[widest][0]} clk_cmb cycles ({widest}), limit {GAPS[widest][1]}, "
              f"over the {len(GAPS)} scenarios that ran to their end")
    if FIFO_PEAKS:
        fullest = max(FIFO_PEAKS, key=lambda n: FIFO_PEAKS[n][0])
        print(f"framer FIFO high-water mark {FIFO_PEAKS[fullest][0]} of {FIFO_PEAKS[fullest][1]} entries "
              f"({fullest}), over the {len(FIFO_PEAKS)} scenarios that ran to their end")
    if misses:
        print(f"{len(misses)} known misses, listed in {KNOWN_MISSES.relative_to(ROOT)}")
    if args.model_link:
        print("model link: the design's output link was not checked")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
