#!/usr/bin/env python3
"""The cluster's outline, macros, keep-outs, regions and pins, from the tile's abstract."""

import argparse
import math
import re
import sys
from pathlib import Path

from flow_settings import read_settings

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# south-edge pins on M5, west-edge pins on M4
VERTICAL = ("M5", 0.012, 0.048, (0.024, 0.48))
HORIZONTAL = ("M4", 0.012, 0.048, (0.48, 0.024))


def up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def read_macros(paths):
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = {"pins": {}}
            elif name and len(words) >= 4 and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif name and len(words) >= 5 and words[0] == "RECT" and pin is not None:
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                macros[name]["pins"].setdefault(pin, ((x0 + x1) / 2, (y0 + y1) / 2))
            elif name and words[:1] == ["END"] and len(words) > 1 and words[1] == (pin or ""):
                pin = None
    return macros


def pin_edge(macro):
    # the edge that most signal pins lie on, in the macro's own frame
    width, height = macro["size"]
    votes = {"W": 0, "E": 0, "S": 0, "N": 0}
    for name, (x, y) in macro["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        distance = {"W": x, "E": width - x, "S": y, "N": height - y}
        votes[min(distance, key=distance.get)] += 1
    return max(votes, key=votes.get)


def read_instances(path, top):
    text = Path(path).read_text()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit(f"cluster_floorplan: module {top} not found in {path}")
    body = text[start.end():text.find("endmodule", start.end())]
    instances = {}
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w.$\[\]]+)\s*\(", body, re.M):
        instances.setdefault(master, []).append(name.lstrip("\\"))
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if msb is None:
                ports.append(name)
            else:
                low, high = sorted((int(msb), int(lsb)))
                ports.extend(f"{name}[{bit}]" for bit in range(low, high + 1))
    return instances, ports


def index_of(name, pattern):
    match = re.search(pattern, name)
    if not match:
        sys.exit(f"cluster_floorplan: no index in the instance name {name}")
    return int(match.group(1))


def spread(count, start, end, track):
    # evenly over [start, end], on the layer's tracks
    layer, offset, pitch, _ = track
    if count == 0:
        return []
    step = (end - start) / max(1, count - 1)
    if count > 1 and step < 2 * pitch:
        sys.exit(f"cluster_floorplan: {count} pins do not fit between {start:.2f} and {end:.2f} um on {layer}")
    return [round(offset + round((start + i * step - offset) / pitch) * pitch, 4) for i in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="nfa_cluster")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", action="append", required=True, help="the tile's abstract and the SRAMs' LEF")
    parser.add_argument("--make", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--bumps", required=True, help="sign-off's [power] sources, one point per bump")
    args = parser.parse_args()

    settings = read_settings(args.config)
    margin = float(settings["FLOORPLAN_MARGIN"])
    channel = down(float(settings["FLOORPLAN_CHANNEL"]), SITE_WIDTH)
    west_strip = up(float(settings["FLOORPLAN_WEST_STRIP"]), SITE_WIDTH)
    spine_cells = float(settings["FLOORPLAN_SPINE_CELLS"])
    pin_gap = up(float(settings["FLOORPLAN_PIN_GAP"]), SITE_WIDTH)
    halo = float(settings["MACRO_ROWS_HALO_X"])
    mouth = float(settings["FLOORPLAN_MOUTH_DEPTH"])
    column_boxes = settings.get("FLOORPLAN_COLUMN_BOXES", "gap")
    tile_master = settings.get("FLOORPLAN_TILE", "nfa_tile")
    class_master = settings.get("FLOORPLAN_CLASS_MACRO", "fakeram7_256x256")
    context_master = settings.get("FLOORPLAN_CONTEXT_MACRO", "fakeram_256x128")

    macros = read_macros(args.lef)
    instances, ports = read_instances(args.netlist, args.top)
    for master in (tile_master, class_master, context_master):
        if master not in macros:
            sys.exit(f"cluster_floorplan: no LEF for {master}")
        if master not in instances:
            sys.exit(f"cluster_floorplan: the netlist has no {master}")

    tiles = sorted(instances[tile_master], key=lambda n: index_of(n, r"u_tile(\d+)"))
    classes = sorted(instances[class_master], key=lambda n: index_of(n, r"u_cls_mem(\d+)"))
    contexts = sorted(instances[context_master], key=lambda n: index_of(n, r"u_ctx_mem(\d+)"))
    columns = len(tiles) // 2
    if len(tiles) != 2 * columns or len(classes) != len(tiles) or len(contexts) != 4:
        sys.exit(f"cluster_floorplan: {len(tiles)} tiles, {len(classes)} class and {len(contexts)} context macros")
    if pin_edge(macros[tile_master]) != "S":
        sys.exit("cluster_floorplan: the tile's pins are not on its south edge")
    for master in (class_master, context_master):
        if pin_edge(macros[master]) != "W":
            sys.exit(f"cluster_floorplan: the pins of {master} are not on its west edge")

    tile_width, tile_height = macros[tile_master]["size"]
    class_width, memory_height = macros[class_master]["size"]
    context_width, context_height = macros[context_master]["size"]
    spine = up(max(memory_height, context_height) + spine_cells, ROW_HEIGHT)

    # The tile's M5 pins lie on its own tracks, which meet the top's only where
    # the tile stands on a multiple of the M5 pitch, so every tile's x is put
    # on a grid of both that pitch and the site width.
    tile_grid = math.lcm(round(VERTICAL[2] * 1000), round(SITE_WIDTH * 1000)) / 1000
    west_strip = round(up(margin + west_strip, tile_grid) - margin, 4)
    pitch = down(tile_width + channel, tile_grid)
    channel = round(pitch - tile_width, 4)
    for name, (pin_x, _) in macros[tile_master]["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        tracks = (margin + west_strip + pin_x - VERTICAL[1]) / VERTICAL[2]
        if abs(tracks - round(tracks)) > 1e-3:
            sys.exit(f"cluster_floorplan: the tile's pin {name} is off the top's {VERTICAL[0]} tracks")

    core_width = west_strip + columns * tile_width + (columns - 1) * channel
    core_height = 2 * tile_height + spine
    die_width = round(core_width + 2 * margin, 4)
    die_height = round(core_height + 2 * margin, 4)
    south_y = margin
    spine_y = margin + tile_height
    north_y = spine_y + spine
    memory_y = spine_y + down((spine - memory_height) / 2, ROW_HEIGHT)

    # The SRAMs' pins are M4 stubs on their west edge, which the router reaches
    # only where their centres lie on M4 tracks, so the pair row moves down by
    # rows until every pin of both masters does.
    def pins_on_tracks(y):
        for master in (class_master, context_master):
            for name, (_, pin_y) in macros[master]["pins"].items():
                if name in ("VDD", "VSS"):
                    continue
                tracks = (y + pin_y - HORIZONTAL[1]) / HORIZONTAL[2]
                if abs(tracks - round(tracks)) > 1e-3:
                    return False
        return True

    for _ in range(64):
        if pins_on_tracks(memory_y):
            break
        memory_y = round(memory_y - ROW_HEIGHT, 4)
    else:
        sys.exit("cluster_floorplan: no row puts the SRAM pins on M4 tracks")

    placements = []

    # tile c below the spine (MX), tile c + columns above it (R0), pins facing the spine
    for column in range(columns):
        x = margin + west_strip + column * pitch
        placements.append((tiles[column], x, south_y, "MX"))
        placements.append((tiles[column + columns], x, north_y, "R0"))

    # Each pair of memories faces a gap of FLOORPLAN_PIN_GAP that holds its
    # logic, so the west one is mirrored. The class pair of a column sits at
    # the column's centre, and the context pairs stand next to the centre line
    # of the spine, between the two middle columns.
    pair_width = 2 * class_width + pin_gap
    context_pair = 2 * context_width + pin_gap
    centre_line = margin + west_strip + (columns // 2) * pitch - channel / 2
    memory_boxes = []
    pin_gaps = {}
    bands = {}
    for column in range(columns):
        x = margin + west_strip + column * pitch
        pair = None
        if column == columns // 2 - 1:
            context_start = down(centre_line - halo - context_pair, SITE_WIDTH)
            start = down(context_start - 2 * halo - pair_width, SITE_WIDTH)
            pair = (contexts[0], contexts[1])
        elif column == columns // 2:
            context_start = up(centre_line + halo, SITE_WIDTH)
            start = up(context_start + context_pair + 2 * halo, SITE_WIDTH)
            pair = (contexts[2], contexts[3])
        else:
            start = up(x + (tile_width - pair_width) / 2, SITE_WIDTH)
        west, east = classes[column + columns], classes[column]
        placements.append((west, start, memory_y, "MY"))
        placements.append((east, up(start + class_width + pin_gap, SITE_WIDTH), memory_y, "R0"))
        memory_boxes.append((start, start + pair_width))
        pin_gaps[column] = (start + class_width + halo, memory_y, start + class_width + pin_gap - halo,
                            memory_y + memory_height)
        bands[column] = [(start, spine_y + mouth, start + pair_width, memory_y - halo),
                         (start, memory_y + memory_height + halo, start + pair_width, north_y - mouth)]
        if pair:
            placements.append((pair[0], context_start, memory_y, "MY"))
            placements.append((pair[1], up(context_start + context_width + pin_gap, SITE_WIDTH), memory_y, "R0"))
            memory_boxes.append((context_start, context_start + context_pair))
            pin_gaps.setdefault("centre", []).append(
                (context_start + context_width + halo, memory_y, context_start + context_width + pin_gap - halo,
                 memory_y + memory_height))

    memory_boxes.sort()
    for (_, end), (start, _) in zip(memory_boxes, memory_boxes[1:]):
        if start < end + 2 * halo - 1e-6:
            sys.exit(f"cluster_floorplan: memory groups overlap at x = {start:.2f} um")
    if memory_boxes[0][0] < margin + west_strip or memory_boxes[-1][1] > margin + core_width:
        sys.exit("cluster_floorplan: the spine's memories do not fit the core")

    # keep-outs
    # Soft blockages keep the placer out of the channels between tiles and out
    # of the spine in front of each channel's mouth, and leave room for the
    # buffers that repair puts there. The channels' short rows keep their end
    # caps, which are taps on this platform.
    blockages = []
    for column in range(columns - 1):
        x0 = margin + west_strip + column * pitch + tile_width
        x1 = x0 + channel
        blockages.append(("soft", x0, south_y, x1, spine_y))
        blockages.append(("soft", x0, north_y, x1, north_y + tile_height))
        blockages.append(("soft", x0, spine_y, x1, spine_y + mouth))
        blockages.append(("soft", x0, north_y - mouth, x1, north_y))

    # regions
    # Each column's byte issue and beat FIFOs stand in its class pair's gap or
    # in the bands of cells above and below the pair (FLOORPLAN_COLUMN_BOXES),
    # the swap controller, context store and BIST engine in the gaps of the
    # context pairs, and the result arbiter with the rest of the west-end
    # units in the west strip. Left alone, the placer pulls the first two
    # groups to the stream pins and the arbiter to the far end of the spine.
    # A cell goes to the first region that names it, and the west strip comes
    # before the centre, so that a part of a centre unit can be named there.
    # In a unit's name, % stands for the column's tiles, or elsewhere any index.
    def name_pattern(unit, index=None):
        text = re.escape(unit if index is None else unit.replace("%", str(index)))
        text = text.replace(r"\[", r"\\\[").replace(r"\]", r"\\\]").replace("%", "[0-9]+")
        return "^" + text + r"\."
    regions = []
    for column in range(columns):
        patterns = [name_pattern(unit, index) for unit in settings["FLOORPLAN_COLUMN_UNITS"].split()
                    for index in (column, column + columns)]
        boxes = {"gap": [pin_gaps[column]], "both": [pin_gaps[column]] + bands[column],
                 "bands": bands[column]}[column_boxes]
        regions.append((f"column{column}", boxes, patterns))
    regions.append(("west", [(margin, spine_y, margin + west_strip, north_y)],
                    [name_pattern(unit) for unit in settings["FLOORPLAN_WEST_UNITS"].split()]))
    regions.append(("centre", pin_gaps["centre"],
                    [name_pattern(unit) for unit in settings["FLOORPLAN_CENTRE_UNITS"].split()]))
    region_density = float(settings["FLOORPLAN_REGION_DENSITY"])

    # pins
    sides = [rule.rsplit(":", 1) for rule in settings["FLOORPLAN_PIN_SIDES"].split()]
    clock, fx, fy, _ = settings["FLOORPLAN_CLOCK_AT"].split()
    west_pins, south_pins = [], []
    for port in ports:
        if port == clock:
            continue
        for pattern, edge in sides:
            if re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), port):
                (west_pins if edge == "W" else south_pins).append(port)
                break
        else:
            sys.exit(f"cluster_floorplan: port {port} has no edge in FLOORPLAN_PIN_SIDES")
    corner = float(settings["FLOORPLAN_PIN_CORNER"])
    clock_x = VERTICAL[1] + round((corner - VERTICAL[1]) / VERTICAL[2]) * VERTICAL[2]
    south_x = spread(len(south_pins), clock_x + 4 * VERTICAL[2], margin + west_strip - corner, VERTICAL)
    west_y = spread(len(west_pins), spine_y + mouth, north_y - mouth, HORIZONTAL)

    Path(args.make).parent.mkdir(parents=True, exist_ok=True)
    with open(args.make, "w") as out:
        out.write(f"# tile {tile_width} x {tile_height} um, spine {spine} um, channel {channel} um\n")
        out.write(f"export DIE_AREA = 0 0 {die_width} {die_height}\n")
        out.write(f"export CORE_AREA = {margin} {margin} {round(margin + core_width, 4)} "
                  f"{round(margin + core_height, 4)}\n")
        # the west strip's chain collects the core-domain flops nearer to it than to any tile
        out.write(f"export SCAN_CHAIN_ANCHORS = {settings['FLOORPLAN_WEST_CHAIN']} "
                  f"{round(margin + west_strip / 2, 3)} {round(spine_y + spine / 2, 3)}\n")

    with open(args.macros, "w") as out:
        for name, x, y, orient in placements:
            out.write(f"place_macro -macro_name {{{name}}} -location {{{round(x, 4)} {round(y, 4)}}} "
                      f"-orientation {orient} -exact\n")
        for kind, x0, y0, x1, y1 in blockages:
            soft = " -soft" if kind == "soft" else ""
            out.write(f"create_blockage -region {{{round(x0, 4)} {round(y0, 4)} {round(x1, 4)} {round(y1, 4)}}}{soft}\n")
        out.write("source $::env(REGIONS_TCL)\n")
        for name, boxes, patterns in regions:
            allowed = " ".join("{" + " ".join(str(round(v, 3)) for v in box) + "}" for box in boxes)
            listed = " ".join("{" + pattern + "}" for pattern in patterns)
            out.write(f"hold_region {name} {{{allowed}}} {{{listed}}} {region_density}\n")

    with open(args.pins, "w") as out:
        layer, _, _, size = VERTICAL
        out.write(f"place_pin -pin_name {clock} -layer {layer} -location {{{clock_x} {size[1] / 2}}} "
                  f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary\n")
        for name, x in zip(south_pins, south_x):
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {size[1] / 2}}} "
                      f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary\n")
        layer, _, _, size = HORIZONTAL
        for name, y in zip(west_pins, west_y):
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{size[0] / 2} {y}}} "
                      f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary\n")

    # Bumps stand on a square grid from the die's corner, VDD and VSS in a
    # checkerboard. Each feeds its own M9 strap of the pair centred on its
    # column, VDD to the west and VSS to the east of the bump line.
    bump_pitch = float(settings["FLOORPLAN_BUMP_PITCH"])
    bump_strap = float(settings["FLOORPLAN_BUMP_STRAP_OFFSET"])
    sources = {"VDD": [], "VSS": []}
    for i in range(int((die_width - bump_pitch / 2) // bump_pitch) + 1):
        for j in range(int((die_height - bump_pitch / 2) // bump_pitch) + 1):
            x = bump_pitch / 2 + i * bump_pitch
            y = bump_pitch / 2 + j * bump_pitch
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            strap = x - bump_strap if net == "VDD" else x + bump_strap
            sources[net].append(f'["M9", {strap:g}, {y:g}]')
    with open(args.bumps, "w") as out:
        out.write("[power]\n")
        for net, points in sources.items():
            out.write(f"sources.{net} = [{', '.join(points)}]\n")

    print(f"cluster_floorplan: die {die_width} x {die_height} um, {len(placements)} macros, "
          f"{len(blockages)} keep-outs, {len(west_pins)} west and {len(south_pins) + 1} south pins, "
          f"{len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS bumps")


if __name__ == "__main__":
    main()
