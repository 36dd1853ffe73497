#!/usr/bin/env python3
# =============================================================================
# run.py : estimator unit testbench, bit-exact against the model
# =============================================================================
"""Usage: PYTHONPATH=model tests/tb/estimator/run.py --build DIR
              [--simulator verilator|icarus] [--corrupt]

--corrupt flips one bit of one expected record and passes only if the
comparison then fails.
"""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np

from cofdm import channel, estimator, fft, plan, tx

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
RTL = [ROOT / "rtl/estimator/estimator_ram.sv", ROOT / "rtl/estimator/estimator.sv"]
BENCH = HERE / "tb_estimator.sv"

TWO_PATH = ((0, 0.0, 0.0), (16, -6.0, 0.0))
CLEAN = ((0, 0.0, 0.0),)
EARLY = 4
MASK = (1 << 18) - 1
LATENCY_LIMIT = 16
# a branch reset lasts at least 16 cycles of the 24 MHz reference
RESET_CYCLES = 64
# the unit presents a record 14 cycles after it enters the pipeline, and
# the start record enters in the cycle after position 127
RECORD_DELAY = 14
START_DELAY = RECORD_DELAY + 1


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# FFT outputs from the transmitter, channel and bit-exact FFT model
# -----------------------------------------------------------------------------

def fft_windows(symbols, paths, cfo_bins, seed, snr_db=None, silent=False,
                late=0):
    sent = tx.transmit(symbols, mod=2, guard=128, seed=seed)
    link = channel.Channel(paths=paths, cfo_bins=cfo_bins, snr_db=snr_db,
                           seed=seed + 1)
    count = sent.samples.size + 256 + late
    samples = sent.samples * (0.0 if silent else 1.0)
    codes_i, codes_q = link.run(samples, count)[0]
    windows = []
    for s in range(symbols):
        camera = sent.starts[s] + sent.guards[s] - EARLY + link.paths[0][0] + late
        first = int(np.floor(link.adc_index(0, camera, count) + 0.5))
        window = slice(first, first + plan.N)
        re, im = fft.fft_fixed(16 * codes_i[window], 16 * codes_q[window])
        windows.append((np.asarray(re, dtype=np.int64),
                        np.asarray(im, dtype=np.int64)))
    return windows


def symbol_spec(window, **options):
    spec = {"re": window[0], "im": window[1], "gain": 32, "track": 1,
            "search": 0, "abort_at": None, "abort_on_bubble": False,
            "full_at_start": False, "full_at": None, "reset_at": None,
            "gap": 140, "guard_fail": 0,
            "bubbles": 0.05, "segment": "", "delta": None}
    spec.update(options)
    return spec


def scenario(seed):
    specs = []

    # tracking symbols on the two-path channel
    windows = fft_windows(10, TWO_PATH, 0.0, seed)
    plans = [
        {},
        {"bubbles": 0.4, "gain": 30},
        {"abort_at": 500, "gain": 36},
        {"gap": 0},
        {"full_at_start": True, "gain": 25},
        {"track": 0, "gain": 40},
        {"abort_at": 1, "abort_on_bubble": True},
        {"abort_at": 333, "abort_on_bubble": True, "gain": 28},
        {"abort_at": 1023, "gain": 20},
        {"gap": 0, "gain": 50},
    ]
    for window, options in zip(windows, plans):
        specs.append(symbol_spec(window, segment="tracking", **options))

    # aborts around the pilot replay and the queue, every pilot record
    # waiting for position 127
    windows = fft_windows(5, TWO_PATH, 0.0, seed + 50)
    plans = [
        {"abort_at": 127},
        {"abort_at": 128, "gap": 0},
        {"abort_at": 200, "abort_on_bubble": True},
        {"abort_at": 650, "bubbles": 0.0},
        {"bubbles": 0.0, "gap": 0},
    ]
    for window, options in zip(windows, plans):
        specs.append(symbol_spec(window, segment="replay aborts", **options))

    # integer search, three search symbols and a tracking one per offset
    for delta in (-2, -1, 0, 1, 2):
        windows = fft_windows(4, TWO_PATH, float(delta), seed + 10 + delta)
        for n, window in enumerate(windows):
            search = 1 if n < 3 else 0
            specs.append(symbol_spec(window, search=search,
                                     track=0 if n == 0 else 1,
                                     segment=f"search {delta:+d}",
                                     delta=delta, gap=60))

    # pilot quality: noise alone, windows 300 samples late, and healthy
    # symbols at the lowest 64-QAM carrier SNR
    for options in ({"snr_db": 10.0, "silent": True},
                    {"snr_db": 30.0, "late": 300},
                    {"snr_db": 10.0}):
        windows = fft_windows(3, CLEAN, 0.0, seed + 60, **options)
        for window in windows:
            specs.append(symbol_spec(window, segment="pilot quality", gap=20))

    # guard test failures, on a healthy symbol, with failing pilots and on
    # an aborted symbol
    windows = fft_windows(4, TWO_PATH, 0.0, seed + 80)
    plans = [{"guard_fail": 1}, {"guard_fail": 1, "gap": 0},
             {"guard_fail": 1, "abort_at": 400}, {}]
    for window, options in zip(windows, plans):
        specs.append(symbol_spec(window, segment="guard test", **options))
    windows = fft_windows(1, CLEAN, 0.0, seed + 60, snr_db=10.0, silent=True)
    specs.append(symbol_spec(windows[0], segment="guard test", guard_fail=1, gap=20))

    # interferer: data carriers at and around the erasure limit of 2^15
    windows = fft_windows(2, CLEAN, 0.0, seed + 70)
    for n, window in enumerate(windows):
        re, im = window[0].copy(), window[1].copy()
        for frequency, value in (((203, 99000 - 77000j), (-101, 32767 - 32768j))
                                 if n == 0 else ((203, -32769 + 0j), (13, 5 + 32768j))):
            p = int(np.nonzero(plan.POSITION_BINS == frequency % plan.N)[0][0])
            re[p], im[p] = int(value.real), int(value.imag)
        specs.append(symbol_spec((re, im), segment="interferer", gap=20))

    # every gain code, back to back
    windows = fft_windows(64, CLEAN, 0.0, seed + 20)
    rng = np.random.default_rng(seed)
    for code, window in enumerate(windows):
        specs.append(symbol_spec(window, gain=code, gap=int(rng.integers(0, 4)),
                                 bubbles=0.02, segment="gain sweep"))

    # record shifts: the pilots brought down one bit a symbol through every
    # leading one that takes a shift, then weak symbols whose data carriers
    # at 2^15 - 1 saturate the shifted records, one aborted in the queue
    windows = fft_windows(16, TWO_PATH, 0.0, seed + 90)
    codes = (32, 20, 63, 0)
    for n, window in enumerate(windows):
        divisor = 2 ** min(n + 1, 13)
        re = np.floor(window[0] / divisor + 0.5).astype(np.int64)
        im = np.floor(window[1] / divisor + 0.5).astype(np.int64)
        options = {"gain": codes[n % 4], "gap": 20, "segment": "record shift"}
        if n >= 13:
            for frequency in (203, -101, 13):
                position = int(np.nonzero(plan.POSITION_BINS == frequency % plan.N)[0][0])
                re[position], im[position] = 32767, -32768
            options["abort_at"] = 700 if n == 15 else None
        specs.append(symbol_spec((re, im), **options))

    # rec_full in mid-symbol, outside the model
    windows = fft_windows(3, CLEAN, 0.0, seed + 30)
    for n, window in enumerate(windows):
        specs.append(symbol_spec(window, segment="full in mid-symbol",
                                 full_at=300 if n == 1 else None))

    # reset in mid-symbol, then a search pair and a tracking symbol whose
    # first output comes in the first cycle after the reset
    windows = fft_windows(4, TWO_PATH, 1.0, seed + 40)
    plans = [{"reset_at": 700},
             {"gap": 0, "search": 1, "delta": 1},
             {"search": 1, "delta": 1, "gap": 60},
             {"gap": 60}]
    for window, options in zip(windows, plans):
        specs.append(symbol_spec(window, segment="reset", **options))
    return specs


# -----------------------------------------------------------------------------
# Stimulus and expectation
# -----------------------------------------------------------------------------

def build(specs, seed):
    rng = np.random.default_rng(seed + 99)
    lines = []
    marks = []
    for n, spec in enumerate(specs):
        fields = [spec["gain"], (1000 * n) & 0xFFFFFF, n & 0xFF,
                  spec["track"], spec["search"]]
        idle = [0, 0, 0, 0] + fields + [0, 0, 0, spec["guard_fail"]]
        lines.extend(list(idle) for _ in range(spec["gap"]))
        rows = {}
        for p in range(plan.N):
            if spec["reset_at"] == p:
                lines.extend(idle[:11] + [1] + idle[12:] for _ in range(RESET_CYCLES))
                break
            while rng.random() < spec["bubbles"]:
                lines.append(list(idle))
            abort = int(spec["abort_at"] == p)
            if abort and spec["abort_on_bubble"]:
                lines.append(idle[:9] + [1, 0, 0] + idle[12:])
                abort = 0
            rows[p] = len(lines)
            lines.append([1, int(p == 0), int(spec["re"][p]) & MASK,
                          int(spec["im"][p]) & MASK] + fields + [abort, 0, 0] + idle[12:])
        marks.append(rows)

    # rec_full where a record of the symbol will be presented
    lines.extend([0] * 13 for _ in range(4 * RECORD_DELAY))
    for spec, rows in zip(specs, marks):
        if spec["full_at_start"]:
            lines[rows[127] + START_DELAY][10] = 1
            lines[rows[127] + START_DELAY + 1][10] = 1
        if spec["full_at"] is not None:
            at = rows[spec["full_at"]] + RECORD_DELAY
            for k in range(12):
                lines[at + k][10] = 1
    return lines, marks


def expect(specs):
    unit = estimator.Estimator(fixed=True)
    result = []
    drops = 0
    for n, spec in enumerate(specs):
        records = unit.symbol(spec["re"], spec["im"], spec["gain"],
                              time=(1000 * n) & 0xFFFFFF, sequence=n & 0xFF,
                              track=bool(spec["track"]),
                              search=bool(spec["search"]),
                              abort_at=spec["abort_at"],
                              full=spec["full_at_start"],
                              guard_fail=bool(spec["guard_fail"]))
        result.append({"words": list(unit.words), "count": len(records),
                       "good": unit.pilot_pass,
                       "fail": unit.words[0] >> 31 & 1 if unit.words else None,
                       "snr": unit.snr_register,
                       "shift_valid": unit.shift_valid,
                       "shift": unit.shift if unit.shift_valid else None})
        if spec["reset_at"] is not None:
            drops += unit.drops
            unit = estimator.Estimator(fixed=True)
    return result, drops + unit.drops


def write_stimulus(lines, path):
    with open(path, "w") as handle:
        for row in lines:
            handle.write(" ".join(f"{v:x}" for v in row) + "\n")


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def simulate(simulator, build_dir, stimulus, events):
    sources = [str(BENCH)] + [str(p) for p in RTL]
    plusargs = [f"+stimulus={stimulus}", f"+events={events}"]
    if simulator == "verilator":
        if shutil.which("verilator") is None:
            raise Failure("verilator not found")
        objects = build_dir / "verilator"
        subprocess.run(["verilator", "--binary", "--timing", "-j", "2",
                        "--top-module", "tb_estimator", "-Mdir", str(objects),
                        "-o", "tb_estimator"] + sources,
                       check=True, stdout=subprocess.DEVNULL)
        command = [str(objects / "tb_estimator")] + plusargs
    else:
        if shutil.which("iverilog") is None or shutil.which("vvp") is None:
            raise Failure("iverilog or vvp not found")
        image = build_dir / "tb_estimator.vvp"
        subprocess.run(["iverilog", "-g2012", "-o", str(image)] + sources,
                       check=True, stderr=subprocess.DEVNULL)
        command = ["vvp", "-n", str(image)] + plusargs
    done = subprocess.run(command, timeout=1800, capture_output=True, text=True)
    if done.returncode != 0:
        raise Failure(f"simulation failed: {done.stdout[-400:]} {done.stderr[-400:]}")


def read_events(path):
    records, drops, dones, end = [], [], [], None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            part = line.split()
            try:
                if part[0] == "R" and len(part) == 4:
                    records.append((int(part[1]), int(part[2], 16), int(part[3])))
                elif part[0] == "X" and len(part) == 2:
                    drops.append(int(part[1]))
                elif part[0] == "D" and len(part) == 6:
                    dones.append((int(part[1]), int(part[2]), int(part[3]),
                                  int(part[4]), int(part[5])))
                elif part[0] == "E" and len(part) == 3:
                    end = (int(part[1]), int(part[2]))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise Failure(f"unparsed event line {number}: {line.strip()}")
    if end is None:
        raise Failure("event file has no end line, the simulation did not finish")
    return records, drops, dones, end


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def split_symbols(words):
    """Group delivered record words into symbols by their start records."""
    symbols = []
    for word in words:
        kind = word >> 70
        if kind == estimator.KIND_START or not symbols:
            symbols.append([])
        symbols[-1].append(word)
    return symbols


def check_structure(symbol, cut_by_reset):
    """Start, 100 pilots, 700 data in output order, end, or a shortened
    symbol closed by an abort record, or cut off by a reset."""
    kinds = [w >> 70 for w in symbol]
    if kinds[0] != estimator.KIND_START:
        return "does not open with a start record"
    if cut_by_reset:
        if kinds[-1] != estimator.KIND_CARRIER:
            return "closes although a reset cut it"
        symbol = symbol + [estimator.KIND_ABORT << 70]
        kinds.append(estimator.KIND_ABORT)
    if kinds[-1] not in (estimator.KIND_END, estimator.KIND_ABORT):
        return "does not close with an end or abort record"
    carriers = symbol[1:-1]
    if any((w >> 70) != 0 for w in carriers):
        return "has a framing record among its carriers"
    bins = [(w >> 59) & 0x3FF for w in carriers]
    pilots = [(w >> 69) & 1 for w in carriers]
    order = plan.POSITION_BINS[plan.ACTIVE_POSITIONS]
    if bins != list(order[:len(bins)]):
        return "carries bins out of output order"
    if pilots != [1] * min(len(bins), 100) + [0] * max(len(bins) - 100, 0):
        return "has pilot flags out of place"
    if kinds[-1] == estimator.KIND_END and len(carriers) != plan.ACTIVE_CARRIERS:
        return f"ends after {len(carriers)} carrier records"
    return None


def compare(specs, marks, expected, drops_expected, events, corrupt):
    records, drops, dones, end = events
    failures = []
    figures = {}

    if end[1] != 0:
        failures.append(f"{end[1]} cycles with an unknown control output")

    delivered = [word for _, word, full in records if not full]

    # expected stream, the mid-symbol loss rebuilt from what was delivered
    stream = []
    for spec, result in zip(specs, expected):
        if spec["reset_at"] is not None:
            words = result["words"]
            start = len(stream)
            kept = 0
            while start + kept < len(delivered) and kept < len(words) - 1 \
                    and delivered[start + kept] == words[kept]:
                kept += 1
            stream.extend(words[:kept])
            figures["records delivered before the reset"] = kept
            continue
        if spec["full_at"] is None:
            stream.extend(result["words"])
            continue
        words = result["words"]
        start = len(stream)
        kept = 0
        while start + kept < len(delivered) and kept < len(words) \
                and delivered[start + kept] == words[kept] \
                and (words[kept] >> 70) != estimator.KIND_END:
            kept += 1
        if kept < 2:
            failures.append("mid-symbol full: the symbol lost its start")
        stream.extend(words[:kept] + [estimator.KIND_ABORT << 70])
        figures["records kept before the mid-symbol loss"] = kept - 1
    if corrupt:
        stream[1000] ^= 1 << 41

    if len(delivered) != len(stream):
        failures.append(f"{len(delivered)} records delivered, {len(stream)} expected")
    for n, (got, want) in enumerate(zip(delivered, stream)):
        if got != want:
            failures.append(f"record {n}: {got:018x}, model {want:018x}")
            break

    reset_times = {(1000 * n) & 0xFFFFFF for n, spec in enumerate(specs)
                   if spec["reset_at"] is not None}
    for n, symbol in enumerate(split_symbols(delivered)):
        problem = check_structure(symbol, ((symbol[0] >> 46) & 0xFFFFFF) in reset_times)
        if problem:
            failures.append(f"delivered symbol {n} {problem}")
            break

    expected_drops = drops_expected + sum(1 for s in specs if s["full_at"] is not None)
    if len(drops) != expected_drops:
        failures.append(f"{len(drops)} drop events, {expected_drops} expected")

    # timing unit outputs, none for a symbol cut by a reset
    done_specs = [n for n, spec in enumerate(specs) if spec["reset_at"] is None]
    if len(dones) != len(done_specs):
        failures.append(f"{len(dones)} sym_done pulses for {len(done_specs)} "
                        f"complete symbols")
    latency = []
    decisions = 0
    quality = []
    for n, done in zip(done_specs, dones):
        spec, rows, result = specs[n], marks[n], expected[n]
        cycle, good, valid, shift, snr = done
        latency.append(cycle - rows[plan.N - 1])
        if good != int(result["good"]):
            failures.append(f"symbol {n}: pilot_pass {good}, model {int(result['good'])}")
        if snr != result["snr"]:
            failures.append(f"symbol {n}: pilot_snr {snr}, model {result['snr']}")
        if spec["segment"] == "pilot quality":
            quality.append((result["fail"], result["snr"]))
        if valid != int(result["shift_valid"]):
            failures.append(f"symbol {n}: shift_valid {valid}, model {int(result['shift_valid'])}")
        elif valid and shift != result["shift"]:
            failures.append(f"symbol {n}: shift {shift}, model {result['shift']}")
        if spec["delta"] is not None and spec["search"] and n >= 1 \
                and specs[n - 1]["search"] and specs[n - 1]["delta"] == spec["delta"]:
            decisions += 1
            if not (valid and shift == spec["delta"] and result["shift"] == spec["delta"]):
                failures.append(f"symbol {n}: search chose {shift} "
                                f"(model {result['shift']}) for offset {spec['delta']}")
        if spec["delta"] is not None and not spec["search"]:
            if bool(result["good"]) != (spec["delta"] == 0):
                failures.append(f"symbol {n}: model pilot_pass {result['good']} "
                                f"at offset {spec['delta']}")
    if latency and max(latency) > LATENCY_LIMIT:
        failures.append(f"sym_done {max(latency)} cycles after the last output")

    figures["symbols"] = len(specs)
    figures["records delivered"] = len(delivered)
    figures["drop events"] = len(drops)
    figures["sym_done latency, cycles"] = f"{min(latency)} to {max(latency)}" if latency else "none"
    figures["search decisions checked"] = decisions
    erased = [sum(1 for w in result["words"] if w >> 70 == 0 and (w >> 69) & 1 == 0
                  and (w >> 5) & 0x3FFFF == 0 and (w >> 23) & ((1 << 36) - 1) == 0)
              for spec, result in zip(specs, expected) if spec["segment"] == "interferer"]
    figures["interferer, erased records per symbol"] = " ".join(str(e) for e in erased)
    if erased != [1, 2]:
        failures.append(f"erased records {erased}, expected 1 and 2")
    figures["pilot quality, fail flag and pilot_snr"] = \
        " ".join(f"{fail}/{snr}" for fail, snr in quality)
    if [fail for fail, _ in quality] != [1, 1, 1, 1, 1, 1, 0, 0, 0]:
        failures.append("pilot quality flags differ from noise, late and "
                        "healthy windows")
    return failures, figures


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--simulator", choices=("verilator", "icarus"),
                        default="verilator")
    parser.add_argument("--corrupt", action="store_true")
    parser.add_argument("--seed", type=int, default=3)
    args = parser.parse_args()

    build_dir = args.build / args.simulator
    build_dir.mkdir(parents=True, exist_ok=True)
    stimulus = build_dir / "stimulus.txt"
    events = build_dir / "events.txt"
    if events.exists():
        events.unlink()

    try:
        specs = scenario(args.seed)
        lines, marks = build(specs, args.seed)
        expected, drops = expect(specs)
        write_stimulus(lines, stimulus)
        simulate(args.simulator, build_dir, stimulus, events)
        failures, figures = compare(specs, marks, expected, drops,
                                    read_events(events), args.corrupt)
    except (Failure, subprocess.SubprocessError, OSError) as error:
        print(f"estimator testbench: FAIL, {error}")
        return 1

    for name, value in figures.items():
        print(f"  {name:40s} {value}")
    if args.corrupt:
        if failures:
            print(f"estimator testbench: corrupted expectation caught ({failures[0]})")
            return 0
        print("estimator testbench: FAIL, corrupted expectation passed")
        return 1
    for failure in failures:
        print(f"  miss: {failure}")
    print(f"estimator testbench ({args.simulator}): "
          f"{'PASS' if not failures else 'FAIL'}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
