#!/usr/bin/env python3
"""The engine tile's outline and pin positions, from its netlist."""

import argparse
import math
import re
import sys
from pathlib import Path

from flow_settings import read_settings

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# M5 is the vertical pin layer on the south edge
PIN_LAYER = "M5"
PIN_TRACK_OFFSET = 0.012
PIN_TRACK_PITCH = 0.048
PIN_WIDTH = 0.024
PIN_LENGTH = 0.48
PIN_MIN_TRACKS = 2

TAP_WIDTH = 0.108

# port groups in the order of the data flow, west to east
GROUPS = [
    ("class control", re.compile(r"^cls_(?!row)")),
    ("restore control", re.compile(r"^ctx_rest_(?!data)")),
    ("save control", re.compile(r"^ctx_save_(?!data)")),
    ("state slices", re.compile(r"^(cls_row|ctx_rest_data|ctx_save_data)$")),
    ("results", re.compile(r"^res_")),
    ("configuration", re.compile(r"^(cfg_|tile_busy$)")),
    ("reset and test", re.compile(r"^(core_rst_n|scan_)")),
]
CLOCK_PORT = "core_clk"
SLICE_GROUP = "state slices"


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit(f"tile_floorplan: module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]

    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if msb is None:
                ports.append((name, None, direction))
            else:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports.append((name, bit, direction))

    cells = re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(", body, re.M)
    return ports, cells


def scan_equivalent(cell, sizes):
    # every DFFHQN is swapped for the SDFH of the same drive and Vt
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
    if not match:
        return cell
    swapped = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    if swapped not in sizes:
        sys.exit(f"tile_floorplan: no scan flop {swapped} for {cell}")
    return swapped


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def outline(cell_area, utilization, aspect, tap_distance, margin):
    # taps are counted as in the flow's figure of utilization
    core_area = cell_area / utilization
    for _ in range(20):
        width = math.sqrt(core_area * aspect)
        height = core_area / width
        rows = math.ceil(height / ROW_HEIGHT)
        taps_per_row = math.ceil(width / tap_distance) + 1
        tap_area = rows * taps_per_row * TAP_WIDTH * ROW_HEIGHT
        needed = (cell_area + tap_area) / utilization
        if abs(needed - core_area) < 0.01:
            break
        core_area = needed
    core_height = round(rows * ROW_HEIGHT, 4)
    core_width = snap(core_area / core_height, SITE_WIDTH)
    die_width = round(core_width + 2 * margin[0], 4)
    die_height = round(core_height + 2 * margin[1], 4)
    return die_width, die_height, core_width, core_height, tap_area


def port_name(name, bit):
    return name if bit is None else f"{name}[{bit}]"


def order_ports(ports):
    grouped = {label: [] for label, _ in GROUPS}
    clock = None
    for name, bit, direction in ports:
        if name == CLOCK_PORT:
            clock = port_name(name, bit)
            continue
        for label, pattern in GROUPS:
            if pattern.search(name):
                grouped[label].append((name, bit))
                break
        else:
            sys.exit(f"tile_floorplan: port {name} belongs to no group of the data flow")
    if clock is None:
        sys.exit(f"tile_floorplan: no {CLOCK_PORT} port")

    # bit i of the class row and of both context buses feed state i, so they
    # stand side by side
    slices = grouped[SLICE_GROUP]
    buses = []
    for name, _ in slices:
        if name not in buses:
            buses.append(name)
    widths = {name: sum(1 for other, _ in slices if other == name) for name in buses}
    if len(set(widths.values())) > 1:
        sys.exit(f"tile_floorplan: state slice buses differ in width: {widths}")
    grouped[SLICE_GROUP] = sorted(slices, key=lambda port: (port[1], buses.index(port[0])))

    ordered = []
    for label, _ in GROUPS:
        ordered.extend(port_name(name, bit) for name, bit in grouped[label])
    return clock, ordered


def pin_positions(count, die_width, corner):
    # an odd number of evenly spaced slots puts the middle one at the centre
    slots = count + 1 if count % 2 == 0 else count + 2
    usable = die_width - 2 * corner
    pitch = usable / (slots - 1)
    if pitch < PIN_MIN_TRACKS * PIN_TRACK_PITCH:
        sys.exit(f"tile_floorplan: {count + 1} pins need {count * PIN_MIN_TRACKS * PIN_TRACK_PITCH:.1f} um "
                 f"of edge, and {usable:.1f} um is free")
    centre = die_width / 2
    positions = []
    for slot in range(slots):
        x = centre + (slot - (slots - 1) / 2) * pitch
        track = round((x - PIN_TRACK_OFFSET) / PIN_TRACK_PITCH)
        positions.append(round(PIN_TRACK_OFFSET + track * PIN_TRACK_PITCH, 4))
    middle = (slots - 1) // 2
    clock_x = positions.pop(middle)
    if slots > count + 1:
        positions.pop(len(positions) // 2)
    return clock_x, positions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="nfa_tile")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--make", required=True)
    parser.add_argument("--pins", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    utilization = float(settings["FLOORPLAN_UTILIZATION"])
    aspect = float(settings["FLOORPLAN_ASPECT"])
    margin = (float(settings["FLOORPLAN_MARGIN"]),) * 2
    corner = float(settings["FLOORPLAN_PIN_CORNER"])
    tap_distance = float(settings["FLOORPLAN_TAP_DISTANCE"])
    if settings.get("FLOORPLAN_PIN_EDGE") != "S":
        sys.exit("tile_floorplan: the tile's pins are placed on its south edge only")

    sizes = read_lef_sizes(args.lef)
    ports, cells = read_netlist(args.netlist, args.top)
    missing = sorted({cell for cell in cells if cell not in sizes})
    if missing:
        sys.exit(f"tile_floorplan: no LEF size for {', '.join(missing[:5])}")

    area = 0.0
    flops = 0
    for cell in cells:
        placed = scan_equivalent(cell, sizes)
        flops += placed != cell
        width, height = sizes[placed]
        area += width * height

    die_width, die_height, core_width, core_height, tap_area = outline(
        area, utilization, aspect, tap_distance, margin)
    clock, ordered = order_ports(ports)
    clock_x, positions = pin_positions(len(ordered), die_width, corner)

    Path(args.make).parent.mkdir(parents=True, exist_ok=True)
    with open(args.make, "w") as out:
        out.write(f"# {len(cells)} cells, {flops} flops counted as scan flops, {area:.1f} um2, "
                  f"taps {tap_area:.1f} um2, utilization {utilization:.2f}\n")
        out.write(f"export DIE_AREA = 0 0 {die_width} {die_height}\n")
        out.write(f"export CORE_AREA = {margin[0]} {margin[1]} "
                  f"{round(margin[0] + core_width, 4)} {round(margin[1] + core_height, 4)}\n")

    with open(args.pins, "w") as out:
        size = f"{{{PIN_WIDTH} {PIN_LENGTH}}}"
        out.write(f"place_pin -pin_name {clock} -layer {PIN_LAYER} -location {{{clock_x} {PIN_LENGTH / 2}}} "
                  f"-pin_size {size} -force_to_die_boundary\n")
        for name, x in zip(ordered, positions):
            out.write(f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} -location {{{x} {PIN_LENGTH / 2}}} "
                      f"-pin_size {size} -force_to_die_boundary\n")

    print(f"tile_floorplan: die {die_width} x {die_height} um, core {core_width} x {core_height} um, "
          f"cells {area:.1f} um2 with scan, taps {tap_area:.1f} um2, {len(ordered) + 1} pins")


if __name__ == "__main__":
    main()
