# ============================================================================
# test_quality.py : pilot quality test, pilot SNR, empty symbols, interferer
# ============================================================================

import numpy as np

NOMINAL_RMS = 2.0 ** 13
TONE_BIN = 203


def outputs(cofdm, snr_db=None, silent=False, late=0, seed=1):
    """FFT outputs in output order of one 64-QAM symbol at the nominal level.

    late turns the carriers as a window that many samples off its place.
    """
    plan, tx = cofdm("plan"), cofdm("tx")
    rng = np.random.default_rng(seed)
    sent = tx.transmit(1, mod=2, guard=128, seed=seed)
    carriers = np.asarray(sent.carriers[0])[np.asarray(plan.POSITION_BINS)]
    level = NOMINAL_RMS / np.sqrt(np.mean(np.abs(carriers[plan.ACTIVE_POSITIONS]) ** 2))
    freqs = plan.POSITION_FREQS.astype(np.float64)
    y = level * carriers * np.exp(2j * np.pi * freqs * (4 + late) / plan.N)
    if silent:
        y = 0 * y
    if snr_db is not None:
        sigma = NOMINAL_RMS * 10 ** (-snr_db / 20) / np.sqrt(2)
        y = y + sigma * (rng.standard_normal(y.size) + 1j * rng.standard_normal(y.size))
    return np.round(y.real).astype(np.int64), np.round(y.imag).astype(np.int64)


def run(cofdm, **options):
    unit = cofdm("estimator").Estimator(fixed=True)
    unit.symbol(*outputs(cofdm, **options), 0x20)
    return unit


def test_quality_flag_in_start_record(cofdm):
    healthy = run(cofdm, snr_db=12.0)
    noise = run(cofdm, snr_db=0.0, silent=True)
    assert healthy.pilot_pass and not (healthy.words[0] >> 31) & 1
    assert not noise.pilot_pass and (noise.words[0] >> 31) & 1


def test_quality_fails_a_misplaced_window(cofdm):
    # 300 samples off turns neighbouring pilots by 2 pi 8 x 300 / 1024, so the
    # pilot check of the lock rule fails with the quality test
    unit = run(cofdm, snr_db=30.0, late=300)
    assert not unit.pilot_pass
    assert not unit.pilot_good


def test_pilot_check_fails_an_early_window_in_the_guard(cofdm):
    # 29 samples early, the jump of a camera restart with the 64-sample
    # guard, keeps the magnitude of the pilot sum but turns its real part
    # below half of the power
    unit = run(cofdm, snr_db=30.0, late=-29)
    assert not unit.pilot_good
    healthy = run(cofdm, snr_db=30.0)
    assert healthy.pilot_good


def test_pilot_snr_tracks_the_noise(cofdm):
    # pilots 1.55 dB above the mean carrier power
    for snr_db in (12.0, 24.0):
        codes = [run(cofdm, snr_db=snr_db, seed=seed).pilot_snr for seed in range(1, 9)]
        assert abs(np.mean(codes) / 4 - (snr_db + 1.55)) < 1.0


def test_log_code(cofdm):
    estimator = cofdm("estimator")
    for value in (1, 2, 3, 37, 1000, 123456, (1 << 27) - 1):
        assert abs(estimator.log_code(value) / 64 - np.log2(value)) < 0.03
    assert estimator.log_code(0) == 0


def test_empty_symbol(cofdm):
    combiner, estimator = cofdm("combiner"), cofdm("estimator")
    symbols = []
    for b in range(4):
        unit = estimator.Estimator(fixed=True)
        records = unit.symbol(*outputs(cofdm, snr_db=0.0, silent=True, seed=b + 3),
                              0x20, time=1000 + b)
        symbols.append([{"time": 1000 + b, "records": records, "fail": not unit.pilot_pass}])
    out = combiner.combine(symbols, {"mod": 2, "guard": 128, "enable": 0xF})
    assert len(out) == 1
    assert out[0]["mask"] == 0 and out[0]["scale"] == 0
    assert not np.any(out[0]["soft"])

    # one branch that passes is combined alone, the others stay admitted
    symbols[2][0]["fail"] = False
    slots = combiner.admit(symbols, {"mod": 2, "guard": 128, "enable": 0xF})
    assert slots[0][0] == [2] and sorted(slots[0][1]) == [0, 1, 2, 3]


# ----------------------------------------------------------------------------
# Interferer
# ----------------------------------------------------------------------------

def saturation_problems(fixed, exact, limit):
    """Parts beyond the range that do not sit at the limit of their own sign."""
    problems = 0
    for got, want in ((np.real(fixed), np.real(exact)), (np.imag(fixed), np.imag(exact))):
        over = np.abs(want) > limit + 1
        wanted = np.where(want > 0, limit, -limit - 1)
        problems += int(np.count_nonzero(over & (got != wanted)))
    return problems


def tone_window(cofdm, level_dbfs):
    fft = cofdm("fft")
    n = np.arange(1024)
    x = (2.0 ** 15) * 10 ** (level_dbfs / 20) * np.exp(2j * np.pi * TONE_BIN * n / 1024 + 0.3j)
    return fft.quantise(x)


def test_interferer_saturates_fft_output(cofdm):
    fft, plan = cofdm("fft"), cofdm("plan")
    re, im = tone_window(cofdm, -10.0)
    y_re, y_im = fft.fft_fixed(re, im)
    exact = np.fft.fft(re + 1j * im)[plan.POSITION_BINS] / 32
    assert saturation_problems(y_re + 1j * y_im, exact, (1 << 17) - 1) == 0
    position = int(np.nonzero(plan.POSITION_BINS == TONE_BIN)[0][0])
    assert max(abs(y_re[position]), abs(y_im[position])) >= (1 << 17) - 1


def test_saturation_check_sees_a_wrap(cofdm):
    exact = np.array([200000.0 + 1j * -200000.0])
    wrapped = np.array([200000.0 - (1 << 18) + 1j * (-200000.0 + (1 << 18))])
    assert saturation_problems(wrapped, exact, (1 << 17) - 1) == 2


def test_interferer_saturates_records(cofdm):
    # just below the erasure limit, on a channel 9.5 dB above the nominal level
    estimator, plan = cofdm("estimator"), cofdm("plan")
    re, im = outputs(cofdm, snr_db=30.0)
    re, im = 3 * re, 3 * im
    position = int(np.nonzero(plan.POSITION_BINS == TONE_BIN)[0][0])
    part = estimator.ERASE_LIMIT - 1
    re[position], im[position] = part, -part
    unit = estimator.Estimator(fixed=True)
    records = unit.symbol(re, im, 0x20)
    twin = estimator.Estimator(fixed=False).symbol(re.astype(float), im.astype(float), 0x20)
    at = int(np.nonzero(records["bin"] == TONE_BIN)[0][0])
    exact = twin["z_re"][at] + 1j * twin["z_im"][at]
    fixed = records["z_re"][at] + 1j * records["z_im"][at]
    assert max(abs(exact.real), abs(exact.imag)) > 1 << 17
    assert saturation_problems(np.array([fixed]), np.array([exact]), (1 << 17) - 1) == 0


def test_interferer_carrier_is_erased(cofdm):
    estimator, plan = cofdm("estimator"), cofdm("plan")
    re, im = outputs(cofdm, snr_db=30.0)
    position = int(np.nonzero(plan.POSITION_BINS == TONE_BIN)[0][0])
    re[position], im[position] = estimator.ERASE_LIMIT, -(1 << 17)
    unit = estimator.Estimator(fixed=True)
    records = unit.symbol(re, im, 0x20)
    at = int(np.nonzero(records["bin"] == TONE_BIN)[0][0])
    assert records["z_re"][at] == 0 and records["z_im"][at] == 0 and records["w"][at] == 0
    assert np.count_nonzero(records["w"] == 0) == 1
    assert unit.pilot_pass


def test_channel_tone_level_and_bin(cofdm):
    channel = cofdm("channel")
    branches = [channel.BranchChannel() for _ in range(4)]
    branches[1] = channel.BranchChannel(tone=(-20.0, TONE_BIN))
    radio = channel.Channel(branches, seed=3)
    codes_i, codes_q = radio.run(np.zeros(2048, dtype=np.complex128), 1024)[1]
    spectrum = np.fft.fft(codes_i + 1j * codes_q) / 1024
    assert int(np.argmax(np.abs(spectrum))) == TONE_BIN
    assert abs(20 * np.log10(np.abs(spectrum[TONE_BIN]) / 2048) + 20.0) < 0.1
