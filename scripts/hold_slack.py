#!/usr/bin/env python3
# ============================================================================
# hold_slack.py : worst hold slack per clock from nextpnr's SDF
# ============================================================================
"""Usage: hold_slack.py SDF

Prints the worst hold slack of every clock of a routed design, with the
launch and capture pins of the worst path, from the SDF that nextpnr writes
(--sdf). nextpnr 0.11.1 prints hold paths only when they violate, so the
slack is derived here from the same delays: the earliest arrival at each
data pin from a register of the capture register's own clock, less the
largest hold figure of the pin. A global clock has zero delay in the SDF,
as in nextpnr's own check, and the delays of a clock on fabric routing are
left out as well, so the slack holds no clock skew.
"""

import heapq
import re
import sys
from collections import defaultdict

CELL = re.compile(r'\(CELLTYPE "([^"]+)"\)')
INSTANCE = re.compile(r"\(INSTANCE (.*)\)\s*$")
TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
WIRE = re.compile(r"\(INTERCONNECT (\S+) (\S+) " + TRIPLE)
ARC = re.compile(r"\(IOPATH (\S+) (\S+) " + TRIPLE)
CHECK = re.compile(r"\(SETUPHOLD \((?:pos|neg)edge (\S+)\) \((?:pos|neg)edge (\S+)\) "
                   + TRIPLE + " " + TRIPLE + r"\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    """Instance and pin of an SDF pin path, split at the last unescaped divider."""
    for k in range(len(text) - 1, -1, -1):
        if text[k] == "/" and (k == 0 or text[k - 1] != "\\"):
            return unescape(text[:k]), text[k + 1:]
    raise ValueError(f"no divider in {text}")


def clock_name(driver):
    """nextpnr names a global buffer after its clock net ($gbuf$clk_dp)."""
    return driver.replace("$gbuf$", "").replace("$TRELLIS_IO_IN", "").replace("$tr_io", "")


# ----------------------------------------------------------------------------
# SDF reading
# ----------------------------------------------------------------------------

def read(path, field=0):
    """Wires, arcs and checks, with delays from the given field of each
    min:typ:max triple, and each check as (cell, data, clock, hold, setup)."""
    wires = defaultdict(list)
    arcs = defaultdict(list)
    checks = []
    instance = None
    with open(path) as handle:
        for line in handle:
            if "(INTERCONNECT" in line:
                match = WIRE.search(line)
                if not match:
                    raise ValueError(f"unparsed line: {line.strip()}")
                source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                wires[source].append((sink, int(match.group(3 + field))))
            elif "(IOPATH" in line:
                match = ARC.search(line)
                if not match or instance is None:
                    raise ValueError(f"unparsed line: {line.strip()}")
                arcs[(instance, match.group(1))].append(((instance, match.group(2)),
                                                         int(match.group(3 + field))))
            elif "(SETUPHOLD" in line:
                match = CHECK.search(line)
                if not match or instance is None:
                    raise ValueError(f"unparsed line: {line.strip()}")
                checks.append((instance, match.group(1), match.group(2), int(match.group(8)),
                               int(match.group(5))))
            elif "(INSTANCE" in line:
                match = INSTANCE.search(line)
                instance = unescape(match.group(1).strip()) if match else None
    return wires, arcs, checks


# ----------------------------------------------------------------------------
# Earliest arrival per clock
# ----------------------------------------------------------------------------

def analyse(path):
    """{clock: (slack in ns, launch pin, capture pin)} and the number of checks."""
    wires, arcs, checks = read(path)
    if not checks:
        raise ValueError(f"{path} holds no hold checks")

    # A clock pin is one that a hold check names, and its clock is the cell
    # driving it, which nextpnr names after the clock net.
    driver = {sink: source[0] for source, sinks in wires.items() for sink, _ in sinks}
    clock_pins = {(cell, clock) for cell, _, clock, _, _ in checks}
    clock_of = {}
    for pin in clock_pins:
        if pin not in driver:
            raise ValueError(f"clock pin {pin[0]}/{pin[1]} has no driver in the SDF")
        clock_of[pin] = clock_name(driver[pin])

    # Launches are the arcs out of clock pins
    best = {}
    queue = []
    for pin in clock_pins:
        for output, delay in arcs.get(pin, []):
            key = (output, clock_of[pin])
            if delay < best.get(key, (1 << 60, None))[0]:
                best[key] = (delay, output)
                heapq.heappush(queue, (delay, output, clock_of[pin], output))

    while queue:
        time, pin, clock, start = heapq.heappop(queue)
        if best.get((pin, clock), (None,))[0] != time:
            continue
        steps = [(sink, delay) for sink, delay in wires.get(pin, [])]
        if pin not in clock_pins:
            steps += arcs.get(pin, [])
        for target, delay in steps:
            if (target[0], target[1]) in clock_pins:
                continue
            arrival = time + delay
            key = (target, clock)
            if arrival < best.get(key, (1 << 60, None))[0]:
                best[key] = (arrival, start)
                heapq.heappush(queue, (arrival, target, clock, start))

    worst = {}
    for cell, data, clock_pin, hold, _ in checks:
        clock = clock_of[(cell, clock_pin)]
        found = best.get(((cell, data), clock))
        if found is None:
            continue
        slack = (found[0] - hold) / 1000.0
        if clock not in worst or slack < worst[clock][0]:
            worst[clock] = (slack, f"{found[1][0]}/{found[1][1]}", f"{cell}/{data}")
    return worst, len(checks)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    worst, count = analyse(sys.argv[1])
    print(f"{count} hold checks")
    for clock, (slack, launch, capture) in sorted(worst.items()):
        print(f"  {clock:24}{slack:7.3f} ns  {launch} -> {capture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
