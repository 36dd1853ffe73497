#!/usr/bin/env python3
# ============================================================================
# delay_controls.py : DELAYF control registers and their routed paths
# ============================================================================
"""Usage: delay_controls.py netlist NETLIST_JSON
       delay_controls.py paths ROUTED_SDF

netlist checks every DELAYF of a Yosys netlist for ECP5. LOADN, MOVE and
DIRECTION must each come from a TRELLIS_FF of their own, with no reset and
no clock enable, whose output drives that pin and nothing else, and whose
data input comes straight from another flip-flop. The flip-flop before the
LOADN registers of a module must drive LOADN registers only, so the capture
reset reaches the pins through one register per bank. Every broken rule is
printed, and the run fails if there is one, or if the netlist holds no
DELAYF.

paths prints the longest routed path into every LOADN, MOVE, DIRECTION and
LSR pin of the IOLOGIC cells in the SDF that nextpnr writes (--sdf), with
its routing share and launch pin, from the largest delay of each SDF triple
as nextpnr's own timing report uses them. A global clock has zero delay in
the SDF, so the figures hold no clock skew. The run fails if the SDF holds
no DELAYF control pin, and a line it cannot read is a failure.
"""

import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_slack import CELL, INSTANCE, split_pin, unescape  # noqa: E402

CONTROLS = ("LOADN", "MOVE", "DIRECTION")


# ----------------------------------------------------------------------------
# Netlist rules
# ----------------------------------------------------------------------------

def check_module(name, module):
    cells = module.get("cells", {})
    driver = {}
    sinks = defaultdict(list)
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions.get(port) == "output":
                    driver[bit] = (cell_name, port)
                else:
                    sinks[bit].append((cell_name, port))
    for port in module.get("ports", {}).values():
        for bit in port["bits"]:
            if isinstance(bit, str):
                continue
            if port["direction"] == "output":
                sinks[bit].append(("module port", "output"))
            else:
                driver[bit] = ("module port", "input")

    def register_of(bit):
        source = driver.get(bit)
        if source is None or source[0] == "module port":
            return None
        cell_name, port = source
        if cells[cell_name]["type"] != "TRELLIS_FF" or port != "Q":
            return None
        return cell_name

    problems = []
    load_sources = defaultdict(set)
    load_registers = set()
    found = 0
    for cell_name, cell in cells.items():
        if cell["type"] != "DELAYF":
            continue
        found += 1
        for pin in CONTROLS:
            where = f"{name}: {cell_name}/{pin}"
            bits = cell["connections"].get(pin, [])
            if len(bits) != 1 or isinstance(bits[0], str):
                problems.append(f"{where} is tied to {bits}, not a register")
                continue
            bit = bits[0]
            register = register_of(bit)
            if register is None:
                source = driver.get(bit)
                kind = cells[source[0]]["type"] if source and source[0] in cells else source
                problems.append(f"{where} is driven by {kind}, not a TRELLIS_FF")
                continue
            others = [s for s in sinks[bit] if s != (cell_name, pin)]
            if others:
                problems.append(f"{where}: register {register} has {len(others) + 1} loads, "
                                f"among them {others[0][0]}/{others[0][1]}")
            connections = cells[register]["connections"]
            if connections.get("LSR", ["0"]) != ["0"]:
                problems.append(f"{where}: register {register} has a reset")
            if connections.get("CE", ["1"]) != ["1"]:
                problems.append(f"{where}: register {register} has a clock enable")
            data = connections.get("DI", connections.get("M"))
            source = register_of(data[0]) if data and not isinstance(data[0], str) else None
            if source is None:
                problems.append(f"{where}: register {register} takes its data through logic, "
                                f"not from a flip-flop")
            elif pin == "LOADN":
                load_sources[source].add(data[0])
                load_registers.add(register)
    for source, bits in load_sources.items():
        for bit in bits:
            others = [s for s in sinks[bit] if s[0] not in load_registers]
            if others:
                problems.append(f"{name}: {source}, before the LOADN registers, also drives "
                                f"{others[0][0]}/{others[0][1]}")
    return found, problems


def netlist(path):
    with open(path) as handle:
        design = json.load(handle)
    total = 0
    problems = []
    for name, module in design.get("modules", {}).items():
        found, broken = check_module(name, module)
        if found:
            print(f"{name}: {found} DELAYF, {len(broken)} broken rules")
        total += found
        problems += broken
    if total == 0:
        problems.append(f"{path} holds no DELAYF")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"delay controls: {total} DELAYF, {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


# ----------------------------------------------------------------------------
# Routed paths
# ----------------------------------------------------------------------------

WIRE = re.compile(r"\(INTERCONNECT (\S+) (\S+) \((-?\d+):(-?\d+):(-?\d+)\)")
ARC = re.compile(r"\(IOPATH (\S+) (\S+) \((-?\d+):(-?\d+):(-?\d+)\)")
CHECK = re.compile(r"\(SETUPHOLD \((?:pos|neg)edge (\S+)\) \((?:pos|neg)edge (\S+)\) "
                   r"\((-?\d+):(-?\d+):(-?\d+)\) \([-\d:]+\)\)")
ENDPOINTS = CONTROLS + ("LSR",)


def read_sdf(path):
    into = defaultdict(list)
    setup = {}
    clock_pins = set()
    kinds = {}
    instance = None
    kind = None
    with open(path) as handle:
        for line in handle:
            if "(INTERCONNECT" in line:
                match = WIRE.search(line)
                if not match:
                    raise ValueError(f"unparsed line: {line.strip()}")
                source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                into[sink].append((source, int(match.group(5)), True))
            elif "(IOPATH" in line:
                match = ARC.search(line)
                if not match or instance is None:
                    raise ValueError(f"unparsed line: {line.strip()}")
                into[(instance, match.group(2))].append(((instance, match.group(1)),
                                                         int(match.group(5)), False))
                if match.group(1) == "CLK":
                    clock_pins.add((instance, "CLK"))
            elif "(SETUPHOLD" in line:
                match = CHECK.search(line)
                if not match or instance is None:
                    raise ValueError(f"unparsed line: {line.strip()}")
                pin = (instance, match.group(1))
                setup[pin] = max(setup.get(pin, 0), int(match.group(5)))
                clock_pins.add((instance, match.group(2)))
            elif "(CELLTYPE" in line:
                match = CELL.search(line)
                kind = match.group(1) if match else None
            elif "(INSTANCE" in line:
                match = INSTANCE.search(line)
                instance = unescape(match.group(1).strip()) if match else None
                if instance is not None:
                    kinds[instance] = kind
    return into, setup, clock_pins, kinds


def latest(into, clock_pins, endpoint):
    """Latest arrival at a pin in ps, its routing part and its launch pin."""
    memo = {}
    open_pins = set()
    stack = [endpoint]
    while stack:
        pin = stack[-1]
        if pin in memo:
            stack.pop()
            continue
        if pin in clock_pins:
            memo[pin] = (0, 0, pin)
            stack.pop()
            continue
        waiting = [source for source, _, _ in into.get(pin, []) if source not in memo]
        if waiting:
            if pin in open_pins:
                raise ValueError(f"combinational loop through {pin[0]}/{pin[1]}")
            open_pins.add(pin)
            stack.extend(waiting)
            continue
        best = None
        for source, delay, routed in into.get(pin, []):
            arrival, routing, launch = memo[source]
            if launch is None:
                continue
            candidate = (arrival + delay, routing + (delay if routed else 0), launch)
            if best is None or candidate[0] > best[0]:
                best = candidate
        memo[pin] = best if best is not None else (0, 0, None)
        stack.pop()
    return memo[endpoint]


def paths(path):
    into, setup, clock_pins, kinds = read_sdf(path)
    rows = []
    for pin, value in setup.items():
        if pin[1] in ENDPOINTS and kinds.get(pin[0]) in ("IOLOGIC", "SIOLOGIC") and into.get(pin):
            arrival, routing, launch = latest(into, clock_pins, pin)
            if launch is None:
                continue
            rows.append(((arrival + value) / 1000.0, routing / 1000.0, pin, launch))
    controls = [row for row in rows if row[2][1] in CONTROLS]
    if not controls:
        print(f"FAIL {path} holds no timed DELAYF control pin")
        return 1
    rows.sort(key=lambda row: (row[2][1], -row[0]))
    for total, routing, pin, launch in rows:
        print(f"  {pin[0] + '/' + pin[1]:40}{total:7.3f} ns  routing {routing:6.3f} ns  "
              f"from {launch[0]}/{launch[1]}")
    for name in ENDPOINTS:
        chosen = [row for row in rows if row[2][1] == name]
        if chosen:
            total, routing, pin, _ = max(chosen)
            print(f"worst {name:10}{total:7.3f} ns, routing {routing:6.3f} ns "
                  f"({1000.0 / total:7.2f} MHz), {pin[0]}")
    return 0


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("netlist", "paths"):
        sys.exit(__doc__)
    if sys.argv[1] == "netlist":
        return netlist(sys.argv[2])
    return paths(sys.argv[2])


if __name__ == "__main__":
    sys.exit(main())
