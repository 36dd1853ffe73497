# =============================================================================
# stimulus.py : scenario file to ADC sample files and expectations
# =============================================================================

import argparse
import json
import math
import sys
from pathlib import Path

import numpy as np

from . import agc, channel, plan, qam, tx

SAMPLES_PER_US = channel.SAMPLE_RATE * 1e-6
EVENT_KINDS    = ("dco_pause", "lane_error", "fade", "restart", "level",
                  "test_pattern", "jump")
RESET_DOMAINS  = ("capture0", "capture1", "capture2", "capture3",
                 "branch0", "branch1", "branch2", "branch3",
                 "datapath", "combiner", "transmitter", "host")
# samples sent after the camera stream so the last window can flush
TAIL_SAMPLES = 2 * (plan.N + 128)


# -----------------------------------------------------------------------------
# Schema
# -----------------------------------------------------------------------------

TOP_DEFAULTS = {
    "name":         None,
    "symbols":      None,
    "seed":         0,
    "mod":          2,
    "guard":        128,
    "early":        4,
    "enable":       0xF,
    "snr_db":       None,
    "cfo_bins":     0.0,
    "cfo_drift":    0.0,
    "sco_ppm":      0.0,
    "paths":        [[0, 0.0, 0.0]],
    "branches":     None,
    "resets":       [],
    "writes":       [],
    "eye_scans":    [],
    "test_pattern": 0,
    "expect":       {},
    "lead_samples": 0,
    "backoff_db":   channel.BACKOFF_DB,
    "analogue":     False,
    "gain_stage":   {"settling_ns": agc.SETTLING_NS, "pipeline": agc.ADC_PIPELINE},
}

BRANCH_DEFAULTS = {
    "gain_db":          0.0,
    "phase_deg":        0.0,
    "delay_samples":    0.0,
    "dc":               [0.0, 0.0],
    "iq":               [0.0, 0.0],
    "adc_ppm":          0.0,
    "phase_ps":         0.0,
    "wander_ps":        0.0,
    "wander_period_us": 0.0,
    "cfo_bins":         0.0,
    "gain_code":        0x20,
    "events":           [],
    "tone":             None,
}

EVENT_KEYS = {"kind", "at_us", "length_ns"}
LEVEL_KEYS = EVENT_KEYS | {"db"}
JUMP_KEYS  = EVENT_KEYS | {"samples"}
GAIN_STAGE_KEYS = {"settling_ns", "pipeline"}
RESET_KEYS = {"domain", "at_us", "length_ns"}
WRITE_KEYS = {"at_us", "address", "data"}
EYE_KEYS   = {"at_us", "adc", "lane", "step", "dwell_ns"}


class ScenarioError(ValueError):
    pass


def only_keys(item, allowed, where):
    if not isinstance(item, dict):
        raise ScenarioError(f"{where} must be an object")
    unknown = set(item) - set(allowed)
    if unknown:
        raise ScenarioError(f"{where}: unknown key(s) {sorted(unknown)}")


def need_keys(item, required, where):
    missing = set(required) - set(item)
    if missing:
        raise ScenarioError(f"{where}: missing key(s) {sorted(missing)}")


def load_scenario(path):
    with open(path) as handle:
        raw = json.load(handle)
    return check_scenario(raw)


def check_scenario(raw):
    only_keys(raw, TOP_DEFAULTS, "scenario")
    need_keys(raw, ("name", "symbols"), "scenario")
    case = {key: raw.get(key, value) for key, value in TOP_DEFAULTS.items()}

    symbols = case["symbols"]
    if not isinstance(symbols, int) or symbols < 1:
        raise ScenarioError("symbols must be a positive integer")
    case["mods"] = tx.per_symbol(case["mod"], symbols, "mod")
    for mod in case["mods"]:
        qam.bits_per_axis(mod)
    case["guards"] = tx.per_symbol(case["guard"], symbols, "guard")
    for guard in case["guards"]:
        plan.symbol_length(guard)
    if not 0 <= case["early"] <= 4:
        raise ScenarioError("early must be 0 to 4")
    if not 0 <= case["enable"] <= 0xF:
        raise ScenarioError("enable must be a 4-bit mask")
    for path in case["paths"]:
        if len(path) != 3:
            raise ScenarioError("each path is [delay_samples, gain_db, phase_deg]")

    branches = case["branches"] if case["branches"] is not None else [{}] * 4
    if len(branches) != 4:
        raise ScenarioError("branches must list exactly four branches")
    case["branches"] = []
    for b, item in enumerate(branches):
        only_keys(item, BRANCH_DEFAULTS, f"branch {b}")
        merged = {key: item.get(key, value)
                  for key, value in BRANCH_DEFAULTS.items()}
        if not 0 <= merged["gain_code"] <= 63:
            raise ScenarioError(f"branch {b}: gain_code must be 0 to 63")
        tone = merged["tone"]
        if tone is not None and (len(tone) != 2 or tone[0] > 0):
            raise ScenarioError(f"branch {b}: tone is [level_dbfs <= 0, frequency_bins]")
        for event in merged["events"]:
            keys = {"level": LEVEL_KEYS, "jump": JUMP_KEYS}.get(event.get("kind"), EVENT_KEYS)
            only_keys(event, keys, f"branch {b} event")
            need_keys(event, keys, f"branch {b} event")
            if event["kind"] not in EVENT_KINDS:
                raise ScenarioError(f"branch {b}: unknown event {event['kind']}")
        case["branches"].append(merged)

    for reset in case["resets"]:
        only_keys(reset, RESET_KEYS, "reset")
        need_keys(reset, RESET_KEYS, "reset")
        if reset["domain"] not in RESET_DOMAINS:
            raise ScenarioError(f"unknown reset domain {reset['domain']}")
    for write in case["writes"]:
        only_keys(write, WRITE_KEYS, "write")
        need_keys(write, WRITE_KEYS, "write")
        if not 0 <= write["address"] <= 0x7F or not 0 <= write["data"] <= 0xFFFF:
            raise ScenarioError("write address is 7 bits and data 16 bits")
    for scan in case["eye_scans"]:
        only_keys(scan, EYE_KEYS, "eye scan")
        need_keys(scan, EYE_KEYS, "eye scan")
        if not (0 <= scan["adc"] <= 3 and 0 <= scan["lane"] <= 4 and 1 <= scan["step"] <= 127):
            raise ScenarioError("eye scan: adc 0 to 3, lane 0 to 4 (4 is FCO), step 1 to 127")
    if not 0 <= case["test_pattern"] <= 0xFFF:
        raise ScenarioError("test_pattern is a 12-bit code")
    if not isinstance(case["expect"], dict):
        raise ScenarioError("expect must be an object")
    only_keys(case["gain_stage"], GAIN_STAGE_KEYS, "gain_stage")
    case["gain_stage"] = dict(TOP_DEFAULTS["gain_stage"], **case["gain_stage"])
    if not isinstance(case["analogue"], bool):
        raise ScenarioError("analogue must be true or false")
    levels = [e for item in case["branches"] for e in item["events"] if e["kind"] == "level"]
    if levels and not case["analogue"]:
        raise ScenarioError("level events need the analogue path")
    return case


def receiver_config(case):
    return {"mod": case["mods"][0], "guard": case["guards"][0],
            "early": case["early"], "enable": case["enable"],
            "gains": [b["gain_code"] for b in case["branches"]]}


# -----------------------------------------------------------------------------
# Generation
# -----------------------------------------------------------------------------

def build(case):
    """Transmission, channel and ADC codes of a checked scenario."""
    sent = tx.transmit(case["symbols"], mod=case["mods"], guard=case["guards"],
                       seed=case["seed"])
    lead = int(case["lead_samples"])

    # camera restarts are common to every branch
    restarts = sorted({(e["at_us"], e["length_ns"])
                       for b in case["branches"] for e in b["events"]
                       if e["kind"] == "restart"})
    stream = sent.samples
    starts = sent.starts.copy()
    for at_us, length_ns in restarts:
        at_sample = max(0, round(at_us * SAMPLES_PER_US) - lead)
        gap = round(length_ns * 1e-3 * SAMPLES_PER_US)
        holder = tx.Transmission(mods=sent.mods, guards=sent.guards,
                                 samples=stream, starts=starts)
        stream, moved = channel.camera_restart(holder, at_sample, gap)
        starts = moved

    # A jump restarts the camera so that the first symbol at or after at_us
    # arrives `samples` later than it would have, after a silence of
    # length_ns. The stream is cut just before that silence.
    jumps = sorted({(e["at_us"], e["length_ns"], e["samples"])
                    for b in case["branches"] for e in b["events"]
                    if e["kind"] == "jump"})
    for at_us, length_ns, shift in jumps:
        at_sample = max(0, round(at_us * SAMPLES_PER_US) - lead)
        gap = round(length_ns * 1e-3 * SAMPLES_PER_US)
        later = np.nonzero(starts >= at_sample)[0]
        if not later.size or gap - shift < 1:
            raise ScenarioError(f"jump at {at_us} us: no symbol to resume, or a silence "
                                f"of {gap} samples too short for {shift}")
        cut = int(starts[later[0]]) - gap + shift
        holder = tx.Transmission(mods=sent.mods, guards=sent.guards,
                                 samples=stream, starts=starts)
        stream, starts = channel.camera_restart(holder, cut, gap)

    branches = []
    for item in case["branches"]:
        fades = [(e["at_us"], e["length_ns"]) for e in item["events"]
                 if e["kind"] == "fade"]
        levels = [(e["at_us"], e["length_ns"], e["db"]) for e in item["events"]
                  if e["kind"] == "level"]
        branches.append(channel.BranchChannel(
            gain_db=item["gain_db"], phase_deg=item["phase_deg"],
            delay_samples=item["delay_samples"] + lead,
            dc=tuple(item["dc"]), iq=tuple(item["iq"]),
            adc_ppm=item["adc_ppm"], phase_ps=item["phase_ps"],
            wander_ps=item["wander_ps"],
            wander_period_us=item["wander_period_us"],
            cfo_bins=item["cfo_bins"], fades=fades,
            levels=levels,
            tone=tuple(item["tone"]) if item["tone"] is not None else None))
    radio = channel.Channel(branches, paths=case["paths"],
                            snr_db=case["snr_db"], cfo_bins=case["cfo_bins"],
                            sco_ppm=case["sco_ppm"],
                            cfo_drift=case["cfo_drift"],
                            backoff_db=case["backoff_db"], seed=case["seed"] + 1)

    longest = max(item["delay_samples"] for item in case["branches"]) + \
        max(p[0] for p in case["paths"])
    stretch = max(1.0 + abs(item["adc_ppm"] - case["sco_ppm"]) * 1e-6
                  for item in case["branches"])
    count = int(math.ceil((stream.size + longest) * stretch)) + lead + TAIL_SAMPLES
    codes = radio.run(stream, count)
    return sent, starts, radio, codes


def pack_bits(bits):
    return np.packbits(np.asarray(bits, dtype=np.uint8)).tobytes().hex()


def expected(case, sent, starts, count):
    events = []
    for b, item in enumerate(case["branches"]):
        for event in item["events"]:
            events.append(dict(event, branch=b))
    events.sort(key=lambda e: (e["at_us"], e["branch"]))
    return {
        "name":     case["name"],
        "symbols":  case["symbols"],
        "seed":     case["seed"],
        "samples":  count,
        "config":   receiver_config(case),
        "mods":     case["mods"],
        "guards":   case["guards"],
        "starts":   [int(s) + case["lead_samples"] if s >= 0 else -1
                     for s in starts],
        "bits":     [pack_bits(b) for b in sent.bits],
        "adc":      [{"adc_ppm":          item["adc_ppm"],
                      "phase_ps":         item["phase_ps"],
                      "wander_ps":        item["wander_ps"],
                      "wander_period_us": item["wander_period_us"],
                      "gain_code":        item["gain_code"],
                      "delay_samples":    item["delay_samples"],
                      "dc":               list(item["dc"])}
                     for item in case["branches"]],
        "analogue": case["analogue"],
        "gain_stage": case["gain_stage"],
        "events":   events,
        "resets":   sorted(case["resets"], key=lambda r: r["at_us"]),
        "writes":   sorted(case["writes"], key=lambda w: w["at_us"]),
        "eye_scans": sorted(case["eye_scans"], key=lambda s: s["at_us"]),
        "test_pattern": case["test_pattern"],
        "expect":   case["expect"],
    }


def hex12(value):
    return f"{int(value) & 0xFFF:03X}"


def write_adc(path, codes_i, codes_q):
    lines = [f"{hex12(i)} {hex12(q)}\n" for i, q in zip(codes_i, codes_q)]
    Path(path).write_text("".join(lines))


def write_analogue(path, analogue_i, analogue_q):
    lines = [f"{i:.4f} {q:.4f}\n" for i, q in zip(analogue_i, analogue_q)]
    Path(path).write_text("".join(lines))


def symbol_starts(case, radio, starts, count, b):
    """ADC sample index of the first guard sample of every symbol sent."""
    lines = []
    for start, guard in zip(starts, case["guards"]):
        if start < 0:
            continue
        index = radio.adc_index(b, float(start), count)
        lines.append(f"{int(round(float(index)))} {guard}\n")
    return "".join(lines)


def generate(scenario_path, out_dir):
    case = load_scenario(scenario_path)
    sent, starts, radio, codes = build(case)
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    for b, (codes_i, codes_q) in enumerate(codes):
        if case["analogue"]:
            write_analogue(out / f"adc{b}.ana", *radio.analogue[b])
            (out / f"adc{b}_symbols.txt").write_text(
                symbol_starts(case, radio, starts, codes_i.size, b))
        else:
            write_adc(out / f"adc{b}.hex", codes_i, codes_q)
    record = expected(case, sent, starts, codes[0][0].size)
    (out / "expected.json").write_text(json.dumps(record, indent=1) + "\n")
    return record


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m cofdm.stimulus")
    parser.add_argument("scenario")
    parser.add_argument("out_dir")
    args = parser.parse_args(argv)
    try:
        record = generate(args.scenario, args.out_dir)
    except (ScenarioError, ValueError, OSError, json.JSONDecodeError) as error:
        print(f"stimulus: {args.scenario}: {error}", file=sys.stderr)
        return 1
    print(f"stimulus: {record['name']}: {record['symbols']} symbols, "
          f"{record['samples']} samples per branch in {args.out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
