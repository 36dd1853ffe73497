#!/usr/bin/env python3
# ============================================================================
# far_inputs.py : LUT levels behind inputs that cross the device
# ============================================================================
"""Usage: far_inputs.py NETLIST

Fails unless every input of the table below reaches the registers of its
module through at most the given number of LUT levels in the synthesised
netlist (build/synth/top.json). These inputs come from a unit placed far
away, so their route takes much of the cycle and leaves room for few LUTs.
"""

import json
import sys
from collections import defaultdict

# module, input port, most LUT levels to a register
FAR_INPUTS = [
    ("estimator", "rec_full", 3),
]

COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "MULT18X18D", "ALU54B"}


def levels(module, port):
    """{(register, pin): LUT levels} reached from the port's bits."""
    users = defaultdict(list)
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "output":
                for bit in bits:
                    users[bit].append((name, pin))

    depth = {bit: 0 for bit in module["ports"][port]["bits"] if isinstance(bit, int)}
    pending = list(depth)
    reached = {}
    while pending:
        bit = pending.pop()
        for name, pin in users[bit]:
            cell = module["cells"][name]
            if cell["type"] in SEQUENTIAL:
                reached[(name, pin)] = max(reached.get((name, pin), 0), depth[bit])
                continue
            if cell["type"] not in COMBINATIONAL:
                raise ValueError(f"{port} reaches {name} of unknown type {cell['type']}")
            for out, bits in cell["connections"].items():
                if cell["port_directions"].get(out) != "output":
                    continue
                for next_bit in bits:
                    if depth[bit] + 1 > depth.get(next_bit, -1):
                        depth[next_bit] = depth[bit] + 1
                        pending.append(next_bit)
    return reached


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        modules = json.load(handle)["modules"]

    failed = 0
    for base, port, most in FAR_INPUTS:
        # synthesis names each kept instance's module base$path
        names = sorted(name for name in modules if name == base or name.startswith(base + "$"))
        if not names:
            raise SystemExit(f"far_inputs: no module {base} in {sys.argv[1]}")

        for module_name in names:
            module = modules[module_name]
            if port not in module["ports"]:
                raise SystemExit(f"far_inputs: {module_name} has no port {port}")
            reached = levels(module, port)
            if not reached:
                raise SystemExit(f"far_inputs: {module_name}.{port} reaches no register")

            worst = max(reached.values())
            over = sorted((level, name, pin) for (name, pin), level in reached.items() if level > most)
            verdict = "FAIL" if over else "pass"
            print(f"{module_name}.{port}: {len(reached)} register pins, at most {worst} LUT levels "
                  f"(limit {most}) {verdict}")
            for level, name, pin in over:
                print(f"  {level} levels to {name}/{pin}")
            failed += bool(over)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
