#!/usr/bin/env python3
"""Resistance and wire delay from a net's driver to each of its loads.

For every net of a SPEF file whose name matches the pattern, prints the
summed resistance and wire capacitance, and for each load the resistance of
the path from the driver and the Elmore delay of that path over the wire's
own capacitance (pin capacitance is not in the file and is left out). Exits
1 when no net matches, a matching net has no driver or a resistor loop, a
load is not reached from the driver, or a line of the net cannot be read.
"""
import argparse
import collections
import re
import sys

C_UNITS = {"PF": 1000.0, "FF": 1.0}
R_UNITS = {"OHM": 1.0, "KOHM": 1000.0}


def read(path, pattern):
    names, nets = {}, {}
    scale_c = scale_r = None
    current = section = None
    in_map = False
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            where = f"{path}:{number}"
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * C_UNITS[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_r = float(value) * R_UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                in_map = False
                if scale_c is None or scale_r is None:
                    sys.exit(f"{where}: a net before *C_UNIT and *R_UNIT")
                name = names.get(line.split()[1], line.split()[1])
                current = name if re.search(pattern, name) else None
                if current:
                    nets[current] = {"driver": [], "loads": [], "cap": collections.Counter(), "res": []}
                section = None
            elif current is not None:
                fields = line.split()
                if line.startswith("*CONN"):
                    section = "conn"
                elif line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*END"):
                    current = section = None
                elif not fields:
                    continue
                elif section == "conn":
                    if len(fields) < 3 or fields[0] not in ("*I", "*P"):
                        sys.exit(f"{where}: unread connection line: {line.strip()}")
                    kind = "driver" if fields[2] == "O" else "loads"
                    nets[current][kind].append(fields[1])
                elif section == "cap":
                    if len(fields) == 3:
                        nets[current]["cap"][fields[1]] += float(fields[2]) * scale_c
                    elif len(fields) == 4:
                        nets[current]["cap"][fields[1]] += float(fields[3]) * scale_c
                    else:
                        sys.exit(f"{where}: unread capacitance line: {line.strip()}")
                elif section == "res":
                    if len(fields) != 4:
                        sys.exit(f"{where}: unread resistance line: {line.strip()}")
                    nets[current]["res"].append((fields[1], fields[2], float(fields[3]) * scale_r))
    return names, nets


def label(node, names):
    head, _, tail = node.rpartition(":")
    if not head:
        return names.get(node, node)
    return f"{names.get(head, head)}/{tail}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("--pattern", required=True, help="regular expression on net names")
    args = parser.parse_args()
    names, nets = read(args.spef, args.pattern)
    if not nets:
        sys.exit(f"{args.spef}: no net matches {args.pattern}")
    for name in sorted(nets):
        net = nets[name]
        if len(net["driver"]) != 1:
            sys.exit(f"{name}: {len(net['driver'])} drivers")
        graph = collections.defaultdict(list)
        for a, b, r in net["res"]:
            graph[a].append((b, r))
            graph[b].append((a, r))
        root = net["driver"][0]
        parent = {root: (None, 0.0)}
        order, stack = [root], [root]
        while stack:
            node = stack.pop()
            for other, r in graph[node]:
                if other not in parent:
                    parent[other] = (node, r)
                    order.append(other)
                    stack.append(other)
        if len(net["res"]) != len(order) - 1:
            sys.exit(f"{name}: resistors form a loop or leave nodes apart")
        below = collections.Counter()
        for node in reversed(order):
            below[node] += net["cap"][node]
            up = parent[node][0]
            if up is not None:
                below[up] += below[node]
        path_r, elmore = {root: 0.0}, {root: 0.0}
        for node in order[1:]:
            up, r = parent[node]
            path_r[node] = path_r[up] + r
            elmore[node] = elmore[up] + r * below[node] * 1e-3
        total_r = sum(r for _, _, r in net["res"])
        print(f"{name}: {total_r:.0f} ohm, {sum(net['cap'].values()):.1f} fF of wire")
        for load in net["loads"]:
            if load not in path_r:
                sys.exit(f"{name}: load {label(load, names)} not reached from the driver")
            print(f"  {label(load, names):44s} {path_r[load]:7.0f} ohm {elmore[load]:6.1f} ps")


if __name__ == "__main__":
    main()
