# ============================================================================
# test_frontend.py : DC removal, I/Q correction and its settings
# ============================================================================

import numpy as np


def channel_codes(cofdm, symbols, iq=(1.0, 3.0), dc=(64, -64), seed=5):
    tx, channel = cofdm("tx"), cofdm("channel")
    sent = tx.transmit(symbols, mod=2, guard=128, seed=seed)
    branches = [channel.BranchChannel(iq=iq, dc=dc, phase_deg=40.0) for _ in range(4)]
    codes = channel.Channel(branches=branches, seed=seed + 1).run(sent.samples,
                                                                  sent.samples.size)
    return codes[0]


def run(unit, codes_i, codes_q, first=0):
    gain = np.zeros(codes_i.size, dtype=np.int64)
    phase = np.zeros(codes_i.size, dtype=np.int64)
    out = np.zeros((codes_i.size, 2), dtype=np.int64)
    for k in range(codes_i.size):
        i, q, _ = unit.step(first + k, codes_i[k], codes_q[k])
        out[k] = i, q
        gain[k], phase[k] = unit.gain_term, unit.phase_term
    return out, gain, phase


def test_correction_arithmetic(cofdm):
    frontend = cofdm("frontend")
    quarter = 1 << 18
    assert frontend.iq_correct(0, 1000, quarter, 0) == 1250
    assert frontend.iq_correct(1000, 0, 0, quarter) == -250
    assert frontend.iq_correct(0, 30000, quarter, 0) == 32767
    assert frontend.iq_correct(0, -30000, quarter, 0) == -32768
    # 2^11 rounds half up: 3 * 2^8 / 2^12 = 0.1875 -> 0, 8 * 2^8 / 2^12 = 0.5 -> 1
    assert frontend.iq_correct(0, 3, 1 << 16, 0) == 3
    assert frontend.iq_correct(0, 8, 1 << 16, 0) == 9
    # terms below 2^-12 do not reach the product
    assert frontend.iq_correct(0, 32767, 255, 0) == 32767


def test_gear_steps(cofdm):
    frontend = cofdm("frontend")
    assert frontend.gear_step(0) == 1 << 12
    assert frontend.gear_step(511) == 1 << 12
    assert frontend.gear_step(512) == 1 << 11
    assert frontend.gear_step(1023) == 1 << 11
    assert frontend.gear_step((1 << 20) - 1) == 2
    assert frontend.gear_step(1 << 20) == 1
    assert frontend.COUNT_MAX == 1 << 20


def test_image_rejection_of_ideal_terms(cofdm):
    frontend = cofdm("frontend")
    assert abs(frontend.image_rejection_db(1.0, 3.0, 0, 0) - 24.0) < 0.1
    # (1 + a) = 10^(1/20) / cos 3 deg and p = -tan 3 deg remove the image
    a = round((10 ** (1 / 20) / np.cos(np.radians(3.0)) - 1) * (1 << 20))
    p = round(-np.tan(np.radians(3.0)) * (1 << 20))
    assert frontend.image_rejection_db(1.0, 3.0, a, p) > 80.0


def test_terms_converge_on_imbalance_and_dc(cofdm):
    frontend = cofdm("frontend")
    codes_i, codes_q = channel_codes(cofdm, 40)
    unit = frontend.FrontEnd(fixed=True)
    _, gain, phase = run(unit, codes_i, codes_q)
    rejection = frontend.image_rejection_db(1.0, 3.0, gain, phase)
    last = rejection[-5 * 1152:]
    assert last.min() > 40.0
    assert rejection[0] < 25.0
    dc_i, dc_q = unit.dc_estimate
    assert abs(dc_i - 64 * 16) < 64 and abs(dc_q + 64 * 16) < 64
    assert unit.iq_terms == (unit.gain_term >> 4, unit.phase_term >> 4)


def test_no_update_without_signal(cofdm):
    frontend = cofdm("frontend")
    codes_i, codes_q = channel_codes(cofdm, 12)
    unit = frontend.FrontEnd(fixed=True)
    run(unit, codes_i, codes_q)
    quiet = np.full(20000, 64, dtype=np.int64)
    # the first 128 quiet samples still differ from the signal before them
    run(unit, quiet[:200], -quiet[:200], first=codes_i.size)
    held = (unit.gain_term, unit.phase_term)
    run(unit, quiet, -quiet, first=codes_i.size + 200)
    assert (unit.gain_term, unit.phase_term) == held


def test_freeze_and_zero(cofdm):
    frontend = cofdm("frontend")
    codes_i, codes_q = channel_codes(cofdm, 6)
    unit = frontend.FrontEnd(fixed=True)
    unit.control(3000, True, False)
    unit.control(4000, False, True)
    unit.control(4500, False, False)
    out, gain, phase = run(unit, codes_i, codes_q)

    # frozen from sample 3000: terms and DC held
    assert gain[2999] != 0 and gain[3000] == gain[2999] == gain[3999]
    assert phase[3000] == phase[3999]
    # zero from 4000: terms cleared by the sample, q passes uncorrected
    assert gain[4000] == 0 and phase[4000] == 0 and gain[4499] == 0
    assert unit.count > 0 and gain[-1] != 0

    # with both set from reset the DC loop stays at zero and q is not
    # corrected, so the output is the code times 16, rotated by the table
    held = frontend.FrontEnd(fixed=True)
    held.control(0, True, True)
    out, gain, _ = run(held, codes_i[:200], codes_q[:200])
    c, s = frontend.cos_sin(0)
    y_i, y_q = codes_i[:200] * 16, codes_q[:200] * 16
    assert np.array_equal(out[:, 0], (y_i * c + y_q * s + (1 << 14)) >> 15)
    assert np.array_equal(out[:, 1], (y_q * c - y_i * s + (1 << 14)) >> 15)
    assert held.dc_i == 0 and not gain.any()


def test_twin_follows_the_terms(cofdm):
    frontend = cofdm("frontend")
    codes_i, codes_q = channel_codes(cofdm, 8)
    fixed = frontend.FrontEnd(fixed=True)
    twin = frontend.FrontEnd(fixed=False)
    # the table's half-step phase and amplitude are applied to the twin, and
    # samples that the bit-exact front end saturates are left out. The twin
    # takes the whole term while the product takes it in 2^-12, which is up
    # to 8 LSB at full scale.
    c, s = frontend.cos_sin(0)
    table = complex(c, -s) / 32768
    errors = []
    for n in range(codes_i.size):
        i, q, _ = fixed.step(n, codes_i[n], codes_q[n])
        twin.follow(fixed)
        x, y, _ = twin.step(n, codes_i[n], codes_q[n])
        if max(abs(i), abs(q)) < 32000:
            errors.append(abs(complex(x, y) * table - complex(i, q)))
    errors = np.array(errors)
    assert errors.size > 0.99 * codes_i.size
    assert 0.0 < errors.max() < 12.0
    assert np.sqrt(np.mean(errors ** 2)) < 2.0


def test_generated_cotangent_table_matches_the_model(cofdm):
    import pathlib
    import re
    frontend = cofdm("frontend")
    root = pathlib.Path(__file__).resolve().parents[2]
    text = (root / "rtl" / "frontend" / "hold_table.svh").read_text()
    table = {int(a): int(v) for a, v in
             re.findall(r"cotangent_table\[\s*(\d+)\] = 16'd(\d+);", text)}
    assert [table[a] for a in range(512)] == frontend.COTANGENT[128]
    assert [table[512 + a] for a in range(512)] == frontend.COTANGENT[64]
