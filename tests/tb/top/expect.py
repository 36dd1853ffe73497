# ============================================================================
# expect.py : scenario expectations on the link and registers
# ============================================================================

import bisect
import pathlib
import sys
import zlib

import numpy as np

import expect_review

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
from cofdm import frames as link_rules  # noqa: E402

LEAVE_SYMBOLS = 2


# ----------------------------------------------------------------------------
# Window place
# ----------------------------------------------------------------------------

def placed(early):
    """E that places the window: CONTROL's E within 2 to 4 (Timing 4.3.4)."""
    return min(max(early, 2), 4)


# ----------------------------------------------------------------------------
# Link frames
# ----------------------------------------------------------------------------

def read_link(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            words.append((int(fields[0]), int(fields[1], 16), int(fields[2], 16)))
    return words


def close_frame(frame, problems):
    words = frame["words"]
    crc = zlib.crc32(b"".join(w.to_bytes(2, "big") for w in words[:-2]))
    frame["crc_ok"] = crc == (words[-2] << 16 | words[-1])
    frame["sync_ok"] = words[0] == 0x1ACF and words[1] == 0xFC1D
    frame["count"] = words[2]
    frame["mod"] = words[3] >> 14
    frame["guard"] = (words[3] >> 13) & 1
    frame["mask"] = words[3] & 0xF
    frame["scale"] = words[4]
    frame["drop"] = words[-7] & 0xF
    frame["payload_end"] = frame["times"][5 + words[5]]
    if not (frame["crc_ok"] and frame["sync_ok"]):
        problems.append(f"bad frame at {frame['start']} ps (sync or CRC)")


def parse_frames(words):
    frames, problems = [], []
    frame = None
    for time_ps, pattern, data in words:
        if pattern == 0x8:
            continue
        if pattern == 0xE:
            # a cut frame is judged by the reset rules of the frame checker
            frame = {"start": time_ps, "words": [data], "times": [time_ps]}
        elif pattern == 0xC and frame is not None:
            frame["words"].append(data)
            frame["times"].append(time_ps)
        elif pattern == 0xC:
            problems.append(f"frame word outside a frame at {time_ps} ps")
            continue
        if frame is not None and len(frame["words"]) >= 6:
            if len(frame["words"]) == 6 + frame["words"][5] + 7:
                frame["end"] = time_ps
                close_frame(frame, problems)
                frames.append(frame)
                frame = None
    return frames, problems


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

def read_registers(path):
    reads = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            reads.append((int(fields[0]), int(fields[1], 16), int(fields[2], 16)))
    return reads


def read_eye(path, adc, lane):
    """Scanned (tap, count) pairs and the centre that the host wrote."""
    points, centre = [], None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 5 and fields[0] == "SCAN":
                if (int(fields[1]), int(fields[2])) == (adc, lane):
                    points.append((int(fields[3]), int(fields[4])))
            elif len(fields) == 4 and fields[0] == "CENTRE":
                if (int(fields[1]), int(fields[2])) == (adc, lane):
                    centre = int(fields[3])
            else:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
    return points, centre


def last_read(reads, address):
    values = [value for _, where, value in reads if where == address]
    return values[-1] if values else None


# A scheduled read may wait behind a short register reset or a write
READ_WAIT_PS = 10e6


def check_read_values(items, reads, lead_ps):
    """Scheduled reads against the words they must return. Each read is the
    first transaction from its address with its word count that ends within
    READ_WAIT_PS after its scheduled time."""
    problems, notes = [], []
    transactions = {}
    for time_ps, address, value in reads:
        transactions.setdefault(time_ps, []).append((address, value))
    ordered = sorted(transactions.items())
    used = set()
    for item in sorted(items, key=lambda r: r["at_us"]):
        due_ps = lead_ps + item["at_us"] * 1e6
        found = next((n for n, (time_ps, words) in enumerate(ordered)
                      if n not in used and due_ps < time_ps <= due_ps + READ_WAIT_PS
                      and words[0][0] == item["address"]
                      and len(words) == item["count"]), None)
        if found is None:
            problems.append(f"read of {item['address']:02x} at {item['at_us']} us not found")
            continue
        used.add(found)
        time_ps, words = ordered[found]
        at_us = (time_ps - lead_ps) / 1e6
        notes.append(f"{item['address']:02x} at {at_us:.2f} us read "
                     + " ".join(f"{value:04x}" for _, value in words))
        mask = item.get("mask", 0xFFFF)
        for (address, value), want in zip(words, item.get("values", [])):
            if want is not None and value & mask != want & mask:
                problems.append(f"register {address:02x} read {value:04x} at {at_us:.2f} us, "
                                f"expected {want:04x}" + (f" under mask {mask:04x}" if mask != 0xFFFF else ""))
    return problems, notes


# ----------------------------------------------------------------------------
# Counts against the link
# ----------------------------------------------------------------------------

SCLK_PS = 1e12 / 12e6

# A count may miss events of the last microsecond before its word was
# fetched, which covers the crossing and the link gearbox
COUNT_SLACK_PS = 1e6


def fetch_times(reads):
    """Each read as (fetch time, address, value). The host logs a transaction
    when it ends, three SCLK periods after its last rising edge, and word w
    is fetched at edge 16 w + 14."""
    groups = {}
    for time_ps, address, value in reads:
        groups.setdefault(time_ps, []).append((address, value))
    fetched = []
    for time_ps, items in groups.items():
        last_edge = time_ps - 3 * SCLK_PS
        bits = 16 + 16 * len(items)
        for w, (address, value) in enumerate(items):
            fetched.append((last_edge - (bits - 1 - (16 * w + 14)) * SCLK_PS, address, value))
    return fetched


def last_fetch(fetched, address):
    found = [(time_ps, value) for time_ps, where, value in fetched if where == address]
    return found[-1] if found else (None, None)


def check_counts(expected, fetched, words, frames, cuts, windows):
    """Compare the count registers of the final dump with the link.

    FRAMES and FILL_WORDS include the frames that a combiner reset closed
    with the complemented CRC, and restart at the last transmitter reset,
    which windows holds as a link time span."""
    problems = []
    domains = {reset["domain"] for reset in expected["resets"]}
    closed = frames + [{"start": c.start, "end": c.end} for c in cuts if c.form == "complemented CRC"]
    fills = [time_ps for time_ps, pattern, _ in words if pattern == 0x8]
    fills_inside = []
    for frame in closed:
        first = bisect.bisect_right(fills, frame["start"])
        fills_inside += fills[first:bisect.bisect_left(fills, frame["end"])]
    restart = windows["transmitter"][-1] if windows["transmitter"] else None

    def within(name, value, low, high):
        if not low <= value <= high:
            problems.append(f"{name} {value}, link shows {low} to {high}")

    def counted(address, name, times, weights=None, since=None):
        at, value = last_fetch(fetched, address)
        if at is None:
            problems.append(f"{name} was never read")
            return None
        weights = weights or [1] * len(times)
        begin, end = since or (float("-inf"), float("-inf"))
        low = sum(w for t, w in zip(times, weights) if end < t <= at - COUNT_SLACK_PS) % 65536
        high = sum(w for t, w in zip(times, weights) if begin < t <= at) % 65536
        within(name, value, low, high)
        return value

    counted(0x0A, "FRAMES", [f["end"] for f in closed], since=restart)
    counted(0x0B, "FILL_WORDS", fills_inside, since=restart)
    if "combiner" not in domains:
        counted(0x08, "DROPS", [f["start"] for f in frames], [bin(f["drop"]).count("1") for f in frames])
        counted(0x09, "EMPTY_FRAMES", [f["start"] for f in frames], [int(f["mask"] == 0) for f in frames])
        at, symbols = last_fetch(fetched, 0x05)
        heads = [f["count"] for f in frames if f["start"] <= at + 12e6] if at is not None else []
        if symbols is None or symbols not in heads[-2:]:
            problems.append(f"SYMBOLS {symbols} is not the count of a frame near its read")

    _, overflows = last_fetch(fetched, 0x0C)
    _, status = last_fetch(fetched, 0x04)
    if overflows is None or status is None:
        problems.append("OVERFLOWS or IRQ_STATUS was never read")
    elif "transmitter" not in domains and "combiner" not in domains and overflows != 0:
        problems.append(f"OVERFLOWS {overflows} with no reset behind the framer")
    elif "host" not in domains and bool(overflows) != bool(status >> 8 & 1):
        problems.append(f"OVERFLOWS {overflows} against IRQ_STATUS {status:04x} bit 8")
    return problems


def collapse(values):
    runs = []
    for value in values:
        if not runs or runs[-1] != value:
            runs.append(value)
    return runs


# ----------------------------------------------------------------------------
# Symbol identification
# ----------------------------------------------------------------------------

def soft_values(frame):
    words = np.array(frame["words"][6:6 + frame["words"][5]], dtype=np.int64)
    nibbles = (words[:, None] >> np.array([12, 8, 4, 0])) & 0xF
    return np.where(nibbles & 8, nibbles - 16, nibbles).ravel()


def transmitted_bits(hex_bits, count):
    packed = np.frombuffer(bytes.fromhex(hex_bits.zfill(len(hex_bits) + len(hex_bits) % 2)), dtype=np.uint8)
    return np.unpackbits(packed)[-count:] if len(hex_bits) % 2 else np.unpackbits(packed)[:count]


def identify(frames, expected):
    """Name the transmitted symbol of every frame from its hard decisions."""
    candidates = {}
    for symbol, hex_bits in enumerate(expected["bits"]):
        if expected["starts"][symbol] >= 0:
            candidates.setdefault((expected["mods"][symbol], len(hex_bits) * 4), []).append(symbol)
    tables = {key: (np.array(symbols), np.array([transmitted_bits(expected["bits"][s], key[1]) for s in symbols]))
              for key, symbols in candidates.items()}
    for frame in frames:
        frame["symbol"], frame["errors"] = None, None
        soft = soft_values(frame)
        key = (frame["mod"], len(soft))
        if key not in tables:
            continue
        symbols, bits = tables[key]
        errors = np.count_nonzero(((soft < 0) != bits.astype(bool)) | (soft == 0), axis=1)
        best = int(np.argmin(errors))
        if errors[best] < 0.1 * len(soft):
            frame["symbol"], frame["errors"] = int(symbols[best]), errors[best] / len(soft)


def name_from_decisions(frame, expected):
    """The transmitted symbol that a frame's nonzero soft values name, or None.

    A reset that drops every branch in mid-symbol leaves the carriers after
    the drop at zero, and a low scale zeroes many values, so a frame can hold
    a tenth or more zeros and still carry only correct decisions.
    """
    soft = soft_values(frame)
    decided = soft != 0
    if not decided.any():
        return None
    best, fewest = None, None
    for symbol, hex_bits in enumerate(expected["bits"]):
        if expected["starts"][symbol] < 0 or expected["mods"][symbol] != frame["mod"] \
                or len(hex_bits) * 4 != soft.size:
            continue
        bits = transmitted_bits(hex_bits, soft.size).astype(bool)
        wrong = np.count_nonzero((soft[decided] < 0) != bits[decided])
        if fewest is None or wrong < fewest:
            best, fewest = symbol, wrong
    return best if fewest is not None and fewest < 0.1 * np.count_nonzero(decided) else None


def data_frequencies():
    """Frequency of every data carrier d, in the order of the soft values."""
    positions = np.arange(1024)
    bins = np.zeros(1024, dtype=np.int64)
    for bit in range(10):
        bins |= ((positions >> bit) & 1) << (9 - bit)
    frequencies = np.where(bins >= 512, bins - 1024, bins)
    data = (frequencies != 0) & (np.abs(frequencies) <= 400) & (frequencies % 8 != 0)
    return frequencies[data]


def event_symbol(expected, at_us):
    sample = at_us * 96.0
    symbol = 0
    for index, start in enumerate(expected["starts"]):
        if 0 <= start <= sample:
            symbol = index
    return symbol


def read_times(path):
    times = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            times[int(fields[0])] = int(fields[1])
    return times


def read_windows(run_dir, branch):
    """Push time, sample index and track flag of every window, in stream order."""
    stamps = []
    with open(f"{run_dir}/capture{branch}.txt") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"capture{branch}.txt:{number}: unparsed line {line.strip()!r}")
            stamps.append(int(fields[0], 16))
    windows = []
    index = 0
    with open(f"{run_dir}/windows{branch}.txt") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"windows{branch}.txt:{number}: unparsed line {line.strip()!r}")
            stamp = int(fields[1], 16)
            while index < len(stamps) and stamps[index] != stamp:
                index += 1
            if index == len(stamps):
                raise ValueError(f"windows{branch}.txt:{number}: window at {stamp:06x} is not in capture{branch}.txt")
            windows.append((int(fields[0]), index, fields[2] == "1"))
    return windows


def window_slips(windows, stream_end_ps):
    """Slips between consecutive tracked windows that lie inside the camera stream.

    A slip is +1 when the window moved one sample late and -1 when early.
    """
    slips = []
    # The push comes a few cycles after the window's first sample left the pins
    inside = [w for w in windows if w[0] + 960 * 1e12 / 96e6 < stream_end_ps]
    for (_, first, tracked), (_, second, next_tracked) in zip(inside, inside[1:]):
        spacing = second - first
        if tracked and next_tracked:
            for length in (1152, 1088):
                if abs(spacing - length) == 1:
                    slips.append(spacing - length)
    return slips


def latency(frame, expected, times):
    """Last soft bit at the output pins less the symbol's last sample at the
    pins of the earliest ADC whose branch is in the frame's mask."""
    symbol = frame["symbol"]
    last = expected["starts"][symbol] + 1024 + expected["guards"][symbol] - 1
    pins = []
    for branch in range(4):
        if frame["mask"] >> branch & 1:
            index = last + round(expected["adc"][branch]["delay_samples"])
            if index in times[branch]:
                pins.append(times[branch][index])
    if not pins:
        return None
    return frame["payload_end"] - min(pins)


# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

SNAP_ENTRIES = 4096
SNAP_LOSS_DELAY = 2


def read_taps(path):
    """Samples at a capture tap by timestamp, one table per epoch. A datapath
    reset restarts the timestamps, which starts a new epoch."""
    epochs = [{}]
    last = -1
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            stamp = int(fields[0], 16)
            if stamp < last:
                epochs.append({})
            epochs[-1][stamp] = tuple(int(f, 16) for f in fields[1:])
            last = stamp
    return epochs


def read_table(path, width):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != width:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            rows.append(fields)
    return rows


def snapshot_fills(reads):
    """(time, SNAP_STATUS, SNAP_TIME) of every full status read, one per fill."""
    fills = []
    for index, (time_ps, address, value) in enumerate(reads):
        if address != 0x11 or value & 3 != 3 or index + 2 >= len(reads):
            continue
        low, high = reads[index + 1], reads[index + 2]
        if low[1] != 0x12 or high[1] != 0x13:
            continue
        stamp = (high[2] & 0xFF) << 16 | low[2]
        if not fills or fills[-1][2] != stamp:
            fills.append((time_ps, value, stamp))
    return fills


def check_snapshot(items, run_dir, reads):
    """Every entry read must be the capture tap's sample of its timestamp."""
    problems = []
    epochs = [read_taps(f"{run_dir}/capture{b}.txt") for b in range(4)]
    releases = [int(t) for (t,) in read_table(f"{run_dir}/epochs.txt", 1)]
    losses = [(int(t, 16), int(b)) for t, b in read_table(f"{run_dir}/loss.txt", 2)]
    words = read_table(f"{run_dir}/snapshot.txt", 4)
    fills = snapshot_fills(reads)
    if len(fills) != len(items):
        return [f"{len(fills)} full snapshots read, expected {len(items)}"]
    if any(len(e) > len(releases) for e in epochs):
        return [f"{len(releases)} datapath reset releases, but {[len(e) for e in epochs]} epochs at the taps"]

    # Pair the words of each entry under the fill read last before them
    entries = [{} for _ in items]
    tags = [{} for _ in items]
    for position, (time_ps, address, value, tag) in enumerate(words):
        time_ps, address, value = int(time_ps), int(address, 16), int(value, 16)
        fill = max((n for n, f in enumerate(fills) if f[0] < time_ps), default=None)
        if fill is None:
            problems.append(f"snapshot word at {time_ps} ps read before any full status")
            continue
        key = (address >> 13, address >> 1 & 0xFFF)
        entries[fill].setdefault(key, [None, None])[address & 1] = value
        tags[fill][tag] = tags[fill].get(tag, 0) + 1

    for n, item in enumerate(items):
        status, stamp = fills[n][1], fills[n][2]
        epoch = sum(1 for t in releases if t < fills[n][0]) - 1
        if any(epoch not in range(len(e)) for e in epochs):
            problems.append(f"snapshot {n}: no capture taps in timestamp epoch {epoch}")
            continue
        taps = [e[epoch] for e in epochs]
        mismatches, absent, without = [], [], {b: 0 for b in range(4)}
        for (branch, entry), (word0, word1) in sorted(entries[n].items()):
            if word0 is None or word1 is None:
                problems.append(f"snapshot {n}: branch {branch} entry {entry} read in half")
                continue
            stamp_n = (stamp + entry) % (1 << 24)
            tap = taps[branch].get(stamp_n)
            if word0 & 0x3000 or word1 & 0xF000:
                mismatches.append((branch, entry))
            elif word0 >> 14 & 1:
                if tap != (word0 >> 15, word0 & 0xFFF, word1 & 0xFFF):
                    mismatches.append((branch, entry))
            else:
                without[branch] += 1
                if tap is not None or word0 >> 15:
                    mismatches.append((branch, entry))
        if mismatches:
            problems.append(f"snapshot {n}: {len(mismatches)} entries differ from the capture taps, "
                            f"first {mismatches[:3]}")

        for first, count, *branches in item["entries"]:
            for branch in (branches[0] if branches else range(4)):
                absent += [(branch, e) for e in range(first, first + count) if (branch, e) not in entries[n]]
        if absent:
            problems.append(f"snapshot {n}: {len(absent)} entries not read, first {absent[:3]}")

        for branch in item.get("samples_everywhere", []):
            if without[branch]:
                problems.append(f"snapshot {n}: branch {branch} has {without[branch]} entries without a sample")
        for branch in item.get("samples_missing", []):
            if not without[branch]:
                problems.append(f"snapshot {n}: branch {branch} has a sample in every entry read")

        irq = next((v for t, a, v in reads if a == 0x04 and t > fills[n][0]), None)
        if irq is None or not irq >> 10 & 1:
            problems.append(f"snapshot {n}: IRQ_STATUS read after the full status lacks bit 10 ({irq})")

        if status >> 4 & 0xF != item.get("trigger", 0):
            problems.append(f"snapshot {n}: SNAP_STATUS {status:04x}, trigger expected {item.get('trigger', 0):x}")

        if "loss_branch" in item:
            branch = item["loss_branch"]
            last = (stamp + SNAP_ENTRIES - 1) % (1 << 24)
            if not any(b == branch and (t + SNAP_LOSS_DELAY) % (1 << 24) == last for t, b in losses):
                problems.append(f"snapshot {n}: last entry at {last:06x} is not {SNAP_LOSS_DELAY} cycles "
                                f"after a loss of branch {branch}")
            if without[branch] == 0:
                problems.append(f"snapshot {n}: the entries read of branch {branch} show no loss")

        for after in item.get("after_reset", []):
            if tags[n].get(after["domain"], 0) != 2 * after["samples"]:
                problems.append(f"snapshot {n}: {tags[n].get(after['domain'], 0) // 2} samples read after "
                                f"the {after['domain']} reset, expected {after['samples']}")

    if items and "final_state" in items[-1]:
        status = last_read(reads, 0x11)
        if status is None or status & 3 != items[-1]["final_state"]:
            problems.append(f"last SNAP_STATUS read {status}, expected state {items[-1]['final_state']}")
    if items and "final_stale" in items[-1]:
        status = last_read(reads, 0x11)
        if status is None or status >> 2 & 1 != items[-1]["final_stale"]:
            problems.append(f"last SNAP_STATUS read {status}, expected stale bit {items[-1]['final_stale']}")
    return problems


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check(expected, run_dir, lead_ps, link_path):
    """Return (problems, notes) for the scenario's expect block."""
    expect = expected.get("expect", {})
    guards = expected["guards"]
    period_ps = (1024 + max(guards)) / 96e6 * 1e12
    notes = []

    words = read_link(str(link_path))
    frames, problems = parse_frames(words)
    good = [f for f in frames if f["crc_ok"] and f["sync_ok"]]
    cuts = []
    try:
        link_rules.decode_link(link_rules.read_link(str(link_path)), cuts)
        windows = {domain: link_rules.reset_windows(expected["resets"], domain, run_dir)
                   for domain in link_rules.CUT_DOMAINS.values()}
    except link_rules.CheckError as error:
        return problems + [f"cut frames cannot be judged: {error}"], notes
    problems += link_rules.check_cuts(cuts, windows)
    if cuts:
        notes.append(f"cut frames {len(cuts)}")
    reads = read_registers(f"{run_dir}/registers.txt")
    times = [read_times(f"{run_dir}/adc{b}_times.txt") for b in range(4)]
    identify(good, expected)
    notes.append(f"frames {len(good)}")

    def after(at_us):
        return lead_ps + at_us * 1e6

    def has(frame, branch):
        return bool(frame["mask"] >> branch & 1)

    if not good:
        problems.append("no good frame on the link")
        return problems, notes

    # Symbols and latency. Frames behind the last one that carries a
    # transmitted symbol come from the idle codes after the stimulus.
    carrying = [n for n, f in enumerate(good) if f["symbol"] is not None]
    due = good[:carrying[-1] + 1] if carrying else good
    named = [f for f in due if f["symbol"] is not None]
    unnamed = len(due) - len(named)
    if unnamed:
        notes.append(f"{unnamed} frames match no transmitted symbol")
    if not named:
        problems.append("no frame carries a transmitted symbol, so latency is not measured")
    if "ber_max" in expect and unnamed:
        problems.append(f"{unnamed} frames of a clean scenario match no transmitted symbol")
    if named:
        worst_errors = max(f["errors"] for f in named)
        notes.append(f"worst hard-decision error ratio {worst_errors:.2e}")
        if "ber_max" in expect and worst_errors > expect["ber_max"]:
            problems.append(f"hard-decision error ratio {worst_errors:.2e} above {expect['ber_max']:.2e}")
        worst = None
        for frame in named:
            value = latency(frame, expected, times)
            limit = 2 * (1024 + guards[frame["symbol"]]) / 96e6 * 1e12
            if value is None:
                problems.append(f"no ADC pin time for symbol {frame['symbol']}")
            elif value > limit:
                problems.append(f"symbol {frame['symbol']} latency {value / 1e6:.2f} us above {limit / 1e6:.2f} us")
            if value is not None and (worst is None or value > worst):
                worst = value
        if worst is not None:
            notes.append(f"latency {worst / 1e6:.2f} us")

    if "frames_min" in expect and len(good) < expect["frames_min"]:
        problems.append(f"{len(good)} good frames, expected at least {expect['frames_min']}")

    # The idle codes after the stimulus give empty frames, so the final mask
    # and the undisturbed branches are judged up to the last named frame.
    if "final_mask" in expect and due[-1]["mask"] != expect["final_mask"]:
        problems.append(f"last frame mask {due[-1]['mask']:x}, expected {expect['final_mask']:x}")

    # Every frame after the event that combines a branch must carry its
    # transmitted symbol with no wrong or zero hard decision. A frame with a
    # tenth or more of them wrong names no symbol at all.
    if "correct_after" in expect:
        rule = expect["correct_after"]
        judged = [f for f in good if f["start"] > after(rule["at_us"]) and f["mask"]]
        wrong = [f for f in judged if f["symbol"] is None or f["errors"] > 0]
        low = [f for f in judged if f["scale"] < rule.get("scale", 0)]
        if judged:
            notes.append(f"{len(judged)} frames combine a branch after {rule['at_us']} us, "
                         f"scale {min(f['scale'] for f in judged)} to {max(f['scale'] for f in judged)}")
        else:
            problems.append(f"no frame combines a branch after {rule['at_us']} us")
        if wrong:
            shown = []
            for f in wrong[:3]:
                if f["symbol"] is None:
                    shown.append(f"count {f['count']} mask {f['mask']:x} scale {f['scale']} names no symbol")
                else:
                    count = round(f["errors"] * len(soft_values(f)))
                    shown.append(f"count {f['count']} mask {f['mask']:x} scale {f['scale']} symbol "
                                 f"{f['symbol']} with {count} wrong")
            problems.append(f"{len(wrong)} of {len(judged)} frames after {rule['at_us']} us carry wrong "
                            f"decisions ({'; '.join(shown)})")
        if low:
            lowest = min(low, key=lambda f: f["scale"])
            problems.append(f"{len(low)} frames after {rule['at_us']} us with a scale below {rule['scale']}, "
                            f"lowest {lowest['scale']} in count {lowest['count']}")

    for first, second in expect.get("exclusive", []):
        both = [f for f in good if has(f, first) and has(f, second)]
        if both:
            problems.append(f"branches {first} and {second} combined together in {len(both)} frames")

    if "modulations" in expect and collapse(f["mod"] for f in good) != expect["modulations"]:
        problems.append(f"modulation sequence {collapse(f['mod'] for f in good)}, expected {expect['modulations']}")

    if "guards" in expect and collapse(f["guard"] for f in good) != expect["guards"]:
        problems.append(f"guard sequence {collapse(f['guard'] for f in good)}, expected {expect['guards']}")

    # Loss: out of every symbol from two after the event until it rejoins
    for loss in expect.get("loss", []):
        branch = loss["branch"]
        hit = event_symbol(expected, loss["at_us"])
        before = [f for f in named if f["symbol"] < hit]
        late = sorted((f for f in named if f["symbol"] >= hit + LEAVE_SYMBOLS), key=lambda f: f["symbol"])
        if not any(has(f, branch) for f in before):
            problems.append(f"branch {branch} was not combined before its loss")
        if not late:
            problems.append(f"no frame late enough to show branch {branch} leaving")
            continue
        if has(late[0], branch) or late[0]["symbol"] != hit + LEAVE_SYMBOLS:
            problems.append(f"branch {branch} not shown out of symbol {hit + LEAVE_SYMBOLS}")
        if loss.get("rejoin") and not any(has(f, branch) for f in late):
            problems.append(f"branch {branch} never rejoined")

    # Leaves and rejoins at a time of the design's choosing
    for branch in expect.get("rejoins", []):
        pattern = "".join("1" if has(f, branch) else "0" for f in good)
        if "10" not in pattern or "1" not in pattern[pattern.index("10") + 2:]:
            problems.append(f"branch {branch} never left and came back")

    if "undisturbed" in expect:
        mask = sum(1 << b for b in expect["undisturbed"])
        first = next((n for n, f in enumerate(due) if f["mask"] & mask == mask), None)
        if first is None:
            problems.append(f"branches {expect['undisturbed']} never combined together")
        else:
            broken = [f for f in due[first:] if f["mask"] & mask != mask]
            counts = [f["count"] for f in due[first:]]
            gaps = [(a, b) for a, b in zip(counts, counts[1:]) if (b - a) % 65536 != 1]
            combined = [f for f in good[first:] if f["mask"]]
            notes.append(f"undisturbed branches missing from {len(broken)} of {len(due) - first} frames "
                         f"up to the last named one, and from "
                         f"{sum(1 for f in combined if f['mask'] & mask != mask)} of {len(combined)} "
                         f"frames that combine a branch")
            if broken:
                listed = " ".join(f"{f['count']}:{f['mask']:x}" for f in broken[:8])
                problems.append(f"undisturbed branches missing from {len(broken)} frames "
                                f"(frame count:mask {listed})")
            dropped = [f["count"] for f in due[first:]
                       if f["words"][6 + f["words"][5]] & mask]
            if dropped:
                problems.append(f"undisturbed branches dropped in mid-symbol in frames {dropped[:4]}")
            if gaps:
                problems.append(f"symbol counter jumps {gaps[:3]} while undisturbed branches tracked")

    # Empty frames up to the last named one. Those of the idle codes after
    # the stimulus are not counted.
    if "empty_max" in expect:
        empty = [f["count"] for f in due if f["mask"] == 0]
        notes.append(f"empty frames {len(empty)}")
        if len(empty) > expect["empty_max"]:
            problems.append(f"{len(empty)} empty frames (counts {empty[:8]}), "
                            f"at most {expect['empty_max']} expected")

    # Frames from the first that combines every enabled branch
    if "full_frames_min" in expect:
        enabled = expected["config"]["enable"]
        first = next((n for n, f in enumerate(due) if f["mask"] == enabled), None)
        if first is None:
            problems.append(f"no frame combines every enabled branch ({enabled:x})")
        else:
            count = len(due) - first
            notes.append(f"{count} frames from the first with mask {enabled:x} (count {due[first]['count']})")
            if count < expect["full_frames_min"]:
                problems.append(f"{count} frames from the first with mask {enabled:x}, "
                                f"expected at least {expect['full_frames_min']}")

    # Outage: some symbol whose frame could still be on its way at the event
    # (two symbols before it, by the latency limit) or any later one has none
    if "outage" in expect:
        hit = event_symbol(expected, expect["outage"]["at_us"])
        seen = {f["symbol"] for f in named}
        latest = max(seen) if seen else -1
        if all(s in seen for s in range(max(hit - 2, 0), latest + 1) if expected["starts"][s] >= 0):
            problems.append(f"every symbol from {hit - 2} on has a frame")

    # Empty frames after a fade or a camera stop. The frame of the event's
    # own symbol, and the last frame before the first transmitted symbol
    # after it, may hold a partly received symbol, so they may combine.
    if "empty_after" in expect:
        hit = event_symbol(expected, expect["empty_after"]["at_us"])
        before = next((n for n, f in enumerate(good) if f["symbol"] == hit - 1), None)
        if before is None:
            problems.append(f"no frame carries symbol {hit - 1}, before the event")
        else:
            following = next((n for n in range(before + 2, len(good))
                              if good[n]["symbol"] is not None and good[n]["symbol"] > hit),
                             len(good))
            inside = good[before + 2:following - 1]
            combined = [f["count"] for f in inside if f["mask"]]
            if combined:
                problems.append(f"frames {combined[:4]} combine branches after the event")
            if not any(f["mask"] == 0 for f in good[before + 1:following]):
                problems.append("no empty frame after the event")
            for f in good[before:following + 1]:
                soft = np.abs(soft_values(f))
                notes.append(f"edge frame {f['count']} mask {f['mask']:x} scale {f['scale']} "
                             f"mean soft {soft.mean():.2f}")

    # Interferer: hard-decision errors only on data carriers near the tone
    if "tone" in expect:
        tone = expect["tone"]
        frequencies = data_frequencies()
        hits = {}
        for frame in named:
            m = frame["mod"] + 1
            soft = soft_values(frame).reshape(-1, 2 * m)
            bits = transmitted_bits(expected["bits"][frame["symbol"]], soft.size).reshape(-1, 2 * m)
            wrong = np.any((soft < 0) != bits.astype(bool), axis=1)
            for d in np.nonzero(wrong)[0]:
                hits[int(frequencies[d])] = hits.get(int(frequencies[d]), 0) + 1
        far = sorted(f for f in hits if abs(f - tone["frequency"]) > tone["span"])
        notes.append("carriers with errors " + (", ".join(f"{f}:{hits[f]}" for f in sorted(hits)) or "none"))
        if far:
            problems.append(f"{len(far)} carriers more than {tone['span']} bins from the tone "
                            f"have errors, {far[:6]}")

    # Wrong signs per frame. A zero soft value is no decision, so it is not
    # counted, and a combining frame that names no symbol fails outright.
    # With erasures, such a frame is named from its nonzero soft values, and
    # one without any carries no decision. Only wrong signs of magnitude_min
    # or more count against max.
    if "wrong_signs" in expect:
        rule = expect["wrong_signs"]
        smallest = max(1, rule.get("magnitude_min", 1))
        frequencies = data_frequencies()
        # from_carrier leaves out the carriers nearer to carrier 0, which
        # interpolate across the gap between the pilots at -8 and +8
        nearest = rule.get("from_carrier", 1)
        counts, watched = [], {f: [] for f in rule.get("carriers", [])}
        judged = [(frame, frame["symbol"]) for frame in named]
        blank = []
        if rule.get("erasures"):
            for frame in due:
                if not frame["mask"] or frame["symbol"] is not None:
                    continue
                symbol = name_from_decisions(frame, expected)
                if symbol is not None:
                    judged.append((frame, symbol))
                elif not soft_values(frame).any():
                    blank.append(id(frame))
            judged.sort(key=lambda item: item[0]["start"])
            notes.append(f"{len(judged) - len(named)} frames named from their nonzero soft values, "
                         f"{len(blank)} without a decision")
        for frame, symbol in judged:
            soft = soft_values(frame)
            bits = transmitted_bits(expected["bits"][symbol], soft.size).astype(bool)
            wrong = ((soft < 0) != bits) & (soft != 0)
            width = 2 * (frame["mod"] + 1)
            outside = np.repeat(np.abs(frequencies) >= nearest, width)
            counted = wrong & (np.abs(soft) >= smallest) & outside
            if counted.any():
                counts.append((frame["count"], int(np.count_nonzero(counted))))
            per_carrier = wrong.reshape(-1, width)
            values = soft.reshape(per_carrier.shape)
            for frequency in watched:
                d = int(np.nonzero(frequencies == frequency)[0][0])
                watched[frequency] += [abs(int(v)) for v in values[d][per_carrier[d]]]
        taken = {id(frame) for frame, _ in judged} | set(blank)
        lost = [f["count"] for f in due if f["mask"] and id(f) not in taken]
        report = [f"carrier {f:+d} wrong {len(v)} times, magnitudes {v[:12]}" for f, v in watched.items()]
        notes += report
        worst = max((signs for _, signs in counts), default=0)
        if worst > rule.get("max", 0) or lost:
            listed = " ".join(f"{count}:{signs}" for count, signs in counts[:12])
            problems.append(f"wrong signs{f' of magnitude {smallest} or more' if smallest > 1 else ''}"
                            f"{f' on carriers from {nearest} out' if nearest > 1 else ''} "
                            f"in {len(counts)} of {len(judged)} frames (frame count:signs {listed})"
                            + (f", combining frames {lost[:6]} name no symbol" if lost else "")
                            + "".join(f", {text}" for text in report))

    if "frames_after" in expect:
        count = sum(1 for f in good if f["start"] > after(expect["frames_after"]["at_us"]))
        if count < expect["frames_after"]["count"]:
            problems.append(f"{count} frames after {expect['frames_after']['at_us']} us, "
                            f"expected {expect['frames_after']['count']}")

    # Frames that name a transmitted symbol starting inside each interval and
    # combine the given branches, so frames of the idle tail cannot stand in
    for rule in expect.get("combined_in", []):
        low, high = rule["from_us"] * 96.0, rule["to_us"] * 96.0
        count = sum(1 for f in named if low <= expected["starts"][f["symbol"]] < high and f["mask"] == rule["mask"])
        if count < rule["count"]:
            problems.append(f"{count} frames of symbols from {rule['from_us']} to {rule['to_us']} us with mask "
                            f"{rule['mask']:x}, expected at least {rule['count']}")

    if "continuous_from_us" in expect:
        tail = [f for f in good if f["start"] > after(expect["continuous_from_us"])]
        for a, b in zip(tail, tail[1:]):
            if (b["count"] - a["count"]) % 65536 != 1 or b["start"] - a["start"] > 1.5 * period_ps:
                problems.append(f"frames not continuous between {a['start']} and {b['start']} ps")
                break
        if len(tail) < 2:
            problems.append("too few frames to show continuity")

    # Gain settling: every branch's last code change while symbols arrive
    # comes within this many symbol periods of the first stimulus sample
    if "agc_settled" in expect:
        last = max(s + 1024 + g for s, g in zip(expected["starts"], guards) if s >= 0)
        end_ps = after((last + 64) / 96.0)
        settled = []
        for branch in range(4):
            changes = []
            with open(f"{run_dir}/gain{branch}.txt") as handle:
                for number, line in enumerate(handle, 1):
                    fields = line.split()
                    if len(fields) != 4 or fields[0] not in "RG":
                        raise ValueError(f"gain{branch}.txt:{number}: unparsed line {line.strip()!r}")
                    if fields[0] == "G" and lead_ps <= int(fields[1]) <= end_ps:
                        changes.append(int(fields[1]))
            settled.append((max(changes) - lead_ps) / period_ps if changes else 0.0)
        notes.append("gain settled after " + ", ".join(f"{value:.1f}" for value in settled) + " symbols")
        late = [b for b, value in enumerate(settled) if value > expect["agc_settled"]]
        if late:
            problems.append(f"gain of branches {late} still moving after {expect['agc_settled']} symbols")

    # Gain code in force at the end of the last transmitted symbol, per branch
    if "final_codes" in expect:
        last = max(s + 1024 + g for s, g in zip(expected["starts"], guards) if s >= 0)
        end_ps = after((last + 64) / 96.0)
        finals = []
        for branch in range(4):
            code = None
            with open(f"{run_dir}/gain{branch}.txt") as handle:
                for number, line in enumerate(handle, 1):
                    fields = line.split()
                    if len(fields) != 4 or fields[0] not in "RG":
                        raise ValueError(f"gain{branch}.txt:{number}: unparsed line {line.strip()!r}")
                    if int(fields[1]) <= end_ps:
                        code = int(fields[3], 16)
            finals.append(code)
        notes.append("final codes " + ", ".join(str(c) for c in finals))
        if finals != list(expect["final_codes"]):
            problems.append(f"final gain codes {finals}, expected {expect['final_codes']}")

    # Both PLLs locked and every DCO active at the end of every scenario
    status = last_read(reads, 0x03)
    if status is None:
        problems.append("STATUS was never read")
    elif status & 0x3F00 != 0x3F00:
        problems.append(f"STATUS {status:04x} lacks a PLL lock or an active DCO")

    alarm = last_read(reads, 0x04)
    if "alarm_set" in expect or "alarm_clear" in expect:
        if alarm is None:
            problems.append("IRQ_STATUS was never read")
        else:
            if alarm & expect.get("alarm_set", 0) != expect.get("alarm_set", 0):
                problems.append(f"IRQ_STATUS {alarm:04x} lacks bits {expect['alarm_set']:04x}")
            if alarm & expect.get("alarm_clear", 0):
                problems.append(f"IRQ_STATUS {alarm:04x} has bits of {expect['alarm_clear']:04x} set")

    # Interrupt pin at the end of the run
    if "irq_n" in expect:
        log = pathlib.Path(run_dir, "sim.log").read_text(errors="replace")
        pins = [line for line in log.splitlines() if line.startswith("TB PINS ")]
        level = pins[-1].split("irq_n=")[-1].strip() if pins and "irq_n=" in pins[-1] else None
        if level not in ("0", "1"):
            problems.append(f"irq_n level at the end not found in sim.log ({level})")
        elif int(level) != expect["irq_n"]:
            problems.append(f"irq_n {level} at the end, expected {expect['irq_n']}")

    # Window slips in the direction of the drift, from the window starts of
    # each timing unit. A slip back on the next symbol is reported, not failed.
    if "slips" in expect:
        counts = []
        direction = expect["slips"]["direction"]
        last = len(expected["starts"]) - 1
        end = expected["starts"][last] + 1024 + guards[last] - 1
        for branch in expect["slips"]["branches"]:
            index = end + round(expected["adc"][branch]["delay_samples"])
            stream_end_ps = times[branch].get(index)
            if stream_end_ps is None:
                problems.append(f"no ADC pin time for the last stream sample of branch {branch}")
                continue
            branch_windows = read_windows(run_dir, branch)
            slips = window_slips(branch_windows, stream_end_ps)
            net = sum(slips) * direction
            counts.append(f"{net}/{sum(1 for s in slips if s != direction)}")
            if net < expect["slips"]["min"]:
                problems.append(f"branch {branch} slipped {net} times net with the drift, "
                                f"expected at least {expect['slips']['min']}")

            # SLIPS b also counts a slip decided after the last window
            every = len(window_slips(branch_windows, float("inf")))
            register = last_read(reads, 0x46 + 16 * branch)
            if register is None:
                problems.append(f"SLIPS {branch} was never read")
            elif (register - every) % 65536 > 1:
                problems.append(f"SLIPS {branch} reads {register}, the windows show {every} slips")
        notes.append("slips with/against " + ",".join(counts))

    if "snapshot" in expect:
        problems += check_snapshot(expect["snapshot"], run_dir, reads)
    problems += check_counts(expected, fetch_times(reads), words, frames, cuts, windows)

    # Frame errors read at the end, after a host reset cleared them
    if "frame_errors_max" in expect:
        for adc in range(4):
            value = last_read(reads, 0x23 + 8 * adc)
            if value is None or value > expect["frame_errors_max"]:
                problems.append(f"final FRAME_ERRORS {adc} read {value}, expected at most {expect['frame_errors_max']}")

    # Eye scans: a bounded eye, its centre in range and written back
    for scan in expect.get("eye", []):
        adc, lane = scan["adc"], scan["lane"]
        points, centre = read_eye(f"{run_dir}/eye.txt", adc, lane)
        if not points:
            problems.append(f"no eye scan of ADC {adc} lane {lane}")
            continue
        if not any(count for _, count in points):
            problems.append(f"eye scan of ADC {adc} lane {lane} found no error at any tap")
        low, high = scan["centre"]
        if centre is None or not low <= centre <= high:
            problems.append(f"eye centre of ADC {adc} lane {lane} is {centre}, expected {low} to {high}")
            continue
        address = 0x20 + 8 * adc + (2 if lane == 4 else lane // 2)
        field = 0 if lane == 4 else 8 * (lane % 2)
        kept = last_read(reads, address)
        if kept is None or (kept >> field) & 0x7F != centre:
            problems.append(f"tap register {address:02x} does not hold the eye centre {centre}")
        edges = [tap for tap, count in points if count]
        notes.append(f"eye ADC {adc} lane {lane} errors at taps {edges}, centre {centre}")

    # Restarts of every branch between the first two RESTARTS b reads, or
    # up to the first when there is one. The scenario places them before
    # the idle codes after the stimulus, which restart every branch.
    if "restarts_max" in expect or expect.get("report_restarts"):
        counts = []
        for b in range(4):
            values = [value for _, where, value in reads if where == 0x41 + 16 * b]
            if len(values) >= 3:
                counts.append((values[1] - values[0]) % 65536)
            else:
                counts.append(values[0] if len(values) == 2 else None)
        notes.append("restarts " + ",".join("?" if c is None else str(c) for c in counts))
        if None in counts:
            problems.append("RESTARTS b was never read")
        elif max(counts) > expect.get("restarts_max", max(counts)):
            problems.append(f"restarts {counts}, at most {expect['restarts_max']} expected")

    # Share of the frames that combine a branch in which branch b is one
    for branch, (low, high) in expect.get("branch_share", {}).items():
        combined = [f for f in due if f["mask"]]
        share = sum(1 for f in combined if has(f, int(branch))) / len(combined) if combined else 0.0
        notes.append(f"branch {branch} in {share:.2f} of {len(combined)} frames that combine a branch")
        if not low <= share <= high:
            problems.append(f"branch {branch} in {share:.2f} of the frames, expected {low} to {high}")

    # Capture FIFO fill at its highest read, per branch
    if "capture_fill_min" in expect:
        peaks = []
        for b in range(4):
            values = [value for _, where, value in reads if where == 0x42 + 16 * b]
            peaks.append(max(values) if values else None)
        notes.append("capture fill peaks " + ",".join("?" if v is None else str(v) for v in peaks))
        low = [b for b, v in enumerate(peaks) if v is None or v < expect["capture_fill_min"]]
        if low:
            problems.append(f"capture fill of branches {low} never read at "
                            f"{expect['capture_fill_min']} or above")

    # Scheduled reads with the words they must return
    if any("values" in item for item in expect.get("reads", [])):
        found, extra = check_read_values(expect["reads"], reads, lead_ps)
        problems += found
        notes += extra

    if expect.get("report_fill"):
        fill = [last_read(reads, 0x43 + 16 * b) for b in range(4)]
        notes.append("combiner fill " + ",".join("?" if v is None else str(v) for v in fill))

    if "iq_rejection" in expect:
        gain_db, phase_deg, least_db = expect["iq_rejection"]
        figures = []
        for b in range(4):
            gain = last_read(reads, IQ_GAIN + 16 * b)
            phase = last_read(reads, IQ_PHASE + 16 * b)
            if gain is None or phase is None:
                problems.append(f"IQ_GAIN or IQ_PHASE of branch {b} was never read")
                continue
            figure = image_rejection_db(gain_db, phase_deg, signed16(gain), signed16(phase))
            figures.append(f"{figure:.1f}")
            if not figure >= least_db:
                problems.append(f"branch {b} image rejection {figure:.1f} dB from its "
                                f"registers, below {least_db} dB")
        notes.append("image rejection dB " + ",".join(figures))

    if "iq_zero" in expect:
        for b in range(4):
            terms = (last_read(reads, IQ_GAIN + 16 * b), last_read(reads, IQ_PHASE + 16 * b))
            if None in terms:
                problems.append(f"IQ_GAIN or IQ_PHASE of branch {b} was never read")
            elif (terms == (0, 0)) != (b in expect["iq_zero"]):
                problems.append(f"branch {b} I/Q terms read {terms[0]:04x} {terms[1]:04x}, "
                                f"expected {'zero' if b in expect['iq_zero'] else 'moved'}")

    found, extra = expect_review.check(expected, run_dir, lead_ps, reads, good, times)
    problems += found
    notes += extra
    return problems, notes


# ----------------------------------------------------------------------------
# I/Q correction
# ----------------------------------------------------------------------------

IQ_GAIN  = 0x4C
IQ_PHASE = 0x4D


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def image_rejection_db(gain_db, phase_deg, gain, phase):
    """Image rejection of the front end on the channel's imbalance.

    gain and phase are the register values in 2^-16. The channel splits the
    imbalance evenly between the axes (cofdm.channel), and the front end
    forms q' = (1 + a) q - p i.
    """
    half = np.radians(phase_deg) / 2
    g = 10 ** (gain_db / 40)
    a, p = gain / 65536, phase / 65536
    ix, iy = g * np.cos(half), -g * np.sin(half)
    qx, qy = -np.sin(half) / g, np.cos(half) / g
    ox = ix + 1j * ((1 + a) * qx - p * ix)
    oy = iy + 1j * ((1 + a) * qy - p * iy)
    alpha, beta = (ox - 1j * oy) / 2, (ox + 1j * oy) / 2
    if beta == 0:
        return np.inf
    return float(10 * np.log10(abs(alpha) ** 2 / abs(beta) ** 2))
