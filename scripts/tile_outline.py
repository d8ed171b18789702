#!/usr/bin/env python3
"""The tile's outline and utilization, at the floorplan, placed and routed."""

import argparse
import re
import sys

from check_floorplan import Design, Library
from tile_floorplan import read_netlist, scan_equivalent

SPACER = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


def cell_areas(design, library):
    areas = {"cells": 0.0, "taps": 0.0, "spacers": 0.0}
    for part in design.components.values():
        master = part["master"]
        width, height = library.size[master]
        if SPACER.match(master):
            areas["spacers"] += width * height
        elif TAP.match(master):
            areas["taps"] += width * height
        else:
            areas["cells"] += width * height
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the routed tile")
    parser.add_argument("--placed", help="the placed tile")
    parser.add_argument("--netlist", help="the netlist that the floorplan was sized for")
    parser.add_argument("--top", default="nfa_tile")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--ratio", type=float, default=2.0)
    parser.add_argument("--ratio-tolerance", type=float, default=0.05)
    parser.add_argument("--utilization", type=float, default=0.58)
    parser.add_argument("--utilization-tolerance", type=float, default=0.005)
    args = parser.parse_args()

    library = Library(args.lef)
    routed = Design(args.def_file)
    layouts = [("placed", Design(args.placed))] if args.placed else []
    layouts.append(("routed", routed))
    for stage, design in layouts:
        unknown = sorted({p["master"] for p in design.components.values() if p["master"] not in library.size})
        if unknown:
            sys.exit(f"tile_outline: no LEF for {', '.join(unknown[:5])} in the {stage} tile")
        if not design.rows:
            sys.exit(f"tile_outline: the {stage} tile has no rows")

    lines = []
    failures = 0

    def result(ok, text):
        nonlocal failures
        lines.append(("PASS " if ok else "FAIL ") + text)
        failures += not ok

    # outline
    die = routed.die
    width, height = die[2] - die[0], die[3] - die[1]
    core = routed.core()
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height
    result(abs(width / height - args.ratio) <= args.ratio_tolerance,
           f"outline {width:.3f} x {height:.3f} um, ratio {width / height:.4f}, "
           f"target {args.ratio:g} within {args.ratio_tolerance:g}")
    lines.append(f"     core {core_width:.3f} x {core_height:.3f} um, ratio {core_width / core_height:.4f}, "
                 f"{core_area:.1f} um2, {len(routed.rows)} rows")

    # floorplan utilization from the netlist it was sized for
    tap_area = cell_areas(routed, library)["taps"]
    if args.netlist:
        _, cells = read_netlist(args.netlist, args.top)
        swapped = [scan_equivalent(cell, library.size) for cell in cells]
        missing = sorted({cell for cell in swapped if cell not in library.size})
        if missing:
            sys.exit(f"tile_outline: no LEF for {', '.join(missing[:5])} in {args.netlist}")
        area = sum(library.size[cell][0] * library.size[cell][1] for cell in swapped)
        value = (area + tap_area) / core_area
        result(abs(value - args.utilization) <= args.utilization_tolerance,
               f"floorplan utilization {100 * value:.2f}% ({len(cells)} cells as scan cells, {area:.1f} um2, "
               f"taps {tap_area:.1f} um2), target {100 * args.utilization:g}% within {100 * args.utilization_tolerance:g}%")
    else:
        result(False, "floorplan utilization not measured: no netlist given")

    # placed and routed utilization, reported only
    for stage, design in layouts:
        areas = cell_areas(design, library)
        masters = [p["master"] for p in design.components.values() if not SPACER.match(p["master"])]
        taps = sum(1 for master in masters if TAP.match(master))
        lines.append(f"     {stage} utilization {100 * (areas['cells'] + areas['taps']) / core_area:.2f}% "
                     f"with taps, {100 * areas['cells'] / core_area:.2f}% without, "
                     f"{100 * sum(areas.values()) / core_area:.2f}% with fillers and decaps; "
                     f"{len(masters) - taps} cells and {taps} taps")

    for line in lines:
        print(line)
    checks = sum(1 for line in lines if not line.startswith(" "))
    if failures:
        print(f"tile_outline: {failures} of {checks} checks failed on {args.def_file}")
        sys.exit(1)
    print(f"tile_outline: all {checks} checks passed on {args.def_file}")


if __name__ == "__main__":
    main()
