# ============================================================================
# test_review_update.py : review cases of the 256-QAM field update
# ============================================================================

import numpy as np

SYMBOLS = 20
SEED = 3
TRACK = 2


def lock_run(cofdm, cfo, snr=20.0, guard=128):
    sent = cofdm("tx").transmit(SYMBOLS, mod=2, guard=guard, seed=SEED)
    radio = cofdm("channel").Channel(paths=((0, 0.0, 0.0),), snr_db=snr,
                                     cfo_bins=cfo, sco_ppm=0.0, seed=SEED)
    count = sent.samples.size
    codes_i, codes_q = radio.run(sent.samples, count)[0]
    unit = cofdm("branch").Branch({"guard": guard, "early": 4}, fixed=True)
    unit.run(codes_i, codes_q, np.zeros(count, dtype=bool), np.arange(count))
    words = np.asarray(unit.words)
    entered = [n for n, state in unit.states if state == TRACK]
    losses = sum(1 for n, state in unit.states[1:] if state == 0)
    first = words[entered[0]] / (1 << 14) if entered else None
    return losses, first


def test_offset_beside_a_half_bin_keeps_lock(cofdm):
    losses, first = lock_run(cofdm, 0.49)
    assert losses == 0
    assert abs(first - 0.49) < 0.01


def test_half_bin_offset_keeps_lock(cofdm):
    losses, first = lock_run(cofdm, 0.5)
    assert losses == 0
    assert abs(first - 0.5) < 0.01
