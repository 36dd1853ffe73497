# ============================================================================
# test_frames.py : link decoding and frame rejection
# ============================================================================

import os
import pathlib
import subprocess
import sys

import numpy as np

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
