# =============================================================================
# frames.py : output link decoder and frame checker
# =============================================================================

import argparse
import json
import math
import re
import sys
import zlib
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from . import plan, qam, receiver

FIRST               = 0xE
BODY                = 0xC
FILL                = 0x8
SYNC                = (0x1ACF, 0xFC1D)
HEADER_WORDS        = 6
TRAILER_WORDS       = 5
CRC_WORDS           = 2
NOT_DROPPED         = 0xFFFF
TOLERANCE           = 48
TIME_MASK           = (1 << 24) - 1
SEARCH_AHEAD        = 4
EARLY_WINDOW        = 52
RESET_BITS          = {"combiner": 9, "transmitter": 10}
SCLK_PS             = 1e12 / 12e6
# The controller holds a domain for up to 0.85 us after the clearing write,
# and the link words of that time reach the decoder later still.
RESET_TAIL_PS       = 1.0e6
CUT_DOMAINS         = {"complemented CRC": "combiner", "no CRC": "transmitter"}

LINK_LINE     = re.compile(
    r"^(?:(\d+)\s+)?([0-9A-Fa-f])\s+([0-9A-Fa-f]{4})$")
CAPTURE_LINE  = re.compile(
    r"^([0-9A-Fa-f]{1,6})\s+([01])\s+([0-9A-Fa-f]{3})\s+([0-9A-Fa-f]{3})$")
SETTING_VALUES = (r"([01])\s+([0-7])\s+([01])\s+([0-9A-Fa-f]{2})\s+([01])"
                  r"\s+([01])\s+([0-9A-Fa-f]{2})$")
RELEASE_LINE  = re.compile(r"^R\s+(\d+)\s+" + SETTING_VALUES)
CHANGE_LINE   = re.compile(
    r"^S\s+([0-9A-Fa-f]{6}|------)\s+([01])\s+([01])\s+" + SETTING_VALUES)
GAIN_LINE     = re.compile(r"^([RG])\s+(\d+)\s+([0-9A-Fa-f]{6}|------|0)\s+([0-9A-Fa-f]{2})$")
IQ_RELEASE    = re.compile(r"^R\s+([01])\s+([01])$")
IQ_CHANGE     = re.compile(r"^C\s+(\d+)\s+([01])\s+([01])$")


class CheckError(Exception):
    pass


@dataclass
class Cut:
    line: int
    start: int
    last: int
    end: int
    size: int
    form: str
    problems: list = field(default_factory=list)


@dataclass
class Frame:
    line: int
    words: np.ndarray
    problems: list = field(default_factory=list)
    start: int = None
    end: int = None
    times: list = field(default_factory=list)

    @property
    def count(self):
        return int(self.words[2])

    @property
    def mod(self):
        return int(self.words[3]) >> 14

    @property
    def guard(self):
        return 64 if (int(self.words[3]) >> 13) & 1 else 128

    @property
    def mask(self):
        return int(self.words[3]) & 0xF

    @property
    def scale(self):
        return int(self.words[4])

    @property
    def length(self):
        return int(self.words[5])

    @property
    def trailer(self):
        start = HEADER_WORDS + self.length
        return [int(w) for w in self.words[start:start + TRAILER_WORDS]]

    @property
    def drop(self):
        return self.trailer[0] & 0xF

    @property
    def first(self):
        return self.trailer[1:]

    def soft(self):
        payload = self.words[HEADER_WORDS:HEADER_WORDS + self.length]
        nibbles = np.stack([(payload >> shift) & 0xF
                            for shift in (12, 8, 4, 0)], axis=1).reshape(-1)
        return np.where(nibbles >= 8, nibbles.astype(np.int64) - 16, nibbles)


def crc32_words(words):
    data = b"".join(int(w).to_bytes(2, "big") for w in words)
    return zlib.crc32(data) & 0xFFFFFFFF


# -----------------------------------------------------------------------------
# Link decoding
# -----------------------------------------------------------------------------

def read_link(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"link file {path} missing")
    words = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        match = LINK_LINE.match(text.strip())
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line {text!r}")
        time = int(match.group(1)) if match.group(1) else None
        words.append((number, int(match.group(2), 16), int(match.group(3), 16),
                      time))
    if not words:
        raise CheckError(f"link file {path} is empty")
    return words


def check_frame(frame):
    words = frame.words
    if tuple(int(w) for w in words[:2]) != SYNC:
        frame.problems.append("sync words wrong")
    m = qam.bits_per_axis(frame.mod)
    if frame.length != 350 * m:
        frame.problems.append(f"length {frame.length} is not 350 x {m}")
    if (int(words[3]) >> 4) & 0x1FF:
        frame.problems.append("reserved header bits set")
    body = words[:HEADER_WORDS + frame.length + TRAILER_WORDS]
    crc = (int(words[-2]) << 16) | int(words[-1])
    if crc32_words(body) != crc:
        frame.problems.append(f"CRC {crc:08X}, computed {crc32_words(body):08X}")
    soft = frame.soft()
    if np.any(soft == -8):
        frame.problems.append("soft value code 1000 sent")
    drop = frame.drop
    if frame.trailer[0] & ~0xF:
        frame.problems.append("reserved trailer bits set")
    for b, first in enumerate(frame.first):
        dropped = (drop >> b) & 1
        if dropped and not 0 <= first < plan.DATA_CARRIERS:
            frame.problems.append(f"branch {b} dropped at carrier {first}")
        if not dropped and first != NOT_DROPPED:
            frame.problems.append(f"branch {b} not dropped but first {first:04X}")
        if dropped and not (frame.mask >> b) & 1:
            frame.problems.append(f"branch {b} dropped but not in the mask")


def cut_frame(frame, gaps, trailing):
    """A frame that the next first word cut short, with the form of its end.

    After a combiner reset the frame ends with at least two fill words and
    the complement of the CRC over its words, and the next first word
    follows at once. After a transmitter reset it ends without a CRC and
    fill words follow.
    """
    words, times = frame.words, frame.times
    form, last = "no CRC", times[-1]
    if len(words) >= 3:
        crc = (words[-2] << 16) | words[-1]
        body = crc32_words(words[:-2])
        if crc == body:
            form = "good CRC"
        elif crc == body ^ 0xFFFFFFFF and gaps[-2] >= 2 and gaps[-1] == 0 \
                and trailing == 0:
            form, last = "complemented CRC", times[-3]
    cut = Cut(line=frame.line, start=frame.start, last=last, end=times[-1],
              size=len(words), form=form)
    if form == "no CRC" and not trailing:
        cut.problems.append("no fill word after it")
    if tuple(words[:2]) != SYNC[:len(words[:2])]:
        cut.problems.append("sync words wrong")
    return cut


def decode_link(words, cuts=None):
    """Frames and framing problems from the link words.

    With a cuts list, a frame cut short by the next first word is listed
    there as a Cut instead of as a problem.
    """
    frames = []
    problems = []
    current = None
    expected = None
    gaps = []
    fills = 0
    for number, pattern, data, time in words:
        if pattern == FILL:
            if data:
                problems.append(f"line {number}: fill word carries {data:04X}")
            fills += 1
            continue
        if pattern == FIRST:
            if current is not None and cuts is not None:
                cuts.append(cut_frame(current, gaps, fills))
            elif current is not None:
                problems.append(f"line {current.line}: frame cut short at "
                                f"line {number}")
            current = Frame(line=number, words=[data], start=time, times=[time])
            gaps = [fills]
            fills = 0
            expected = None
            continue
        if pattern != BODY:
            problems.append(f"line {number}: frame pattern {pattern:X}")
            continue
        if current is None:
            problems.append(f"line {number}: frame word outside a frame")
            continue
        current.words.append(data)
        current.times.append(time)
        gaps.append(fills)
        fills = 0
        if len(current.words) == HEADER_WORDS:
            expected = HEADER_WORDS + data + TRAILER_WORDS + CRC_WORDS
        if expected is not None and len(current.words) == expected:
            current.words = np.array(current.words, dtype=np.uint16)
            current.end = time
            check_frame(current)
            frames.append(current)
            current = None
            expected = None
    if current is not None:
        problems.append(f"line {current.line}: frame incomplete at the end "
                        f"of the link")
    return frames, problems


# -----------------------------------------------------------------------------
# Captured streams
# -----------------------------------------------------------------------------

def signed12(value):
    return value - 4096 if value >= 2048 else value


def read_capture(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"capture file {path} missing")
    rows = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        match = CAPTURE_LINE.match(text.strip())
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line {text!r}")
        rows.append((int(match.group(1), 16), int(match.group(2)),
                     signed12(int(match.group(3), 16)),
                     signed12(int(match.group(4), 16))))
    if not rows:
        raise CheckError(f"capture file {path} is empty")
    table = np.array(rows, dtype=np.int64)
    return {"time": table[:, 0], "disc": table[:, 1].astype(bool),
            "i": table[:, 2], "q": table[:, 3]}


# -----------------------------------------------------------------------------
# Model symbols
# -----------------------------------------------------------------------------

def carrier_count(symbol):
    records = symbol.get("records")
    if records is None or len(records) == 0:
        return 0
    return int(np.sum(records["kind"] == 0))


def unwrap(times):
    """Continue timestamps across wraps and datapath counter clears."""
    out = []
    offset = 0
    previous = None
    for t in times:
        if previous is not None and t < previous:
            offset += 1 << 24
        previous = t
        out.append(t + offset)
    return out


def group_symbols(branch_symbols):
    """Branch symbols grouped by timestamp as the combiner admits them."""
    pool = []
    for b, symbols in enumerate(branch_symbols):
        tracking = [s for s in symbols if carrier_count(s) > 0]
        times = unwrap([int(s["time"]) & TIME_MASK for s in tracking])
        pool.extend((t, b, s) for t, s in zip(times, tracking))
    pool.sort(key=lambda item: (item[0], item[1]))

    groups = []
    used = [False] * len(pool)
    for n, (t0, _, _) in enumerate(pool):
        if used[n]:
            continue
        members = {}
        for k in range(n, len(pool)):
            t, b, symbol = pool[k]
            if t - t0 > TOLERANCE:
                break
            if not used[k] and b not in members:
                members[b] = symbol
                used[k] = True
        groups.append({"time": t0 & TIME_MASK, "members": members})
    return groups


def signed_difference(a, b):
    difference = (a - b) & TIME_MASK
    return difference - (1 << 24) if difference >> 23 else difference


def early(group, anchor):
    """The combiner discards a start earlier than 52 samples before the one
    it expects a symbol after the last set.

    The reference lapses when every member of the last set has been reset
    since, which a datapath reset does to all of them. It is judged here from
    the members of the candidate group that belong to the last set, each of
    which must come from a later reset segment of its branch.
    """
    if anchor is None:
        return False
    time, guard, segments = anchor
    shared = [b for b in group["members"] if b in segments]
    if shared and all(group["members"][b].get("segment", 0) > segments[b] for b in shared):
        return False
    expected = time + plan.symbol_length(guard)
    return signed_difference(group["time"], expected) < -EARLY_WINDOW


def trimmed(symbol, first, pilots=plan.PILOT_CARRIERS):
    """Branch symbol aborted after data carrier first - 1.

    A drop among the pilots gives first = 0 with `pilots` of them combined.
    """
    records = symbol["records"]
    carriers = np.nonzero(records["kind"] == 0)[0]
    keep = plan.PILOT_CARRIERS + first if first else pilots
    cut = carriers[keep] if keep < carriers.size else len(records)
    out = dict(symbol)
    out["records"] = records[:cut]
    out["abort"] = True
    return out


def failing(group):
    """Mask of the group's branch symbols whose pilots failed the quality test."""
    return sum(1 << b for b, symbol in group["members"].items()
               if symbol.get("fail"))


def model_words(unit, frame, group, config, pilots=plan.PILOT_CARRIERS):
    """Frame words of the model for a frame's branches and the group's failing ones.

    A branch whose pilots failed takes part in the admission without being
    combined, so it is given to the model beside the frame's own branches.
    """
    branches = []
    enable = frame.mask | failing(group)
    for b in range(receiver.BRANCHES):
        if not (enable >> b) & 1:
            branches.append([])
            continue
        symbol = group["members"][b]
        if (frame.drop >> b) & 1:
            symbol = trimmed(symbol, frame.first[b], pilots)
        branches.append([symbol])
    local = dict(config, mod=frame.mod, guard=frame.guard, enable=enable)
    combined = unit.combine(branches, local, qam256=frame.mod == 3)
    if len(combined) != 1:
        raise CheckError(f"combiner model gave {len(combined)} symbols for "
                         f"one group")
    symbol = dict(combined[0])
    symbol["count"] = frame.count
    return unit.frames([symbol])[0], symbol


def unforeseen_drops(frame, group):
    """Drops of branches whose own symbol the model sends whole."""
    return [f"frame at line {frame.line} (count {frame.count}) drops branch "
            f"{b} at carrier {frame.first[b]}, whose model symbol is not "
            f"aborted"
            for b in range(receiver.BRANCHES)
            if (frame.drop >> b) & 1 and not group["members"][b].get("abort")]


def pilot_counts(frame, group):
    """Pilot counts to try for the branches that a frame drops among its pilots.

    The trailer gives first = 0 however many pilots of the branch were
    combined, which depends on the clock phases when its FIFO is emptied by
    a reset. Branches emptied together run dry at the same pilot.
    """
    among = [b for b in range(receiver.BRANCHES)
             if (frame.drop >> b) & 1 and frame.first[b] == 0
             and carrier_count(group["members"][b]) > plan.PILOT_CARRIERS]
    if not among:
        return [plan.PILOT_CARRIERS]
    return [plan.PILOT_CARRIERS] + list(range(plan.PILOT_CARRIERS))


def read_settings(path):
    """Releases from reset and setting changes of one timing unit, in order."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"settings file {path} missing")
    entries = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        text = text.strip()
        release = RELEASE_LINE.match(text)
        change = CHANGE_LINE.match(text)
        if release:
            index, fields = int(release.group(1)), release.groups()[1:]
            entries.append(("R", index, None, None, setting_values(fields)))
        elif change:
            last = None if change.group(1) == "------" else int(change.group(1), 16)
            moments = (change.group(2) == "1", change.group(3) == "1")
            entries.append(("S", last, *moments, setting_values(change.groups()[3:])))
        else:
            raise CheckError(f"{path}:{number}: unparsed line {text!r}")
    if not entries or entries[0][0] != "R":
        raise CheckError(f"{path}: no release from reset before the first line")
    return entries


def setting_values(fields):
    guard64, early, enable, gain, loss, auto, target = fields
    return {"guard": 64 if guard64 == "1" else 128, "early": int(early),
            "enable": enable == "1", "gain": int(gain, 16), "loss": loss == "1",
            "auto": auto == "1", "target": int(target, 16)}


def segments(stream, entries, resets, b):
    """Samples between the releases of branch b from reset, with their settings.

    Each release must follow a listed reset of the branch or the datapath,
    and its first sample must carry the discontinuity flag.
    """
    time = stream["time"]
    count = time.size
    releases = [n for n, entry in enumerate(entries) if entry[0] == "R"]
    listed = [r for r in resets if r["domain"] in (f"branch{b}", "datapath")]
    if len(releases) - 1 != len(listed):
        raise CheckError(f"branch {b}: {len(releases) - 1} releases from reset, "
                         f"{len(listed)} resets listed")
    cleared = int(np.count_nonzero(time[1:] < time[:-1]))
    whole = sum(1 for r in listed if r["domain"] == "datapath")
    if cleared > whole:
        raise CheckError(f"capture {b}: timestamps cleared {cleared} times, "
                         f"{whole} datapath resets listed")

    edges = [entries[n][1] for n in releases] + [count]
    if edges[0] != 0:
        raise CheckError(f"capture {b}: {edges[0]} samples before the first "
                         f"release from reset")
    result = []
    for k, n in enumerate(releases):
        first, last = edges[k], edges[k + 1]
        if not first <= last <= count:
            raise CheckError(f"capture {b}: release at sample {first} out of order")
        if first < count and first > 0 and not stream["disc"][first]:
            raise CheckError(f"capture {b}: sample {first} after a reset is "
                             f"not flagged")
        stop = releases[k + 1] if k + 1 < len(releases) else len(entries)
        changes = []
        position = first
        for kind, last_time, in_cycle, next_cycle, values in entries[n + 1:stop]:
            after = -1
            if last_time is not None:
                found = np.nonzero(time[position:last] == last_time)[0]
                if found.size == 0:
                    raise CheckError(f"capture {b}: no sample {last_time:06X} "
                                     f"for a setting change")
                position += int(found[0])
                after = position - first
            changes.append(receiver.Change(after, in_cycle, next_cycle, values))
        settings = receiver.Settings(entries[n][4], changes,
                                     flush=k + 1 < len(releases))
        result.append((first, last, settings))
    return result


def read_iq_settings(path):
    """I/Q settings of one front end: per release, (sample, freeze, zero)."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"I/Q settings file {path} missing")
    releases = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        text = text.strip()
        release = IQ_RELEASE.match(text)
        change = IQ_CHANGE.match(text)
        if release:
            releases.append([(0, release.group(1) == "1", release.group(2) == "1")])
        elif change and releases:
            releases[-1].append((int(change.group(1)), change.group(2) == "1",
                                 change.group(3) == "1"))
        else:
            raise CheckError(f"{path}:{number}: unparsed line {text!r}")
    return releases


def run_segments(config, streams, entries, resets, iq=None, codes=None):
    """Branch symbols, each branch restarted at its releases from reset.

    With a codes list, the gain codes that each segment's model loaded are
    appended to it, one list per branch holding one list per segment.
    """
    result = []
    for b, stream in enumerate(streams):
        symbols = []
        loaded = []
        parts_of_b = list(segments(stream, entries[b], resets, b))
        if iq is not None and len(iq[b]) != len(parts_of_b):
            raise CheckError(f"branch {b}: {len(iq[b])} I/Q releases against "
                             f"{len(parts_of_b)} releases from reset")
        for segment, (first, last, settings) in enumerate(parts_of_b):
            if iq is not None:
                settings.iq = iq[b][segment]
            unit = receiver.Receiver(config, fixed=True)
            part = {key: value[first:last] for key, value in stream.items()}
            parts = [receiver.empty_stream()] * receiver.BRANCHES
            parts[b] = part
            plan = [None] * receiver.BRANCHES
            plan[b] = settings
            for symbol in unit.run_branches(parts, plan)[b]:
                symbol["segment"] = segment
                symbols.append(symbol)
            loaded.append([code for _, code in unit.branches[b].unit.agc.codes])
        result.append(symbols)
        if codes is not None:
            codes.append(loaded)
    return result


# -----------------------------------------------------------------------------
# Gain codes
# -----------------------------------------------------------------------------

def read_gains(path):
    """Gain codes of one branch as loaded, one list per release from reset."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"gain file {path} missing")
    runs = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        match = GAIN_LINE.match(text.strip())
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line {text!r}")
        if match.group(1) == "R":
            runs.append([int(match.group(4), 16)])
        elif not runs:
            raise CheckError(f"{path}:{number}: gain change before the release from reset")
        else:
            runs[-1].append(int(match.group(4), 16))
    if not runs:
        raise CheckError(f"{path}: no release from reset")
    return runs


def check_gains(design, model):
    """Every segment's codes against the model's, in order.

    The model may load one code more at the end of a segment, decided at one
    of the last samples captured, which the design had not yet put on its
    pins when the run stopped.
    """
    problems = []
    for b, (runs, segments_codes) in enumerate(zip(design, model)):
        if len(runs) != len(segments_codes):
            problems.append(f"branch {b}: {len(runs)} releases in the gain file, "
                            f"{len(segments_codes)} model segments")
            continue
        for segment, (seen, wanted) in enumerate(zip(runs, segments_codes)):
            if seen == wanted or seen == wanted[:-1]:
                continue
            differ = next((k for k, (a, c) in enumerate(zip(seen, wanted)) if a != c),
                          min(len(seen), len(wanted)))
            problems.append(f"branch {b} segment {segment}: gain codes differ at "
                            f"change {differ}, design {seen[differ:differ + 3]}, "
                            f"model {wanted[differ:differ + 3]}")
    return problems


def reset_windows(resets, domain, capture_dir):
    """Link time span in ps in which each listed reset of a domain acts.

    A span runs from the last SCLK edge of the RESET write that sets the
    domain's bit to that of the write that clears it, plus the tail.
    """
    listed = [r for r in resets if r["domain"] == domain]
    if not listed:
        return []
    path = Path(capture_dir) / "resets.txt"
    if not path.is_file():
        raise CheckError(f"{path} missing, {len(listed)} {domain} resets listed")
    bit = RESET_BITS[domain]
    windows = []
    begin = None
    for number, text in enumerate(path.read_text().splitlines(), 1):
        fields = text.split()
        if len(fields) != 2 or not fields[0].isdigit():
            raise CheckError(f"{path}:{number}: unparsed line {text!r}")
        edge = int(fields[0]) - 3 * SCLK_PS
        held = bool(int(fields[1], 16) >> bit & 1)
        if held and begin is None:
            begin = edge
        elif not held and begin is not None:
            windows.append((begin, edge + RESET_TAIL_PS))
            begin = None
    if begin is not None:
        raise CheckError(f"{path}: {domain} reset never cleared")
    if len(windows) != len(listed):
        raise CheckError(f"{path}: {len(windows)} {domain} resets written, "
                         f"{len(listed)} listed")
    return windows


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def compare(frame, words):
    if words.size != frame.words.size:
        return f"{frame.words.size} words, model {words.size}"
    differ = np.nonzero(words != frame.words)[0]
    if differ.size == 0:
        return None
    first = int(differ[0])
    return (f"{differ.size} words differ, first at word {first} "
            f"({int(frame.words[first]):04X}, model {int(words[first]):04X})")


def check_counts(frames, cuts, resets, windows):
    """The symbol counter rises by one from frame to frame, and frames are
    cut only where a reset allows it.

    The counter may restart at 0 once for each combiner reset listed. Across
    each transmitter reset, whose frames in flight are lost, it may step
    once.
    """
    allowed = sum(1 for r in resets if r["domain"] == "combiner")
    problems = []
    restarts = 0
    open_windows = list(windows.get("transmitter", []))
    for previous, frame in zip(frames, frames[1:]):
        if frame.count == (previous.count + 1) & 0xFFFF:
            continue
        if frame.count == 0 and restarts < allowed:
            restarts += 1
            continue
        if previous.end is None or frame.start is None:
            problems.append(f"line {frame.line}: count {frame.count} after "
                            f"{previous.count}, and the link has no word times")
            continue
        hit = [w for w in open_windows
               if previous.end < w[1] and frame.start > w[0]]
        step = (frame.count - previous.count) & 0xFFFF
        if hit and 1 < step < 0x8000:
            open_windows.remove(hit[0])
            continue
        problems.append(f"line {frame.line}: count {frame.count} after "
                        f"{previous.count}")
    return problems + check_cuts(cuts, windows)


def check_cuts(cuts, windows):
    """Each reset window of a domain (windows maps domain to spans) takes at
    most one cut frame of that domain's form whose last word before the cut
    was sent inside it."""
    problems = []
    spare = {domain: list(spans) for domain, spans in windows.items()}
    for cut in cuts:
        name = f"line {cut.line}: frame cut short after {cut.size} words with {cut.form}"
        problems.extend(f"{name}, {p}" for p in cut.problems)
        domain = CUT_DOMAINS.get(cut.form)
        if domain is None:
            problems.append(f"{name}, which no reset gives")
            continue
        if cut.last is None:
            problems.append(f"{name}, and the link has no word times")
            continue
        hit = [w for w in spare.get(domain, []) if w[0] <= cut.last <= w[1]]
        if not hit:
            problems.append(f"{name}, last word outside every {domain} reset")
            continue
        spare[domain].remove(hit[0])
    return problems


# -----------------------------------------------------------------------------
# Windows against the transmitted symbols
# -----------------------------------------------------------------------------

MATCH_RUN = 64


class WindowPlaces:
    """Where each branch's windows start against the transmitted symbols.

    The capture index of ADC sample 0 is found from the codes of the
    scenario's ADC file, so the check holds only for ADC clocks at the
    camera's rate with no wander and no capture reset.
    """

    def __init__(self, expected, streams, case_dir, spread=0):
        self.expected = expected
        self.streams = streams
        self.spread = int(spread)
        self.offsets = []
        for b, stream in enumerate(streams):
            adc = expected["adc"][b]
            if adc["adc_ppm"] or adc["wander_ps"] or expected["resets"]:
                raise CheckError(f"branch {b}: windows are placed only with ADC clocks "
                                 f"at 0 ppm, no wander and no reset")
            codes = []
            path = Path(case_dir) / f"adc{b}.hex"
            if not path.is_file():
                raise CheckError(f"{path} missing")
            for text in path.read_text().splitlines()[:MATCH_RUN]:
                first, second = text.split()
                codes.append((signed12(int(first, 16)), signed12(int(second, 16))))
            codes = np.array(codes, dtype=np.int64)
            pairs = np.stack([stream["i"], stream["q"]], axis=1)
            found = None
            for start in np.nonzero((pairs[:, 0] == codes[0, 0]) &
                                    (pairs[:, 1] == codes[0, 1]))[0]:
                if np.array_equal(pairs[start:start + len(codes)], codes):
                    found = int(start)
                    break
            if found is None:
                raise CheckError(f"branch {b}: capture does not hold the first "
                                 f"{MATCH_RUN} ADC codes")
            self.offsets.append(found)

    def adc_index(self, b, time):
        hits = np.nonzero(self.streams[b]["time"] == (int(time) & TIME_MASK))[0]
        if hits.size != 1:
            raise CheckError(f"branch {b}: window time {time:06x} found "
                             f"{hits.size} times in the capture")
        return int(hits[0]) - self.offsets[b]

    def on_symbol(self, b, time):
        """The window starts inside a transmitted symbol's guard (less the
        channel's delay spread) or at its body."""
        index = self.adc_index(b, time)
        delay = round(self.expected["adc"][b]["delay_samples"])
        for start, guard in zip(self.expected["starts"], self.expected["guards"]):
            if start < 0:
                continue
            early = start + guard + delay - index
            if 0 <= early <= guard - self.spread:
                return True
        return False

    def inside_stream(self, b, time):
        """The window ends before the camera stream does."""
        index = self.adc_index(b, time)
        delay = round(self.expected["adc"][b]["delay_samples"])
        last = max(s + 1024 + g for s, g in zip(self.expected["starts"],
                                                  self.expected["guards"]) if s >= 0)
        return index + 1024 <= last + delay


def check_windows(expected, streams, case_dir, matched_groups, branch_symbols):
    """Window expectations that need the model's symbols behind each frame."""
    expect = expected.get("expect", {})
    problems, notes = [], []
    keys = [k for k in ("windows_on_symbols", "healthy_exclusions") if k in expect]
    if not keys:
        return problems, notes
    try:
        places = WindowPlaces(expected, streams, case_dir,
                              expect.get("windows_on_symbols", {}).get("spread", 0))
    except CheckError as error:
        return [f"window check cannot run: {error}"], notes

    if "windows_on_symbols" in expect:
        start = expect["windows_on_symbols"]["from_us"] * 96.0
        combined = off = 0
        for frame, group in matched_groups:
            for b, symbol in group["members"].items():
                if not (frame.mask >> b) & 1:
                    continue
                index = places.adc_index(b, symbol["time"])
                if index < start:
                    continue
                combined += 1
                if not places.on_symbol(b, symbol["time"]):
                    off += 1
                    problems.append(f"frame count {frame.count} combines branch {b} "
                                    f"from a window at ADC sample {index}, off its symbol")
        notes.append(f"windows: {combined} branch symbols combined after the jump, "
                     f"{off} of them from windows off their symbols")

    if "healthy_exclusions" in expect:
        limit = expect["healthy_exclusions"]
        healthy = pilot = guard = 0
        for b, symbols in enumerate(branch_symbols):
            for symbol in symbols:
                if carrier_count(symbol) == 0 or \
                        not places.inside_stream(b, symbol["time"]) or \
                        not places.on_symbol(b, symbol["time"]):
                    continue
                healthy += 1
                pilot += bool(symbol.get("pilot_fail"))
                guard += bool(symbol.get("guard_fail"))
        notes.append(f"windows: healthy branch symbols {healthy}, excluded by the pilot test "
                     f"{pilot}, by the guard test {guard}; the specification gives "
                     f"{limit['pilot_rate']:.1e} and {limit['guard_rate']:.1e} per "
                     f"symbol, {healthy * limit['pilot_rate']:.1e} and "
                     f"{healthy * limit['guard_rate']:.1e} expected here")
        if "max" in limit and (pilot > limit["max"] or guard > limit["max"]):
            problems.append(f"{pilot} pilot and {guard} guard exclusions of healthy "
                            f"branch symbols, at most {limit['max']} allowed")

        # Measured rates against the derived ones, 95 % Clopper-Pearson
        if "interval" in limit:
            if healthy == 0:
                problems.append("no healthy branch symbol, so no exclusion rate")
            for name, count, derived in (("pilot", pilot, limit["pilot_rate"]),
                                         ("guard", guard, limit["guard_rate"])):
                if healthy == 0:
                    break
                low, high = clopper_pearson(count, healthy, limit["interval"])
                notes.append(f"windows: {name} test rate {count / healthy:.3e}, "
                             f"{100 * limit['interval']:.0f} % interval {low:.3e} to {high:.3e}, "
                             f"derived {derived:.1e}")
                if not low <= derived <= high:
                    problems.append(f"{name} test excludes {count} of {healthy} healthy branch "
                                    f"symbols, interval {low:.3e} to {high:.3e} leaves out the "
                                    f"derived {derived:.1e}")
    return problems, notes


def binomial_tail(count, trials, rate):
    """P(X >= count) for X binomial(trials, rate)."""
    if count <= 0:
        return 1.0
    if rate <= 0.0:
        return 0.0
    if rate >= 1.0:
        return 1.0
    k = np.arange(count, trials + 1)
    terms = (np.vectorize(math.lgamma)(trials + 1.0) - np.vectorize(math.lgamma)(k + 1.0)
             - np.vectorize(math.lgamma)(trials - k + 1.0)
             + k * math.log(rate) + (trials - k) * math.log1p(-rate))
    top = terms.max()
    return float(min(1.0, math.exp(top) * np.exp(terms - top).sum()))


def clopper_pearson(count, trials, confidence):
    """Exact two-sided interval of a binomial rate."""
    tail = (1.0 - confidence) / 2

    def solve(target, rising):
        low, high = 0.0, 1.0
        for _ in range(80):
            middle = (low + high) / 2
            value = binomial_tail(count if rising else count + 1, trials, middle)
            if (value < target) if rising else (value < 1.0 - target):
                low = middle
            else:
                high = middle
        return (low + high) / 2

    lower = 0.0 if count == 0 else solve(tail, True)
    upper = 1.0 if count == trials else solve(tail, False)
    return lower, upper


def check_expect(expect, matched):
    """Checks of the scenario's expect object that the link alone can decide."""
    problems = []
    unchecked = []
    masks = [f.mask for f in matched]
    # empty frames of the idle codes after the stimulus
    combined = masks[:max([n + 1 for n, m in enumerate(masks) if m], default=0)]
    for key, value in expect.items():
        if key == "frames_min":
            if len(matched) < value:
                problems.append(f"{len(matched)} frames matched, "
                                f"{value} expected")
        elif key == "final_mask":
            last = combined[-1] if combined else None
            if last != value:
                problems.append(f"last frame mask {last}, {value} expected")
        elif key == "exclusive":
            for pair in value:
                both = sum(1 << b for b in pair)
                shared = [m for m in masks if m & both == both]
                if shared:
                    problems.append(f"{len(shared)} frames combine branches "
                                    f"{pair} together")
        elif key == "modulations":
            order = [f.mod for n, f in enumerate(matched)
                     if n == 0 or f.mod != matched[n - 1].mod]
            if order != list(value):
                problems.append(f"modulations {order} in the headers, "
                                f"{list(value)} expected")
        elif key not in ("windows_on_symbols", "healthy_exclusions"):
            unchecked.append(key)
    return problems, unchecked


def run_check(case_dir, capture_dir, link_path, out=sys.stdout):
    case_dir = Path(case_dir)
    expected_path = case_dir / "expected.json"
    if not expected_path.is_file():
        raise CheckError(f"{expected_path} missing")
    expected = json.loads(expected_path.read_text())
    config = expected["config"]

    resets = expected.get("resets", [])
    streams = [read_capture(Path(capture_dir) / f"capture{b}.txt")
               for b in range(receiver.BRANCHES)]
    entries = [read_settings(Path(capture_dir) / f"settings{b}.txt")
               for b in range(receiver.BRANCHES)]
    iq = [read_iq_settings(Path(capture_dir) / f"iq{b}.txt")
          for b in range(receiver.BRANCHES)]
    cuts = []
    frames, problems = decode_link(read_link(link_path), cuts)
    for frame in frames:
        problems.extend(f"frame at line {frame.line}: {p}"
                        for p in frame.problems)
    windows = {domain: reset_windows(resets, domain, capture_dir)
               for domain in CUT_DOMAINS.values()}
    problems.extend(check_counts(frames, cuts, resets, windows))

    unit = receiver.Receiver(config, fixed=True)
    codes = []
    branch_symbols = run_segments(config, streams, entries, resets, iq, codes)
    groups = group_symbols(branch_symbols)
    gains = [read_gains(Path(capture_dir) / f"gain{b}.txt")
             for b in range(receiver.BRANCHES)]
    problems.extend(check_gains(gains, codes))

    matched = []
    matched_groups = []
    notes = []
    position = 0
    anchor = None
    for frame in frames:
        if frame.problems:
            continue
        candidates = [g for g in range(position, len(groups))
                      if all(b in groups[g]["members"]
                             for b in range(receiver.BRANCHES)
                             if (frame.mask >> b) & 1)
                      and (frame.mask or failing(groups[g]))
                      and not early(groups[g], anchor)]
        if matched:
            candidates = candidates[:SEARCH_AHEAD]
        if not candidates:
            problems.append(f"frame at line {frame.line} (count {frame.count}, "
                            f"mask {frame.mask:X}): no model symbol carries "
                            f"those branches")
            continue
        verdict = None
        found = None
        for g in candidates:
            for pilots in pilot_counts(frame, groups[g]):
                words, _ = model_words(unit, frame, groups[g], config, pilots)
                difference = compare(frame, words)
                if difference is None:
                    found = g
                    break
                if verdict is None:
                    verdict = difference
            if found is not None:
                break
        if found is not None:
            matched.append(frame)
            matched_groups.append((frame, groups[found]))
            position = found + 1
            anchor = (groups[found]["time"], frame.guard,
                      {b: symbol.get("segment", 0)
                       for b, symbol in groups[found]["members"].items()
                       if (frame.mask >> b) & 1})
            notes.extend(unforeseen_drops(frame, groups[found]))
        else:
            problems.append(f"frame at line {frame.line} (count {frame.count}, "
                            f"mask {frame.mask:X}): {verdict}")

    expect_problems, unchecked = check_expect(expected.get("expect", {}),
                                              matched)
    problems.extend(expect_problems)
    window_problems, window_notes = check_windows(expected, streams, case_dir,
                                                  matched_groups, branch_symbols)
    problems.extend(window_problems)
    notes.extend(window_notes)
    if not frames:
        problems.append("no frame on the link")

    print(f"frames: {len(frames)} decoded, {len(matched)} matched the model, "
          f"{len(groups)} model symbols", file=out)
    print("frames: gain codes " + ", ".join(
        f"branch {b} {sum(len(run) - 1 for run in runs)} changes"
        for b, runs in enumerate(gains)), file=out)
    if unchecked:
        print(f"frames: expect keys left to the testbench: "
              f"{', '.join(sorted(unchecked))}", file=out)
    for note in notes:
        print(f"frames: note {note}", file=out)
    for problem in problems:
        print(f"FAIL {problem}", file=out)
    print("frames: PASS" if not problems else
          f"frames: FAIL ({len(problems)} problems)", file=out)
    return not problems


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m cofdm.frames")
    parser.add_argument("--case", required=True)
    parser.add_argument("--capture", required=True)
    parser.add_argument("--link", required=True)
    args = parser.parse_args(argv)
    try:
        passed = run_check(args.case, args.capture, args.link)
    except (CheckError, receiver.ChainMissing, OSError, KeyError,
            ValueError, json.JSONDecodeError) as error:
        print(f"frames: FAIL {error}", file=sys.stderr)
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
