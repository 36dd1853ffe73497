# ============================================================================
# expect_review.py : expectations of the review rows and reset reads
# ============================================================================

import expect

STATUS = 0x03
BRANCH_BLOCK = 0x40
OFFSET_RESTARTS = 1
OFFSET_SLIPS = 6
STAMP_MASK = (1 << 24) - 1

# Cycles from the capture's output to the timing unit's decision on a sample
DECISION_DELAY = 18

# A RESET write takes effect a few host cycles after its last SCLK edge, and
# the first status word after a clear lands within 0.25 us
RESET_TAKEN_PS = 0.25e6
STATUS_LANDS_PS = 0.25e6

# An SPI write of one word lasts 24 SCLK periods and 1.5 more to CS_N high
WRITE_PS = 25.5 * 1e12 / 12e6

LOCK_SEARCH = 1
LOCK_RESET = 3


def read_windows(run_dir, branch):
    """(push time, timestamp, track) of every window of timing unit b."""
    return [(int(t), int(stamp, 16), track == "1")
            for t, stamp, track in expect.read_table(f"{run_dir}/windows{branch}.txt", 3)]


def symbol_window(windows, expected, times, branch, symbol):
    """The window of a transmitted symbol: the first one pushed after its
    first window sample left the ADC pins, within 2 us."""
    guard = expected["guards"][symbol]
    early = expect.placed(expected["config"]["early"])
    index = expected["starts"][symbol] + round(expected["adc"][branch]["delay_samples"]) + guard - early
    pin_ps = times[branch].get(index)
    if pin_ps is None:
        return None
    return next((w for w in windows if pin_ps <= w[0] < pin_ps + 2e6), None)


# ----------------------------------------------------------------------------
# Status reads during a branch reset
# ----------------------------------------------------------------------------

def held_spans(run_dir):
    """Per branch, (set, clear) of every span in which RESET bit 4 + b or bit
    8 held it, as the last SCLK edges of the two writes."""
    spans = {b: [] for b in range(4)}
    start = {}
    for time_ps, value in expect.read_table(f"{run_dir}/resets.txt", 2):
        edge = int(time_ps) - 3 * expect.SCLK_PS
        value = int(value, 16)
        for b in range(4):
            held = bool(value >> (4 + b) & 1 or value >> 8 & 1)
            if held and b not in start:
                start[b] = edge
            elif not held and b in start:
                spans[b].append((start.pop(b), edge))
    for b, edge in start.items():
        spans[b].append((edge, float("inf")))
    return spans


def check_reset_status(run_dir, reads):
    """BRANCH b bits 1:0 read 3 and STATUS bit b reads 0 while the branch is
    held in reset, until its first status word after the clear. The counts
    of the branch keep their last values."""
    problems, notes = [], []
    spans = held_spans(run_dir)
    if not any(spans.values()):
        return ["no branch was held in reset by a RESET write"], notes
    fetched = sorted(expect.fetch_times(reads))
    for branch, items in spans.items():
        state = BRANCH_BLOCK + 16 * branch
        counts = (state + OFFSET_RESTARTS, state + OFFSET_SLIPS)
        for set_ps, clear_ps in items:
            before = [r for r in fetched if r[0] < set_ps]
            during = [r for r in fetched if set_ps + RESET_TAKEN_PS <= r[0] < clear_ps]
            after = [r for r in fetched if r[0] >= clear_ps]
            read = {address for _, address, _ in during}
            for address, name in ((state, f"BRANCH {branch}"), (STATUS, "STATUS")):
                if address not in read:
                    problems.append(f"{name} not read while branch {branch} was in reset")

            for time_ps, address, value in during:
                if address == state and value & 3 != LOCK_RESET:
                    problems.append(f"BRANCH {branch} read {value:04x} during its reset, expected lock state 3")
                elif address == STATUS and value >> branch & 1:
                    problems.append(f"STATUS read {value:04x} during the reset of branch {branch}, bit {branch} set")
                elif address in counts:
                    earlier = [v for _, a, v in before if a == address]
                    if earlier and earlier[-1] != value:
                        problems.append(f"register {address:02x} read {value} during the reset of branch {branch}, "
                                        f"{earlier[-1]} before it")

            # The first reads after the clear come after the first status
            # word, so they show the branch acquiring again
            for address, name in ((state, f"BRANCH {branch}"), (STATUS, "STATUS")):
                first = next(((t, v) for t, a, v in after if a == address), None)
                if first is None:
                    problems.append(f"{name} not read after the reset of branch {branch}")
                    continue
                time_ps, value = first
                landed = time_ps - clear_ps >= RESET_TAKEN_PS + STATUS_LANDS_PS
                if address == state and value & 3 != 0 and (landed or value & 3 != LOCK_RESET):
                    problems.append(f"BRANCH {branch} read {value:04x} {(time_ps - clear_ps) / 1e6:.2f} us "
                                    f"after its reset, expected lock state 0")
                if address == STATUS and value >> branch & 1:
                    problems.append(f"STATUS read {value:04x} after the reset of branch {branch}, bit {branch} set")

            states = [v & 3 for _, a, v in during if a == state]
            notes.append(f"branch {branch} in reset: lock state read {states}, "
                         f"{len(read)} registers read during it")
    return problems, notes


# ----------------------------------------------------------------------------
# E change while the branches search
# ----------------------------------------------------------------------------

def check_early_change(item, expected, run_dir, reads, lead_ps):
    """Every branch reads the search state around the write, and its windows
    take the new E from the first boundary after the write."""
    problems, notes = [], []
    write_ps = lead_ps + item["write_us"] * 1e6
    arrive_ps = write_ps + WRITE_PS
    length = 1024 + expected["guards"][0]
    step = length + expect.placed(item["from"]) - expect.placed(item["to"])
    fetched = expect.fetch_times(reads)

    for branch in range(4):
        state = BRANCH_BLOCK + 16 * branch
        near = [v & 3 for t, a, v in fetched if a == state and abs(t - write_ps) < 10e6]
        if not near:
            problems.append(f"BRANCH {branch} not read within 10 us of the E write")
        elif any(s != LOCK_SEARCH for s in near):
            problems.append(f"BRANCH {branch} read lock states {near} around the E write, expected search")

        windows = read_windows(run_dir, branch)
        later = [n for n, w in enumerate(windows) if w[0] > arrive_ps]
        if not later or later[0] == 0:
            problems.append(f"branch {branch} has no window on both sides of the E write")
            continue
        first = later[0]
        if windows[first][0] - arrive_ps < 2e6 or arrive_ps - windows[first - 1][0] < 2e6:
            problems.append(f"branch {branch}: the E write lands within 2 us of a window, too near to decide")
        spacings = []
        for n in range(1, len(windows)):
            (_, a, tracked_a), (_, b, tracked_b) = windows[n - 1], windows[n]
            spacing = (b - a) & STAMP_MASK
            spacings.append(spacing)
            want = step if n == first else length
            slip = tracked_a and tracked_b and n != first and abs(spacing - want) == 1
            if n <= first + 4 and spacing != want and not slip:
                problems.append(f"branch {branch}: window {n} is {spacing} samples after the one before, "
                                f"expected {want}")
        notes.append(f"branch {branch} windows around the E write {spacings[max(first - 2, 0):first + 2]}")
    return problems, notes


# ----------------------------------------------------------------------------
# Eye scan counts
# ----------------------------------------------------------------------------

def check_eye_counts(items, run_dir):
    """Taps whose count must be zero, and the taps that must count errors."""
    problems, notes = [], []
    for item in items:
        adc, lane = item["adc"], item["lane"]
        points, _ = expect.read_eye(f"{run_dir}/eye.txt", adc, lane)
        counts = dict(points)
        if not counts:
            problems.append(f"no eye scan of ADC {adc} lane {lane}")
            continue
        for tap in item.get("zero", []):
            if counts.get(tap) != 0:
                problems.append(f"ADC {adc} lane {lane} tap {tap} counted {counts.get(tap)}, expected 0")
        edges = sorted(tap for tap, count in points if count)
        if "edges" in item and edges != sorted(item["edges"]):
            problems.append(f"ADC {adc} lane {lane} counts errors at taps {edges}, expected {item['edges']}")
        notes.append(f"eye ADC {adc} lane {lane} first tap {points[0][0]} count {points[0][1]}")
    return problems, notes


# ----------------------------------------------------------------------------
# Empty frame beside a passing branch outside the span
# ----------------------------------------------------------------------------

def check_empty_beside(item, expected, run_dir, good, lead_ps):
    """Empty frames while a branch outside the 48-sample span tracks, and
    that branch alone in the first frame that combines after them."""
    problems, notes = [], []
    outside = item["branch"]
    event_ps = lead_ps + item["at_us"] * 1e6
    period_ps = (1024 + max(expected["guards"])) / 96e6 * 1e12
    # The first run of empty frames after the event. Those after the camera
    # stream, on idle codes, are another run.
    empty = [n for n, f in enumerate(good) if f["mask"] == 0 and f["start"] > event_ps]
    if not empty:
        return ["no empty frame after the event"], notes
    empty = [n for k, n in enumerate(empty) if n - empty[0] == k]

    # Outside the span: its windows lie more than 48 samples after those of
    # every admitted branch before the event
    windows = read_windows(run_dir, outside)
    for branch in item["admitted"]:
        others = read_windows(run_dir, branch)
        offsets = []
        for push, stamp, tracked in windows:
            if push < event_ps and tracked:
                nearest = min(((stamp - s) & STAMP_MASK for _, s, t in others if t),
                              key=lambda d: min(d, (1 << 24) - d), default=None)
                if nearest is not None:
                    offsets.append(nearest)
        if not offsets or min(offsets) <= 48 or max(offsets) >= 576:
            problems.append(f"branch {outside} lies {sorted(set(offsets))} samples after branch {branch}, "
                            f"expected more than 48")

    # Tracking through the empty frames, a window every symbol period
    following = next((f for f in good[empty[-1] + 1:] if f["mask"]), None)
    end_ps = following["start"] if following else good[empty[-1]]["start"]
    held = [w for w in windows if event_ps - period_ps <= w[0] <= end_ps]
    gaps = [b[0] - a[0] for a, b in zip(held, held[1:])]
    if len(held) < 3 or not all(tracked for _, _, tracked in held) or max(gaps) > 1.5 * period_ps \
            or end_ps - held[-1][0] > 1.5 * period_ps:
        problems.append(f"branch {outside} did not track through the empty frames "
                        f"({[int(t) for _, _, t in held]})")

    if following is None:
        problems.append("no frame combines a branch after the empty frames")
    elif following["mask"] != 1 << outside:
        problems.append(f"first frame after the empty ones has mask {following['mask']:x}, "
                        f"expected branch {outside} alone")
    notes.append(f"{len(empty)} empty frames beside branch {outside}")
    return problems, notes


# ----------------------------------------------------------------------------
# Snapshot of a loss after three bad symbols
# ----------------------------------------------------------------------------

def check_three_bad(item, expected, run_dir, reads, times):
    """The loss comes 5,650 + E' cycles after the window of the first bad
    symbol k starts, and the snapshot that it triggers starts 533 samples
    into symbol k + 1 and holds the whole of symbol k + 2, so symbol k is
    not in it."""
    problems, notes = [], []
    branch, symbol = item["branch"], item["symbol"]
    guard = expected["guards"][symbol]
    early = expect.placed(expected["config"]["early"])
    length = 1024 + guard
    windows = read_windows(run_dir, branch)
    window = symbol_window(windows, expected, times, branch, symbol)
    if window is None:
        return [f"no window of symbol {symbol} on branch {branch}"], notes
    start = window[1]
    losses = [int(t, 16) for t, b in expect.read_table(f"{run_dir}/loss.txt", 2) if int(b) == branch]
    loss = next((t for t in losses if 0 < (t - start) & STAMP_MASK < 8 * length), None)
    if loss is None:
        return [f"no loss of branch {branch} after symbol {symbol}"], notes
    delay = (loss - start) & STAMP_MASK
    expected_delay = 5 * length - guard + early + DECISION_DELAY
    if delay != expected_delay:
        problems.append(f"loss {delay} samples after the window of symbol {symbol}, "
                        f"expected {expected_delay}")

    fills = expect.snapshot_fills(reads)
    if not fills:
        return problems + ["no full snapshot read"], notes
    first = fills[0][2]
    last = (first + expect.SNAP_ENTRIES - 1) & STAMP_MASK
    if last != (loss + expect.SNAP_LOSS_DELAY) & STAMP_MASK:
        problems.append(f"snapshot ends at {last:06x}, not two cycles after the loss at {loss:06x}")
    boundary = (start + length - guard + early) & STAMP_MASK
    into = (first - boundary) & STAMP_MASK
    expected_into = (expected_delay + expect.SNAP_LOSS_DELAY - (expect.SNAP_ENTRIES - 1)
                     - (length - guard + early))
    if into != expected_into:
        problems.append(f"snapshot starts {into} samples into symbol {symbol + 1}, "
                        f"expected {expected_into}")
    if (first - start) & STAMP_MASK < 1024:
        problems.append(f"window of symbol {symbol} overlaps the snapshot")
    if into > length or (last - boundary) & STAMP_MASK < 3 * length - 1:
        problems.append(f"symbol {symbol + 2} is not wholly in the snapshot")
    notes.append(f"loss {delay} samples after window {symbol}, snapshot from {into} samples into symbol {symbol + 1}")
    return problems, notes


# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------

def check(expected, run_dir, lead_ps, reads, good, times):
    block = expected.get("expect", {})
    problems, notes = [], []
    for key, run in (("reset_status", lambda v: check_reset_status(run_dir, reads)),
                     ("early_change", lambda v: check_early_change(v, expected, run_dir, reads, lead_ps)),
                     ("eye_counts", lambda v: check_eye_counts(v, run_dir)),
                     ("empty_beside", lambda v: check_empty_beside(v, expected, run_dir, good, lead_ps)),
                     ("three_bad", lambda v: check_three_bad(v, expected, run_dir, reads, times))):
        if key in block:
            found, extra = run(block[key])
            problems += found
            notes += extra
    return problems, notes
