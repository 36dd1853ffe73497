# ============================================================================
# test_channel.py : ADC clipping, gain, delay and carrier offset
# ============================================================================

import numpy as np


def codes(cofdm, branches, count=None, **options):
    tx, channel = cofdm("tx"), cofdm("channel")
    sent = tx.transmit(4, mod=2, guard=128, seed=3)
    if count is None:
        count = len(sent.samples)
    options.setdefault("seed", 4)
    run = channel.Channel(branches=branches, **options).run(sent.samples, count)
    return sent, [(np.asarray(i), np.asarray(q)) for i, q in run]


def same(cofdm, **settings):
    return [cofdm("channel").BranchChannel(**settings) for _ in range(4)]


def test_codes_are_12_bit(cofdm):
    _, run = codes(cofdm, same(cofdm))
    for i, q in run:
        for axis in (i, q):
            assert np.issubdtype(axis.dtype, np.integer)
            assert axis.min() >= -2048 and axis.max() <= 2047


def test_clipping_at_full_scale(cofdm):
    _, run = codes(cofdm, same(cofdm, gain_db=20.0))
    i, q = run[0]
    assert i.min() == -2048 and i.max() == 2047
    assert q.min() == -2048 and q.max() == 2047
    assert np.mean(np.abs(i) >= 2047) > 0.05


def test_branch_gain(cofdm):
    channel = cofdm("channel")
    branches = [channel.BranchChannel(gain_db=g) for g in (0.0, 20 * np.log10(2.0), -6.0, 0.0)]
    _, run = codes(cofdm, branches, backoff_db=24.0)
    rms = [np.sqrt(np.mean(i.astype(float) ** 2 + q.astype(float) ** 2)) for i, q in run]
    assert abs(rms[1] / rms[0] - 2.0) < 0.01
    assert abs(rms[2] / rms[0] - 10 ** (-6.0 / 20)) < 0.01
    assert abs(rms[3] / rms[0] - 1.0) < 1e-9


def test_integer_delay_shifts_the_stream(cofdm):
    channel = cofdm("channel")
    branches = [channel.BranchChannel(delay_samples=d) for d in (0, 5, 40, 0)]
    _, run = codes(cofdm, branches)
    i0, q0 = run[0]
    for branch, delay in ((1, 5), (2, 40)):
        i, q = run[branch]
        span = slice(100, 4000)
        assert np.max(np.abs(i[100 + delay:4000 + delay] - i0[span])) <= 1
        assert np.max(np.abs(q[100 + delay:4000 + delay] - q0[span])) <= 1


def test_dc_offset(cofdm):
    channel = cofdm("channel")
    branches = [channel.BranchChannel(dc=dc) for dc in ((0, 0), (20, -10), (0, 0), (0, 0))]
    _, run = codes(cofdm, branches)
    assert abs(np.mean(run[1][0] - run[0][0]) - 20) < 0.05
    assert abs(np.mean(run[1][1] - run[0][1]) + 10) < 0.05


def test_whole_bin_offset_moves_the_spectrum(cofdm):
    plan = cofdm("plan")
    _, plain = codes(cofdm, same(cofdm), backoff_db=18.0)
    _, moved = codes(cofdm, same(cofdm), backoff_db=18.0, cfo_bins=3.0)
    start = 1152 + 128
    for (i0, q0), (i1, q1) in zip(plain, moved):
        before = np.abs(np.fft.fft(i0[start:start + 1024] + 1j * q0[start:start + 1024]))
        after = np.abs(np.fft.fft(i1[start:start + 1024] + 1j * q1[start:start + 1024]))
        active = np.array([int(plan.POSITION_BINS[p]) for p in plan.ACTIVE_POSITIONS])
        error = np.abs(after[(active + 3) % 1024] - before[active])
        assert np.sqrt(np.mean(error ** 2)) < 0.01 * np.sqrt(np.mean(before[active] ** 2))


def test_noise_is_seeded(cofdm):
    _, first = codes(cofdm, same(cofdm), snr_db=20.0, seed=8)
    _, again = codes(cofdm, same(cofdm), snr_db=20.0, seed=8)
    _, other = codes(cofdm, same(cofdm), snr_db=20.0, seed=9)
    np.testing.assert_array_equal(first[0][0], again[0][0])
    assert not np.array_equal(first[0][0], other[0][0])


def test_carrier_drift_is_a_quadratic_phase(cofdm):
    tx, channel = cofdm("tx"), cofdm("channel")
    sent = tx.transmit(4, mod=2, guard=128, seed=3)
    count = len(sent.samples)
    plain = channel.Channel(branches=same(cofdm), cfo_bins=0.3).received(0, sent.samples, count)
    drifting = channel.Channel(branches=same(cofdm), cfo_bins=0.3, cfo_drift=2.0).received(0, sent.samples, count)
    t = np.arange(count)
    rate = 2.0 / 96e3
    turned = np.unwrap(np.angle(drifting / np.where(plain == 0, 1, plain)))
    assert np.max(np.abs(turned - np.pi * rate * t * t / 1024)) < 1e-9


def test_zero_drift_adds_nothing(cofdm):
    tx, channel = cofdm("tx"), cofdm("channel")
    sent = tx.transmit(4, mod=2, guard=128, seed=3)
    count = len(sent.samples)
    plain = channel.Channel(branches=same(cofdm)).received(0, sent.samples, count)
    offset = channel.Channel(branches=same(cofdm), cfo_bins=0.7, cfo_drift=0.0).received(0, sent.samples, count)
    t = np.arange(count, dtype=np.float64)
    assert np.array_equal(offset, plain * np.exp(2j * np.pi * 0.7 * t / 1024))


def test_branch_offset_adds_to_the_channel_offset(cofdm):
    tx, channel = cofdm("tx"), cofdm("channel")
    sent = tx.transmit(4, mod=2, guard=128, seed=3)
    count = len(sent.samples)
    branches = [channel.BranchChannel(cfo_bins=c) for c in (0.0, -1.967, 0.0, 0.5)]
    plain = channel.Channel(branches=same(cofdm)).received(1, sent.samples, count)
    radio = channel.Channel(branches=branches, cfo_bins=0.2)
    t = np.arange(count, dtype=np.float64)
    for b, total in ((0, 0.2), (1, 0.2 - 1.967), (3, 0.7)):
        turned = radio.received(b, sent.samples, count)
        np.testing.assert_allclose(turned, plain * np.exp(2j * np.pi * total * t / 1024), atol=1e-12)
