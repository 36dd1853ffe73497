# ============================================================================
# test_record_shift.py : record shift from the pilot level, member exponents
# ============================================================================

import numpy as np
import pytest

TARGET_PILOT = 15900        # pilot part at the scenarios' level


def weak_symbol(cofdm, amplitude, mod=2, channel=0.8 * np.exp(0.3j), seed=3):
    plan, tx = cofdm("plan"), cofdm("tx")
    sent = tx.transmit(1, mod=mod, guard=128, seed=seed)
    y = (amplitude * channel * np.asarray(sent.carriers[0]))[np.asarray(plan.POSITION_BINS)]
    return np.round(y.real).astype(np.int64), np.round(y.imag).astype(np.int64)


def test_shift_follows_the_leading_one_of_the_pilots(cofdm):
    estimator = cofdm("estimator")
    for lead in range(12, 18):
        assert estimator.record_shift((1 << lead) | 5) == 0
    assert [estimator.record_shift(1 << lead) for lead in range(11, 5, -1)] == [4, 6, 8, 10, 12, 14]
    assert estimator.record_shift(31) == 15 and estimator.record_shift(0) == 15
    assert estimator.pilot_level(np.array([-1 + 0j, 0 - 4j, 2 + 0j])) == 3 | 2
    assert estimator.pilot_level(np.array([-4096 + 0j])) == 4095


@pytest.mark.parametrize("mod", [2, 3])
@pytest.mark.parametrize("below_db", [0, 6, 12, 18, 24, 30, 36, 42])
def test_weak_records_sit_in_the_fixed_range(cofdm, mod, below_db):
    estimator = cofdm("estimator")
    re, im = weak_symbol(cofdm, 8192 * 10 ** (-below_db / 20), mod)
    unit = estimator.Estimator(fixed=True)
    records = unit.symbol(re, im, 0x20)
    pilots = records["pilot"] == 1
    assert np.abs(records["z_re"]).max() < 2 ** 17 - 1
    assert np.abs(records["z_im"]).max() < 2 ** 17 - 1
    assert records["w"].max() < 2 ** 18 - 1
    assert 2 ** 12 <= records["w"][pilots].max() < 2 ** 16 + 2 ** 15
    start = unit.words[0]
    assert (start >> 26) & 0xF == unit.record_shift
    if below_db == 0:
        assert unit.record_shift == 0


@pytest.mark.parametrize("amplitude", [300, 1200])
@pytest.mark.parametrize("code", [20, 32, 35, 63])
def test_shifted_records_stay_input_referred(cofdm, code, amplitude):
    estimator = cofdm("estimator")
    re, im = weak_symbol(cofdm, amplitude)
    fixed = estimator.Estimator(fixed=True)
    records = fixed.symbol(re, im, code)
    assert fixed.record_shift > 0
    twin = estimator.Estimator(fixed=False).symbol(re.astype(float), im.astype(float), code)
    scale = 2.0 ** fixed.record_shift

    # The interpolator rounds on the FFT's own scale, about 1 / 300 of the
    # pilots at the lower amplitude, so the records keep that error.
    tolerance = 0.01
    for field in ("z_re", "z_im", "w"):
        error = records[field] - twin[field] * scale
        assert np.max(np.abs(error)) <= 1 + tolerance * np.max(records["w"])


def test_member_exponent_takes_the_record_shift(cofdm):
    combiner = cofdm("combiner")
    symbols = {0: {"gain": 32, "shift": 10}, 1: {"gain": 63, "shift": 0},
               2: {"gain": 63, "shift": 0}, 3: {"gain": 63, "shift": 0}}
    assert combiner.member_shifts([0, 1, 2, 3], symbols) == {0: 0, 1: 0, 2: 0, 3: 0}
    symbols[0]["shift"] = 8
    assert combiner.member_shifts([0, 1, 2, 3], symbols) == {0: 0, 1: 2, 2: 2, 3: 2}
    symbols[0] = {"gain": 20, "shift": 15}
    assert combiner.member_shifts([0, 1], symbols) == {0: 1, 1: 0}


def combined_mer(cofdm, code, mod, symbols=10):
    stimulus, receiver = cofdm("stimulus"), cofdm("receiver")
    case = stimulus.check_scenario({
        "name": "manual_code", "symbols": symbols, "seed": 1, "mod": mod, "early": 4,
        "paths": [[0, 0.0, 0.0]],
        "branches": [{"phase_deg": p, "gain_code": c, "gain_db": g}
                     for p, c, g in zip((0.0, 70.0, 160.0, 250.0), (code, 63, 63, 63),
                                        (code - 63.0, 0.0, 0.0, 0.0))]})
    _, _, _, adc = stimulus.build(case)
    streams = receiver.streams_from_channel(adc)
    config = stimulus.receiver_config(case)
    fixed = receiver.Receiver(config, fixed=True, qam256=mod == 3).run(streams)
    twin = {s["count"]: s for s in receiver.Receiver(config, fixed=False,
                                                     qam256=mod == 3).run(streams)}
    errors, powers = [], []
    for symbol in fixed:
        if symbol["mask"] == 0xF and twin[symbol["count"]]["mask"] == 0xF:
            want = np.asarray(twin[symbol["count"]]["eq"])
            errors.append(np.mean(np.abs(np.asarray(symbol["eq"]) - want) ** 2))
            powers.append(np.mean(np.abs(want) ** 2))
    assert errors, "no four-branch symbol"
    return 10 * np.log10(np.sum(powers) / np.sum(errors))


@pytest.mark.parametrize("mod", [2, 3])
def test_manual_code_beside_automatic_branches(cofdm, mod):
    # branch 0 at manual code 35 with the input of three branches at code
    # 63, so its ADC lies 28 dB below theirs
    assert combined_mer(cofdm, 35, mod) > 50.0
