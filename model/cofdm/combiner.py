# =============================================================================
# combiner.py : branch admission, maximum-ratio sum, phase loop, demapper
# =============================================================================

import numpy as np

from . import estimator, plan, qam

BRANCHES = 4
TIME_BITS = 24
TIME_MASK = (1 << TIME_BITS) - 1

# -----------------------------------------------------------------------------
# Admission constants (samples of 96 MHz unless named as cycles)
# -----------------------------------------------------------------------------

SPAN = 48                   # widest branch set
WINDOW = 52                 # start records held around the expected start
STALE_CYCLES = 1 << 16      # reference lapses after this many 84 MHz cycles
STALE = STALE_CYCLES * 96 // 84

NOT_DROPPED = 1023

# -----------------------------------------------------------------------------
# Datapath constants
# -----------------------------------------------------------------------------

FIELD_BITS = 18
WEIGHT_MAX = (1 << FIELD_BITS) - 1
ALIGN_SHIFT_MAX = 16        # wider shifts give zero
CS_FRACTION = 16            # cosine and sine in Q1.16
CORDIC_STEPS = 16
LIMIT = 1 << 17             # pilot sum halved until both parts fit 18 bits
CORDIC_GAIN = float(np.prod([np.sqrt(1.0 + 2.0 ** (-2 * i))
                             for i in range(CORDIC_STEPS)]))
CORDIC_START = int(round((1 << (CS_FRACTION + 2)) / CORDIC_GAIN))
SCALE_BITS = 16
SCALE_MAX = (1 << SCALE_BITS) - 1
SCALE_SHIFT = 20            # scale = 2^20 sum(W) / sum(|e|^2)
PRODUCT_DROP = 14           # plus m, bits dropped after the scale products
SOFT_MAX = 7

PILOTS = plan.PILOT_CARRIERS
CARRIERS = plan.ACTIVE_CARRIERS
PILOT_SIGNS = np.asarray(plan.PILOT_ORDER_VALUES, dtype=np.int64)


def sdiff(a, b):
    """a - b of two timestamps, modulo 2^24, as a signed number."""
    d = (int(a) - int(b)) & TIME_MASK
    return d - (1 << TIME_BITS) if d >> (TIME_BITS - 1) else d


def saturate(x, bits=FIELD_BITS):
    top = (1 << (bits - 1)) - 1
    return np.clip(x, -top - 1, top)


# -----------------------------------------------------------------------------
# Branch symbols
# -----------------------------------------------------------------------------

def carrier_records(symbol):
    records = symbol["records"]
    if records.dtype.names and "kind" in records.dtype.names:
        records = records[records["kind"] == 0]
    return records[:CARRIERS]


def drop_index(symbol):
    """Carrier index from which a member no longer contributes, or None.

    An abort and records that stop short both end the member's share at the
    last record it sent, and a whole symbol ends it nowhere.
    """
    count = len(carrier_records(symbol))
    if count >= CARRIERS:
        return None
    return count


# -----------------------------------------------------------------------------
# Admission
# -----------------------------------------------------------------------------

def modulation_of(config, count):
    mod = config["mod"]
    if np.isscalar(mod):
        return int(mod)
    mods = list(mod)
    return int(mods[min(count, len(mods) - 1)])


def admit(branches, config):
    """Branch sets of every combined symbol, from timestamps alone.

    Returns (members, symbols, mod, guard) for every combined symbol, where
    members is the ascending list of the combined branch numbers and symbols
    maps every admitted branch to its branch symbol. A branch symbol with "fail" set
    (its start record failed the pilot quality test) takes part in the
    decision and stays in the reference, but is not combined. A member
    dropped in mid-symbol leaves the reference for the next symbol. A branch
    symbol with "reset" set is the first after a reset of the branch's FIFO
    write side.
    """
    enable = int(config.get("enable", 0xF))
    queues = [list(branches[b]) if (enable >> b) & 1 else []
              for b in range(BRANCHES)]
    heads = [0] * BRANCHES
    reference = 0
    anchor = None
    expected = None
    slots = []

    while True:
        live = [b for b in range(BRANCHES) if heads[b] < len(queues[b])]
        if not live:
            break
        times = {b: int(queues[b][heads[b]]["time"]) & TIME_MASK for b in live}

        # Lapse the reference once every member's FIFO has been reset, because
        # a datapath reset clears the timestamps and the new starts would all
        # look early.
        if anchor is not None and all(
                b in live and queues[b][heads[b]].get("reset", False)
                for b in range(BRANCHES) if (reference >> b) & 1):
            anchor = None
            reference = 0

        # early starts
        if anchor is not None:
            early = [b for b in live if sdiff(times[b], expected) < -WINDOW]
            if early:
                for b in early:
                    heads[b] += 1
                continue

        base = times[live[0]]
        first = min(live, key=lambda b: (sdiff(times[b], base), b))
        if anchor is not None and sdiff(times[first], anchor) >= STALE:
            anchor = None
            reference = 0

        # candidates in priority order
        members = []
        if anchor is not None:
            members = [b for b in live if (reference >> b) & 1
                       and sdiff(times[b], expected) <= WINDOW]
        if members:
            lead = min(members, key=lambda b: (sdiff(times[b], base), b))
            limit = times[lead]
        else:
            limit = times[first]
        candidates = [b for b in live if sdiff(times[b], limit) <= SPAN]
        key = lambda b: (sdiff(times[b], base), b)
        order = sorted(members, key=key) \
            + sorted([b for b in candidates if b not in members], key=key)

        chosen = []
        low = high = None
        for b in order:
            t = sdiff(times[b], base)
            if not chosen:
                chosen.append(b)
                low = high = t
            elif max(high, t) - min(low, t) <= SPAN:
                chosen.append(b)
                low, high = min(low, t), max(high, t)

        admitted = {b: queues[b][heads[b]] for b in chosen}
        for b in candidates:
            heads[b] += 1
        symbols = {b: s for b, s in admitted.items() if not s.get("fail")}

        count = len(slots)
        guard = int(config.get("guard", 128))
        anchor = (base + low) & TIME_MASK
        expected = (anchor + plan.symbol_length(guard)) & TIME_MASK
        reference = sum(1 << b for b in chosen
                        if b not in symbols or drop_index(symbols[b]) is None)
        if reference == 0:
            anchor = None
        slots.append((sorted(symbols), admitted, modulation_of(config, count),
                      guard))
    return slots


# -----------------------------------------------------------------------------
# Phase loop
# -----------------------------------------------------------------------------

def cordic_unit(p_re, p_im):
    """Unit vector at minus the angle of p, Q1.16, by vectoring CORDIC."""
    x, y = int(p_re), int(p_im)
    while not (-LIMIT <= x < LIMIT and -LIMIT <= y < LIMIT):
        x, y = x >> 1, y >> 1
    ux, uy = CORDIC_START, 0
    if x < 0:
        x, y, ux, uy = ~x, ~y, -ux, -uy
    for i in range(CORDIC_STEPS):
        if y < 0:
            x, y = x - (y >> i), y + (x >> i)
            ux, uy = ux - (uy >> i), uy + (ux >> i)
        else:
            x, y = x + (y >> i), y - (x >> i)
            ux, uy = ux + (uy >> i), uy - (ux >> i)
    return (ux + 2) >> 2, (uy + 2) >> 2


def block_shift(peak):
    """Block shift of a symbol's branch sums from its largest pilot W.

    Left shifts of 4 and 8 lift weak symbols, so that the rotation and the
    demapper keep their precision, and a right shift of 2 brings strong
    four-branch sums into 18 bits.
    """
    if peak >= 1 << 16:
        return -2
    if peak >= 1 << 12:
        return 0
    if peak >= 1 << 8:
        return 4
    return 8


def quarter(x, shift):
    """Multiplier operand: the raw sum, or its quarter rounded down."""
    return x >> 2 if shift < 0 else x


def rotate(z_re, z_im, w, u_re, u_im, shift):
    """Normalised carriers turned by the unit vector u, and their W."""
    left = max(shift, 0)
    z_re, z_im = saturate(quarter(z_re, shift)), saturate(quarter(z_im, shift))
    drop = CS_FRACTION - left
    half = 1 << (drop - 1)
    r_re = saturate((z_re * u_re - z_im * u_im + half) >> drop)
    r_im = saturate((z_re * u_im + z_im * u_re + half) >> drop)
    w = np.minimum(quarter(w, shift) << left, WEIGHT_MAX)
    return r_re, r_im, w


def divide_scale(weight_sum, error_sum):
    if (weight_sum << 4) >= error_sum:
        return SCALE_MAX
    return (weight_sum << SCALE_SHIFT) // error_sum


# -----------------------------------------------------------------------------
# Demapper
# -----------------------------------------------------------------------------

def axis_metrics(x, w, m, fixed):
    metrics = [x]
    for i in range(1, m):
        top = (w >> i) if fixed else w / (1 << i)
        metrics.append(top - np.abs(metrics[-1]))
    return metrics


def quantise(v, fixed):
    shift = 5
    if fixed:
        q = (v + (1 << (shift - 1))) >> shift
    else:
        q = np.floor(v / (1 << shift) + 0.5)
    return np.clip(q, -SOFT_MAX, SOFT_MAX).astype(np.int64)


def demap(x, y, w, m, fixed):
    """Soft values of every carrier, b(0) to b(2m-1) in order."""
    columns = [quantise(v, fixed) for v in axis_metrics(x, w, m, fixed)]
    columns += [quantise(v, fixed) for v in axis_metrics(y, w, m, fixed)]
    return np.stack(columns, axis=1).reshape(-1)


# -----------------------------------------------------------------------------
# One symbol
# -----------------------------------------------------------------------------

def align(values, shift, fixed):
    """Record field on a scale 2^shift coarser, rounded half up."""
    if not fixed:
        return values * 2.0 ** -shift
    values = np.asarray(values, dtype=np.int64)
    if shift == 0:
        return values
    if shift > ALIGN_SHIFT_MAX:
        return np.zeros_like(values)
    return (values + (1 << (shift - 1))) >> shift


def member_exponent(symbol):
    """Exponent of a branch symbol's records, e(c) less its record shift."""
    return estimator.exponent(symbol["gain"]) - int(symbol.get("shift", 0))


def member_shifts(members, symbols):
    """Right shift of each member that brings it to the largest exponent."""
    exponents = {b: member_exponent(symbols[b]) for b in members}
    if not exponents:
        return {}
    top = max(exponents.values())
    return {b: top - e for b, e in exponents.items()}


def branch_sums(members, symbols, fixed):
    dtype = np.int64 if fixed else np.float64
    z_re = np.zeros(CARRIERS, dtype=dtype)
    z_im = np.zeros(CARRIERS, dtype=dtype)
    w = np.zeros(CARRIERS, dtype=dtype)
    drop = 0
    first = [NOT_DROPPED] * BRANCHES
    shifts = member_shifts(members, symbols)
    for b in members:
        records = carrier_records(symbols[b])
        count = len(records)
        z_re[:count] += align(records["z_re"], shifts[b], fixed)
        z_im[:count] += align(records["z_im"], shifts[b], fixed)
        w[:count] += align(records["w"], shifts[b], fixed)
        stop = drop_index(symbols[b])
        if stop is not None:
            drop |= 1 << b
            first[b] = max(0, stop - PILOTS)
    return z_re, z_im, w, drop, first


def combine_symbol(members, symbols, mod, guard, count, fixed, qam256):
    if mod == 3 and not qam256:
        mod = 2
    m = qam.bits_per_axis(mod)
    z_re, z_im, w, drop, first = branch_sums(members, symbols, fixed)

    # common phase error, from the raw sums
    signs = PILOT_SIGNS
    p_re = np.sum(signs * z_re[:PILOTS])
    p_im = np.sum(signs * z_im[:PILOTS])
    if fixed:
        shift = block_shift(int(np.max(w[:PILOTS])))
        u_re, u_im = cordic_unit(p_re, p_im)
        r_re, r_im, w = rotate(z_re, z_im, w, u_re, u_im, shift)
    else:
        angle = np.angle(p_re + 1j * p_im) if (p_re or p_im) else 0.0
        u_re, u_im = np.cos(angle), -np.sin(angle)
        r_re = z_re * u_re - z_im * u_im
        r_im = z_re * u_im + z_im * u_re
    weight_sum = np.sum(w[:PILOTS])

    # error power and scale
    e_re = signs * r_re[:PILOTS] - w[:PILOTS]
    e_im = signs * r_im[:PILOTS]
    if fixed:
        e_re, e_im = saturate(e_re), saturate(e_im)
        error_sum = int(np.sum(e_re * e_re + e_im * e_im))
        scale = divide_scale(int(weight_sum), error_sum)
    else:
        error_sum = float(np.sum(e_re * e_re + e_im * e_im))
        if weight_sum * 16 >= error_sum:
            scale = float(SCALE_MAX)
        else:
            scale = weight_sum * (1 << SCALE_SHIFT) / error_sum

    # data carriers
    d_re, d_im, d_w = r_re[PILOTS:], r_im[PILOTS:], w[PILOTS:]
    drop_bits = PRODUCT_DROP + m
    if fixed:
        x = (d_re * scale) >> drop_bits
        y = (d_im * scale) >> drop_bits
        ws = (d_w * scale) >> drop_bits
    else:
        x = d_re * scale / (1 << drop_bits)
        y = d_im * scale / (1 << drop_bits)
        ws = d_w * scale / (1 << drop_bits)
    soft = demap(x, y, ws, m, fixed)
    with np.errstate(divide="ignore", invalid="ignore"):
        eq = np.where(ws > 0, (x + 1j * y) * (1 << m) / np.where(ws > 0, ws, 1),
                      0)

    mask = sum(1 << b for b in members)
    if not mask:
        scale = 0
    return {"count": count & 0xFFFF, "mod": mod, "guard": guard, "mask": mask,
            "scale": int(scale) if fixed else scale, "soft": soft,
            "eq": eq.astype(np.complex128), "drop": drop, "first": first,
            "cs": (u_re, u_im), "error_sum": error_sum,
            "weight_sum": weight_sum}


# -----------------------------------------------------------------------------
# Entry point
# -----------------------------------------------------------------------------

def combine(branches, config, fixed=True, qam256=True):
    """Combined symbols of four branches' symbol lists.

    config['mod'] is one modulation or a sequence of modulations, one per
    combined symbol. Mod 3 is demapped as 256-QAM, or with qam256=False as
    64-QAM, as release 1.0 (RTL built with QAM256 = 0) did.
    """
    if len(branches) != BRANCHES:
        raise ValueError(f"need {BRANCHES} branch lists, got {len(branches)}")
    out = []
    for count, (members, symbols, mod, guard) in enumerate(admit(branches,
                                                                 config)):
        out.append(combine_symbol(members, symbols, mod, guard, count, fixed,
                                  qam256))
    return out


def soft_words(symbol):
    """soft_data words of one symbol as the RTL presents them."""
    m = qam.bits_per_axis(symbol["mod"])
    soft = np.asarray(symbol["soft"], dtype=np.int64).reshape(-1, 2 * m)
    words = np.zeros(len(soft), dtype=np.int64)
    for i in range(2 * m):
        words |= (soft[:, i] & 0xF) << (28 - 4 * i)
    return words
