#!/usr/bin/env python3
# ============================================================================
# setup_paths.py : slow register endpoints per clock from nextpnr's SDF
# ============================================================================
"""Usage: setup_paths.py SDF CLOCK=NS [CLOCK=NS ...]

Lists every register endpoint of each named clock whose latest arrival plus
setup exceeds NS, with the launch pin and the cells of its path. The
arrivals are the longest paths through the largest SDF delays from the
registers of the same clock, with a global clock at zero delay as in
nextpnr's own report, so the figures match nextpnr's critical path. A
clock that names no register fails.
"""

import sys
from collections import defaultdict

import hold_slack


def arrivals(wires, arcs, clock_pins, launch_pins):
    """Longest arrival and its predecessor for every pin reached from launch_pins."""
    steps = defaultdict(list)
    for source, sinks in wires.items():
        steps[source].extend(sinks)
    for source, sinks in arcs.items():
        if source not in clock_pins:
            steps[source].extend(sinks)

    arrival = {}
    before = {}
    for pin in launch_pins:
        for output, delay in arcs.get(pin, []):
            if delay > arrival.get(output, -1):
                arrival[output] = delay
                before[output] = pin

    # Pins reached, then a longest-path pass in topological order
    reached = set()
    stack = list(arrival)
    while stack:
        pin = stack.pop()
        if pin in reached:
            continue
        reached.add(pin)
        stack.extend(sink for sink, _ in steps.get(pin, []) if sink not in clock_pins)

    waiting = defaultdict(int)
    for pin in reached:
        for sink, _ in steps.get(pin, []):
            if sink in reached:
                waiting[sink] += 1
    ready = [pin for pin in reached if waiting[pin] == 0]
    done = 0
    while ready:
        pin = ready.pop()
        done += 1
        for sink, delay in steps.get(pin, []):
            if sink not in reached:
                continue
            if arrival.get(pin, 0) + delay > arrival.get(sink, -1):
                arrival[sink] = arrival.get(pin, 0) + delay
                before[sink] = pin
            waiting[sink] -= 1
            if waiting[sink] == 0:
                ready.append(sink)
    if done != len(reached):
        raise ValueError(f"combinational loop: {len(reached) - done} pins never ordered")
    return arrival, before


def main():
    if len(sys.argv) < 3 or any("=" not in spec for spec in sys.argv[2:]):
        sys.exit(__doc__)
    wires, arcs, checks = hold_slack.read(sys.argv[1], field=2)
    driver = {sink: source[0] for source, sinks in wires.items() for sink, _ in sinks}
    clock_pins = {(cell, clock) for cell, _, clock, _, _ in checks}
    clock_of = {pin: hold_slack.clock_name(driver[pin]) for pin in clock_pins if pin in driver}

    failed = False
    for spec in sys.argv[2:]:
        clock, limit = spec.split("=")
        limit_ps = float(limit) * 1000
        launch = [pin for pin in clock_pins if clock_of.get(pin) == clock]
        if not launch:
            print(f"{clock}: no register of this clock in the SDF")
            failed = True
            continue
        arrival, before = arrivals(wires, arcs, clock_pins, launch)

        slow = []
        for cell, data, clock_pin, _, setup in checks:
            if clock_of.get((cell, clock_pin)) != clock or (cell, data) not in arrival:
                continue
            total = arrival[(cell, data)] + setup
            if total > limit_ps:
                slow.append((total, (cell, data)))
        slow = sorted(set(slow), reverse=True)

        print(f"{clock}: {len(slow)} endpoints over {float(limit):.3f} ns")
        for total, pin in slow:
            path = [pin]
            while path[-1] in before:
                path.append(before[path[-1]])
            print(f"  {total / 1000:7.3f} ns  {pin[0]}/{pin[1]}")
            for step in reversed(path):
                print(f"      {arrival.get(step, 0) / 1000:7.3f}  {step[0]}/{step[1]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
