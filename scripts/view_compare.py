#!/usr/bin/env python3
"""Port slacks of two readback sessions of a level, such as its timing views against its routed design."""

import argparse
import re
import sys
from pathlib import Path

CHECKS = {"max": "setup", "min": "hold"}


def read_table(path):
    if not path.is_file():
        raise ValueError(f"missing file {path}")
    ports = {}
    end = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if end is not None:
            raise ValueError(f"{path}:{number}: line after the end: '{line}'")
        if len(words) == 3 and words[0] == "end" and words[2] == "ports" and words[1].isdigit():
            end = int(words[1])
            continue
        if len(words) != 4 or words[1] not in ("input", "output"):
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        slacks = {}
        for side, word in zip(("max", "min"), words[2:]):
            if word == "none":
                slacks[side] = None
            elif re.fullmatch(r"-?\d+\.\d+", word):
                slacks[side] = float(word)
            else:
                raise ValueError(f"{path}:{number}: unparsed slack '{word}'")
        if words[0] in ports:
            raise ValueError(f"{path}:{number}: port {words[0]} listed twice")
        ports[words[0]] = (words[1], slacks)
    if end is None:
        raise ValueError(f"{path}: no end line, so the table is cut off")
    if end != len(ports):
        raise ValueError(f"{path}: the end line counts {end} ports and {len(ports)} are listed")
    return ports


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="folder of SOURCE.MODE.CORNER.txt tables")
    parser.add_argument("--compare", nargs="+", required=True, help="MODE:CORNER:SIDE, SIDE max or min")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, ps")
    parser.add_argument("--skip", nargs="*", default=[], help="ports whose figures are printed and not judged")
    parser.add_argument("--pair", nargs=2, default=["view", "routed"], metavar=("FIRST", "SECOND"),
                        help="sources of the tables compared, FIRST.MODE.CORNER.txt against SECOND.MODE.CORNER.txt")
    args = parser.parse_args()

    first, second = args.pair
    faults = []
    rows = []
    try:
        tables = {}
        for item in args.compare:
            parts = item.split(":")
            if len(parts) != 3 or parts[2] not in CHECKS:
                raise ValueError(f"unparsed comparison '{item}'")
            mode, corner, side = parts
            for source in (first, second):
                key = (source, mode, corner)
                if key not in tables:
                    tables[key] = read_table(args.dir / f"{source}.{mode}.{corner}.txt")
            left = tables[(first, mode, corner)]
            right = tables[(second, mode, corner)]
            if set(left) != set(right):
                only = sorted(set(left) ^ set(right))
                faults.append(f"{mode} {corner}: {len(only)} ports are in one table only, as {only[:5]}")
                continue

            unknown = sorted(set(args.skip) - set(left))
            if unknown:
                raise ValueError(f"{mode} {corner}: no port {', '.join(unknown)} to skip")
            groups = {}
            for port in sorted(left):
                if left[port][0] != right[port][0]:
                    faults.append(f"{mode} {corner}: {port} is an {left[port][0]} in {first} and an "
                                  f"{right[port][0]} in {second}")
                    continue
                ours = left[port][1][side]
                theirs = right[port][1][side]
                group = groups.setdefault(group_of(port), {"ports": 0, "first": None, "second": None,
                                                          "difference": None, "at": "", "untimed": 0})
                group["ports"] += 1
                if ours is None and theirs is None:
                    group["untimed"] += 1
                    continue
                if ours is None or theirs is None:
                    where = first if ours is None else second
                    faults.append(f"{mode} {corner} {CHECKS[side]}: {port} has no path in the {where}")
                    continue
                group["first"] = ours if group["first"] is None else min(group["first"], ours)
                group["second"] = theirs if group["second"] is None else min(group["second"], theirs)
                difference = ours - theirs
                if group["difference"] is None or abs(difference) > abs(group["difference"]):
                    group["difference"] = difference
                    group["at"] = port
                if port in args.skip:
                    group["at"] = f"{port}, not judged"
                elif abs(difference) > args.tolerance:
                    faults.append(f"{mode} {corner} {CHECKS[side]}: {port} has {ours:.2f} ps in {first} and "
                                  f"{theirs:.2f} ps in {second}, {difference:+.2f} ps")
            for name, group in groups.items():
                rows.append((mode, corner, CHECKS[side], name, group))
    except ValueError as error:
        print(f"view_compare: {error}")
        print("VIEW READBACK FAIL")
        return 1

    def ps(value, sign=""):
        return "-" if value is None else f"{value:{sign}.2f}"

    print(f"{'mode':6} {'corner':6} {'check':6} {'ports':22} {'count':>5} {'untimed':>7} {first:>9} "
          f"{second:>9} {'diff':>7}  largest at")
    for mode, corner, check, name, group in rows:
        print(f"{mode:6} {corner:6} {check:6} {name:22} {group['ports']:5d} {group['untimed']:7d} "
              f"{ps(group['first']):>9} {ps(group['second']):>9} {ps(group['difference'], '+'):>7}  {group['at']}")
    for fault in faults[:40]:
        print(f"view_compare: fail: {fault}")
    if len(faults) > 40:
        print(f"view_compare: {len(faults) - 40} more faults")
    print(f"view_compare: {first} against {second}, {len(rows)} port groups compared, tolerance {args.tolerance:g} ps, "
          f"{len(faults)} faults")
    print("VIEW READBACK " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
