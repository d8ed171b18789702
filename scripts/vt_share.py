#!/usr/bin/env python3
"""Threshold voltage mix of the flat design, the top's instances and its tiles'."""

import argparse
import re
import sys
from collections import Counter

from check_floorplan import Design, Library

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def count(design, library, tile):
    counts = {"all": Counter(), "logic": Counter()}
    tiles = 0
    others = Counter()
    for part in design.components.values():
        master = part["master"]
        if master == tile:
            tiles += 1
            continue
        if library.kind.get(master) == "BLOCK":
            others[master] += 1
            continue
        match = FLAVOUR.search(master)
        if not match:
            sys.exit(f"vt_share: {master} is neither a macro nor a cell of a known threshold voltage")
        counts["all"][match.group(1)] += 1
        if not PHYSICAL.match(master):
            counts["logic"][match.group(1)] += 1
    return counts, tiles, others


def share(counter):
    total = sum(counter.values())
    return counter["SL"] / total if total else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top level's DEF")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile", default="nfa_tile")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max", type=float, default=0.32, help="largest SLVT share of the instances")
    args = parser.parse_args()

    library = Library(args.lef)
    top_counts, tiles, memories = count(Design(args.top), library, args.tile)
    tile_counts, nested, _ = count(Design(args.tile_def), library, args.tile)
    if nested:
        sys.exit(f"vt_share: the tile's DEF holds {nested} instances of itself")
    flat = {kind: top_counts[kind] + Counter({vt: tiles * n for vt, n in tile_counts[kind].items()})
            for kind in ("all", "logic")}

    lines = []
    failures = 0

    def result(ok, text):
        nonlocal failures
        lines.append(("PASS " if ok else "FAIL ") + text)
        failures += not ok

    result(tiles == args.tiles, f"{tiles} tiles in the top, {args.tiles} expected; "
           f"{sum(memories.values())} memories left out of the counts")
    for label, counts in (("top", top_counts), ("tile", tile_counts), ("flat", flat)):
        for kind, text in (("all", "all instances"), ("logic", "without fillers, decaps and taps")):
            counter = counts[kind]
            value = share(counter)
            mix = ", ".join(f"{NAMES[vt]} {counter[vt]}" for vt in ("SL", "L", "R"))
            figure = f"{100 * value:.2f}%" if value is not None else "no instances"
            line = f"{label} {text}: SLVT {figure} of {sum(counter.values())} ({mix})"
            if kind == "all":
                result(value is not None and value <= args.max, f"{line}, at most {100 * args.max:g}%")
            else:
                lines.append("     " + line)

    for line in lines:
        print(line)
    checks = sum(1 for line in lines if not line.startswith(" "))
    if failures:
        print(f"vt_share: {failures} of {checks} checks failed")
        sys.exit(1)
    print(f"vt_share: all {checks} checks passed")


if __name__ == "__main__":
    main()
