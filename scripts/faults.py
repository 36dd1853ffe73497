#!/usr/bin/env python3
# ============================================================================
# faults.py : planted-fault table, drawing and checking
# ============================================================================

import argparse
import concurrent.futures
import csv
import difflib
import importlib.util
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults" / "table.csv"
FIELDS = ["id", "file", "line", "before", "after", "operator", "replacement",
          "check", "status", "note"]
SIMILARITY = 0.8
MINIMUM_LIVE = 3
FLOW_SETTINGS = ("DEVICE", "LPF")


class FaultError(Exception):
    pass


# ----------------------------------------------------------------------------
# Design files and their checks
# ----------------------------------------------------------------------------

def image_modules(root):
    """RTL files whose modules are instantiated below top, with packages."""
    declared = {}
    packages = []
    for path in sorted((root / "rtl").rglob("*.sv")):
        if path.relative_to(root).parts[1] == "sim":
            continue
        text = re.sub(r"//.*", "", path.read_text())
        for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            declared[name] = (path, text)
        if re.search(r"^\s*package\s+\w+", text, re.M):
            packages.append(path)
    reached = set()
    pending = ["top"]
    while pending:
        name = pending.pop()
        if name in reached or name not in declared:
            continue
        reached.add(name)
        text = declared[name][1]
        pending += [other for other in declared
                    if re.search(rf"^\s*{other}\s*(#|\w+\s*\()", text, re.M)]
    files = {declared[name][0] for name in reached} | set(packages)
    return sorted(files)


def design_files(root):
    files = image_modules(root)
    files += sorted((root / "constraints").glob("*.lpf"))
    files += [root / "scripts" / "synth.ys", root / "Makefile"]
    return [p.relative_to(root).as_posix() for p in files if p.exists()]


def is_flow(path):
    return path.startswith("constraints/") or path in ("scripts/synth.ys", "Makefile")


# The narrowest check that sees a fault in each file, first match wins
CHECK_OF_FILE = [
    (r"rtl/common/(async_fifo|cdc_sync)\.sv", "tb-common"),
    (r"rtl/common/cdc_pulse\.sv", "tb-combiner"),
    (r"rtl/common/cdc_bus\.sv", "tb-host"),
    (r"rtl/common/reset_sync\.sv", "tb-capture"),
    (r"rtl/capture/", "tb-capture"),
    (r"rtl/top/clock_reset\.sv", "tb-capture"),
    (r"rtl/(frontend|timing|branch)/", "tb-branch"),
    (r"rtl/fft/", "tb-fft"),
    (r"rtl/estimator/", "tb-estimator"),
    (r"rtl/combiner/", "tb-combiner"),
    (r"rtl/framer/", "tb-framer"),
    (r"rtl/host/", "tb-host"),
    (r"rtl/top/", "tb-top"),
    (r"constraints/pins\.lpf", "pins"),
    (r"constraints/clocks\.lpf", "pack"),
    (r"scripts/synth\.ys", "pack-synth"),
    (r"Makefile", "pack"),
]

UNIT_NAME = {
    "tb-common": "crossing fifo", "tb-capture": "capture", "tb-fft": "fft",
    "tb-branch": "front end and timing", "tb-estimator": "estimator",
    "tb-combiner": "combiner", "tb-framer": "framer", "tb-host": "host",
}

# Wall-clock seconds of one run on the CI machine, measured with
# tests/tb/run_units.py and make pack. The pack figure holds only when the
# netlist of the unmodified design can be reused, and pack-synth pays for a
# whole synthesis.
COST = {
    "tb-common": 20, "tb-capture": 51, "tb-fft": 59, "tb-branch": 31,
    "tb-estimator": 23, "tb-combiner": 44, "tb-framer": 7, "tb-host": 16,
    "tb-top": 900, "pins": 1, "pack": 30, "pack-synth": 450, "lint": 5,
    "model": 30,
}

LIMIT = {"tb-top": 3600, "pack": 1200, "pack-synth": 1200, "pins": 120,
         "lint": 300, "model": 600}


def check_of(path):
    for pattern, name in CHECK_OF_FILE:
        if re.match(pattern, path):
            return name
    raise FaultError(f"no check is mapped to {path}")


def check_command(name):
    if name in UNIT_NAME:
        return [sys.executable, "tests/tb/run_units.py", "--build", "build/units",
                "--only", UNIT_NAME[name]]
    return {
        "tb-top": ["make", "tb"],
        "pins": [sys.executable, "scripts/pins.py", "--check"],
        "pack": ["make", "pack"],
        "pack-synth": ["make", "pack"],
        "lint": ["make", "lint"],
        "model": [sys.executable, "-m", "pytest", "-q", "tests/model"],
    }[name]


# ----------------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------------
# Each operator maps a stripped line to the list of its mutated versions.

OPERAND = r"[\w$.']+(?:\[[^\]]*\])*"
LEFT_EDGE = set("(=,?:{") | {""}
RIGHT_EDGE = set(");,}:?") | {""}


def split_comment(text, marker):
    index = text.find(marker)
    return (text, "") if index < 0 else (text[:index].rstrip(), text[index:])


def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


def conditions(code):
    spans = []
    for match in re.finditer(r"\bif\s*\(", code):
        open_paren = match.end() - 1
        close = matching_paren(code, open_paren)
        if close > 0:
            spans.append((open_paren + 1, close))
    return spans


def assignment(code):
    """Span of the right side of a one-line assignment, or None."""
    start = 0
    spans = conditions(code)
    if spans:
        start = spans[-1][1] + 1
    body = code[start:]
    if re.match(r"\s*(for|case|unique|module|function|task|input|output)\b", body):
        return None
    match = re.search(r"(?<![<>=!])(<=|=)(?!=)", body)
    if not match or not code.endswith(";"):
        return None
    return (start + match.end(), len(code) - 1)


def regions(code):
    spans = conditions(code)
    right = assignment(code)
    if right:
        spans.append(right)
    return spans


def bracket_depths(code):
    depths = []
    depth = 0
    for char in code:
        if char == "[":
            depth += 1
        depths.append(depth)
        if char == "]":
            depth -= 1
    return depths


def neighbour(code, index, step, low, high):
    index += step
    while low <= index < high and code[index] == " ":
        index += step
    return code[index] if low <= index < high else ""


def sv_operator(mutate):
    def apply(line):
        code, comment = split_comment(line, "//")
        results = []
        for low, high in regions(code):
            for new_code in mutate(code, low, high):
                mutated = new_code + (" " + comment if comment else "")
                if mutated != line and mutated not in results:
                    results.append(mutated)
        return results
    return apply


@sv_operator
def invert_condition(code, low, high):
    if code[low - 1] != "(" or not re.search(r"\bif\s*\($", code[:low]):
        return []
    return [code[:low] + "!(" + code[low:high] + ")" + code[high:]]


@sv_operator
def swap_compare(code, low, high):
    swap = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}
    depths = bracket_depths(code)
    results = []
    for match in re.finditer(r"(?<![<>=!-])(<=|>=|<|>)(?![<>=])", code[low:high]):
        start = low + match.start()
        if depths[start]:
            continue
        results.append(code[:start] + swap[match.group(1)] + code[low + match.end():])
    return results


@sv_operator
def constant_plus_one(code, low, high):
    depths = bracket_depths(code)
    results = []
    pattern = r"(?<![\w'$])(\d+)'([sS]?)([dDhHbB])([0-9a-fA-F_]+)\b|(?<![\w'$.])(\d+)\b(?!')"
    for match in re.finditer(pattern, code[low:high]):
        start = low + match.start()
        if depths[start]:
            continue
        if match.group(1):
            width = int(match.group(1))
            base = {"d": 10, "h": 16, "b": 2}[match.group(3).lower()]
            value = (int(match.group(4).replace("_", ""), base) + 1) % (1 << width)
            digits = {10: str(value), 16: format(value, "x"), 2: format(value, "b")}[base]
            text = f"{width}'{match.group(2)}{match.group(3)}{digits}"
        else:
            text = str(int(match.group(5)) + 1)
        results.append(code[:start] + text + code[low + match.end():])
    return results


def binary_sites(code, low, high, sign):
    depths = bracket_depths(code)
    pattern = rf"({OPERAND})\s*{re.escape(sign)}\s*({OPERAND})"
    for match in re.finditer(pattern, code[low:high]):
        start, end = low + match.start(), low + match.end()
        if depths[start] or code[start - 1:start] in ("'", "-", "+"):
            continue
        yield match, start, end


@sv_operator
def swap_subtraction(code, low, high):
    results = []
    for match, start, end in binary_sites(code, low, high, "-"):
        if neighbour(code, start, -1, low, high) not in LEFT_EDGE or \
                neighbour(code, end - 1, 1, low, high) not in RIGHT_EDGE:
            continue
        swapped = f"{match.group(2)} - {match.group(1)}"
        results.append(code[:start] + swapped + code[end:])
    return results


@sv_operator
def drop_sum_term(code, low, high):
    results = []
    for match, start, end in binary_sites(code, low, high, "+"):
        if neighbour(code, start, -1, low, high) not in LEFT_EDGE | {"+", "-"} or \
                neighbour(code, end - 1, 1, low, high) not in RIGHT_EDGE | {"+", "-"}:
            continue
        results.append(code[:start] + match.group(1) + code[end:])
    return results


def simple_assignment(code):
    if conditions(code) or not re.match(r"(assign\s+)?[\w.]+(\[[^\]]*\])*\s*(<=|=)", code):
        return None
    return assignment(code)


def tie_zero(line):
    code, comment = split_comment(line, "//")
    right = simple_assignment(code)
    if not right or code[right[0]:right[1]].strip() in ("'0", "0"):
        return []
    mutated = code[:right[0]] + " '0" + code[right[1]:]
    return [mutated + (" " + comment if comment else "")]


def remove_reset(line, lines_above):
    if not simple_assignment(split_comment(line, "//")[0]) or line.startswith("assign"):
        return []
    for above in reversed(lines_above[-12:]):
        if re.search(r"\bif\s*\(\s*(rst|reset)\w*\s*\)\s*(begin)?\s*$", above):
            return [""]
        if re.search(r"\b(else|end|if|begin)\b", above):
            return []
    return []


def change_io_type(line):
    results = []
    for old, new in (("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"),
                     ("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25")):
        if re.search(re.escape(old) + r"\b", line):
            results.append(re.sub(re.escape(old) + r"\b", new, line))
    return results


def drop_diffresistor(line):
    if "DIFFRESISTOR=" not in line:
        return []
    return [re.sub(r"\s*DIFFRESISTOR=\w+", "", line)]


def change_frequency(line):
    match = re.match(r'(FREQUENCY\s+(PORT|NET)\s+"[^"]+"\s+)([\d.]+)(\s*MHz;.*)', line)
    if not match:
        return []
    value = float(match.group(3)) * 1.1
    return [match.group(1) + f"{value:.1f}" + match.group(4)]


def move_locate(line, taken, balls, rng):
    match = re.match(r'(LOCATE COMP "[^"]+" SITE ")(\w+)(".*)', line)
    if not match or match.group(2) not in balls:
        return []
    bank = balls[match.group(2)]
    spare = sorted(b for b, k in balls.items() if k == bank and b not in taken)
    if not spare:
        return []
    return [match.group(1) + rng.choice(spare) + match.group(3)]


def drop_flag(line):
    results = []
    for flag in ("-nowidelut", "-noflatten", "--best-effort-hierarchy"):
        if re.search(rf"(?<!\S){flag}(?!\S)", line):
            results.append(re.sub(rf"\s+{flag}(?!\S)", "", line))
    return results


def change_device(line):
    if not line.startswith("DEVICE"):
        return []
    results = []
    if "--package CABGA381" in line:
        results.append(line.replace("--package CABGA381", "--package CABGA554"))
    if "--85k" in line:
        results.append(line.replace("--85k", "--45k"))
    return results


def drop_list_item(line):
    match = re.match(r"(LPF\s*:=\s*)(.*)", line)
    if not match:
        return []
    items = match.group(2).split()
    return [match.group(1) + " ".join(items[:i] + items[i + 1:])
            for i in range(len(items)) if len(items) > 1]


SV_OPERATORS = {
    "invert-condition": invert_condition,
    "swap-compare": swap_compare,
    "constant-plus-one": constant_plus_one,
    "swap-subtraction": swap_subtraction,
    "drop-sum-term": drop_sum_term,
    "tie-zero": tie_zero,
}
LPF_OPERATORS = {
    "change-io-type": change_io_type,
    "drop-diffresistor": drop_diffresistor,
    "change-frequency": change_frequency,
}
FLOW_OPERATORS = {
    "drop-flag": drop_flag,
    "change-device": change_device,
    "drop-list-item": drop_list_item,
}
OPERATORS = sorted(list(SV_OPERATORS) + ["remove-reset"] + list(LPF_OPERATORS)
                   + ["move-locate"] + list(FLOW_OPERATORS))


class Context:
    """What some operators need beyond the line itself."""

    def __init__(self, root, rng=None):
        self.root = root
        self.rng = rng or random.Random(0)
        self._balls = None

    def balls(self):
        if self._balls is None:
            spec = importlib.util.spec_from_file_location("pins", self.root / "scripts" / "pins.py")
            pins = importlib.util.module_from_spec(spec)
            spec.loader.exec_module(pins)
            self._balls = {ball: pin["bank"] for ball, pin in pins.load_pins().items()
                           if not pin["function"]}
        return self._balls

    def taken(self):
        text = (self.root / "constraints" / "pins.lpf").read_text()
        return set(re.findall(r'SITE "(\w+)"', text))


def mutations(path, lines, index, operator, context):
    """Every mutated version of lines[index] that the operator gives."""
    line = lines[index].strip()
    if not line or line.startswith(("//", "#")):
        return []
    if path.endswith(".sv"):
        if operator == "remove-reset":
            return remove_reset(line, [l.strip() for l in lines[:index]])
        if operator in SV_OPERATORS:
            return SV_OPERATORS[operator](line)
        return []
    if path.endswith(".lpf"):
        if operator == "move-locate":
            return move_locate(line, context.taken(), context.balls(), context.rng)
        if operator in LPF_OPERATORS:
            return LPF_OPERATORS[operator](line)
        return []
    if path == "Makefile" and not line.startswith(FLOW_SETTINGS):
        return []
    if operator in FLOW_OPERATORS:
        return FLOW_OPERATORS[operator](line)
    return []


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def read_table(path):
    if not path.exists():
        return []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            raise FaultError(f"{path} has columns {reader.fieldnames}, wanted {FIELDS}")
        return list(reader)


def write_rows(path, rows, append):
    path.parent.mkdir(parents=True, exist_ok=True)
    new = not path.exists() or not append
    with open(path, "a" if append else "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        if new:
            writer.writeheader()
        writer.writerows(rows)


def stripped(lines):
    return [line.strip() for line in lines]


def context_of(lines, index):
    text = stripped(lines)
    before = next((t for t in reversed(text[:index]) if t), "")
    after = next((t for t in text[index + 1:] if t), "")
    return before, after


# ----------------------------------------------------------------------------
# Locating a row's line
# ----------------------------------------------------------------------------

def ratio(first, second):
    return difflib.SequenceMatcher(None, first, second).ratio()


def row_commit(row):
    """The commit that added the row to the table, or None."""
    result = subprocess.run(
        ["git", "-C", str(ROOT), "log", "--reverse", "--format=%H", "-G",
         f"^{row['id']},", "--", TABLE.relative_to(ROOT).as_posix()],
        capture_output=True, text=True)
    commits = result.stdout.split()
    return commits[0] if result.returncode == 0 and commits else None


def original_lines(row, path):
    """Stripped lines of a file as it was when the row was drawn.

    A line that was already there cannot be the rewritten form of the row's
    line, so these are never matched by similarity. Without the commit only
    the two context lines are known.
    """
    commit = row_commit(row)
    known = {row["before"], row["after"]}
    if commit is None:
        return known
    result = subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:{path}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        return known
    return known | set(stripped(result.stdout.splitlines())) - {row["line"]}


def locate(root, row):
    """Return (path, index, how) of the row's line in the tree at root."""
    own = row["file"]
    files = design_files(root)
    order = ([own] if own in files else []) + [f for f in files if f != own]

    # exact text, context breaks ties
    for path in order:
        lines = (root / path).read_text().splitlines()
        found = [i for i, t in enumerate(stripped(lines)) if t == row["line"]]
        if found:
            scored = sorted(found, key=lambda i: -sum(
                ratio(a, b) for a, b in zip(context_of(lines, i), (row["before"], row["after"]))))
            how = "exact" if path == own else f"exact, moved to {path}"
            return path, scored[0], how

    # similar text, for a line that was rewritten
    best = None
    for path in order:
        lines = (root / path).read_text().splitlines()
        present = original_lines(row, path)
        for index, text in enumerate(stripped(lines)):
            if not text or text in present:
                continue
            score = ratio(text, row["line"])
            if score < SIMILARITY:
                continue
            around = sum(ratio(a, b) for a, b in zip(context_of(lines, index),
                                                     (row["before"], row["after"]))) / 2
            key = (score, around, path == own)
            if best is None or key > best[0]:
                best = (key, path, index)
    if best:
        (score, _, _), path, index = best
        return path, index, f"similarity {score:.2f} at {path}:{index + 1}"
    return None


def mutate_located(root, row, path, index):
    """Apply the row's fault to the located line and return the new text."""
    lines = (root / path).read_text().splitlines()
    text = lines[index].strip()
    if text == row["line"]:
        return row["replacement"]
    context = Context(root, random.Random(row["id"]))
    options = mutations(path, lines, index, row["operator"], context)
    if not options:
        return None
    if row["operator"] == "move-locate":
        site = re.search(r'SITE "(\w+)"', row["replacement"]).group(1)
        return re.sub(r'SITE "\w+"', f'SITE "{site}"', text)
    wanted = difflib.SequenceMatcher(None, row["line"], row["replacement"]).get_opcodes()
    change = "".join(row["replacement"][j1:j2] for tag, _, _, j1, j2 in wanted if tag != "equal")
    return max(options, key=lambda option: ratio(change, "".join(
        option[j1:j2] for tag, _, _, j1, j2 in
        difflib.SequenceMatcher(None, text, option).get_opcodes() if tag != "equal")))


# ----------------------------------------------------------------------------
# Planting
# ----------------------------------------------------------------------------

def tracked_files(root):
    result = subprocess.run(["git", "-C", str(root), "ls-files", "-z"],
                            capture_output=True, text=True, check=True)
    return [name for name in result.stdout.split("\0") if name]


def copy_tree(root, outdir):
    if outdir.exists():
        shutil.rmtree(outdir)
    for name in tracked_files(root):
        source = root / name
        if not source.is_file():
            continue
        target = outdir / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)


def plant(root, row, outdir):
    """Copy the tree and apply the row's fault, return a description."""
    copy_tree(root, outdir)
    found = locate(outdir, row)
    if found is None:
        raise FaultError(f"{row['id']}: line gone from every design file, "
                         "the row must leave the table")
    path, index, how = found
    replacement = mutate_located(outdir, row, path, index)
    if replacement is None:
        raise FaultError(f"{row['id']}: {row['operator']} no longer applies to "
                         f"{path}:{index + 1}, the row must leave the table")
    target = outdir / path
    lines = target.read_text().splitlines(keepends=True)
    indent = re.match(r"\s*", lines[index]).group(0)
    ending = "\n" if lines[index].endswith("\n") else ""
    if replacement:
        lines[index] = indent + replacement + ending
    else:
        del lines[index]
    target.write_text("".join(lines))
    return f"{path}:{index + 1} ({how})"


def builds(outdir, path):
    """Elaborate every module of the planted file, so a fault that breaks the
    build is refused. Modules are found by name in the RTL folders rather than
    through rtl/sources.f, so an unrelated gap in the source list cannot fail
    every row."""
    if not path.endswith(".sv"):
        return True, ""
    text = re.sub(r"//.*", "", (outdir / path).read_text())
    tops = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    files = sorted({"rtl/fft/fft_pkg.sv", path} | ({"rtl/top/top.sv"} if not tops else set()))
    folders = sorted({p.parent.relative_to(outdir).as_posix()
                      for p in (outdir / "rtl").rglob("*.sv")})
    search = [argument for folder in folders for argument in ("-y", folder)]
    for top in tops or ["top"]:
        result = subprocess.run(
            ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Irtl/frontend", "-Irtl/fft"] + search +
            files + ["--top-module", top],
            cwd=outdir, capture_output=True, text=True)
        if result.returncode != 0:
            return False, result.stderr
    return True, ""


# ----------------------------------------------------------------------------
# draw
# ----------------------------------------------------------------------------

def candidates(root, context):
    """Lines of the design that some operator applies to, in a fixed order."""
    result = []
    for path in design_files(root):
        lines = (root / path).read_text().splitlines()
        text = stripped(lines)
        for index, line in enumerate(text):
            if not line or line.startswith(("//", "#")):
                continue
            if path == "Makefile" and not line.startswith(FLOW_SETTINGS):
                continue
            if path.endswith(".sv") and not (regions(line) or tie_zero(line)):
                continue
            result.append((path, index))
    return result


def set_cost(rows):
    live = [row for row in rows if row["status"] == "live"]
    checks = {row["check"] for row in live}
    return sum(COST[c] for c in checks) + sum(COST[row["check"]] for row in live)


def draw(args):
    table = Path(args.table)
    rows = read_table(table)
    rng = random.Random(args.seed)
    context = Context(ROOT, rng)
    pool = candidates(ROOT, context)
    used = {(row["file"], row["line"]) for row in rows}
    number = max([int(row["id"][1:]) for row in rows] or [0])
    scratch = ROOT / "build" / "faults" / "draw"
    copy_tree(ROOT, scratch)

    # a table without a live row in the constraints or flow settings gets one
    # first, and so does a draw with --flow
    added = []
    order = rng.sample(pool, len(pool))
    flow_first = []
    if args.flow or not any(is_flow(r["file"]) and r["status"] == "live" for r in rows):
        flow_first = [c for c in order if is_flow(c[0])]

    for position, (path, index) in enumerate(flow_first + order):
        if len(added) == args.count:
            break
        if position < len(flow_first) and any(is_flow(r["file"]) for r in added):
            continue
        lines = (ROOT / path).read_text().splitlines()
        text = lines[index].strip()
        before, after = context_of(lines, index)
        if (path, text) in used:
            continue
        twins = [i for i, t in enumerate(stripped(lines))
                 if t == text and context_of(lines, i) == (before, after)]
        if len(twins) > 1:
            continue
        check = check_of(path)
        applicable = [op for op in OPERATORS if mutations(path, lines, index, op, context)]
        if not applicable:
            continue
        operator = rng.choice(applicable)
        replacement = rng.choice(mutations(path, lines, index, operator, context))
        row = {"id": f"F{number + len(added) + 1:02d}", "file": path, "line": text,
               "before": before, "after": after, "operator": operator,
               "replacement": replacement, "check": check, "status": "live",
               "note": f"drawn with seed {args.seed}"}
        if set_cost(rows + added + [row]) > args.budget:
            continue

        # refuse a fault that does not build
        planted = scratch.parent / "draw-planted"
        shutil.rmtree(planted, ignore_errors=True)
        shutil.copytree(scratch, planted)
        target = planted / path
        target_lines = target.read_text().splitlines(keepends=True)
        indent = re.match(r"\s*", target_lines[index]).group(0)
        if replacement:
            target_lines[index] = indent + replacement + "\n"
        else:
            del target_lines[index]
        target.write_text("".join(target_lines))
        ok, _ = builds(planted, path)
        if not ok:
            continue

        added.append(row)
        used.add((path, text))
        print(f"{row['id']} {path}:{index + 1} {operator} -> {check}")

    if len(added) < args.count:
        raise FaultError(f"only {len(added)} of {args.count} rows fit the budget "
                         f"of {args.budget} s")
    write_rows(table, added, append=True)
    print(f"{len(added)} rows added, estimated check time {set_cost(rows + added)} s "
          "run serially")
    return 0


# ----------------------------------------------------------------------------
# plant
# ----------------------------------------------------------------------------

def plant_command(args):
    rows = {row["id"]: row for row in read_table(Path(args.table))}
    if args.id not in rows:
        raise FaultError(f"no row {args.id}")
    where = plant(ROOT, rows[args.id], Path(args.outdir).resolve())
    print(f"{args.id} planted at {where}")
    return 0


# ----------------------------------------------------------------------------
# check
# ----------------------------------------------------------------------------

def seed_netlist(outdir):
    """Reuse the unmodified design's netlist, stage.py resynthesises if it differs."""
    netlist = ROOT / "build" / "synth" / "top.json"
    record = ROOT / "build" / "stages" / "synth.sha256"
    if not (netlist.exists() and record.exists()):
        return
    for source in (netlist, record, ROOT / "build" / "synth" / "cells.f"):
        if source.exists():
            target = outdir / source.relative_to(ROOT)
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)


def run_check(name, outdir, log):
    command = check_command(name)
    if name.startswith("pack"):
        seed_netlist(outdir)
    environment = dict(os.environ, PYTHONPATH=str(outdir / "model"))
    start = time.time()
    try:
        with open(log, "w") as handle:
            handle.write("$ " + " ".join(command) + "\n")
            handle.flush()
            result = subprocess.run(command, cwd=outdir, stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment,
                                    timeout=LIMIT.get(name, 900))
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    except OSError as error:
        with open(log, "a") as handle:
            handle.write(f"faults.py: {error}\n")
        code = "not run"
    units = outdir / "build" / "units"
    if name in UNIT_NAME and units.exists():
        with open(log, "a") as handle:
            for unit_log in sorted(units.glob("*.log")):
                handle.write(f"\n--- {unit_log.name}\n" + unit_log.read_text()[-4000:])
    return code, time.time() - start


def tail(log, count=3):
    lines = [l for l in Path(log).read_text().splitlines() if l.strip()]
    return " / ".join(lines[-count:])


def read_known(path):
    known = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 1)
        if len(fields) != 2:
            raise FaultError(f"{path}:{number}: a listed miss needs an id and a reason")
        known[fields[0]] = fields[1]
    return known


def check(args):
    table = Path(args.table)
    rows = read_table(table)
    if not rows:
        raise FaultError(f"{table} holds no rows")
    chosen = [r for r in rows if not args.only or r["id"] in args.only]
    if args.only and len(chosen) != len(args.only):
        raise FaultError(f"unknown row in {args.only}")
    work = ROOT / "build" / "faults"
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # plant every live row
    live = [r for r in chosen if r["status"] == "live"]
    verdict = {}
    planted = {}
    for row in live:
        outdir = work / row["id"]
        try:
            where = plant(ROOT, row, outdir)
        except FaultError as error:
            verdict[row["id"]] = f"FAIL not applied: {error}"
            continue
        path = where.split(":")[0]
        ok, errors = builds(outdir, path)
        if not ok:
            first = next((l for l in errors.splitlines() if "%Error" in l), "")
            if builds(ROOT, path)[0]:
                verdict[row["id"]] = (f"FAIL does not build at {where}, the row must "
                                      f"leave the table: {first}")
            else:
                verdict[row["id"]] = (f"FAIL {path} does not build unmodified either, "
                                      f"so the row cannot be judged: {first}")
            continue
        planted[row["id"]] = (outdir, where)

    # clean copy once per check, then every planted copy
    checks = sorted({r["check"] for r in live if r["id"] in planted})
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name in checks:
            outdir = work / f"clean-{name}"
            copy_tree(ROOT, outdir)
            jobs[("clean", name)] = pool.submit(run_check, name, outdir,
                                                work / f"clean-{name}.log")
        for row in live:
            if row["id"] in planted:
                outdir = planted[row["id"]][0]
                jobs[("row", row["id"])] = pool.submit(run_check, row["check"], outdir,
                                                       work / f"{row['id']}.log")
        results = {key: job.result() for key, job in jobs.items()}

    broken = {}
    for name in checks:
        code, seconds = results[("clean", name)]
        state = "passes" if code == 0 else f"BROKEN ({code})"
        print(f"clean   {name:13s} {state} on the unmodified design  {seconds:6.1f} s")
        if code != 0:
            broken[name] = tail(work / f"clean-{name}.log")

    known = read_known(args.known) if args.allow_known else {}
    passed = failed = 0
    summary = []
    for row in chosen:
        key = row["id"]
        if row["status"] != "live":
            line = f"{row['status']}, not counted: {row['note']}"
        elif key in verdict:
            line = verdict[key]
        elif row["check"] in broken:
            line = (f"FAIL check {row['check']} fails on the unmodified design: "
                    f"{broken[row['check']]}")
        else:
            code, seconds = results[("row", key)]
            where = planted[key][1]
            if code == 0:
                line = f"FAIL missed at {where}, see build/faults/{key}.log"
            else:
                line = f"caught ({code}) at {where}  {seconds:.1f} s"
        if row["status"] == "live" and key in known:
            if line.startswith("FAIL missed"):
                line = f"MISS listed: {known[key]}"
            elif line.startswith("caught"):
                line = f"FAIL listed as a miss but {line}, take it off {args.known}"
        if row["status"] == "live":
            if line.startswith("caught") or line.startswith("MISS listed"):
                passed += 1
            else:
                failed += 1
        summary.append(f"{key} {row['operator']:17s} {row['check']:13s} {line}")
        print(summary[-1], flush=True)

    if not args.only:
        live_rows = [r for r in rows if r["status"] == "live"]
        if len(live_rows) < MINIMUM_LIVE:
            print(f"FAIL table: {len(live_rows)} live rows, at least {MINIMUM_LIVE} wanted")
            failed += 1
        if not any(is_flow(r["file"]) for r in live_rows):
            print("FAIL table: no live row in the constraints or flow settings")
            failed += 1
    (work / "summary.txt").write_text("\n".join(summary) + "\n")
    print(f"time {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


# ----------------------------------------------------------------------------
# mark
# ----------------------------------------------------------------------------

def mark(args):
    table = Path(args.table)
    rows = read_table(table)
    found = [r for r in rows if r["id"] == args.id]
    if not found:
        raise FaultError(f"no row {args.id}")
    found[0]["status"] = args.status
    found[0]["note"] = args.reason
    write_rows(table, rows, append=False)
    print(f"{args.id} marked {args.status}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("draw")
    command.add_argument("--count", type=int, required=True)
    command.add_argument("--seed", type=int, required=True)
    command.add_argument("--flow", action="store_true",
                         help="draw the first new row from the constraints and flow settings")
    command.add_argument("--budget", type=int, default=400,
                         help="estimated serial seconds of the whole check")
    command.add_argument("--table", default=str(TABLE))
    command.set_defaults(run=draw)

    command = commands.add_parser("plant")
    command.add_argument("id")
    command.add_argument("outdir")
    command.add_argument("--table", default=str(TABLE))
    command.set_defaults(run=plant_command)

    command = commands.add_parser("check")
    command.add_argument("--only", action="append")
    command.add_argument("--jobs", type=int, default=2)
    command.add_argument("--allow-known", action="store_true",
                         help="report a miss listed in --known apart, and fail a listed row that is caught")
    command.add_argument("--known", default=str(ROOT / "tests" / "faults" / "known_misses.txt"))
    command.add_argument("--table", default=str(TABLE))
    command.set_defaults(run=check)

    command = commands.add_parser("mark")
    command.add_argument("id")
    command.add_argument("status", choices=["equivalent", "removed"])
    command.add_argument("reason")
    command.add_argument("--table", default=str(TABLE))
    command.set_defaults(run=mark)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (FaultError, OSError, subprocess.CalledProcessError) as error:
        print(f"faults.py: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
