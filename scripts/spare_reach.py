#!/usr/bin/env python3
"""Report how far each covered cell of a layout lies from the nearest spare
of each kind, and the spares' count, area and utilization."""

import argparse
import re
import sys

import spare_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--group", required=True)
    parser.add_argument("--cover", nargs="*", default=[], help="name patterns of the cells to cover")
    parser.add_argument("--cover-file", help="names of the cells to cover, as scripts/spare_cover.py writes them")
    parser.add_argument("--exclude", nargs="*", default=[])
    parser.add_argument("--apart", help="names of cells whose distance is given apart, with the reason")
    parser.add_argument("--apart-reach", type=float, help="um; a cell given apart must lie within it")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.cover and not args.cover_file:
        parser.error("give --cover or --cover-file")
    cover_names = spare_cells.read_cover(args.cover_file) if args.cover_file else frozenset()

    group = spare_cells.load_group(args.group)
    sizes, _ = spare_cells.read_lef_sizes(args.lef)
    layout = spare_cells.read_def(args.def_path)
    prefix = group["prefix"]
    kinds = [member["kind"] for member in group["members"]] + [tie["kind"] for tie in group["ties"]]
    kind_of = re.compile(rf"^{re.escape(prefix)}g(\d+)_({'|'.join(map(re.escape, kinds))})(_\d+)?$")

    spares = {kind: [] for kind in kinds}
    groups = set()
    spare_area = 0.0
    spare_count = 0
    cell_area = 0.0
    cell_count = 0
    row_cells_area = 0.0
    for cell in layout["cells"]:
        master = cell["master"]
        if master not in sizes:
            sys.exit(f"spare_reach: no size for {master} ({cell['name']})")
        width, height = sizes[master]
        if spare_cells.FILL_MASTER.match(master) or height > 0.3:
            continue
        row_cells_area += width * height
        if spare_cells.PHYSICAL_MASTER.match(master):
            continue
        cell_area += width * height
        cell_count += 1
        if cell["name"].startswith(prefix):
            match = kind_of.match(cell["name"])
            if not match:
                sys.exit(f"spare_reach: {cell['name']} has the spare prefix but no group and kind")
            x0, y0, x1, y1 = spare_cells.cell_box(cell, sizes)
            spares[match.group(2)].append(((x0 + x1) / 2, (y0 + y1) / 2))
            groups.add(int(match.group(1)))
            spare_area += width * height
            spare_count += 1

    row_area = sum(row["sites"] * row["step"] * 0.27 for row in layout["rows"])
    covered = [cell for cell in layout["cells"]
               if spare_cells.functional(cell, sizes, args.cover, [prefix] + args.exclude, cover_names)]
    absent = cover_names - {cell["name"] for cell in covered}
    if absent:
        raise SystemExit(f"spare_reach: {len(absent)} cells of the cover file are not functional cells of the layout, "
                         f"such as {sorted(absent)[0]}")
    if not covered:
        sys.exit("spare_reach: no cell matches the cover patterns")
    missing = [kind for kind, spots in spares.items() if not spots]

    lines = [f"layout {args.def_path}",
             f"groups {len(groups)}, spare and tie cells {spare_count} of {cell_count} "
             f"({100.0 * spare_count / cell_count:.2f}%), {spare_area:.1f} um2 of {cell_area:.1f} um2 "
             f"({100.0 * spare_area / cell_area:.2f}%)",
             f"utilization of the rows, taps included, {100.0 * row_cells_area / row_area:.2f}% with spares, "
             f"{100.0 * (row_cells_area - spare_area) / row_area:.2f}% without",
             f"covered cells {len(covered)}, reach {args.reach:.1f} um (Manhattan, centre to centre)",
             "kind          spares  farthest_um  at"]
    worst = 0.0
    for kind in kinds:
        spots = spares[kind]
        if not spots:
            lines.append(f"{kind:<13} {0:>6}  none")
            continue
        farthest, where = 0.0, None
        for cell in covered:
            x0, y0, x1, y1 = spare_cells.cell_box(cell, sizes)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            nearest = min(abs(x - sx) + abs(y - sy) for sx, sy in spots)
            if nearest > farthest:
                farthest, where = nearest, cell["name"]
        worst = max(worst, farthest)
        lines.append(f"{kind:<13} {len(spots):>6}  {farthest:>11.2f}  {where}")
    if args.apart:
        apart = spare_cells.read_cover(args.apart)
        apart_worst = 0.0
        bound = f"against {args.apart_reach:.1f} um" if args.apart_reach else "not judged"
        lines.append(f"given apart, {bound} ({args.apart}):")
        by_name = {cell["name"]: cell for cell in layout["cells"]}
        for name in sorted(apart):
            if name not in by_name:
                sys.exit(f"spare_reach: {name} of {args.apart} is not in the layout")
            x0, y0, x1, y1 = spare_cells.cell_box(by_name[name], sizes)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            reached = [min(abs(x - sx) + abs(y - sy) for sx, sy in spots) for spots in spares.values() if spots]
            far = f"farthest kind {max(reached):.2f} um" if reached else "no spare in the layout"
            lines.append(f"  {name} at ({x:.1f}, {y:.1f}): {far}")
            if reached:
                apart_worst = max(apart_worst, max(reached))
    apart_over = bool(args.apart and args.apart_reach and apart_worst > args.apart_reach)
    verdict = "pass" if not missing and worst <= args.reach and not apart_over else "fail"
    lines.append(f"spare_reach: {verdict}, farthest {worst:.2f} um against {args.reach:.1f} um"
                 + (f", no spare of kind {', '.join(missing)}" if missing else "")
                 + (f", a cell given apart at {apart_worst:.2f} um against {args.apart_reach:.1f} um"
                    if apart_over else ""))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if verdict != "pass":
        sys.exit(1)


if __name__ == "__main__":
    main()
