#!/usr/bin/env python3
"""Plan spare-cell groups in the fill space of a routed layout.

Groups are aimed at the points of a grid over the functional cells and each
member goes to the free sites nearest its group's point. Sites count as free
where the start has only fill; sites under the lowest vertical straps' via
stacks, inside a macro's halo or under a placement blockage are never used,
except under a soft blockage by the group of a cell that lies under it.
The plan is a Tcl file that the spare stage sources.
"""

import argparse
import math
import re
import sys

import spare_cells


def row_key(y):
    return round(y, 4)


def build_rows(layout, sizes, halo, pin_halo, bands):
    rows = {}
    by_height = {}
    for row in layout["rows"]:
        key = (row_key(row["y"]), row_key(row["x"]))
        rows[key] = dict(row, busy=[], end=row["x"] + row["sites"] * row["step"])
        by_height.setdefault(key[0], []).append(key)

    def block(x0, y0, x1, y1):
        for key, row in rows.items():
            if row["y"] < y1 - 1e-6 and row["y"] + 0.27 > y0 + 1e-6 and row["x"] < x1 and row["end"] > x0:
                row["busy"].append((x0, x1))

    fill = []
    for cell in layout["cells"]:
        if cell["master"] not in sizes:
            raise SystemExit(f"spare_plan: no size for {cell['master']} ({cell['name']})")
        x0, y0, x1, y1 = spare_cells.cell_box(cell, sizes)
        if spare_cells.FILL_MASTER.match(cell["master"]):
            fill.append((cell["name"], x0, y0, x1, y1))
            continue
        if y1 - y0 > 0.3:
            block(x0 - halo, y0 - halo, x1 + halo, y1 + halo)
            # the memories' pins lie on their west edge, or east once mirrored
            for pattern, depth in pin_halo:
                if re.match(pattern, cell["master"]):
                    if cell["orient"] in ("N", "FS"):
                        block(x0 - depth, y0, x0, y1)
                    else:
                        block(x1, y0, x1 + depth, y1)
            continue
        for key in by_height.get(row_key(y0), []):
            row = rows[key]
            if row["x"] < x1 and row["end"] > x0:
                row["busy"].append((x0, x1))
    for x0, y0, x1, y1 in layout["blockages"]:
        block(x0, y0, x1, y1)
    for row in rows.values():
        row["busy"].extend(bands)
        row["busy"].sort()
    return rows, fill


def free_spans(row):
    start = row["x"]
    end = row["end"]
    spans = []
    cursor = start
    for x0, x1 in row["busy"]:
        if x1 <= cursor:
            continue
        if x0 > cursor:
            spans.append((cursor, min(x0, end)))
        cursor = max(cursor, x1)
        if cursor >= end:
            break
    if cursor < end:
        spans.append((cursor, end))
    return [(a, b) for a, b in spans if b > a]


def best_spot(rows, ordered, target, width, window):
    tx, ty = target
    best = None
    for key in ordered:
        row = rows[key]
        dy = abs(row["y"] + 0.135 - ty)
        if dy > window:
            break
        step = row["step"]
        for a, b in free_spans(row):
            if b < tx - window or a > tx + window:
                continue
            low = row["x"] + math.ceil((a - row["x"]) / step - 1e-6) * step
            high = row["x"] + math.floor((b - width - row["x"]) / step + 1e-6) * step
            if high < low - 1e-9:
                continue
            x = tx - width / 2
            x = low + round((min(max(x, low), high) - low) / step) * step
            cost = abs(x + width / 2 - tx) + dy
            if cost <= window and (best is None or cost < best[0]):
                best = (cost, key, round(x, 4))
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--group", required=True)
    parser.add_argument("--cover", nargs="*", default=[], help="name patterns of the cells to cover")
    parser.add_argument("--cover-file", help="names of the cells to cover, as scripts/spare_cover.py writes them")
    parser.add_argument("--exclude", nargs="*", default=[], help="name patterns left out of the cover")
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--strap-layer", required=True)
    parser.add_argument("--strap-margin", type=float, default=0.15)
    parser.add_argument("--halo", type=float, default=0.0)
    parser.add_argument("--pin-halo", nargs="*", default=[], help="MASTER_PATTERN:DEPTH kept clear in front of a macro's pin edge")
    parser.add_argument("--window", type=float, default=6.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.cover and not args.cover_file:
        parser.error("give --cover or --cover-file")
    cover_names = spare_cells.read_cover(args.cover_file) if args.cover_file else frozenset()

    group = spare_cells.load_group(args.group)
    sizes, pins = spare_cells.read_lef_sizes(args.lef)
    layout = spare_cells.read_def(args.def_path)
    prefix = group["prefix"]
    if any(cell["name"].startswith(prefix) for cell in layout["cells"]):
        raise SystemExit(f"spare_plan: the start already has cells named {prefix}*")

    bands = spare_cells.vertical_strap_bands(layout, args.strap_layer, args.strap_margin)
    if not bands:
        raise SystemExit(f"spare_plan: no vertical {args.strap_layer} straps found")
    pin_halo = [(item.rsplit(":", 1)[0], float(item.rsplit(":", 1)[1])) for item in args.pin_halo]
    rows, fill = build_rows(layout, sizes, args.halo, pin_halo, bands)

    exclude = [prefix] + args.exclude
    covered = [cell for cell in layout["cells"] if spare_cells.functional(cell, sizes, args.cover, exclude, cover_names)]
    absent = cover_names - {cell["name"] for cell in covered}
    if absent:
        raise SystemExit(f"spare_plan: {len(absent)} cells of the cover file are not functional cells of the layout, "
                         f"such as {sorted(absent)[0]}")
    if not covered:
        raise SystemExit("spare_plan: no cell matches the cover patterns")
    points = []
    for cell in covered:
        x0, y0, x1, y1 = spare_cells.cell_box(cell, sizes)
        points.append(((x0 + x1) / 2, (y0 + y1) / 2))

    # grid points that are nearest to some covered cell
    die = layout["die"]
    columns = max(1, math.ceil((die[2] - die[0]) / args.pitch))
    lines = max(1, math.ceil((die[3] - die[1]) / args.pitch))
    step_x = (die[2] - die[0]) / columns
    step_y = (die[3] - die[1]) / lines
    targets = {}
    for x, y in points:
        column = min(columns - 1, int((x - die[0]) / step_x))
        line = min(lines - 1, int((y - die[1]) / step_y))
        targets.setdefault((line, column), []).append((x, y))

    members = []
    for member in group["members"]:
        for index in range(member["count"]):
            members.append((member["kind"], index, member["master"]))
    for tie in group["ties"]:
        members.append((tie["kind"], 0, tie["master"]))
    members.sort(key=lambda item: -sizes[item[2]][0])
    tie_kinds = {tie["kind"] for tie in group["ties"]}
    ordered_all = sorted(rows)

    placed = []
    groups = []
    missed = []
    under_soft = []

    def place_group(number, target, window):
        ordered = sorted(ordered_all, key=lambda key: abs(rows[key]["y"] + 0.135 - target[1]))
        spots = []
        cells = []
        for kind, index, master in members:
            width = sizes[master][0]
            spot = best_spot(rows, ordered, target, width, window)
            if spot is None:
                # a group that does not fit leaves neither sites nor cells behind
                for key, x, w in spots:
                    rows[key]["busy"].remove((x, x + w))
                return None
            _, key, x = spot
            rows[key]["busy"].append((x, x + width))
            rows[key]["busy"].sort()
            spots.append((key, x, width))
            name = f"{prefix}g{number:03d}_{kind}" + ("" if kind in tie_kinds else f"_{index}")
            cells.append({"name": name, "master": master, "x": x, "y": rows[key]["y"],
                          "orient": rows[key]["orient"], "group": number, "kind": kind})
        placed.extend(cells)
        return spots

    for (line, column), members_at in sorted(targets.items()):
        center = (die[0] + (column + 0.5) * step_x, die[1] + (line + 0.5) * step_y)
        # aim at the covered cells' centre of mass when the grid point lies off them
        mean = (sum(p[0] for p in members_at) / len(members_at), sum(p[1] for p in members_at) / len(members_at))
        target = center if math.hypot(center[0] - mean[0], center[1] - mean[1]) < step_x / 4 else mean
        number = len(groups)
        if place_group(number, target, args.window) is None:
            missed.append(target)
            continue
        groups.append(target)

    # cells still out of reach get a group of their own
    def farthest():
        centres = {kind: [] for kind, _, _ in members}
        for item in placed:
            width = sizes[item["master"]][0]
            centres[item["kind"]].append((item["x"] + width / 2, item["y"] + 0.135))
        worst = (0.0, None)
        for x, y in points:
            for spots in centres.values():
                nearest = min((abs(x - sx) + abs(y - sy) for sx, sy in spots), default=math.inf)
                if nearest > args.reach and nearest > worst[0]:
                    worst = (nearest, (x, y))
        return worst

    # A cell that optimization left under a soft blockage, such as a channel
    # between tiles, may have no free site outside it within reach, so its
    # group may take the free sites under that blockage.
    def lift(point):
        lifted = []
        for x0, y0, x1, y1 in layout["soft_blockages"]:
            if not (x0 <= point[0] <= x1 and y0 <= point[1] <= y1):
                continue
            for row in rows.values():
                if row["y"] < y1 - 1e-6 and row["y"] + 0.27 > y0 + 1e-6 and (x0, x1) in row["busy"]:
                    row["busy"].remove((x0, x1))
                    lifted.append((row, (x0, x1)))
        return lifted

    for _ in range(200):
        distance, point = farthest()
        if point is None:
            break
        number = len(groups)
        # a cell in a crowded spot takes the nearest group that fits within its reach
        if place_group(number, point, args.reach / 2) is None:
            lifted = lift(point)
            spots = place_group(number, point, args.reach / 2) if lifted else None
            for row, span in lifted:
                row["busy"].append(span)
                row["busy"].sort()
            if spots is None:
                nearest = f"{distance:.1f} um from the nearest spare" if math.isfinite(distance) else "with no spare placed yet"
                raise SystemExit(f"spare_plan: no room for a group within {args.reach / 2} um of "
                                 f"({point[0]:.1f}, {point[1]:.1f}), {nearest}")
            under_soft.append(point)
        groups.append(point)
    else:
        raise SystemExit("spare_plan: the cover did not close after 200 extra groups")

    # fill under the new cells
    removed = set()
    for item in placed:
        width = sizes[item["master"]][0]
        for name, x0, y0, x1, y1 in fill:
            if abs(y0 - item["y"]) < 1e-6 and x0 < item["x"] + width - 1e-6 and x1 > item["x"] + 1e-6:
                removed.add(name)

    with open(args.out, "w") as out:
        out.write("# written by scripts/spare_plan.py\n")
        out.write(f"set spare_fill_removed {{{' '.join(sorted(removed))}}}\n")
        out.write("set spare_cells {\n")
        for item in sorted(placed, key=lambda item: item["name"]):
            out.write(f"  {{{item['name']} {item['master']} {item['x']:.3f} {item['y']:.3f} {item['orient']}}}\n")
        out.write("}\n")
        out.write("set spare_ties {\n")
        for number in range(len(groups)):
            members_of = [item for item in placed if item["group"] == number]
            for tie in group["ties"]:
                driver = next(item for item in members_of if item["kind"] == tie["kind"])
                loads = []
                for item in members_of:
                    if item["kind"] in tie_kinds:
                        continue
                    if (tie["drives"] == "flop") != (item["kind"] == "flop"):
                        continue
                    for pin, direction in pins[item["master"]]:
                        if direction == "INPUT":
                            loads.append(f"{item['name']} {pin}")
                net = f"{prefix}g{number:03d}_{tie['drives']}_tie"
                out.write(f"  {{{net} {driver['name']} {tie['pin']} {{{' '.join(loads)}}}}}\n")
        out.write("}\n")

    area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in placed)
    print(f"spare_plan: {len(groups)} groups, {len(placed)} cells, {area:.1f} um2, "
          f"{len(removed)} fill cells removed, {len(covered)} cells covered, "
          f"{len(missed)} grid points without room")
    for target in missed:
        print(f"spare_plan: no room at ({target[0]:.1f}, {target[1]:.1f}); covered by the extra groups")
    for point in under_soft:
        print(f"spare_plan: group for ({point[0]:.1f}, {point[1]:.1f}) placed under its soft blockage")


if __name__ == "__main__":
    sys.exit(main())
