#!/usr/bin/env python3
# ============================================================================
# carry_check.py : structure of the carry-out cut, before against after
# ============================================================================
"""Usage: carry_check.py [--self-test] [--work DIR] BEFORE.json AFTER.json

BEFORE is the Yosys netlist that carry_ends.py reads and AFTER the one it
writes. The run fails unless all of the following hold:

  the cut netlist, with every COUT that was cut given its net back, equals
  the netlist before the cut in every module, port, cell, type, parameter,
  attribute, port direction, connection and net name;
  every cut COUT is read by nothing in the netlist before the cut, and every
  connected COUT that nothing reads is cut;
  every COUT that is read on the other side of a module boundary is kept.

A module boundary is a port of a design module, one that the netlist
defines and does not mark as a black or white box, at one of its instances.
A COUT crosses it when it leaves through an output port of its module and
the net that the instance connects there is read in the parent, or when it
drives an input of an instance and the port's net is read inside. The cell
library's modules (CCU2C, TRELLIS_FF and the rest) are not boundaries.

--self-test then plants one fault at a time in the cut netlist (one read
COUT cut, written as a copy under DIR, AFTER's folder/carry_check by
default, and checked from there) and requires the check to fail on each
with the message of that fault.
"""

import argparse
import contextlib
import io
import json
import sys
import time
from collections import defaultdict
from pathlib import Path

DIRECTIONS = ("input", "output", "inout")
CONSTANTS = frozenset(("0", "1", "x", "z"))
CUT = ["x"]
PROBE = "carry_check_probe"


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def require(condition, where, what):
    if not condition:
        raise NetlistError(f"{where}: {what}")


def check_bits(bits, where):
    require(type(bits) is list, where, "bits are not a list")
    for bit in bits:
        if type(bit) is not int and bit not in CONSTANTS:
            raise NetlistError(f"{where}: bit {bit!r} is neither a net nor a constant")


def is_library(module):
    attributes = module.get("attributes", {})
    return any(str(attributes.get(key, "0")).strip("0") for key in ("blackbox", "whitebox"))


def check_structure(netlist, path):
    """Raise NetlistError at the first entry that the checks cannot read."""
    require(isinstance(netlist, dict), path, "not a JSON object")
    modules = netlist.get("modules")
    require(isinstance(modules, dict) and modules, path, "no modules")
    design = set()
    for name, module in modules.items():
        require(isinstance(module, dict), f"{path}: module {name}", "not an object")
        for key in ("ports", "cells", "netnames", "attributes"):
            require(isinstance(module.get(key, {}), dict), f"{path}: module {name}",
                    f"{key} is not an object")
        for net, entry in module.get("netnames", {}).items():
            require(isinstance(entry, dict) and type(entry.get("bits")) is list,
                    f"{path}: module {name} net {net}", "no bits")
        if is_library(module):
            continue
        design.add(name)
        for port, entry in module.get("ports", {}).items():
            require(isinstance(entry, dict) and entry.get("direction") in DIRECTIONS,
                    f"{path}: module {name} port {port}", "no direction")
            check_bits(entry.get("bits"), f"{path}: module {name} port {port}")
    for name in design:
        where = f"{path}: module {name}"
        for cell_name, cell in modules[name].get("cells", {}).items():
            at = f"{where} cell {cell_name}"
            require(isinstance(cell, dict) and isinstance(cell.get("type"), str), at, "no type")
            connections = cell.get("connections")
            directions = cell.get("port_directions")
            require(isinstance(connections, dict), at, "no connections")
            require(isinstance(directions, dict), at, "no port directions")
            for port, bits in connections.items():
                require(directions.get(port) in DIRECTIONS, at, f"no direction for {port}")
                check_bits(bits, f"{at} port {port}")
            if cell["type"] == "CCU2C":
                require(len(connections.get("COUT", [])) == 1, at, "has no one-bit COUT")
            if cell["type"] in design:
                ports = modules[cell["type"]].get("ports", {})
                for port, bits in connections.items():
                    require(port in ports and len(ports[port]["bits"]) == len(bits), at,
                            f"port {port} does not match module {cell['type']}")


def load(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror or error}") from error
    try:
        netlist = json.loads(text)
    except ValueError as error:
        raise NetlistError(f"{path}: {type(error).__name__}: {error}") from error
    check_structure(netlist, path)
    return netlist


# ----------------------------------------------------------------------------
# Readers, carry outs and instances
# ----------------------------------------------------------------------------

def design_modules(netlist):
    return {name: module for name, module in netlist["modules"].items() if not is_library(module)}


def readers(module):
    """{bit: first reader} of every net that a cell input or an output port reads."""
    found = {}
    for port, entry in module.get("ports", {}).items():
        if entry["direction"] != "input":
            for bit in entry["bits"]:
                if type(bit) is int:
                    found.setdefault(bit, f"output port {port}")
    for cell_name, cell in module.get("cells", {}).items():
        directions = cell["port_directions"]
        for port, bits in cell["connections"].items():
            if directions[port] != "output":
                for bit in bits:
                    if type(bit) is int:
                        found.setdefault(bit, f"{cell_name}.{port}")
    return found


def carry_outs(module):
    """{cell name: COUT bit} of the module's CCU2C cells."""
    return {cell_name: cell["connections"]["COUT"][0]
            for cell_name, cell in module.get("cells", {}).items() if cell["type"] == "CCU2C"}


def instances(design):
    """{module: [(parent, instance name, cell)]} of every design module."""
    found = defaultdict(list)
    for parent, module in design.items():
        for cell_name, cell in module.get("cells", {}).items():
            if cell["type"] in design:
                found[cell["type"]].append((parent, cell_name, cell))
    return found


def copies(design, placed):
    """How many instances of each module the design holds below its tops."""
    count = defaultdict(int)

    def visit(name, times):
        count[name] += times
        for cell in design[name].get("cells", {}).values():
            if cell["type"] in design:
                visit(cell["type"], times)

    for name in design:
        if not placed.get(name):
            visit(name, 1)
    return count


def boundary_carry_outs(design, read, placed):
    """[(description, module, cell)] of every carry out read across a module boundary."""
    found = []
    for name, module in design.items():
        couts = {bit: cell for cell, bit in carry_outs(module).items() if type(bit) is int}
        if not couts:
            continue

        # out through an output port, read in the parent
        for port, entry in module.get("ports", {}).items():
            if entry["direction"] == "input":
                continue
            for index, bit in enumerate(entry["bits"]):
                if bit not in couts:
                    continue
                for parent, instance_name, instance in placed.get(name, []):
                    outer = instance["connections"].get(port)
                    if outer and outer[index] in read[parent]:
                        found.append((f"{name}.{port}[{index}] read in {parent} "
                                      f"(instance {instance_name})", name, couts[bit]))

        # into an instance input, read inside it
        for instance_name, instance in module.get("cells", {}).items():
            child = design.get(instance["type"])
            if child is None:
                continue
            for port, bits in instance["connections"].items():
                if instance["port_directions"][port] == "output":
                    continue
                for index, bit in enumerate(bits):
                    inner = child["ports"][port]["bits"][index]
                    if bit in couts and inner in read[instance["type"]]:
                        found.append((f"{name} into {instance_name}.{port}[{index}]",
                                      name, couts[bit]))
    return sorted(found)


# ----------------------------------------------------------------------------
# Structural comparison
# ----------------------------------------------------------------------------

def differences(before, after, path="", found=None, limit=10):
    """Paths where two JSON values differ, dictionaries compared by key."""
    found = [] if found is None else found
    if len(found) >= limit or before == after:
        return found
    if type(before) is not type(after):
        found.append(path or "/")
    elif isinstance(before, dict):
        for key in sorted(set(before) | set(after), key=str):
            if key not in before or key not in after:
                found.append(f"{path}/{key} only {'after' if key in after else 'before'} the cut")
            else:
                differences(before[key], after[key], f"{path}/{key}", found, limit)
    elif isinstance(before, list) and len(before) == len(after):
        for index, (left, right) in enumerate(zip(before, after)):
            differences(left, right, f"{path}[{index}]", found, limit)
    elif isinstance(before, list):
        found.append(f"{path} length {len(before)} before the cut, {len(after)} after")
    else:
        found.append(path)
    return found[:limit]


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def analyse(before, after):
    """Figures and failures of a pair of netlists. AFTER is left as it came."""
    design = design_modules(before)
    read = {name: readers(module) for name, module in design.items()}
    placed = instances(design)
    count = copies(design, placed)
    figures = defaultdict(int, {"design modules": len(design)})
    failures = []

    # carry outs read across a module boundary
    crossings = boundary_carry_outs(design, read, placed)
    figures["read across a boundary"] = len(crossings)
    for description, name, cell_name in crossings:
        was = design[name]["cells"][cell_name]["connections"]["COUT"]
        now = after["modules"].get(name, {}).get("cells", {}).get(cell_name, {}) \
            .get("connections", {}).get("COUT")
        if now == was:
            figures["read across, kept"] += 1
        else:
            failures.append(f"{description}: lost ({cell_name} COUT {now})")

    # cut carry outs, each given its net back for the comparison
    restored = []
    for name, module in design.items():
        cells = after["modules"].get(name, {}).get("cells", {})
        for cell_name, bit in carry_outs(module).items():
            figures["CCU2C cells"] += 1
            figures["CCU2C cells, instances"] += count[name]
            if type(bit) is not int:
                continue
            figures["connected carry outs"] += 1
            cell = cells.get(cell_name, {})
            now = cell.get("connections", {}).get("COUT")
            if cell.get("type") == "CCU2C" and now == CUT:
                figures["cut"] += 1
                figures["cut, instances"] += count[name]
                cell["connections"]["COUT"] = [bit]
                restored.append(cell)
                if bit in read[name]:
                    failures.append(f"read carry out cut: {name} {cell_name} "
                                    f"(read by {read[name][bit]})")
            elif now == [bit]:
                figures["kept"] += 1
                if bit not in read[name]:
                    failures.append(f"unread carry out left connected: {name} {cell_name}")
    try:
        for path in differences(before, after):
            failures.append(f"changed outside a CCU2C COUT: {path}")
    finally:
        for cell in restored:
            cell["connections"]["COUT"] = list(CUT)
    return figures, failures


ROWS = [("design modules", None), ("CCU2C cells", "CCU2C cells, instances"),
        ("connected carry outs", None), ("cut", "cut, instances"), ("kept", None),
        ("read across a boundary", None), ("read across, kept", None)]


def report(figures, failures, before_path, after_path, seconds):
    print(f"carry_check: {before_path} before the cut, {after_path} after it")
    print(f"  {'':26} {'modules':>8}  {'instances':>9}")
    for label, per_instance in ROWS:
        column = f"  {figures[per_instance]:>9,}" if per_instance else ""
        print(f"  {label:26} {figures[label]:>8,}{column}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if not failures:
        print(f"PASS: only the unread carry outs are cut, {figures['read across, kept']} of "
              f"{figures['read across a boundary']} carry outs read across a boundary kept")
    print(f"  checked in {seconds:.1f} s")


def run(before, before_path, after_path):
    """Load AFTER, check it against BEFORE and print the verdict.
    Returns the failures and the netlist."""
    start = time.time()
    try:
        after = load(after_path)
    except NetlistError as error:
        print(f"FAIL: cannot check: {error}")
        return [f"cannot check: {error}"], None
    figures, failures = analyse(before, after)
    report(figures, failures, before_path, after_path, time.time() - start)
    return failures, after


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def pick(before):
    """The first carry out by name read inside its module by a cell other than
    the next CCU2C, the first unread one, and the first read one of a module
    placed once, straight below a top."""
    design = design_modules(before)
    placed = instances(design)
    inside = unread = probe = None
    for name, module in sorted(design.items()):
        read = readers(module)
        for cell_name, bit in sorted(carry_outs(module).items()):
            reader = read.get(bit, "")
            if inside is None and reader and not reader.endswith(".CIN") \
                    and not reader.startswith("output port"):
                inside = (name, cell_name)
            if unread is None and type(bit) is int and bit not in read:
                unread = (name, cell_name, bit)
            parents = placed.get(name, [])
            if probe is None and bit in read and len(parents) == 1 \
                    and not placed.get(parents[0][0]):
                probe = (name, cell_name, bit, parents[0])
    if None in (inside, unread, probe):
        raise NetlistError("the netlist lacks a carry out that a planted fault needs")
    return inside, unread, probe


def plant_crossing(netlist, probe):
    """Take the carry out through a new output port of its module to a new output
    of the top. Returns the undo."""
    name, _, bit, (parent, instance_name, _) = probe
    modules = netlist["modules"]
    top = modules[parent]
    instance = top["cells"][instance_name]
    bits = [entry["bits"] for entry in top.get("netnames", {}).values()]
    bits += [entry["bits"] for entry in top.get("ports", {}).values()]
    bits += [connection for cell in top.get("cells", {}).values()
             for connection in cell["connections"].values()]
    outer = max((bit for group in bits for bit in group if type(bit) is int), default=1) + 1
    modules[name]["ports"][PROBE] = {"direction": "output", "bits": [bit]}
    instance["connections"][PROBE] = [outer]
    instance["port_directions"][PROBE] = "output"
    top["ports"][PROBE] = {"direction": "output", "bits": [outer]}

    def undo():
        del modules[name]["ports"][PROBE]
        del instance["connections"][PROBE]
        del instance["port_directions"][PROBE]
        del top["ports"][PROBE]
    return undo


def set_connection(netlist, module, cell_name, port, value):
    connections = netlist["modules"][module]["cells"][cell_name]["connections"]
    was = connections[port]
    connections[port] = value

    def undo():
        connections[port] = was
    return undo


def quietly(function):
    with contextlib.redirect_stdout(io.StringIO()):
        return function()


def self_test(before, before_path, after, after_path, work):
    """Plant each fault, require the check to fail with its message, return the misses."""
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    inside, unread, probe = pick(before)
    cells = before["modules"][unread[0]]["cells"]
    first = next(name for name, cell in sorted(cells.items()) if cell["type"] == "CCU2C")
    copy_path = work / "read_cut.json"
    truncated = work / "truncated.json"
    missed = total = 0

    def verdict(name, failures, expected):
        nonlocal missed, total
        matching = [failure for failure in failures
                    if failure == expected or failure.startswith(expected + " ")]
        total += 1
        missed += not matching
        print(f"{'caught' if matching else 'MISSED'}  {name}")
        for failure in (matching or failures)[:2] or ["the check passed"]:
            print(f"        {failure}")

    def in_memory(name, plants, expected):
        undos = [plant() for plant in plants]
        try:
            _, failures = analyse(before, after)
        finally:
            for undo in reversed(undos):
                undo()
        verdict(name, failures, expected)

    # read carry out cut, in a copy on disk checked from there
    undo = set_connection(after, *inside, "COUT", CUT)
    copy_path.write_text(json.dumps(after))
    undo()
    output, _ = quietly(lambda: run(before, before_path, copy_path))
    verdict(f"read carry out cut ({inside[0]} {inside[1]}), {copy_path}", output,
            f"read carry out cut: {inside[0]} {inside[1]}")

    in_memory(f"carry out read across a boundary cut ({probe[0]} {probe[1]} through a "
              f"planted port {PROBE})",
              [lambda: plant_crossing(before, probe), lambda: plant_crossing(after, probe),
               lambda: set_connection(after, probe[0], probe[1], "COUT", CUT)],
              f"{probe[0]}.{PROBE}[0] read in {probe[3][0]} (instance {probe[3][1]}): lost")
    in_memory(f"unread carry out left connected ({unread[0]} {unread[1]})",
              [lambda: set_connection(after, unread[0], unread[1], "COUT", [unread[2]])],
              f"unread carry out left connected: {unread[0]} {unread[1]}")
    in_memory(f"sum output cut ({unread[0]} {first} S0)",
              [lambda: set_connection(after, unread[0], first, "S0", CUT)],
              f"changed outside a CCU2C COUT: /modules/{unread[0]}/cells/{first}/connections/S0[0]")

    cell = after["modules"][unread[0]]["cells"][first]
    directions = cell.pop("port_directions")
    try:
        check_structure(after, "the cut netlist")
        failures = []
    except NetlistError as error:
        failures = [f"cannot check: {error}"]
    cell["port_directions"] = directions
    verdict(f"port directions removed ({unread[0]} {first})", failures,
            f"cannot check: the cut netlist: module {unread[0]} cell {first}: no port directions")

    truncated.write_text(Path(after_path).read_text()[:4096])
    verdict(f"truncated netlist, {truncated}",
            quietly(lambda: run(before, before_path, truncated))[0],
            f"cannot check: {truncated}: JSONDecodeError:")

    # every fault taken out again
    _, failures = analyse(before, after)
    print(f"{'clean' if not failures else 'NOT CLEAN'}  the cut netlist with every fault taken out")
    print(f"self-test: {total - missed} of {total} planted faults caught "
          f"in {time.time() - start:.1f} s")
    return missed + bool(failures)


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work")
    args = parser.parse_args()
    try:
        before = load(args.before)
    except NetlistError as error:
        print(f"FAIL: cannot check: {error}")
        return 1
    # A structure that check_structure let through and the check cannot read
    # still fails, with the error in place of a traceback.
    try:
        failures, after = run(before, args.before, args.after)
    except (KeyError, IndexError, TypeError, AttributeError) as error:
        print(f"FAIL: cannot check: {type(error).__name__}: {error}")
        return 1
    if not args.self_test or after is None:
        return 1 if failures else 0
    work = Path(args.work) if args.work else Path(args.after).parent / "carry_check"
    try:
        missed = self_test(before, args.before, after, args.after, work)
    except (OSError, NetlistError, KeyError, IndexError, TypeError, AttributeError) as error:
        print(f"FAIL: self-test cannot run: {type(error).__name__}: {error}")
        return 1
    return 1 if failures or missed else 0


if __name__ == "__main__":
    sys.exit(main())
