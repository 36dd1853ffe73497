# ============================================================================
# test_fft.py : FFT scale, output order and fixed-point error
# ============================================================================

import numpy as np
import pytest

# The specification's SQNR figures less 0.2 dB, because these windows come
# from other seeds than the specification's own run
OFDM_SQNR_MIN_DB = 73.8
TONE_SQNR_MIN_DB = 64.8
NUMPY_SQNR_MIN_DB = 67.5
TWIN_BOUND_LSB = 10.0


def order():
    return np.array([int(f"{p:010b}"[::-1], 2) for p in range(1024)])


def windows(cofdm, level_db, count=8, mod=2):
    tx = cofdm("tx")
    result = []
    for seed in range(count):
        body = np.asarray(tx.transmit(1, mod=mod, guard=128, seed=seed).samples)[128:1152]
        x = body / np.sqrt(np.mean(np.abs(body) ** 2)) * 32768 * 10 ** (level_db / 20)
        result.append((np.clip(np.round(x.real), -32768, 32767).astype(np.int64),
                       np.clip(np.round(x.imag), -32768, 32767).astype(np.int64)))
    return result


def reference(x_re, x_im):
    return np.fft.fft(x_re + 1j * x_im)[order()] / 32


def test_float_twin_scale_and_order(cofdm):
    fft = cofdm("fft")
    generator = np.random.default_rng(2)
    x = generator.normal(size=1024) + 1j * generator.normal(size=1024)
    np.testing.assert_allclose(np.asarray(fft.fft_float(x)), np.fft.fft(x)[order()] / 32, rtol=0, atol=1e-9)


def test_tone_lands_at_its_position(cofdm):
    fft = cofdm("fft")
    n = np.arange(1024)
    for k in (1, 8, 100, 511, 700, 1023):
        tone = 2048 * np.exp(2j * np.pi * k * n / 1024)
        re, im = fft.fft_fixed(np.round(tone.real).astype(np.int64), np.round(tone.imag).astype(np.int64))
        magnitude = np.abs(np.asarray(re) + 1j * np.asarray(im))
        position = int(np.argmax(magnitude))
        assert order()[position] == k
        assert abs(magnitude[position] - 2048 * 1024 / 32) < 16


def test_fixed_outputs_fit_18_bits(cofdm):
    fft = cofdm("fft")
    n = np.arange(1024)
    tone = 32767 * np.exp(2j * np.pi * 40 * n / 1024)
    inputs = windows(cofdm, -6.0, count=4) + [(np.round(tone.real).astype(np.int64),
                                               np.round(tone.imag).astype(np.int64))]
    for x_re, x_im in inputs:
        re, im = fft.fft_fixed(x_re, x_im)
        for part in (np.asarray(re), np.asarray(im)):
            assert np.issubdtype(part.dtype, np.integer)
            assert part.min() >= -2 ** 17 and part.max() < 2 ** 17


def sqnr_against_twin(fft, inputs):
    signal = error = 0.0
    for x_re, x_im in inputs:
        re, im = fft.fft_fixed(x_re, x_im)
        twin = np.asarray(fft.fft_float(x_re + 1j * x_im))
        signal += np.sum(np.abs(twin) ** 2)
        error += np.sum(np.abs(np.asarray(re) + 1j * np.asarray(im) - twin) ** 2)
    return 10 * np.log10(signal / error)


def test_sqnr_with_ofdm(cofdm):
    fft = cofdm("fft")
    assert sqnr_against_twin(fft, windows(cofdm, -12.0, count=64, mod=0)) >= OFDM_SQNR_MIN_DB


def test_sqnr_with_a_small_tone(cofdm):
    fft = cofdm("fft")
    generator = np.random.default_rng(0)
    n = np.arange(1024)
    inputs = []
    for _ in range(16):
        tone = 32768 * 10 ** (-21 / 20) * np.exp(1j * (2 * np.pi * 100.3 * n / 1024 + generator.uniform(0, 2 * np.pi)))
        inputs.append((np.round(tone.real).astype(np.int64), np.round(tone.imag).astype(np.int64)))
    assert sqnr_against_twin(fft, inputs) >= TONE_SQNR_MIN_DB


def test_fixed_close_to_numpy(cofdm):
    fft = cofdm("fft")
    signal = error = 0.0
    for x_re, x_im in windows(cofdm, -18.0):
        re, im = fft.fft_fixed(x_re, x_im)
        wanted = reference(x_re, x_im)
        signal += np.sum(np.abs(wanted) ** 2)
        error += np.sum(np.abs(np.asarray(re) + 1j * np.asarray(im) - wanted) ** 2)
    assert 10 * np.log10(signal / error) >= NUMPY_SQNR_MIN_DB


def test_fixed_stays_near_its_twin(cofdm):
    fft = cofdm("fft")
    for x_re, x_im in windows(cofdm, -12.0):
        re, im = fft.fft_fixed(x_re, x_im)
        twin = np.asarray(fft.fft_float(x_re + 1j * x_im))
        assert np.max(np.abs(np.asarray(re) + 1j * np.asarray(im) - twin)) <= TWIN_BOUND_LSB


def test_strong_tone_hits_only_its_own_carriers(cofdm):
    fft = cofdm("fft")
    assert fft.tone_hits(fft.SHIFTS) == []


def test_tone_check_catches_an_18_bit_stage_8(cofdm):
    fft = cofdm("fft")
    narrow = (fft.DATA_BITS,) * fft.LOG2_N
    assert fft.tone_hits(fft.SHIFTS, narrow) == [fft.TONE_FREQ - 512]
