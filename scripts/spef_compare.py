#!/usr/bin/env python3
"""Compares two extractions of one layout, net by net.

Prints the summed resistance and the total capacitance of every net whose
name matches the pattern, in both files, and the same sums over all other
nets. Exits 1 when a file is missing, holds no nets, or lacks a net that
the pattern names in the other, or when a resistance line cannot be read.
"""
import argparse
import re
import sys

UNITS = {"PF": 1000.0, "FF": 1.0}
R_UNITS = {"OHM": 1.0, "KOHM": 1000.0}


def read(path):
    names, nets = {}, {}
    scale_c, scale_r = None, None
    current, section, in_map = None, None, False
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * UNITS[unit.upper()]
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
                    sys.exit(f"{path}:{number}: a net before *C_UNIT and *R_UNIT")
                fields = line.split()
                current = names.get(fields[1], fields[1])
                nets[current] = [float(fields[2]) * scale_c, 0.0]
                section = None
            elif current is not None:
                if line.startswith("*RES"):
                    section = "res"
                elif line.startswith(("*CAP", "*CONN")):
                    section = "other"
                elif line.startswith("*END"):
                    current, section = None, None
                elif section == "res" and line.strip():
                    fields = line.split()
                    if len(fields) != 4:
                        sys.exit(f"{path}:{number}: unread resistance line: {line.strip()}")
                    nets[current][1] += float(fields[3]) * scale_r
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--pattern", required=True, help="regular expression of the nets listed one by one")
    parser.add_argument("--labels", default="first,second")
    args = parser.parse_args()
    first, second = read(args.first), read(args.second)
    pattern = re.compile(args.pattern)
    labels = args.labels.split(",")
    listed = sorted(name for name in set(first) | set(second) if pattern.search(name))
    if not listed:
        sys.exit(f"no net matches {args.pattern}")
    missing = [name for name in listed if name not in first or name not in second]
    if missing:
        sys.exit(f"listed nets in one file only: {' '.join(missing)}")
    print(f"{'net':32s} {'R ' + labels[0]:>12s} {'R ' + labels[1]:>12s} {'ratio':>6s}"
          f" {'C ' + labels[0]:>12s} {'C ' + labels[1]:>12s} {'ratio':>6s}")
    for name in listed:
        (c1, r1), (c2, r2) = first[name], second[name]
        print(f"{name:32s} {r1:10.1f} O {r2:10.1f} O {r2 / r1:6.2f} {c1:9.1f} fF {c2:9.1f} fF {c2 / c1:6.2f}")
    rest = [name for name in first if name in second and not pattern.search(name)]
    r1 = sum(first[name][1] for name in rest)
    r2 = sum(second[name][1] for name in rest)
    c1 = sum(first[name][0] for name in rest)
    c2 = sum(second[name][0] for name in rest)
    print(f"other nets: {len(rest)}, resistance {r1:.0f} and {r2:.0f} ohm ({r2 / r1:.3f}),"
          f" capacitance {c1:.0f} and {c2:.0f} fF ({c2 / c1:.3f});"
          f" nets in one file only: {len(set(first) ^ set(second))}")


if __name__ == "__main__":
    main()
