#!/usr/bin/env python3
"""Channels between neighbouring tiles of the top level's placed macros."""

import argparse
import sys

from check_floorplan import Design, Library

EPSILON = 1e-6


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tile", default="nfa_tile")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--max", type=float, default=12.0, help="widest channel allowed, um")
    args = parser.parse_args()

    design = Design(args.def_file)
    library = Library(args.lef)
    macros = {name: part for name, part in design.components.items()
              if library.kind.get(part["master"]) == "BLOCK" or part["master"] == args.tile}
    unknown = sorted({part["master"] for part in macros.values() if part["master"] not in library.size})
    if args.tile not in library.size:
        unknown.append(args.tile)
    if unknown:
        sys.exit(f"channel_widths: no LEF size for {', '.join(unknown)}")

    boxes = {}
    for name, part in macros.items():
        width, height = library.size[part["master"]]
        if part["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (part["x"], part["y"], part["x"] + width, part["y"] + height)
    tiles = sorted(name for name in macros if macros[name]["master"] == args.tile)

    lines = []
    failures = 0

    def result(ok, text):
        nonlocal failures
        lines.append(("PASS " if ok else "FAIL ") + text)
        failures += not ok

    width, height = library.size[args.tile]
    result(len(tiles) == args.tiles, f"{len(tiles)} tiles of {width:.3f} x {height:.3f} um placed, "
           f"{args.tiles} expected")
    unplaced = [name for name in macros if macros[name]["status"] == "UNPLACED"]
    result(not unplaced, f"every macro placed" + (f": {', '.join(unplaced[:4])} not" if unplaced else ""))

    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if overlap(boxes[a][0], boxes[a][2], boxes[b][0], boxes[b][2]) > EPSILON
                and overlap(boxes[a][1], boxes[a][3], boxes[b][1], boxes[b][3]) > EPSILON]
    result(not overlaps, f"{len(boxes)} macros, none overlapping"
           + "".join(f"; {a} overlaps {b}" for a, b in overlaps[:4]))

    # Two tiles are neighbours where their edges face each other and no other
    # macro stands in the gap. Tiles that face each other across the spine's
    # memories are reported but are not a channel.
    channels = []
    for i, a in enumerate(tiles):
        for b in tiles[i + 1:]:
            box_a, box_b = boxes[a], boxes[b]
            for axis in (0, 1):
                other = 1 - axis
                facing = overlap(box_a[other], box_a[other + 2], box_b[other], box_b[other + 2])
                if facing <= EPSILON:
                    continue
                first, second = (box_a, box_b) if box_a[axis] <= box_b[axis] else (box_b, box_a)
                gap = second[axis] - first[axis + 2]
                if gap < -EPSILON:
                    continue
                low = max(box_a[other], box_b[other])
                space = [first[axis + 2], low, second[axis], low + facing] if axis == 0 \
                    else [low, first[axis + 2], low + facing, second[axis]]
                between = [name for name in names if name not in (a, b)
                           and overlap(boxes[name][0], boxes[name][2], space[0], space[2]) > EPSILON
                           and overlap(boxes[name][1], boxes[name][3], space[1], space[3]) > EPSILON]
                pair = f"{a} {'east' if axis == 0 else 'north'} of {b}" if second is box_a \
                    else f"{b} {'east' if axis == 0 else 'north'} of {a}"
                if any(name in tiles for name in between):
                    continue
                if between:
                    lines.append(f"     {pair}: {gap:.3f} um across {len(between)} memories, not a channel")
                    continue
                channels.append(gap)
                result(gap <= args.max + EPSILON, f"channel {pair}: {gap:.3f} um over {facing:.3f} um, "
                       f"at most {args.max:g} um")
    result(bool(channels), f"{len(channels)} channels between tiles, widest {max(channels, default=0):.3f} um")

    for line in lines:
        print(line)
    checks = sum(1 for line in lines if not line.startswith(" "))
    if failures:
        print(f"channel_widths: {failures} of {checks} checks failed on {args.def_file}")
        sys.exit(1)
    print(f"channel_widths: all {checks} checks passed on {args.def_file}")


if __name__ == "__main__":
    main()
