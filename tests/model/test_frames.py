# ============================================================================
# test_frames.py : link decoding and frame rejection
# ============================================================================

import os
import pathlib
import subprocess
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]


def frame(cofdm, mod=1, seed=0):
    generator = np.random.default_rng(seed)
    symbol = {"count": 7 + seed, "mod": mod, "guard": 128, "mask": 0b0111, "scale": 321,
              "soft": generator.integers(-7, 8, size=700 * 2 * (mod + 1)), "drop": 0, "first": [1023] * 4}
    return [int(w) for w in cofdm("framer").frame_words(symbol)]


def link_file(path, patterns):
    """Write a link dump, one (pattern, data) pair a line, with word times."""
    path.write_text("".join(f"{6944 * (n + 1)} {p:X} {d:04X}\n" for n, (p, d) in enumerate(patterns)))
    return path


def framed(words, fill_after=()):
    patterns = [(0xE, words[0])]
    for n, word in enumerate(words[1:], 1):
        if n in fill_after:
            patterns.append((0x8, 0x0000))
        patterns.append((0xC, word))
    return patterns


def decode(cofdm, path):
    frames = cofdm("frames")
    decoded, problems = frames.decode_link(frames.read_link(str(path)))
    for item in decoded:
        frames.check_frame(item)
    return decoded, problems


def test_fill_words_inside_a_frame(cofdm, tmp_path):
    first, second = frame(cofdm, seed=1), frame(cofdm, seed=2)
    patterns = [(0x8, 0)] * 3 + framed(first, fill_after=(1, 6, 200, len(first) - 1)) + [(0x8, 0)] * 2 \
        + framed(second, fill_after=(3,)) + [(0x8, 0)]
    decoded, problems = decode(cofdm, link_file(tmp_path / "link.txt", patterns))
    assert problems == []
    assert [list(map(int, item.words)) for item in decoded] == [first, second]
    assert all(item.problems == [] for item in decoded)


def test_bad_crc_is_rejected(cofdm, tmp_path):
    words = frame(cofdm, seed=3)
    words[20] ^= 0x0100
    decoded, _ = decode(cofdm, link_file(tmp_path / "link.txt", framed(words)))
    assert len(decoded) == 1 and decoded[0].problems


def test_nonzero_fill_is_rejected(cofdm, tmp_path):
    words = frame(cofdm, seed=4)
    patterns = framed(words)
    patterns.insert(10, (0x8, 0x0040))
    decoded, problems = decode(cofdm, link_file(tmp_path / "link.txt", patterns))
    assert problems or any(item.problems for item in decoded)


def test_frame_cut_short_is_rejected(cofdm, tmp_path):
    first, second = frame(cofdm, seed=5), frame(cofdm, seed=6)
    patterns = framed(first)[:100] + framed(second)
    decoded, problems = decode(cofdm, link_file(tmp_path / "link.txt", patterns))
    assert problems or any(item.problems for item in decoded)


WORD_PS = 6944


def cut_link(cofdm, form, sent=500, seed=7):
    """A 256-QAM frame cut after `sent` words, fill words, then a whole frame.

    form "complemented" closes the cut frame as a combiner reset does, "good"
    with the CRC a whole frame would carry, and "bare" leaves it without a CRC
    as a transmitter reset does.
    """
    frames = cofdm("frames")
    first, second = frame(cofdm, mod=3, seed=seed), frame(cofdm, mod=3, seed=seed + 1)
    patterns = framed(first)[:sent]
    crc = frames.crc32_words(first[:sent])
    ends = {"complemented": [(0x8, 0)] * 40 + [(0xC, ~crc >> 16 & 0xFFFF), (0xC, ~crc & 0xFFFF)],
            "good": [(0x8, 0)] * 40 + [(0xC, crc >> 16), (0xC, crc & 0xFFFF)],
            "bare": [(0x8, 0)] * 40}
    return patterns + ends[form] + framed(second), sent * WORD_PS


def judge(cofdm, tmp_path, patterns, windows):
    frames = cofdm("frames")
    cuts = []
    decoded, problems = frames.decode_link(frames.read_link(str(link_file(tmp_path / "link.txt", patterns))), cuts)
    return decoded, problems, frames.check_cuts(cuts, windows)


def around(time_ps):
    return [(time_ps - 2_000_000, time_ps + 3_000_000)]


def test_combiner_reset_cut_is_accepted_in_its_window(cofdm, tmp_path):
    patterns, last = cut_link(cofdm, "complemented")
    decoded, problems, cut_problems = judge(cofdm, tmp_path, patterns, {"combiner": around(last)})
    assert problems == [] and cut_problems == []
    assert len(decoded) == 1 and decoded[0].problems == []


def test_transmitter_reset_cut_is_accepted_in_its_window(cofdm, tmp_path):
    patterns, last = cut_link(cofdm, "bare")
    _, problems, cut_problems = judge(cofdm, tmp_path, patterns, {"transmitter": around(last)})
    assert problems == [] and cut_problems == []


def test_cut_outside_every_reset_window_is_rejected(cofdm, tmp_path):
    patterns, last = cut_link(cofdm, "complemented")
    _, _, cut_problems = judge(cofdm, tmp_path, patterns, {"combiner": around(last + 10_000_000)})
    assert len(cut_problems) == 1 and "outside every combiner reset" in cut_problems[0]


def test_cut_of_the_wrong_form_is_rejected(cofdm, tmp_path):
    patterns, last = cut_link(cofdm, "bare")
    _, _, cut_problems = judge(cofdm, tmp_path, patterns, {"combiner": around(last)})
    assert len(cut_problems) == 1
    patterns, last = cut_link(cofdm, "complemented")
    _, _, cut_problems = judge(cofdm, tmp_path, patterns, {"transmitter": around(last)})
    assert len(cut_problems) == 1


def test_cut_with_a_good_crc_is_rejected(cofdm, tmp_path):
    patterns, last = cut_link(cofdm, "good")
    windows = {"combiner": around(last), "transmitter": around(last)}
    _, _, cut_problems = judge(cofdm, tmp_path, patterns, windows)
    assert len(cut_problems) == 1 and "good CRC" in cut_problems[0]


def test_second_cut_in_one_reset_window_is_rejected(cofdm, tmp_path):
    patterns, last = cut_link(cofdm, "complemented", sent=300)
    more, _ = cut_link(cofdm, "complemented", sent=300, seed=9)
    patterns = patterns[:-len(frame(cofdm, mod=3, seed=8))] + more
    _, _, cut_problems = judge(cofdm, tmp_path, patterns, {"combiner": [(0, 10 * last)]})
    assert len(cut_problems) == 1


def test_complemented_crc_must_lead_into_the_next_frame(cofdm, tmp_path):
    patterns, last = cut_link(cofdm, "complemented")
    at = next(n for n, (p, _) in enumerate(patterns) if p == 0xE and n > 0)
    patterns.insert(at, (0x8, 0))
    _, _, cut_problems = judge(cofdm, tmp_path, patterns, {"combiner": around(last)})
    assert len(cut_problems) == 1


def test_reset_windows_come_from_the_reset_writes(cofdm, tmp_path):
    frames = cofdm("frames")
    resets = [{"domain": "combiner", "at_us": 110.0, "length_ns": 3000}]
    (tmp_path / "resets.txt").write_text("120708333 0200\n125916667 0000\n")
    [(begin, end)] = frames.reset_windows(resets, "combiner", tmp_path)
    assert round(begin) == 120458333 and round(end) == 126666667
    assert frames.reset_windows(resets, "transmitter", tmp_path) == []
    (tmp_path / "resets.txt").write_text("120708333 0400\n125916667 0000\n")
    with pytest.raises(frames.CheckError):
        frames.reset_windows(resets, "combiner", tmp_path)
    (tmp_path / "resets.txt").unlink()
    with pytest.raises(frames.CheckError):
        frames.reset_windows(resets, "combiner", tmp_path)


def test_checker_fails_on_missing_files(tmp_path):
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    result = subprocess.run([sys.executable, "-m", "cofdm.frames", "--case", str(tmp_path / "none"),
                             "--capture", str(tmp_path), "--link", str(tmp_path / "link.txt")],
                            cwd=ROOT, env=environment, capture_output=True, text=True, timeout=120)
    assert result.returncode != 0


def test_empty_frame_matches_a_failing_group(cofdm):
    frames, estimator, receiver = cofdm("frames"), cofdm("estimator"), cofdm("receiver")
    rng = np.random.default_rng(4)
    members = {}
    for b in range(4):
        unit = estimator.Estimator(fixed=True)
        noise = rng.normal(0, 3000, (2, 1024)).round().astype(np.int64)
        records = unit.symbol(noise[0], noise[1], 0x20, time=500 + b)
        members[b] = {"time": 500 + b, "records": records, "fail": not unit.pilot_pass}
    group = {"time": 500, "members": members}
    assert frames.failing(group) == 0xF

    config = {"mod": 2, "guard": 128}
    words = cofdm("framer").frame_words({"count": 3, "mod": 2, "guard": 128, "mask": 0, "scale": 0,
                                         "soft": np.zeros(4200, dtype=np.int64), "drop": 0,
                                         "first": [1023] * 4})
    sent = frames.Frame(line=1, words=np.array(words, dtype=np.uint16))
    model, _ = frames.model_words(receiver.Receiver(config), sent, group, config)
    assert frames.compare(sent, model) is None

    # a trailing empty frame leaves the final mask to the last combined one
    combined = frames.Frame(line=2, words=np.array(frame(cofdm), dtype=np.uint16))
    problems, _ = frames.check_expect({"final_mask": 7}, [combined, sent])
    assert not problems
