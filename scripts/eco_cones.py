#!/usr/bin/env python3
"""Size of a functional change: the gates in the fan-in of the registers
that the change names, in the patched RTL's synthesis and in the release."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
DECLARATIONS = {"module", "input", "output", "wire", "assign", "inout"}
REGISTER = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.drivers = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in DECLARATIONS:
                continue
            name = name.lstrip("\\").strip()
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
        if not self.cells:
            sys.exit(f"eco_cones: no cells read from {path}")

    def registers(self):
        return {name for name, (cell, _) in self.cells.items() if REGISTER.match(cell)}


def cone(netlist, registers):
    """Gates in the fan-in of the registers' data inputs, back to registers and ports."""
    gates = set()
    stack = [netlist.cells[name][1]["D"] for name in registers]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in netlist.drivers:
            continue
        seen.add(net)
        name, _ = netlist.drivers[net]
        cell, pins = netlist.cells[name]
        if REGISTER.match(cell):
            continue
        gates.add(name)
        stack.extend(n for p, n in pins.items() if p not in OUTPUT_PINS)
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", nargs="+", required=True, help="registers that the change names (* matches)")
    parser.add_argument("--removed", help="cells that the ECO removed, one a line; each must lie in the release's cones")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    release = Netlist(args.release)
    patched = Netlist(args.patched)
    patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*") + r"$") for pattern in args.registers]
    changed = sorted(name for name in patched.registers() if any(p.match(name) for p in patterns))
    unmatched = [pattern for pattern in patterns if not any(pattern.match(name) for name in changed)]
    if unmatched:
        sys.exit(f"eco_cones: no register matches {unmatched[0].pattern}")
    missing = [name for name in changed if name not in release.cells]
    if missing:
        sys.exit(f"eco_cones: {missing[0]} is not in the release")

    new_cone = cone(patched, changed)
    old_cone = cone(release, changed)
    new_nets = {net for name in new_cone for net in patched.cells[name][1].values()}
    with open(args.out, "w") as handle:
        handle.write(f"changed_registers {len(changed)}\npatched_cone_gates {len(new_cone)}\n"
                     f"patched_cone_nets {len(new_nets)}\nrelease_cone_gates {len(old_cone)}\n")
    print(f"eco_cones: {len(changed)} registers, {len(new_cone)} gates in their cones after the patch "
          f"and {len(old_cone)} in the release")
    if args.removed:
        removed = [line.split()[0] for line in open(args.removed) if line.strip()]
        outside = [name for name in removed if name.lstrip("\\") not in old_cone]
        print(f"eco_cones: {len(removed)} cells removed, {len(outside)} of them outside the release's cones")
        if outside:
            sys.exit(f"eco_cones: removed outside the change, e.g. {outside[:5]}")


if __name__ == "__main__":
    main()
