#!/usr/bin/env python3
# =============================================================================
# cases.py : combiner testbench scenarios, records and expected output
# =============================================================================
"""Usage: cases.py --out DIR [--case NAME ...] [--bad]"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..",
                                "model"))

from cofdm import combiner, plan, qam  # noqa: E402

RECORD_DTYPE = np.dtype([("kind", np.int64), ("pilot", np.int64),
                         ("bin", np.int64), ("z_re", np.int64),
                         ("z_im", np.int64), ("w", np.int64)])
FLOAT_DTYPE = np.dtype([("kind", np.int64), ("pilot", np.int64),
                        ("bin", np.int64), ("z_re", np.float64),
                        ("z_im", np.float64), ("w", np.float64)])

# Record scale: one unit of |H|^2 gives w = 2^15
RECORD_SCALE = float(1 << 15)
FIELD_MAX = (1 << 17) - 1
WEIGHT_MAX = (1 << 18) - 1

# Record write timing in clk_dp cycles after a symbol's window start
LATENCY = 1300
FIRST_START = 400

ACTIVE_BINS = plan.POSITION_BINS[plan.ACTIVE_POSITIONS]
ACTIVE_POSITIONS = plan.ACTIVE_POSITIONS


# -----------------------------------------------------------------------------
# Ideal-timing branch records
# -----------------------------------------------------------------------------

def branch_channels(rng, count=4, echo=False):
    """Per-branch channel at every active carrier, in output order."""
    freqs = plan.freq_of_bin(ACTIVE_BINS).astype(np.float64)
    channels = []
    for _ in range(count):
        gain = rng.uniform(0.5, 1.0) * np.exp(2j * np.pi * rng.uniform())
        h = np.full(freqs.size, gain, dtype=np.complex128)
        if echo:
            second = 0.5 * np.exp(2j * np.pi * rng.uniform())
            h = h + gain * second * np.exp(-2j * np.pi * freqs * 16 / plan.N)
        channels.append(h)
    return channels


def carrier_values(rng, mod):
    m = qam.bits_per_axis(mod)
    bits = rng.integers(0, 2, size=plan.DATA_CARRIERS * 2 * m)
    levels = qam.map_bits(bits, mod)
    values = np.zeros(plan.ACTIVE_CARRIERS, dtype=np.complex128)
    values[:plan.PILOT_CARRIERS] = plan.PILOT_ORDER_VALUES
    values[plan.PILOT_CARRIERS:] = levels / (1 << m)
    return values, levels


def records(z, w, fixed):
    out = np.zeros(plan.ACTIVE_CARRIERS, dtype=RECORD_DTYPE if fixed else FLOAT_DTYPE)
    out["kind"] = 0
    out["pilot"][:plan.PILOT_CARRIERS] = 1
    out["bin"] = ACTIVE_BINS
    if fixed:
        out["z_re"] = np.clip(np.floor(z.real + 0.5), -FIELD_MAX - 1, FIELD_MAX)
        out["z_im"] = np.clip(np.floor(z.imag + 0.5), -FIELD_MAX - 1, FIELD_MAX)
        out["w"] = np.clip(np.floor(w + 0.5), 0, WEIGHT_MAX)
    else:
        out["z_re"], out["z_im"], out["w"] = z.real, z.imag, w
    return out


def ideal_symbols(rng, mods, channels, snr_db=None, phase_deg=3.0, scale=RECORD_SCALE):
    """Fixed and float records of every branch and symbol, and the levels.

    Each symbol gets its own common phase error, so the phase loop has work,
    and each branch uses its exact channel, as an ideal estimator would.
    """
    fixed = [[] for _ in channels]
    floats = [[] for _ in channels]
    levels = []
    for mod in mods:
        values, level = carrier_values(rng, mod)
        levels.append(level)
        turn = np.exp(1j * np.deg2rad(rng.uniform(-phase_deg, phase_deg)))
        for b, h in enumerate(channels):
            y = h * turn * values
            if snr_db is not None:
                sigma = np.abs(h) * 10 ** (-snr_db / 20) / np.sqrt(2)
                y = y + sigma * (rng.standard_normal(y.size)
                                 + 1j * rng.standard_normal(y.size))
            z = scale * np.conj(h) * y
            w = scale * np.abs(h) ** 2
            fixed[b].append(records(z, w, True))
            floats[b].append(records(z, w, False))
    return fixed, floats, levels


# -----------------------------------------------------------------------------
# Scenarios
# -----------------------------------------------------------------------------

def scenario(name):
    """Timing and events of one scenario.

    Each branch gets a list with one entry per transmitted symbol: None when
    the branch sends nothing, else (offset, cut, abort) where cut is the
    number of carrier records sent (800 for a whole symbol).
    """
    whole = (0, 800, False)
    if name == "offsets":
        mods = [2] * 8
        timing = [[(o, 800, False)] * 8 for o in (0, 40, 47, 60)]
        return dict(mods=mods, timing=timing, snr=18.0)
    if name == "abort":
        mods = [2] * 8
        timing = [[(0, 800, False)] * 8, [(1, 800, False)] * 8,
                  [(0, 800, False)] * 8, [(2, 800, False)] * 8]
        timing[2][2] = (0, 350, True)
        timing[2][3] = None
        timing[1][5] = (1, 40, True)
        return dict(mods=mods, timing=timing, snr=18.0)
    if name == "dead":
        mods = [1] * 7
        timing = [[(0, 800, False)] * 7, [(1, 800, False)] * 3 + [(1, 500, False)] + [None] * 3,
                  [(2, 800, False)] * 7, [(1, 800, False)] * 7]
        return dict(mods=mods, timing=timing, snr=15.0)
    if name == "rejoin":
        mods = [2] * 10
        timing = [[(0, 800, False)] * 10, [(2, 800, False)] * 10,
                  [(1, 800, False)] * 10,
                  [None] * 3 + [(-60, 800, False)] * 3 + [None]
                  + [(-20, 800, False)] * 3]
        return dict(mods=mods, timing=timing, snr=18.0)
    if name == "modes":
        mods = [0, 1, 2, 3, 2, 0, 1, 3]
        timing = [[(o, 800, False)] * 8 for o in (0, 1, 3, 2)]
        return dict(mods=mods, timing=timing, snr=12.0)
    if name == "guard64":
        mods = [2] * 5
        timing = [[(o, 800, False)] * 5 for o in (0, 1, 1, 0)]
        return dict(mods=mods, timing=timing, snr=20.0, guard=64)
    if name == "lonely":
        mods = [0] * 5
        timing = [[(0, 800, False)] * 2 + [(0, 600, True)] + [whole] * 2,
                  [None] * 5, [None] * 5, [None] * 5]
        return dict(mods=mods, timing=timing, snr=8.0)
    if name in ("weak", "faint"):
        mods = [0, 2, 1, 2, 0]
        timing = [[(o, 800, False)] * 5 for o in (0, 2, 1, 3)]
        scale = 2.0 ** (8 if name == "weak" else 4)
        return dict(mods=mods, timing=timing, snr=25.0, scale=scale)
    if name == "stall":
        mods = [2] * 7
        timing = [[(o, 800, False)] * 7 for o in (0, 20, 40, 47)]
        timing[3][2] = (47, 30, False)
        timing[3][3] = None
        timing[3][5] = (47, 650, False)
        return dict(mods=mods, timing=timing, snr=18.0)
    if name == "missing":
        mods = [2] * 7
        timing = [[(o, 800, False)] * 7 for o in (0, 20, 40, 47)]
        timing[3][2] = None
        timing[0][4] = None
        return dict(mods=mods, timing=timing, snr=18.0)
    if name == "restart":
        mods = [2] * 6
        timing = [[(o, 800, False)] * 6 for o in (0, 2, 1, 1)]
        return dict(mods=mods, timing=timing, snr=18.0, restart=3)
    if name == "quality":
        # a fourth field marks a start record whose pilots failed
        mods = [2] * 8
        timing = [[(o, 800, False)] * 8 for o in (0, 1, 2, 1)]
        timing[1][2] = (1, 800, False, True)
        for b in range(4):
            timing[b][4] = timing[b][4] + (True,)
        timing[0][5] = (0, 800, False, True)
        timing[0][6] = (0, 500, True, True)
        timing[3][6] = None
        return dict(mods=mods, timing=timing, snr=18.0)
    if name == "exponents":
        # Every branch at the record level of the AGC target, with codes whose
        # exponents differ by up to 14. Symbol 3 has a failing branch with
        # the largest exponent, and symbol 5 an abort among the members.
        mods = [2] * 8
        timing = [[(o, 800, False)] * 8 for o in (0, 2, 1, 3)]
        timing[0][3] = (0, 800, False, True)
        timing[2][5] = (1, 400, True)
        gains = [[20, 32, 20, 20, 63, 23, 32, 44],
                 [26, 32, 63, 29, 63, 35, 32, 21],
                 [42, 32, 52, 63, 63, 47, 32, 52],
                 [63, 32, 38, 38, 63, 58, 32, 61]]
        return dict(mods=mods, timing=timing, snr=24.0, gains=gains)
    if name == "low_codes":
        # Manual codes 0 to 19 beside automatic ones, so shifts of 15 to 21,
        # where every shift above 16 gives zero
        mods = [2] * 8
        timing = [[(o, 800, False)] * 8 for o in (0, 2, 1, 3)]
        gains = [[0, 19, 10, 13, 15, 16, 2, 32],
                 [63, 63, 63, 63, 63, 63, 20, 32],
                 [32, 42, 5, 52, 13, 40, 63, 0],
                 [19, 17, 63, 45, 63, 60, 40, 63]]
        return dict(mods=mods, timing=timing, snr=24.0, gains=gains)
    if name == "record_shifts":
        # Record shifts of 0 to 15 in the start records, so member exponents
        # from -25 to +11 and shifts from 0 to 36. Symbol 1 has a manual
        # code 20 member whose shift of 14 brings it to the exponent of code
        # 63, and symbol 6 a shifted member that fails.
        mods = [2] * 8
        timing = [[(o, 800, False)] * 8 for o in (0, 2, 1, 3)]
        timing[1][6] = (2, 800, False, True)
        gains = [[63, 20, 32, 0, 63, 35, 20, 40],
                 [63, 63, 63, 63, 0, 63, 32, 40],
                 [63, 63, 32, 63, 20, 63, 63, 40],
                 [63, 63, 63, 12, 63, 63, 52, 40]]
        shifts = [[0, 14, 10, 15, 15, 8, 4, 0],
                  [0, 0, 0, 0, 0, 0, 6, 1],
                  [0, 0, 0, 0, 12, 0, 0, 2],
                  [0, 0, 15, 3, 0, 0, 0, 3]]
        return dict(mods=mods, timing=timing, snr=24.0, gains=gains, shifts=shifts)
    if name == "disable":
        # From symbol 1 on, one branch loses its enable 0 to 51 clk_cmb cycles
        # after the last start record of the symbol is written, which steps
        # through the whole set decision (section 7.3). The decision starts a
        # cycle or two earlier or later from one symbol to the next, so the
        # sweep runs six times to reach every cycle of it.
        steps = 52
        mods = [2] * (6 * steps + 1)
        timing = [[(o, 800, False)] * len(mods) for o in (0, 1, 2, 1)]
        disable = [(s, (2, 0, 3, 1)[s % 4], (s - 1) % steps) for s in range(1, len(mods))]
        return dict(mods=mods, timing=timing, snr=18.0, disable=disable)
    raise ValueError(f"unknown scenario {name}")


# Highest FIFO peak allowed, which leaves room for one stall of the hold
# limit (27 words)
PEAK_LIMIT = 101


CASES = ("offsets", "abort", "dead", "rejoin", "modes", "guard64", "lonely", "weak",
         "faint", "stall", "missing", "restart", "quality", "exponents", "low_codes",
         "record_shifts", "disable")

# Scenarios whose outcome the clock phases decide, judged from the output
# dump by check_outcome instead of against one expected output
OPEN_CASES = ("disable",)

# The enable bit returns this many clk_dp cycles after the last start
# record of the symbol, after its last record and before the next symbol
ENABLE_RETURN = 1100

# Reset of every branch before the restart symbol, in clk_dp cycles
RESET_LEAD = 80
RESET_CYCLES = 16


def start_word(time, gain, sequence, fail=False, shift=0):
    return (1 << 70) | ((time & 0xFFFFFF) << 46) | ((gain & 0x3F) << 40) \
        | ((sequence & 0xFF) << 32) | (int(fail) << 31) | ((shift & 0xF) << 26)


def carrier_word(record):
    mask = (1 << 18) - 1
    return ((int(record["pilot"]) << 69) | (int(record["bin"]) << 59)
            | ((int(record["z_re"]) & mask) << 41)
            | ((int(record["z_im"]) & mask) << 23)
            | ((int(record["w"]) & mask) << 5))


def build(name, seed, qam256):
    spec = scenario(name)
    guard = spec.get("guard", 128)
    length = plan.symbol_length(guard)
    mods = spec["mods"]
    rng = np.random.default_rng(seed)
    channels = branch_channels(rng)
    tx_mods = [3 if (m == 3 and qam256) else (2 if m == 3 else m) for m in mods]
    fixed, floats, _ = ideal_symbols(rng, tx_mods, channels, spec["snr"],
                                     scale=spec.get("scale", RECORD_SCALE))

    # Timestamps start again at the restart symbol, as after a datapath reset,
    # while the record writes keep their schedule.
    restart = spec.get("restart")
    resets = []
    if restart is not None:
        resets.append((FIRST_START + restart * length + LATENCY - RESET_LEAD, 0xF,
                       RESET_CYCLES))

    streams = [[] for _ in range(4)]
    symbols_fixed = [[] for _ in range(4)]
    symbols_float = [[] for _ in range(4)]
    for b in range(4):
        for s, entry in enumerate(spec["timing"][b]):
            if entry is None:
                continue
            offset, cut, abort = entry[:3]
            fail = len(entry) > 3 and entry[3]
            jitter = int(rng.integers(0, 2))
            write = FIRST_START + s * length + offset + jitter + LATENCY
            after_reset = restart is not None and s >= restart
            stamp_symbol = s - restart if after_reset else s
            time = FIRST_START + stamp_symbol * length + offset + jitter
            gain = spec["gains"][b][s] if "gains" in spec else 0x20
            shift = spec["shifts"][b][s] if "shifts" in spec else 0
            streams[b].append((write, start_word(time, gain, s, fail, shift)))
            for j in range(cut):
                position = int(ACTIVE_POSITIONS[j])
                streams[b].append((write + 1 + position, carrier_word(fixed[b][s][j])))
            if abort:
                position = int(ACTIVE_POSITIONS[cut]) if cut < 800 else 1024
                streams[b].append((write + 1 + position, 3 << 70))
            elif cut == 800:
                streams[b].append((write + 1 + 1024, 2 << 70))
            for target, source in ((symbols_fixed, fixed), (symbols_float, floats)):
                target[b].append({"time": time, "gain": gain, "shift": shift,
                                  "sequence": s,
                                  "records": source[b][s][:cut], "abort": abort,
                                  "reset": after_reset and s == restart,
                                  "write": write, "fail": fail})
    # Enable mask changes, by clk_dp cycle and clk_cmb edges after it
    enables = []
    for s, b, edges in spec.get("disable", []):
        last_start = max(symbols_fixed[c][s]["write"] for c in range(4))
        enables.append((last_start, edges, 0xF & ~(1 << b)))
        enables.append((last_start + ENABLE_RETURN, 0, 0xF))

    config = {"mod": mods, "guard": guard, "enable": 0xF}
    return dict(config=config, streams=streams, fixed=symbols_fixed,
                floats=symbols_float, length=length, resets=resets,
                enables=enables, disable=spec.get("disable", []))


def last_write(symbols):
    """clk_dp cycle of the last carrier record of a combined symbol."""
    last = 0
    for s in symbols.values():
        cut = len(s["records"])
        if cut:
            last = max(last, s["write"] + 1 + int(ACTIVE_POSITIONS[cut - 1]))
    return last


def write_case(folder, name, seed, qam256, bad):
    case = build(name, seed, qam256)
    os.makedirs(folder, exist_ok=True)
    expected = combiner.combine(case["fixed"], case["config"], fixed=True,
                                qam256=qam256)
    anchors = [a for a in combiner.admit(case["fixed"], case["config"])]
    for b in range(4):
        with open(os.path.join(folder, f"branch{b}.txt"), "w") as f:
            for cycle, word in case["streams"][b]:
                f.write(f"{cycle} {word:018x}\n")
    if bad:
        expected[1]["soft"] = expected[1]["soft"].copy()
        expected[1]["soft"][5] = -expected[1]["soft"][5] or 1
    with open(os.path.join(folder, "expect.txt"), "w") as f:
        f.write(f"{len(expected)}\n")
        for symbol, (members, symbols, _, _) in zip(expected, anchors):
            first_time = min(s["time"] for s in symbols.values())
            last = last_write(symbols)
            guard_bit = 1 if symbol["guard"] == 64 else 0
            f.write(f"{symbol['count']} {symbol['mod']} {guard_bit} "
                    f"{symbol['mask']} {symbol['scale']} {last} {first_time}\n")
            for word in combiner.soft_words(symbol):
                f.write(f"{int(word):08x}\n")
            f.write("{} {}\n".format(symbol["drop"],
                                     " ".join(str(v) for v in symbol["first"])))
    with open(os.path.join(folder, "resets.txt"), "w") as f:
        for cycle, mask, cycles in case["resets"]:
            f.write(f"{cycle} {mask} {cycles}\n")
    with open(os.path.join(folder, "enable.txt"), "w") as f:
        for cycle, edges, mask in case["enables"]:
            f.write(f"{cycle} {edges} {mask}\n")
    mods = case["config"]["mod"]
    with open(os.path.join(folder, "config.txt"), "w") as f:
        f.write(f"{case['config']['guard']} {case['config']['enable']} {len(mods)}\n")
        f.write(" ".join(str(m) for m in mods) + "\n")
    return expected


# -----------------------------------------------------------------------------
# Outcomes left to the clock phases
# -----------------------------------------------------------------------------

def read_outputs(path):
    """Header, soft words and trailer of every symbol in the testbench dump."""
    symbols = []
    with open(path) as f:
        for line in f:
            fields = line.split()
            if fields[0] == "H":
                count, mod, guard, mask, scale = (int(v) for v in fields[1:])
                symbols.append({"count": count, "mod": mod, "guard": guard, "mask": mask,
                                "scale": scale, "soft": []})
            elif fields[0] == "S":
                symbols[-1]["soft"].append(int(fields[1], 16))
            elif fields[0] == "T":
                symbols[-1]["drop"] = int(fields[1])
                symbols[-1]["first"] = [int(v) for v in fields[2:6]]
    return symbols


def trimmed(symbol, first, pilots):
    """Branch symbol whose records stop before data carrier first, or after
    the given number of pilots when first is 0."""
    keep = plan.PILOT_CARRIERS + first if first else pilots
    out = dict(symbol)
    out["records"] = symbol["records"][:keep]
    out["abort"] = True
    return out


def model_outcome(case, s, mask, drop, first, pilots, qam256):
    """Model output of symbol s for the members and drops that the combiner
    reported."""
    branches = []
    for b in range(4):
        if not (mask >> b) & 1:
            branches.append([])
            continue
        symbol = case["fixed"][b][s]
        if (drop >> b) & 1:
            symbol = trimmed(symbol, first[b], pilots)
        branches.append([symbol])
    config = {"mod": case["config"]["mod"][s], "guard": case["config"]["guard"], "enable": mask}
    return combiner.combine(branches, config, fixed=True, qam256=qam256)[0]


def check_outcome(folder, name, seed, qam256, bad):
    """Problems of the dumped output of an open scenario.

    A symbol whose branch lost its enable during the set decision must either
    leave the branch out or combine it from its start record, in carrier
    order, whole or up to the carrier where the trailer drops it. Every other
    branch is combined whole, and each symbol equals the model for the
    members and drops that it reports.
    """
    case = build(name, seed, qam256)
    outputs = read_outputs(os.path.join(folder, "out.txt"))
    problems = []
    if len(outputs) != len(case["config"]["mod"]):
        problems.append(f"{len(outputs)} symbols out, {len(case['config']['mod'])} sent")
    disabled = {s: b for s, b, _ in case["disable"]}
    for s, out in enumerate(outputs[:len(case["config"]["mod"])]):
        b = disabled.get(s)
        others = 0xF & ~(1 << b) if b is not None else 0xF
        if out["mask"] & others != others or out["drop"] & others:
            problems.append(f"symbol {s}: mask {out['mask']:x} drop {out['drop']:x}, "
                            f"branches {others:x} whole expected")
            continue
        dropped_among_pilots = b is not None and (out["drop"] >> b) & 1 and out["first"][b] == 0
        counts = range(plan.PILOT_CARRIERS + 1) if dropped_among_pilots else [plan.PILOT_CARRIERS]
        matched = False
        for pilots in counts:
            model = model_outcome(case, s, out["mask"], out["drop"], out["first"], pilots, qam256)
            words = [int(w) & 0xFFFFFFFF for w in combiner.soft_words(model)]
            if bad and s == 0:
                words[5] ^= 0x80000000
            if (model["scale"] == out["scale"] and words == out["soft"]
                    and model["drop"] == out["drop"] and list(model["first"]) == out["first"]):
                matched = True
                break
        if not matched:
            wrong = sum(1 for a, c in zip(words, out["soft"]) if a != c)
            problems.append(f"symbol {s}: mask {out['mask']:x} drop {out['drop']:x} first "
                            f"{out['first']} scale {out['scale']} differs from the model "
                            f"(scale {model['scale']}, {wrong} soft words)")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", action="append")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--qam64", action="store_true",
                        help="release 1.0's demapper, which reads code 3 as 64-QAM")
    parser.add_argument("--bad", action="store_true",
                        help="flip one expected soft value")
    args = parser.parse_args()
    for name in args.case or CASES:
        expected = write_case(os.path.join(args.out, name), name, args.seed,
                              not args.qam64, args.bad)
        masks = " ".join(f"{s['mask']:x}" for s in expected)
        print(f"{name}: {len(expected)} symbols, masks {masks}")


if __name__ == "__main__":
    main()
