#!/usr/bin/env python3
# =============================================================================
# restart_lateness_study.py : branch restarts after a late first boundary
# =============================================================================
"""Usage: python3 scripts/restart_lateness_study.py [--runs N] [--jobs J]
          [--late X ...] [--conditions NAME ...] [--watch K] [--seed S]
          [--list]

Runs the bit-exact branch model (front end, timing unit, FFT and estimator)
of the checkout it lives in, from power-up into a running camera stream,
and places the first boundary b(1) exactly X samples after the last sample
of its symbol, that is X samples late, whatever the acquisition peak gave.
The acquisition decision itself is taken by the model. Only its boundary
is shifted, and the fractional word is requested again at the new b(1).
Everything after it is the model's own.

Each run draws the stream, the branch phase, a carrier offset within 0.2
bin, an ADC delay of 0 to 10 samples, the ADC phase, the noise and the
power-up sample. Run r draws the same at every X, so the rows differ by X
alone. A run ends at the branch's first restart or at b(K+1).

For every X the table counts the runs whose branch restarts by b(K), at
b(6) and at other boundaries, with the cause (bad count, pilot count, no
shift from the search, or another), and the outcome of the others: pulled in by the search (two early peaks), moved by the tail
compare only, or left to the timing loop. A search move is taken as the
tail compare's when the window part saw the window past its body and the
move was no larger than that move, and a run with both kinds counts as
pulled in. The last column gives how many of the runs that did not
restart still have window K past its body. Below each table N is the
least X with a restart at b(6), followed by the least X from which every
larger X of the sweep restarts at least half, 90 % and all of its runs.

Conditions:
  two-path          reference two-path channel, echo in phase, 36 dB,
                    256-QAM, 128-sample guard, E = 4
  two-path-guard64  the same with the 64-sample guard
  clean             flat channel without noise, 256-QAM, 128-sample guard,
                    E = 4
  clean-guard64     the same with the 64-sample guard
  two-path-echo     as two-path with a random echo phase
"""

import argparse
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from cofdm import branch, channel, timing, tx  # noqa: E402

EARLY = 4
GAIN  = 0x20

CONDITIONS = {
    "two-path":         {"guard": 128, "snr": 36.0, "echo": 0.0},
    "two-path-guard64": {"guard": 64,  "snr": 36.0, "echo": 0.0},
    "clean":            {"guard": 128, "snr": None, "echo": None},
    "clean-guard64":    {"guard": 64,  "snr": None, "echo": None},
    "two-path-echo":    {"guard": 128, "snr": 36.0, "echo": "random"},
}


# -----------------------------------------------------------------------------
# Timing unit with a placed first boundary
# -----------------------------------------------------------------------------

class Stop(Exception):
    pass


def placed_timing(ends, late, watch):
    """Timing unit class whose first acquisition puts b(1) at the end of a
    symbol + 1 + late, with a record of what follows."""
    margin = getattr(timing, "FIRST_MARGIN", 128)

    class Placed(timing.Timing):

        def __init__(self, *args, **kwargs):
            self.placed = None
            self.crossed = 0
            self.reads = []
            self.labels = []
            self.bad_symbols = []
            self.restarts = []
            super().__init__(*args, **kwargs)

        # first boundary
        def acquire(self, n, value):
            waiting = self.waiting
            super().acquire(n, value)
            if not self.waiting or waiting or self.placed is not None:
                return
            natural = self.next_boundary
            index = int(np.argmin(np.abs(ends - (natural - 1))))
            shift = natural - int(round(ends[index])) - 1
            target = int(round(ends[index])) + 1 + late
            while target < n + 1 + margin:
                index += 1
                target = int(round(ends[index])) + 1 + late
            self.next_boundary = target
            self.peak = target - 1
            self.request(target, 0, self.fraction_next)
            self.placed = {"natural": shift, "boundary": target}

        # measurements, moves and guard results
        def measure(self, n):
            metric, peak = self.best[0], self.best[1]
            predicted = self.peak
            state = self.state
            tail = bool(getattr(self, "window_late", False)) and \
                not getattr(self, "moved_last", False)
            moves = len(self.moves)
            super().measure(n)
            symbol = len(self.reads)
            self.reads.append((peak - predicted, metric))
            if len(self.moves) > moves:
                slip = self.moves[-1][1]
                if state == timing.SEARCH and not (tail and slip >= -timing.TAIL_MOVE):
                    self.labels.append((symbol, slip, "pull-in"))
                else:
                    self.labels.append((symbol, slip, "tail"))
            entry = self.history[1]
            if entry is not None and not entry.get("guard_good", True):
                self.bad_symbols.append(symbol)

        def cross_boundary(self, n):
            if self.placed is not None:
                self.crossed += 1
                if self.crossed > watch:
                    raise Stop()
            super().cross_boundary(n)

        def restart(self, n, initial=False):
            if not initial and self.locked() and self.placed is not None:
                oldest = self.history[2]
                if self.bad >= timing.BAD_LIMIT:
                    cause = "bad"
                elif self.pilot_bad >= timing.PILOT_LIMIT:
                    cause = "pilot"
                elif oldest is not None and oldest.get("second") \
                        and not oldest.get("shift_valid", False):
                    cause = "search"
                else:
                    cause = "other"
                self.restarts.append((self.crossed, self.state, cause))

                # a run ends at its first restart
                super().restart(n, initial)
                raise Stop()
            super().restart(n, initial)

    return Placed


# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------

def one_run(job):
    condition, late, seed, watch = job
    setting = CONDITIONS[condition]
    guard = setting["guard"]
    length = 1024 + guard
    rng = np.random.default_rng(seed)
    sent = tx.transmit(watch + 10, mod=3, guard=guard, seed=seed)

    paths = ((0, 0.0, 0.0),)
    echo = setting["echo"]
    if echo is not None:
        echo = float(rng.uniform(0.0, 360.0)) if echo == "random" else echo
        paths = ((0, 0.0, 0.0), (16, -6.0, echo))
    antenna = channel.BranchChannel(phase_deg=float(rng.uniform(0.0, 360.0)),
                                delay_samples=int(rng.integers(0, 11)),
                                phase_ps=float(rng.uniform(0.0, 10417.0)))
    radio = channel.Channel([antenna] * 4, paths=paths, snr_db=setting["snr"],
                            cfo_bins=float(rng.uniform(-0.2, 0.2)), seed=seed)
    count = sent.samples.size
    codes_i, codes_q = radio.run(sent.samples, count)[0]

    # power-up into the running stream
    cut = int(rng.integers(0, 2 * length))
    i = codes_i[cut:]
    q = codes_q[cut:]
    starts = np.array([float(radio.adc_index(0, float(s), count)) for s in sent.starts])
    ends = np.concatenate([starts[1:], [starts[-1] + length]]) - 1.0 - cut

    unit = branch.Branch({"guard": guard, "early": EARLY, "gains": [GAIN] * 4})
    original = timing.Timing
    timing.Timing = placed_timing(ends, late, watch)
    try:
        unit.run(i, q, np.zeros(i.size, dtype=bool), np.arange(i.size))
    except Stop:
        pass
    finally:
        timing.Timing = original
    found = unit.unit

    bodies = starts - cut + guard
    windows = []
    if found.placed is not None:
        for w in found.windows:
            if w["start"] < found.placed["boundary"]:
                continue
            windows.append(round(float(w["start"] - bodies[np.argmin(np.abs(bodies - w["start"]))]), 2))
    return {"condition": condition, "late": late, "seed": seed,
            "placed": found.placed, "crossed": found.crossed,
            "reads": found.reads[:6], "moves": found.labels,
            "bad": found.bad_symbols, "restarts": found.restarts,
            "windows": windows}


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

def outcome(result, watch):
    if result["placed"] is None:
        return "no acquisition"
    if result["restarts"]:
        return "restart"
    kinds = {label for _, _, label in result["moves"]}
    if "pull-in" in kinds:
        return "pull-in"
    if "tail" in kinds:
        return "tail"
    if result["crossed"] <= watch:
        return "short"
    return "loop"


def describe(result):
    placed = result["placed"]
    text = (f"{result['condition']} X {result['late']} seed {result['seed']}: "
            f"acquisition {placed['natural']:+d} samples late" if placed else
            f"{result['condition']} X {result['late']} seed {result['seed']}: no acquisition")
    reads = ", ".join(f"{d:+d}{'' if m >= 0 else ' weak'}" for d, m in result["reads"])
    text += f"; reads {reads}; bad symbols {result['bad']}"
    text += "; moves " + (", ".join(f"{s}:{slip:+d} {label}" for s, slip, label in result["moves"])
                          or "none")
    for k, state, cause in result["restarts"]:
        text += f"; restart at b({k}) from state {state} ({cause})"
    text += f"; windows past their body {result['windows'][:8]}"
    return text


def least_late(rows, test):
    found = [late for late, group in rows if test(group)]
    return found[0] if found else None


def table(condition, groups, watch):
    print(f"\n{condition}\n")
    print(f"| X | Runs | Restart by b({watch}) | At b(6) | Other b(k) | Bad | Pilot | Search | Other "
          f"| Pulled in | Tail move | Loop | Window {watch} past body |")
    print("|---" * 13 + "|")
    rows = sorted(groups.items())
    for late, group in rows:
        outcomes = [outcome(r, watch) for r in group]
        restarted = [r for r in group if r["restarts"]]
        at_six = sum(1 for r in restarted if r["restarts"][0][0] == 6)
        others = sorted({r["restarts"][0][0] for r in restarted if r["restarts"][0][0] != 6})
        causes = [r["restarts"][0][2] for r in restarted]
        staying = [r for r in group if not r["restarts"] and r["windows"]]
        past = sum(1 for r in staying if len(r["windows"]) >= watch and r["windows"][watch - 1] >= 0.5)
        print(f"| {late} | {len(group)} | {len(restarted)} | {at_six} | "
              f"{' '.join(str(k) for k in others) or '-'} | {causes.count('bad')} | "
              f"{causes.count('pilot')} | {causes.count('search')} | {causes.count('other')} | "
              f"{outcomes.count('pull-in')} | {outcomes.count('tail')} | "
              f"{outcomes.count('loop')} | {past} of {len(staying)} |")
    unusual = [o for late, group in rows for o in (outcome(r, watch) for r in group)
               if o in ("no acquisition", "short")]
    if unusual:
        print(f"\n{len(unusual)} runs ended without acquisition or before b({watch + 1})")

    shares = [(late, sum(1 for r in group if r["restarts"]) / len(group)) for late, group in rows]
    can = least_late(rows, lambda g: any(r["restarts"] and r["restarts"][0][0] == 6 for r in g))
    print(f"\nN, least X with a restart at b(6): {can}")
    for share in (0.5, 0.9, 1.0):
        print(f"least X from which every larger X restarts {100 * share:.0f} % of runs "
              f"or more by b({watch}): {from_on(shares, share)}")


def from_on(shares, share):
    for index, (late, _) in enumerate(shares):
        if all(value >= share for _, value in shares[index:]):
            return late
    return None


def model_commit():
    def git(*args):
        return subprocess.run(["git", *args], cwd=ROOT, capture_output=True, text=True,
                              check=True).stdout.strip()

    try:
        head = git("rev-parse", "--short", "HEAD")
        last = git("log", "-1", "--format=%h", "--", "model")
        changed = git("status", "--porcelain", "--", "model")
    except (OSError, subprocess.CalledProcessError):
        return "a checkout outside git"
    text = f"{head} (model/ last changed at {last})"
    return text + (" with local changes to model/" if changed else "")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="restart_lateness_study.py")
    parser.add_argument("--runs", type=int, default=40, help="runs per X and condition")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--late", type=int, nargs="+", default=list(range(41)),
                        help="lateness X of b(1) in samples")
    parser.add_argument("--conditions", nargs="+", choices=list(CONDITIONS),
                        default=["two-path", "clean", "two-path-guard64"])
    parser.add_argument("--watch", type=int, default=12,
                        help="last boundary b(K) at which a restart is counted")
    parser.add_argument("--seed", type=int, default=1, help="seed of the first run")
    parser.add_argument("--list", action="store_true", help="print every run")
    args = parser.parse_args(argv)

    jobs = [(condition, late, args.seed + run, args.watch)
            for condition in args.conditions for late in args.late
            for run in range(args.runs)]
    with ProcessPoolExecutor(args.jobs) as pool:
        results = list(pool.map(one_run, jobs, chunksize=2))

    print(f"model of {model_commit()}, {args.runs} runs per X from seed {args.seed}")
    groups = {}
    for result in results:
        groups.setdefault(result["condition"], {}).setdefault(result["late"], []).append(result)
        if args.list or outcome(result, args.watch) in ("no acquisition", "short"):
            print(describe(result))
    for condition in args.conditions:
        table(condition, groups[condition], args.watch)
    return 0


if __name__ == "__main__":
    sys.exit(main())
