#!/usr/bin/env python3
# =============================================================================
# run.py : front-end testbench against the model, with I/Q figures
# =============================================================================

import argparse
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from cofdm import channel, frontend, plan, tx  # noqa: E402

SYMBOL = plan.symbol_length(128)
SOURCES = [ROOT / "rtl/frontend/frontend.sv", ROOT / "tests/tb/frontend/tb_frontend.sv"]

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

# controls: (sample, freeze, zero) from that sample on
CASES = {
    "imbalance": dict(symbols=40, iq=(1.0, 3.0), dc=(64, -64), phase=40.0),
    "controls":  dict(symbols=12, iq=(1.0, 3.0), dc=(64, -64), phase=40.0, cfo=0.3,
                      controls=[(3000, 1, 0), (4500, 0, 0), (6000, 0, 1),
                                (6001, 0, 0), (7000, 1, 1), (8200, 0, 0)]),
    "noisy":     dict(symbols=20, iq=(-0.7, -2.0), dc=(-40, 25), phase=200.0,
                      cfo=-1.3, snr=25.0),
    "long":      dict(symbols=600, iq=(1.0, 3.0), dc=(64, -64), phase=40.0, ci=False),
    "held":      dict(symbols=40, iq=(0.0, 0.0), dc=(64, -64), phase=40.0, cfo=1.3,
                      snr=30.0, held=True,
                      controls=[(30000, 1, 0), (31500, 0, 0)]),
}


def requests(case, count):
    """NCO requests (sample, at, word, lock, guard) of a branch in lock.

    Marked words every 1,152 samples from sample 3,000, a restart at 21,000
    whose unmarked word 0 applies 32 samples later, and marked words every
    1,088 samples with the 64-sample guard from 23,000.
    """
    if not case.get("held"):
        return []
    word = int(round(case.get("cfo", 0.0) * frontend.BIN_WORD))
    items = []
    for start, stop, period, guard in ((3000, 21000, 1152, 128), (23000, count, 1088, 64)):
        for at in range(start, stop - period, period):
            items.append((at - 600, at, word + 37 * (at % 5), True, guard))
    items.append((21000, 21032, 0, False, 128))
    return sorted(items)


def codes(case, seed):
    sent = tx.transmit(case["symbols"], mod=2, guard=128, seed=seed)
    branches = [channel.BranchChannel(dc=case["dc"], iq=case["iq"],
                                      phase_deg=case["phase"])
                for _ in range(channel.BRANCHES)]
    radio = channel.Channel(branches=branches, snr_db=case.get("snr"),
                            cfo_bins=case.get("cfo", 0.0), seed=seed + 1)
    return radio.run(sent.samples, sent.samples.size)[0]


def model_run(case, codes_i, codes_q):
    unit = frontend.FrontEnd(fixed=True)
    controls = case.get("controls", [])
    for at, freeze, zero in controls:
        unit.control(at, freeze, zero)
    made = {n: (at, word, lock, guard)
            for n, at, word, lock, guard in requests(case, codes_i.size)}
    outputs = []
    terms = []
    for n in range(codes_i.size):
        if n in made:
            unit.schedule(*made[n])
        terms.append((n, unit.gain_term, unit.phase_term))
        out_i, out_q, _ = unit.step(n, codes_i[n], codes_q[n])
        outputs.append((n, int(out_i), int(out_q)))
    return outputs, terms, unit


def settings_per_sample(case, count):
    freeze = np.zeros(count, dtype=np.int64)
    zero = np.zeros(count, dtype=np.int64)
    for at, f, z in case.get("controls", []):
        freeze[at:] = f
        zero[at:] = z
    return freeze, zero


# -----------------------------------------------------------------------------
# Simulator
# -----------------------------------------------------------------------------

def build(folder):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "tb_frontend", "-Mdir", str(folder / "obj"),
               "-j", "2", "-o", "tb_frontend", f"-I{ROOT / 'rtl/frontend'}"] + \
        [str(s) for s in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit("FAIL simulator build")


def read_rows(path, width):
    if not path.exists():
        raise RuntimeError(f"{path.name} missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != width:
            raise RuntimeError(f"{path.name} line {number} unparsed: {line!r}")
        rows.append(tuple(int(v) for v in fields))
    return rows


def first_difference(name, expected, actual):
    for k, (e, a) in enumerate(zip(expected, actual)):
        if e != a:
            return f"{name}: row {k} model {e} rtl {a}"
    if len(expected) != len(actual):
        return f"{name}: {len(expected)} rows in the model, {len(actual)} in the RTL"
    return None


def figures(case, terms):
    """Image rejection at symbol marks and the convergence to 40 dB, in symbols."""
    gain = np.array([t[1] for t in terms])
    phase = np.array([t[2] for t in terms])
    rejection = frontend.image_rejection_db(case["iq"][0], case["iq"][1], gain, phase)
    below = np.nonzero(rejection < 40.0)[0]
    converged = (below[-1] + 1) / SYMBOL if below.size else 0.0
    marks = [s for s in (5, 10, 20, 40, 80, 160, 320, 480) if s * SYMBOL < len(terms)]
    return rejection, marks, converged


def run_case(name, case, folder, seed, busy, bad_input):
    folder = folder / name
    folder.mkdir(parents=True, exist_ok=True)
    codes_i, codes_q = codes(case, seed)
    outputs, terms, unit = model_run(case, codes_i, codes_q)

    driven_i = codes_i.copy()
    if bad_input:
        driven_i[codes_i.size // 2] ^= 0x20
    freeze, zero = settings_per_sample(case, codes_i.size)
    made = {n: (at, word, lock, guard)
            for n, at, word, lock, guard in requests(case, codes_i.size)}
    with open(folder / "input.txt", "w") as out:
        for n, (f, z, a, b) in enumerate(zip(freeze, zero, driven_i, codes_q)):
            at, word, lock, guard = made.get(n, (0, 0, False, 128))
            out.write(f"{f} {z} {int(a) & 0xfff:03x} {int(b) & 0xfff:03x} "
                      f"{int(n in made)} {word & 0xffffff:06x} {at & 0xffff:04x} "
                      f"{int(lock)} {int(guard == 64)}\n")

    command = [str(folder.parent / "obj" / "tb_frontend"), f"+dir={folder}",
               f"+busy={busy}", f"+seed={seed}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    (folder / "sim.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "TB DONE" not in result.stdout:
        return False, f"simulation failed, see {folder / 'sim.log'}"

    try:
        rtl_outputs = read_rows(folder / "rtl_fe.txt", 3)
        rtl_terms = read_rows(folder / "rtl_terms.txt", 3)
        rtl_final = read_rows(folder / "rtl_final.txt", 4)
    except RuntimeError as error:
        return False, str(error)

    # The sample index wraps at 16 bits in the RTL
    expected_outputs = [(n & 0xffff, i, q) for n, i, q in outputs]
    expected_terms = [(n & 0xffff, a, p) for n, a, p in terms]
    expected_final = [(*unit.iq_terms, *unit.dc_estimate)]
    problems = [p for p in (first_difference("fe", expected_outputs, rtl_outputs),
                            first_difference("terms", expected_terms, rtl_terms),
                            first_difference("registers", expected_final, rtl_final))
                if p]
    rejection, marks, converged = figures(case, rtl_terms)
    text = " ".join(f"{s}:{rejection[s * SYMBOL]:.1f}" for s in marks)
    summary = (f"{len(rtl_outputs)} samples, image rejection dB at symbol {text}, "
               f"last {rejection[-1]:.1f}, above 40 dB from symbol {converged:.1f}, "
               f"registers a p dc_i dc_q {rtl_final[0] if rtl_final else None}")
    if problems:
        return False, "; ".join(problems) + " | " + summary
    return True, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "tb_frontend"))
    parser.add_argument("--cases", nargs="*")
    parser.add_argument("--all", action="store_true", help="the long case too")
    parser.add_argument("--busy", type=int, default=80,
                        help="percent of cycles with a sample")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--bad-input", action="store_true",
                        help="flip bit 5 of one I code in the RTL's input only")
    args = parser.parse_args()

    names = args.cases or [n for n, c in CASES.items() if args.all or c.get("ci", True)]
    unknown = [n for n in names if n not in CASES]
    if unknown:
        raise SystemExit(f"FAIL unknown cases {unknown}")
    folder = Path(args.build)
    build(folder)
    failed = 0
    for name in names:
        ok, text = run_case(name, CASES[name], folder, args.seed, args.busy, args.bad_input)
        print(f"{'PASS' if ok else 'FAIL'} {name:10} {text}", flush=True)
        failed += not ok
    print(f"{len(names) - failed} of {len(names)} cases pass")
    return 1 if failed else 0


if __name__ == "__main__":
    raise SystemExit(main())
