# ============================================================================
# test_agc.py : AGC level reading, step rule and closed loop
# ============================================================================

import math
import pathlib
import re

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]


# ----------------------------------------------------------------------------
# Reading and rule
# ----------------------------------------------------------------------------

def test_level_follows_power(cofdm):
    agc = cofdm("agc")
    for total in np.unique(np.geomspace(64, (1 << 24) - 1, 4000).astype(np.int64)):
        exact = 10 * math.log10((1 << 24) / total)
        assert abs(agc.level(total) / 16 - exact) < 0.11


def test_floor(cofdm):
    agc = cofdm("agc")
    assert agc.level(0) is None
    assert agc.level(63) is None
    assert agc.level(64) is not None
    assert agc.step_codes(63, 30) == -agc.FLOOR_STEP


def test_step_rule(cofdm):
    agc = cofdm("agc")
    target = 30
    for error_db in np.arange(-30.0, 15.0, 0.05):
        total = round((1 << 24) * 10 ** (-(target / 2 - error_db) / 10))
        step = agc.step_codes(total, target)
        error = 8 * target - agc.level(total)
        if abs(error) < 16:
            assert step == 0
        else:
            assert step == (error + 8) >> 4
            assert abs(step - error_db) <= 0.5 + 0.1


def test_code_range(cofdm):
    agc = cofdm("agc")
    assert agc.next_code(21, (1 << 24) - 1, 30) == 20
    assert agc.next_code(60, 0, 30) == 63
    assert agc.next_code(40, 0, 30) == 46


def test_generated_tables_match_the_model(cofdm):
    agc = cofdm("agc")
    text = (ROOT / "rtl" / "frontend" / "agc_table.svh").read_text()
    octave = {int(a): int(v) for a, v in re.findall(r"octave_table\[\s*(\d+)\] = 11'd(\d+);", text)}
    fraction = {int(a): int(v) for a, v in re.findall(r"fraction_table\[\s*(\d+)\] = 6'd(\d+);", text)}
    assert [octave[m] for m in range(len(agc.OCTAVE))] == agc.OCTAVE
    assert [fraction[j] for j in range(len(agc.FRACTION))] == agc.FRACTION


# ----------------------------------------------------------------------------
# Closed loop through the model ADC
# ----------------------------------------------------------------------------

def closed_loop(cofdm, levels, gain_db=0.0, symbols=16):
    tx, channel, branch, agc, receiver = (cofdm(n) for n in
                                          ("tx", "channel", "branch", "agc", "receiver"))
    sent = tx.transmit(symbols, mod=2, guard=128, seed=3)
    radio = channel.Channel([channel.BranchChannel(gain_db=gain_db, levels=levels)] +
                            [channel.BranchChannel() for _ in range(3)], snr_db=35.0, seed=5)
    count = sent.samples.size
    radio.run(sent.samples, count)
    config = receiver.check_config({"agc_auto": [1, 0, 0, 0]})
    unit = branch.Branch(config, fixed=True)
    plant = agc.Plant(radio.analogue[0])
    unit.run(np.zeros(count), np.zeros(count), np.zeros(count, dtype=bool),
             np.arange(count), plant=plant)
    return unit, sent


def test_level_steps_settle_in_two_symbols(cofdm):
    agc = cofdm("agc")
    for step_db in (20.0, -20.0):
        unit, _ = closed_loop(cofdm, [(100.0, 0, step_db)], gain_db=-10.0 if step_db > 0 else 0.0)
        before = [code for n, code in unit.unit.agc.codes if n < 9600]
        after = [(n, code) for n, code in unit.unit.agc.codes if n >= 9600]
        assert abs(after[-1][1] - (before[-1] - step_db)) <= 1
        assert after[-1][0] < 9600 + 3 * 1152
        assert all(20 <= code <= 63 for _, code in unit.unit.agc.codes[1:])


def test_codes_load_before_each_boundary_and_land_in_the_guard(cofdm):
    agc = cofdm("agc")
    unit, _ = closed_loop(cofdm, [(100.0, 0, -12.0)])
    windows = [w["start"] for w in unit.unit.windows]
    boundaries = [start - 128 + 4 for start in windows]
    locked = [n for n, _ in unit.unit.agc.codes if n > boundaries[0]]
    assert locked
    for n in locked:
        assert n + agc.LEAD in boundaries
        first = n + agc.loop_delay()
        assert any(b <= first < b + 128 - 4 for b in boundaries)
