#!/usr/bin/env python3
# ============================================================================
# check.py : loop-back self-test of the testbench drivers
# ============================================================================

import argparse
import math
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[4]
TB = ROOT / "tests" / "tb" / "top"
SOURCES = ["adc_driver.sv", "host_bfm.sv", "link_decoder.sv", "loopback/tb_loopback.sv"]

BIT_PS = 1e12 / 576e6
SAMPLE_PS = 6 * BIT_PS
LEAD_PS = round(2.0e6 / SAMPLE_PS) * SAMPLE_PS
SAMPLES = 6000

ADC = [
    # ppm, phase_ps, wander_ps, wander_period_ps
    (0.0, 0.0, 0.0, 0.0),
    (150.0, 310.0, 900.0, 20.0e6),
    (-80.0, 655.0, 0.0, 0.0),
    (37.5, 1200.0, 400.0, 7.0e6),
]
PAUSE = (1, LEAD_PS + 10.0e6, 100.0e3)
LANE_ERROR = (2, LEAD_PS + 15.0e6, 300.0e3)
CONTROL = 0x0F41
GAINS = [32, 40, 20, 32]
CONTROL_WRITE_PS = LEAD_PS + 16.0e6
RESET_PS = LEAD_PS + 20.0e6
CONTROL_RESTORE_PS = LEAD_PS + 40.0e6
CAPTURE_FORCE = (1, LEAD_PS + 46.0e6, 250.0e3)
HOST_FORCE = (LEAD_PS + 52.0e6, 1000.0e3)
SNAP_PS = LEAD_PS + 66.0e6
FINAL_PS = LEAD_PS + 96.0e6
HOST_CYCLE_PS = 1e12 / 48e6

# Snapshot reads: after the register reset (samples, SNAP_ADDRESS), after the
# host reset, and a polled read of entries FFE to 1000 of branches 0 and 3,
# which wraps SNAP_ADDRESS on branch 3
RESET_SNAP = (2, 0x2FFE)
HOST_SNAP = 1
SNAP_READ = (0xFFE, 3, 0b1001)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def make_inputs(case_dir, seed):
    generator = random.Random(seed)
    codes = []
    for b in range(4):
        samples = [(generator.randrange(1, 4096), generator.randrange(1, 4096)) for _ in range(SAMPLES)]
        codes.append(samples)
        (case_dir / f"adc{b}.hex").write_text("".join(f"{i:03X} {q:03X}\n" for i, q in samples))

    words = []
    while len(words) < 600:
        kind = generator.random()
        if kind < 0.1:
            words.append((0x0, 0x0000))
        elif kind < 0.3:
            words.append((0x8, 0x0000))
        else:
            words.append((0xE, generator.randrange(65536)))
            for _ in range(generator.randrange(2, 12)):
                if generator.random() < 0.15:
                    words.append((0x8, 0x0000))
                words.append((0xC, generator.randrange(65536)))
    (case_dir / "link_in.txt").write_text("".join(f"{f:X} {d:04X}\n" for f, d in words))

    lines = [f"lead {LEAD_PS:.3f} 0 0 0 0", "boot 1000000 0 0 0 0", f"control {CONTROL} 0 0 0 0"]
    lines += [f"gain {b} {g} 0 0 0" for b, g in enumerate(GAINS)]
    lines += [f"adc {b} {ppm} {phase} {wander} {period}" for b, (ppm, phase, wander, period) in enumerate(ADC)]
    lines.append(f"pause {PAUSE[0]} {PAUSE[1]:.3f} {PAUSE[2]:.3f} 0 0")
    lines.append(f"lane_error {LANE_ERROR[0]} {LANE_ERROR[1]:.3f} {LANE_ERROR[2]:.3f} 0 0")
    lines.append(f"write {CONTROL_WRITE_PS:.3f} 1 {0x0F73} 0 0")
    lines.append(f"reset {RESET_PS:.3f} 9 3000000 {RESET_SNAP[0]} {RESET_SNAP[1]}")
    lines.append(f"write {CONTROL_RESTORE_PS:.3f} 1 {CONTROL} 0 0")
    lines.append(f"force {CAPTURE_FORCE[1]:.3f} {CAPTURE_FORCE[0]} {CAPTURE_FORCE[2]:.3f} 0 0")
    lines.append(f"force {HOST_FORCE[0]:.3f} 4 {HOST_FORCE[1]:.3f} {HOST_SNAP} 0")
    lines.append(f"snap {SNAP_PS:.3f} {SNAP_READ[0]} {SNAP_READ[1]} {SNAP_READ[2]} 0")
    lines.append(f"final {FINAL_PS:.3f} 0 0 0 0")
    (case_dir / "tb.cfg").write_text("\n".join(lines) + "\n")
    return codes, words


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def edge_ps(b, bit_index):
    ppm, phase, wander, period = ADC[b]
    nominal = bit_index * BIT_PS / (1 + ppm * 1e-6)
    offset = wander * math.sin(2 * math.pi * nominal / period) if wander and period else 0.0
    return phase + nominal + offset


def read_pairs(path, columns):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != columns:
            raise ValueError(f"{path.name}:{number}: unparsed line {line!r}")
        rows.append(fields)
    return rows


def check_adc(b, codes, run_dir):
    problems = []
    lead_samples = int(LEAD_PS / SAMPLE_PS)
    times = {int(i): int(t) for i, t in read_pairs(run_dir / f"adc{b}_times.txt", 2)}
    recovered = [(int(t), int(i, 16), int(q, 16)) for t, i, q in read_pairs(run_dir / f"loop{b}.txt", 3)]

    paused, corrupted = set(), set()
    for index in range(SAMPLES):
        start = edge_ps(b, 6 * (lead_samples + index))
        if PAUSE[0] == b and PAUSE[1] <= start < PAUSE[1] + PAUSE[2]:
            paused.add(index)
        if LANE_ERROR[0] == b and LANE_ERROR[1] - SAMPLE_PS <= start < LANE_ERROR[1] + LANE_ERROR[2] + SAMPLE_PS:
            corrupted.add(index)

    # Pin times follow the clock offset, phase and wander
    for index in range(SAMPLES):
        if index in paused:
            if index in times:
                problems.append(f"paused sample {index} has a pin time")
            continue
        if index not in times:
            problems.append(f"sample {index} has no pin time")
            continue
        predicted = edge_ps(b, 6 * (lead_samples + index) + 6)
        if abs(times[index] - predicted) > 1.0:
            problems.append(f"sample {index} left the pins at {times[index]} ps, predicted {predicted:.0f} ps")
    if PAUSE[0] == b and not paused:
        problems.append("the pause covered no sample")

    # Every sample outside the error window comes back at its own time
    by_time = {}
    for t, i, q in recovered:
        by_time[t] = (i, q)
    matched = 0
    for index, t in times.items():
        if index in corrupted:
            continue
        found = [by_time[x] for x in by_time if 0 <= t - x <= BIT_PS]
        if found != [codes[index]]:
            problems.append(f"sample {index} recovered as {found}, sent {codes[index]}")
        else:
            matched += 1
    error_start = LANE_ERROR[1] - SAMPLE_PS
    error_end = LANE_ERROR[1] + LANE_ERROR[2] + 2 * SAMPLE_PS
    stray = [r for r in recovered if r[1:] != (0, 0)
             and not (LANE_ERROR[0] == b and error_start <= r[0] <= error_end)
             and not any(0 <= t - r[0] <= BIT_PS for t in times.values())]
    if stray:
        problems.append(f"{len(stray)} recovered words match no sent sample, first at {stray[0][0]} ps")
    if LANE_ERROR[0] == b and not corrupted:
        problems.append("the lane error covered no sample")
    return problems, f"{matched} samples"


def check_link(words, run_dir):
    problems = []
    decoded = [(int(t), int(f, 16), int(d, 16)) for t, f, d in read_pairs(run_dir / "link.txt", 3)]
    sent = [(f, d) for f, d in words if f != 0]
    if [(f, d) for _, f, d in decoded] != sent:
        first = next((n for n, (a, b) in enumerate(zip(decoded, sent)) if a[1:] != b), min(len(decoded), len(sent)))
        problems.append(f"{len(decoded)} words decoded, {len(sent)} sent, first difference at word {first}")
    return problems, f"{len(decoded)} words"


# Register contents of the fixture after a host reset, as tb_loopback.sv
# sets them: read-only registers 5A00 hex plus their address, read-clear
# counts 0C00 hex plus theirs, unlisted addresses zero
def register_kind(address):
    if address & 0x40:
        return {0x3: "RC", 0x8: "RW", 0x9: "RW", 0xB: "RW"}.get(address & 0xF, "RO")
    if address & 0x20:
        return "RW" if address & 7 < 3 else "RC"
    if address in (0x00, 0x03, 0x05, 0x06, 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x11, 0x12, 0x13):
        return "RO"
    if address in (0x01, 0x02, 0x07, 0x0D, 0x0E, 0x10, 0x14):
        return "RW"
    return "W1C" if address == 0x04 else "unlisted"


def final_values():
    values = {}
    for address in range(128):
        kind = register_kind(address)
        values[address] = {"RO": 0x5A00 | address, "RC": 0x0C00 | address}.get(kind, 0)
    # The snapshot read clears IRQ_STATUS bit 10 after the full status
    values.update({0x00: 0xCF05, 0x01: CONTROL, 0x04: 0x0830, 0x11: 0x0003})
    for a in range(4):
        values[0x20 + 8 * a] = 0x1010 + 0x0101 * a
        values[0x21 + 8 * a] = 0x1212 + 0x0101 * a
        values[0x22 + 8 * a] = 0x0014 + a
    for b, gain in enumerate(GAINS):
        values[0x48 + 16 * b] = gain
        values[0x49 + 16 * b] = 0x1E00
    return values


def snapshot_word(pointer):
    return pointer ^ 0xA55A


def check_spi(run_dir, log):
    problems = []
    reads = [(int(t), int(a, 16), int(v, 16)) for t, a, v in read_pairs(run_dir / "registers.txt", 3)]

    # The final dump, the write-back and its reads again: a read-clear count
    # returns its value once, and SNAP_DATA the word at SNAP_ADDRESS
    wanted = final_values()
    final = [(a, v) for t, a, v in reads if t > FINAL_PS]
    pointer = None
    for address, value in final:
        if address == 0x15:
            expected = None if pointer is None else snapshot_word(pointer)
            pointer = None if pointer is None else (pointer + 1) & 0x7FFF
        elif address == 0x14:
            expected = value
            pointer = value
        else:
            expected = wanted[address]
            if register_kind(address) == "RC":
                wanted[address] = 0
        if value != expected:
            problems.append(f"final read of {address:02x} gave {value:04x}, expected "
                            f"{'a SNAP_ADDRESS read first' if expected is None else f'{expected:04x}'}")
    missing = sorted(set(range(0x80)) - {0x0F} - {a for a, _ in final})
    if missing:
        problems.append(f"final dump lacks {len(missing)} addresses, first {missing[0]:02x}")

    after_reset = [v for t, a, v in reads if a == 0x01 and RESET_PS < t < CONTROL_RESTORE_PS]
    if after_reset != [0x0F43]:
        problems.append(f"CONTROL after the register reset read {after_reset}, expected the held E of 4")
    errors = re.findall(r"^TB ERROR.*$", log, re.M)
    if errors:
        problems.append(f"{len(errors)} testbench errors, first: {errors[0]}")
    return problems, f"{len(reads)} reads"


def check_snapshot(run_dir):
    problems = []
    rows = [(int(a, 16), int(d, 16), tag) for _, a, d, tag in read_pairs(run_dir / "snapshot.txt", 4)]
    wanted = [(RESET_SNAP[1] + n, "combiner") for n in range(2 * RESET_SNAP[0])]
    wanted += [(n, "host") for n in range(2 * HOST_SNAP)]
    first, count, mask = SNAP_READ
    for b in range(4):
        if mask >> b & 1:
            wanted += [(((b << 13 | first << 1) + n) & 0x7FFF, "-") for n in range(2 * count)]
    if [(a, tag) for a, _, tag in rows] != wanted:
        problems.append(f"{len(rows)} snapshot words at {[f'{a:04x} {t}' for a, _, t in rows[:3]]}..., "
                        f"expected {len(wanted)} from {wanted[0][0]:04x}")
    wrong = [(a, d) for a, d, _ in rows if d != snapshot_word(a)]
    if wrong:
        problems.append(f"{len(wrong)} snapshot words differ, first {wrong[0][1]:04x} at {wrong[0][0]:04x}")
    return problems, f"{len(rows)} words"


def check_resets(run_dir):
    problems = []
    events = [(int(t), name, int(v)) for t, name, v in read_pairs(run_dir / "events.txt", 3) if int(t) > 0]
    capture = [(t, v) for t, name, v in events if name == f"capture_reset{CAPTURE_FORCE[0]}"]
    host = [(t, v) for t, name, v in events if name == "host_reset"]
    falls = [t for t, name, _ in events if name == "cs_fall"]
    if len(capture) != 2 or abs(capture[0][0] - CAPTURE_FORCE[1]) > 2 \
            or abs(capture[1][0] - capture[0][0] - CAPTURE_FORCE[2]) > 2:
        problems.append(f"capture reset force seen as {capture}")
    if len(host) != 2 or abs(host[0][0] - HOST_FORCE[0]) > 2 \
            or abs(host[1][0] - host[0][0] - HOST_FORCE[1]) > 2:
        problems.append(f"host reset force seen as {host}")
    else:
        release = host[1][0]
        first = min((t for t in falls if t >= release), default=None)
        if first is None or first - release > HOST_CYCLE_PS:
            problems.append(f"first access after the host reset at {first}, release at {release}")
    return problems, f"{len(events)} events"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Loop-back self-test of the testbench drivers")
    parser.add_argument("--build", default=str(ROOT / "build" / "loopback"))
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    args = parser.parse_args()

    build_dir = pathlib.Path(args.build).resolve()
    case_dir = build_dir / "case"
    run_dir = build_dir / "run"
    case_dir.mkdir(parents=True, exist_ok=True)
    run_dir.mkdir(parents=True, exist_ok=True)
    codes, words = make_inputs(case_dir, args.seed)

    sources = [str(TB / name) for name in SOURCES]
    if args.simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "tb_loopback", "-Wall",
                   "-Wno-DECLFILENAME", "-Wno-BLKSEQ", "-Wno-ZERODLY", "--Mdir", str(build_dir / "obj"),
                   "-o", "tb_loopback"] + sources
        simulation = [str(build_dir / "obj" / "tb_loopback")]
    else:
        command = ["iverilog", "-g2012", "-s", "tb_loopback", "-o", str(build_dir / "tb_loopback.vvp")] + sources
        simulation = ["vvp", "-n", str(build_dir / "tb_loopback.vvp")]
    with open(build_dir / "build.log", "w") as log:
        built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    results = []
    if built != 0:
        results.append(("build", [f"{args.simulator} exit {built}, see {build_dir / 'build.log'}"], ""))
    else:
        try:
            sim = subprocess.run(simulation + [f"+case={case_dir}", f"+out={run_dir}", f"+cfg={case_dir / 'tb.cfg'}"],
                                 capture_output=True, text=True, timeout=600)
            log = sim.stdout + sim.stderr
        except subprocess.TimeoutExpired:
            log = ""
        (run_dir / "sim.log").write_text(log)
        if not re.search(r"^TB DONE errors=\d+", log, re.M):
            results.append(("simulation", ["no TB DONE line (crash or time-out)"], ""))
        else:
            checks = [(f"adc{b}", lambda b=b: check_adc(b, codes[b], run_dir)) for b in range(4)]
            checks += [("link", lambda: check_link(words, run_dir)), ("spi", lambda: check_spi(run_dir, log)),
                       ("snapshot", lambda: check_snapshot(run_dir)), ("resets", lambda: check_resets(run_dir))]
            for name, function in checks:
                try:
                    problems, note = function()
                except (OSError, ValueError) as error:
                    problems, note = [str(error)], ""
                results.append((name, problems, note))

    for name, problems, note in results:
        print(f"{'PASS' if not problems else 'FAIL'} {name:10s} {note if not problems else '; '.join(problems[:3])}")
    failed = sum(1 for _, problems, _ in results if problems)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
