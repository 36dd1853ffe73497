#!/usr/bin/env python3
# =============================================================================
# registers.py : register map test of the host unit
# =============================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
SOURCES = ["rtl/common/cdc_sync.sv", "rtl/common/cdc_bus.sv", "rtl/host/spi_slave.sv",
           "rtl/host/host.sv", "tests/tb/host/registers_tb.sv"]
KNOWN_MISSES = ROOT / "tests" / "tb" / "host" / "registers_known_misses.txt"
TIMEOUT = 900
CHECKS = ("reset_values", "access_types", "early_limit", "config_outputs", "reset_request",
          "unlisted", "burst", "snapshot_window", "irq_status_w1c", "irq_mask", "event_in_clear",
          "status", "carrier_split", "loss_count", "counts", "count_wrap", "rc_peak",
          "rc_peak_in_read", "rc_neighbour", "eye_rc", "capture_reset_count", "status_latency",
          "eye_rc_in_read", "rc_burst", "cmb_reset_read", "branch_reset_read", "first_cycle_dp", "first_cycle_cmb",
          "first_cycle_tx", "host_reset_in_transaction", "first_cycle_host", "miso_released")


def known_misses():
    known = {}
    for line in KNOWN_MISSES.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, reason = line.split(None, 1)
            known[name] = reason
    return known


def main():
    parser = argparse.ArgumentParser(description="Register map test of the host unit")
    parser.add_argument("--build", default=str(ROOT / "build" / "units" / "host_registers"))
    parser.add_argument("--break", dest="mode", choices=CHECKS,
                        help="spoil one expected value, so that its check must fail")
    args = parser.parse_args()
    folder = pathlib.Path(args.build)
    folder.mkdir(parents=True, exist_ok=True)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"FAIL build: {tool} is not on PATH")
            return 1
    image = folder / "registers_tb.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-o", str(image)] + [str(ROOT / s) for s in SOURCES],
                           capture_output=True, text=True, timeout=TIMEOUT)
    if build.returncode != 0:
        errors = [line for line in build.stderr.splitlines() if "sorry" not in line]
        print("FAIL build: " + "; ".join(errors[:6]))
        return 1

    command = ["vvp", "-n", str(image)] + ([f"+break={args.mode}"] if args.mode else [])
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        print(f"FAIL registers_tb: no result within {TIMEOUT} s")
        return 1
    (folder / "sim.log").write_text(run.stdout + run.stderr)

    # A listed miss that fails is reported apart, and one that passes fails
    known = {} if args.mode else known_misses()
    verdicts = {}
    for line in run.stdout.splitlines():
        match = re.match(r"^(PASS|FAIL) (\w+)", line)
        if match and match.group(2) in CHECKS:
            verdicts[match.group(2)] = match.group(1) == "PASS"
        if line.startswith("INFO "):
            print(line)
    failed = 0
    for name in CHECKS:
        if name not in verdicts:
            print(f"FAIL {name}: no verdict")
            failed += 1
        elif name in known and verdicts[name]:
            print(f"FAIL {name}: passes but is listed in {KNOWN_MISSES.name}")
            failed += 1
        elif name in known:
            print(f"MISS {name}: {known[name]}")
        else:
            print(f"{'PASS' if verdicts[name] else 'FAIL'} {name}")
            failed += not verdicts[name]
    if not re.search(r"^DONE registers_tb", run.stdout, re.M) or run.returncode != 0:
        print(f"FAIL registers_tb: simulation ended early (exit {run.returncode})")
        failed += 1
    passed = sum(1 for name in CHECKS if verdicts.get(name) and name not in known)
    print(f"{passed} passed, {failed} failed, {len(known)} known misses")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
