#!/usr/bin/env python3
# ============================================================================
# growth.py : field update unit growth against release 1.0
# ============================================================================
"""Usage: growth.py [--base d893fce] [--update HEAD] [--build build/growth]

Both commits are taken from git with git archive into the build folder and
synthesised by the flow of the update commit (scripts/synth.ys with
scripts/keep_units.ys, scripts/carry_ends.py, scripts/utilisation.py). The
demapper is flattened into its unit there, so its own figures come from a
second synthesis of the combiner alone with combiner_demap kept as a module.
The table goes to build/growth/growth.txt, and the run fails when a unit
grows by more than a tenth in any column.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import tarfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import utilisation  # noqa: E402

LIMIT = 0.10
COLUMNS = utilisation.COLUMNS
FLOW = ["scripts/synth.ys", "scripts/keep_units.ys", "scripts/carry_ends.py",
        "scripts/utilisation.py"]
TIMING = re.compile(r"^gen_branch\[(\d)\]\.datapath/unit$")


def git(*command):
    result = subprocess.run(["git", *command], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"growth: git {' '.join(command)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def run(command, cwd, log):
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        status = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RuntimeError(f"{' '.join(command[:2])} in {cwd} exited {status}, see {log}")


# ----------------------------------------------------------------------------
# Source trees
# ----------------------------------------------------------------------------

def extract(commit, folder, flow_from=None):
    """Unpack rtl/ and scripts/ of a commit, with the flow files of another."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    archive = folder / "source.tar"
    with open(archive, "wb") as handle:
        if subprocess.run(["git", "archive", commit, "rtl", "scripts"], cwd=ROOT,
                          stdout=handle).returncode != 0:
            sys.exit(f"growth: git archive {commit} failed")
    with tarfile.open(archive) as tar:
        tar.extractall(folder)
    archive.unlink()
    if flow_from is not None:
        for name in FLOW:
            shutil.copyfile(flow_from / name, folder / name)


def top_qam256(folder):
    text = (folder / "rtl" / "top" / "top.sv").read_text()
    found = re.search(r"parameter\s+bit\s+QAM256\s*=\s*1'b([01])", text)
    if found is None:
        raise RuntimeError(f"no QAM256 default in {folder / 'rtl/top/top.sv'}")
    return found.group(1)


# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

def synth_whole(folder, cells):
    out = folder / "build" / "synth"
    out.mkdir(parents=True, exist_ok=True)
    (out / "cells.f").write_text(cells + "\n")
    run(["yosys", "-q", "-l", "build/synth/yosys.log", "-s", "scripts/synth.ys"], folder, out / "run.log")
    run([sys.executable, "scripts/carry_ends.py", "build/synth/synth.json", "build/synth/top.json"],
        folder, out / "carry_ends.log")
    (out / "synth.json").unlink()
    return out / "top.json"


# The demapper is kept as a module here only, because keeping it in the
# whole design would change the netlist that the unit figures come from.
def synth_combiner(folder, cells):
    out = folder / "build" / "demap"
    out.mkdir(parents=True, exist_ok=True)
    (out / "cells.f").write_text(cells + "\n")
    script = "\n".join([
        f"read_slang --best-effort-hierarchy -D SYNTHESIS -G QAM256={top_qam256(folder)} "
        "-f build/demap/cells.f -f rtl/sources.f --top combiner",
        "hierarchy -top combiner",
        "script scripts/keep_units.ys",
        "setattr -mod -set keep_hierarchy 1 combiner_demap*",
        "synth_ecp5 -nowidelut -cmp2softlogic -top combiner",
        "delete t:$scopeinfo",
        "write_json build/demap/synth.json",
    ]) + "\n"
    (out / "demap.ys").write_text(script)
    run(["yosys", "-q", "-l", "build/demap/yosys.log", "-s", "build/demap/demap.ys"], folder, out / "run.log")
    run([sys.executable, "scripts/carry_ends.py", "build/demap/synth.json", "build/demap/combiner.json"],
        folder, out / "carry_ends.log")
    return out / "combiner.json"


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def instances(netlist, top):
    """Resources of every instance below top, by instance path."""
    modules = json.load(open(netlist))["modules"]
    if top not in modules:
        raise RuntimeError(f"module {top} not in {netlist}")
    memo = {}
    found = {}

    def walk(path, module):
        totals, children = utilisation.count(modules, module, memo)
        found[path] = (module, totals)
        for name, kind in children:
            walk(f"{path}/{name}" if path else name, kind)

    walk("", top)
    return found


def figures(whole, alone):
    units = instances(whole, "top")
    timing = {int(m.group(1)): totals for path, (_, totals) in units.items()
              if (m := TIMING.match(path))}
    if sorted(timing) != [0, 1, 2, 3]:
        raise RuntimeError(f"{whole}: timing units of branches {sorted(timing)}, not 0 to 3")
    if "combiner" not in units:
        raise RuntimeError(f"{whole}: no combiner instance below top")
    parts = instances(alone, "combiner")
    demap = [totals for path, (module, totals) in parts.items() if module.startswith("combiner_demap")]
    if len(demap) != 1:
        raise RuntimeError(f"{alone}: {len(demap)} combiner_demap instances, not one")
    return {"timing": timing, "combiner": units["combiner"][1],
            "combiner_alone": parts[""][1], "demap": demap[0]}


def growth(base, update):
    if base == 0:
        return 0.0 if update == 0 else float("inf")
    return (update - base) / base


def table(base_commit, update_commit, base, update, seconds):
    rows = []
    failed = []
    width = 42

    def add(label, old, new, judged):
        cells = []
        for column in COLUMNS:
            change = growth(old[column], new[column])
            cells.append(f"{old[column]:>10} {new[column]:>10} {100 * change:>+7.1f}")
            if judged and change > LIMIT:
                failed.append(f"{label} {column} {100 * change:+.1f} %")
        rows.append(f"{label:<{width}}" + "  ".join(cells) + ("" if judged else "  (not judged)"))

    for b in range(4):
        add(f"timing unit, branch {b}", base["timing"][b], update["timing"][b], True)
    add("combiner, phase correction, demapper", base["combiner"], update["combiner"], True)
    add("combiner synthesised alone", base["combiner_alone"], update["combiner_alone"], False)
    add("demapper (combiner_demap, kept)", base["demap"], update["demap"], False)

    head = f"{'unit':<{width}}" + "  ".join(f"{c + ' 1.0':>10} {c + ' 1.1':>10} {'%':>7}" for c in COLUMNS)
    lines = [f"release 1.0 {base_commit}, update {update_commit}, limit +{100 * LIMIT:.0f} % per column",
             "", head, *rows, "",
             f"growth: {'FAIL, ' + ', '.join(failed) if failed else 'every unit within the limit'}",
             f"time {seconds / 60:.1f} min"]
    return "\n".join(lines) + "\n", not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default="d893fce")
    parser.add_argument("--update", default="HEAD")
    parser.add_argument("--build", default=str(ROOT / "build" / "growth"))
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    started = time.time()

    base_commit = git("rev-parse", "--short", f"{args.base}^{{commit}}")
    update_commit = git("rev-parse", "--short", f"{args.update}^{{commit}}")
    if git("status", "--porcelain", "--untracked-files=no", "--", "rtl", "scripts") and args.update == "HEAD":
        print("growth: rtl/ or scripts/ has uncommitted changes, which this run leaves out")
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    cells = Path(datdir.stdout.strip()) / "ecp5" / "cells_bb.v"
    if datdir.returncode != 0 or not cells.exists():
        sys.exit("growth: yosys-config gives no ECP5 cell library")

    build = Path(args.build).resolve()
    update_tree = build / f"update-{update_commit}"
    base_tree = build / f"release-{base_commit}"
    extract(update_commit, update_tree)
    extract(base_commit, base_tree, flow_from=update_tree)

    # The two whole-design runs first, because they take the longest
    trees = {"base": base_tree, "update": update_tree}
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            whole = {name: pool.submit(synth_whole, tree, str(cells)) for name, tree in trees.items()}
            alone = {name: pool.submit(synth_combiner, tree, str(cells)) for name, tree in trees.items()}
            results = {name: figures(whole[name].result(), alone[name].result()) for name in trees}
    except RuntimeError as error:
        print(f"growth: {error}")
        return 1

    text, passed = table(base_commit, update_commit, results["base"], results["update"],
                         time.time() - started)
    (build / "growth.txt").write_text(text)
    (build / "growth.json").write_text(json.dumps(results, indent=1) + "\n")
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
