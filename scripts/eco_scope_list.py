#!/usr/bin/env python3
"""The scope of a functional ECO as an explicit list: the registers that it
names, as found in both routed netlists, and the output ports that those
registers drive."""

import argparse
import re
import sys

from eco_cones import OUTPUT_PINS, REGISTER, Netlist

PORT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)

REGISTER_NOTE = "# registers whose next state the change alters; their data pins must differ"
CLOCK_NOTE = "# registers that take a clock in the change, with the clock port behind their tree"
PORT_NOTE = ("# output ports that those registers drive; these are read from the registers through\n"
             "# the same cells as before, so their own compare points must stay equal")


def output_ports(path):
    ports = set()
    for match in PORT.finditer(open(path).read()):
        high, low, name = match.groups()
        if high is None:
            ports.add(name)
        else:
            bits = range(min(int(low), int(high)), max(int(low), int(high)) + 1)
            ports.update(f"{name}[{bit}]" for bit in bits)
    return ports


def driven_ports(netlist, registers, ports):
    """Output ports in the combinational fan-out of the registers."""
    sinks = {}
    for name, (_, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                sinks.setdefault(net, []).append(name)
    stack = [net for name in registers for pin, net in netlist.cells[name][1].items() if pin in OUTPUT_PINS]
    seen = set()
    found = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            found.add(net)
        for name in sinks.get(net, []):
            cell, pins = netlist.cells[name]
            if REGISTER.match(cell):
                continue
            stack.extend(n for p, n in pins.items() if p in OUTPUT_PINS)
    return found


def sort_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def scope(path, patterns):
    netlist = Netlist(path)
    registers = sorted((name for name in netlist.registers() if any(p.match(name) for p in patterns)), key=sort_key)
    for pattern in patterns:
        if not any(pattern.match(name) for name in registers):
            sys.exit(f"eco_scope_list: no register of {path} matches {pattern.pattern}")
    ports = sorted(driven_ports(netlist, registers, output_ports(path)), key=sort_key)
    return registers, ports


def read_list(path):
    registers, ports, clocks = [], [], []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        kind, _, name = line.partition(" ")
        if kind == "register":
            registers.append(name)
        elif kind == "port":
            ports.append(name)
        elif kind == "clock":
            clocks.append(name)
        else:
            sys.exit(f"eco_scope_list: {path}:{number}: unparsed line: {line}")
    return registers, ports, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="routed netlist of the release")
    parser.add_argument("--eco", required=True, help="routed netlist after the ECO")
    parser.add_argument("--registers", nargs="+", required=True, help="registers that the change names (* matches)")
    parser.add_argument("--clocks", nargs="*", default=[], help="REGISTER=PORT for a register that the change clocks")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", help="write the list here")
    action.add_argument("--check", help="fail unless this list is what the netlists give")
    args = parser.parse_args()

    patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*") + r"$") for pattern in args.registers]
    release = scope(args.release, patterns)
    eco = scope(args.eco, patterns)
    if release != eco:
        sys.exit(f"eco_scope_list: the two netlists differ in scope: release {len(release[0])} registers and "
                 f"ports {release[1]}, ECO {len(eco[0])} registers and ports {eco[1]}")
    registers, ports = release
    print(f"eco_scope_list: {len(registers)} registers, {len(ports)} output ports ({', '.join(ports)})")

    if args.write:
        with open(args.write, "w") as handle:
            handle.write(REGISTER_NOTE + "\n")
            handle.writelines(f"register {name}\n" for name in registers)
            if args.clocks:
                handle.write(CLOCK_NOTE + "\n")
                handle.writelines(f"clock {entry.replace('=', ' ')}\n" for entry in args.clocks)
            handle.write(PORT_NOTE + "\n")
            handle.writelines(f"port {name}\n" for name in ports)
        return

    listed_registers, listed_ports, listed_clocks = read_list(args.check)
    clocks = [entry.replace("=", " ") for entry in args.clocks]
    if sorted(listed_clocks) != sorted(clocks):
        sys.exit(f"eco_scope_list: {args.check} lists clocks {listed_clocks}, the change {clocks}")
    for kind, listed, found in (("register", listed_registers, registers), ("port", listed_ports, ports)):
        missing = sorted(set(found) - set(listed), key=sort_key)
        extra = sorted(set(listed) - set(found), key=sort_key)
        if missing or extra or len(listed) != len(set(listed)):
            sys.exit(f"eco_scope_list: {args.check} differs from the netlists in its {kind}s: "
                     f"{len(missing)} missing {missing[:4]}, {len(extra)} extra {extra[:4]}")
    print(f"eco_scope_list: {args.check} matches")


if __name__ == "__main__":
    main()
