# ============================================================================
# test_guard.py : guard test of the timing unit after a phase jump
# ============================================================================

import numpy as np

GAP = 192
SYMBOLS = 18
JUMP_AT = 10


def tone_dbfs(relative_db):
    """Channel tone level for a tone `relative_db` above the OFDM power."""
    return relative_db - 12.0 + 10 * np.log10(2)


def jumped_branch(cofdm, shift, snr_db=30.0, guard=128, seed=3, tone=None,
                  symbols=SYMBOLS):
    """Branch 0 of a stream whose symbols from JUMP_AT on arrive `shift` late.

    Returns the branch model after its run, the body start of every symbol
    in the stream (-1 for the one cut by the jump) and the stream's length.
    With shift None the stream has no jump. A tone is given as (level
    against the OFDM in dB, frequency in bins).
    """
    tx, channel, receiver = cofdm("tx"), cofdm("channel"), cofdm("receiver")
    sent = tx.transmit(symbols, mod=2, guard=guard, seed=seed)
    starts = np.asarray(sent.starts, dtype=np.int64)
    bodies = starts + guard
    stream = sent.samples
    if shift is not None:
        cut = int(starts[JUMP_AT]) - GAP + shift
        stream = np.concatenate([stream[:cut], np.zeros(GAP, dtype=np.complex128),
                                 stream[starts[JUMP_AT]:]])
        bodies[JUMP_AT:] += shift
        bodies[JUMP_AT - 1] = -1

    branches = None
    if tone is not None:
        branches = [channel.BranchChannel(tone=(tone_dbfs(tone[0]), tone[1]))
                    for _ in range(4)]
    radio = channel.Channel(branches=branches, snr_db=snr_db, cfo_bins=0.2, seed=seed)
    codes = radio.run(stream, stream.size + 600)
    config = {"guard": guard, "early": 4, "gains": [0x20] * 4}
    unit = cofdm("branch").Branch(config)
    unit.run(*[receiver.streams_from_channel(codes)[0][key]
               for key in ("i", "q", "disc", "time")])
    return unit, bodies, stream.size


def on_symbol(window, bodies, guard):
    """The window starts inside the guard of a symbol, or at its body."""
    early = bodies - window["start"]
    return bool(np.any((early >= 0) & (early <= guard - 16) & (bodies >= 0)))


def sent_windows(unit):
    """Windows that sent a start record, with the record's bits 31 and 30."""
    words = {s["sequence"]: s["words"][0] for s in unit.symbols}
    return [(w, (words[w["sequence"]] >> 31) & 1, (words[w["sequence"]] >> 30) & 1)
            for w in unit.windows if w["sequence"] in words]


def check_jump(cofdm, shift, guard=128, snr_db=30.0, tone=None):
    unit, bodies, end = jumped_branch(cofdm, shift, snr_db=snr_db, guard=guard, tone=tone)
    combined_off = []
    failed_on = []
    for window, quality, guard_bit in sent_windows(unit):
        if window["start"] + 1024 > end:
            continue
        if quality and guard_bit:
            if on_symbol(window, bodies, guard):
                failed_on.append(window["sequence"])
        elif not on_symbol(window, bodies, guard):
            combined_off.append(window["sequence"])
    return unit, combined_off, failed_on


def test_healthy_branch_passes_at_12_db(cofdm):
    for guard in (128, 64):
        unit, _, end = jumped_branch(cofdm, None, snr_db=12.0, guard=guard, seed=7)
        sent = [(w, q, g) for w, q, g in sent_windows(unit) if w["start"] + 1024 <= end]
        assert len(sent) >= 8
        assert not any(g for _, _, g in sent)


def test_jump_of_128_is_not_combined(cofdm):
    unit, off, _ = check_jump(cofdm, 128)
    assert off == []
    assert unit.losses, "three failed guard tests restart the branch"


def test_early_jump_of_16_is_not_combined(cofdm):
    # The peak part alone passes this jump, so the check fails when the
    # window part is left out
    _, off, _ = check_jump(cofdm, -16)
    assert off == []


def test_early_jump_with_the_short_guard(cofdm):
    _, off, _ = check_jump(cofdm, -24, guard=64)
    assert off == []


def test_late_jump_inside_the_guard_stays_combined(cofdm):
    # D = 16 leaves every window inside its own guard, so nothing is lost
    _, off, failed = check_jump(cofdm, 16)
    assert off == []
    assert failed == []


def test_low_snr_branch_is_not_restarted(cofdm):
    # At 5 dB the window part excludes about half of the healthy symbols,
    # which must not count toward the lock rule
    unit, _, end = jumped_branch(cofdm, None, snr_db=5.0, seed=11)
    assert any(w["track"] for w in unit.windows)
    assert unit.losses == []


def test_off_bin_tone_keeps_the_branch(cofdm):
    # Half a bin off once the front end has removed the 0.2-bin offset, 8 dB
    # below the OFDM
    unit, _, end = jumped_branch(cofdm, None, tone=(-8.0, 203.7))
    sent = [g for w, _, g in sent_windows(unit) if w["start"] + 1024 <= end]
    assert unit.losses == []
    assert len(sent) >= 8 and sum(sent) <= len(sent) // 2


def test_jump_of_128_under_a_whole_bin_tone(cofdm):
    # The tone repeats every 1,024 samples and holds the peak part, so only
    # the window part sees this jump
    unit, off, _ = check_jump(cofdm, 128, tone=(3.0, 203.0))
    assert off == []
    assert unit.losses


def test_start_record_bits(cofdm):
    estimator = cofdm("estimator")
    word = estimator.start_word(5, 0x20, 7, fail=False, guard_fail=True)
    assert (word >> 31) & 1 and (word >> 30) & 1
    word = estimator.start_word(5, 0x20, 7, fail=True, guard_fail=False)
    assert (word >> 31) & 1 and not (word >> 30) & 1


def test_jump_inside_the_guard_restarts_on_pilot_failures(cofdm):
    # D = 29 with the 64-sample guard passes the window part and the peak
    # part, so only the pilot count restarts the branch
    guard, length = 64, 1024 + 64
    unit, bodies, end = jumped_branch(cofdm, 29, guard=guard, symbols=26)
    jump = int(bodies[JUMP_AT]) - guard
    losses = [loss["sample"] for loss in unit.losses if loss["sample"] > jump]
    assert losses and losses[0] <= jump + 6 * length
    tracked = [w for w in unit.windows
               if w["track"] and not w["cleared"] and w["start"] > losses[0]]
    assert tracked and tracked[0]["start"] <= jump + 13 * length
    assert all(on_symbol(w, bodies, guard) for w in tracked if w["start"] + 1024 <= end)
