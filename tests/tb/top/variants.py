#!/usr/bin/env python3
# ============================================================================
# variants.py : one scenario rerun with other ADC phases
# ============================================================================

import argparse
import concurrent.futures
import filecmp
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import run  # noqa: E402

DUMPS = ["link.txt", "registers.txt"] + [f"{kind}{b}.txt" for kind in ("capture", "settings", "windows")
                                         for b in range(4)]


def variant_cases(name, phase_sets, repeat, case_dir):
    """Write one scenario file per phase set, each once per repeat."""
    scenario = json.loads((run.CASES / f"{name}.json").read_text())
    names = []
    for number, phases in enumerate(phase_sets):
        for copy in range(repeat):
            variant = json.loads(json.dumps(scenario))
            for branch, phase in zip(variant["branches"], phases):
                branch["phase_ps"] = phase
            variant["name"] = f"{name}_p{number}_r{copy}"
            (case_dir / f"{variant['name']}.json").write_text(json.dumps(variant, indent=1) + "\n")
            names.append(variant["name"])
    return names


def same_dumps(build_dir, first, second):
    """Dumps of two runs that differ, by file name."""
    differ = []
    for dump in DUMPS:
        a = build_dir / "runs" / first / dump
        b = build_dir / "runs" / second / dump
        if not a.exists() or not b.exists():
            differ.append(f"{dump} missing")
        elif not filecmp.cmp(a, b, shallow=False):
            differ.append(dump)
    return differ


def main():
    parser = argparse.ArgumentParser(description="Rerun a scenario with other ADC phases")
    parser.add_argument("name")
    parser.add_argument("--phases", action="append", required=True,
                        help="four ADC phases in ps, comma-separated; give once per variant")
    parser.add_argument("--repeat", type=int, default=1, help="runs of each variant, compared dump by dump")
    parser.add_argument("--build", default=str(run.ROOT / "build" / "variants"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds per 14 symbols")
    parser.add_argument("--no-build", action="store_true")
    args = parser.parse_args()

    phase_sets = []
    for text in args.phases:
        phases = [float(value) for value in text.split(",")]
        if len(phases) != 4:
            parser.error(f"--phases {text} does not give four phases")
        phase_sets.append(phases)

    build_dir = pathlib.Path(args.build).resolve()
    case_dir = build_dir / "variant_cases"
    case_dir.mkdir(parents=True, exist_ok=True)
    names = variant_cases(args.name, phase_sets, args.repeat, case_dir)
    run.CASES = case_dir

    binary = build_dir / "obj" / "tb_top"
    if not args.no_build:
        with open(build_dir / "build.log", "w") as log:
            binary, error = run.build(build_dir, log)
        if not error:
            run.stamp_path(binary).write_text(run.source_digest() + "\n")
    elif not binary.exists():
        error = "no earlier build"
    else:
        error = run.check_stamp(binary)
    if error:
        print(f"build: {error}")
        return 1

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {n: pool.submit(run.run_case, n, binary, build_dir, args.timeout) for n in names}
        for name in names:
            try:
                ok, detail = futures[name].result()
            except Exception as failure:  # a crash in one run is its own failure
                ok, detail = False, f"crash: {failure!r}"
            failed += not ok
            print(f"{'PASS' if ok else 'FAIL'} {name:32s} {detail}", flush=True)

    # Repeats of one variant must leave identical dumps
    for number in range(len(phase_sets)):
        first = f"{args.name}_p{number}_r0"
        for copy in range(1, args.repeat):
            other = f"{args.name}_p{number}_r{copy}"
            differ = same_dumps(build_dir, first, other)
            failed += bool(differ)
            print(f"{'FAIL' if differ else 'SAME'} {other:32s} against r0: "
                  f"{', '.join(differ) if differ else 'every dump identical'}", flush=True)
    print(f"{len(names)} runs, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
