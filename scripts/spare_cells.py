"""Layout reading shared by the spare-cell planner and the reach report."""

import json
import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*?);", re.M | re.S)
PLACED = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", re.M)
FILL_MASTER = re.compile(r"^(FILLER|DECAP)\w*$")
PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*$")


def load_group(path):
    with open(path) as handle:
        return json.load(handle)


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        direction = None
        use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = []
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin, direction, use = words[1], None, None
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        pins[macro].append((pin, direction))
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pins


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in ROW.finditer(text):
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        count, step = int(match.group(6)), int(match.group(8)) / units
        rows.append({"name": match.group(1), "x": x, "y": y, "orient": match.group(5),
                     "sites": count, "step": step})

    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    cells = []
    for match in COMPONENT.finditer(text, start, end):
        place = PLACED.search(match.group(3))
        if not place:
            continue
        cells.append({"name": match.group(1).replace("\\", ""), "master": match.group(2),
                      "x": int(place.group(2)) / units, "y": int(place.group(3)) / units,
                      "orient": place.group(4), "status": place.group(1)})

    blockages = []
    soft_blockages = []
    if "\nBLOCKAGES" in text:
        start = text.index("\nBLOCKAGES")
        end = text.index("END BLOCKAGES", start)
        for statement in re.finditer(r"-\s+PLACEMENT[^;]*;", text[start:end]):
            for match in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     statement.group(0)):
                rectangle = tuple(int(value) / units for value in match.groups())
                blockages.append(rectangle)
                if re.search(r"\+\s*SOFT\b", statement.group(0)):
                    soft_blockages.append(rectangle)

    straps = []
    if "\nSPECIALNETS" in text:
        start = text.index("\nSPECIALNETS")
        end = text.index("END SPECIALNETS", start)
        for match in re.finditer(r"(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                                 text[start:end]):
            layer, width = match.group(1), int(match.group(2)) / units
            x0, y0 = int(match.group(3)) / units, int(match.group(4)) / units
            x1 = x0 if match.group(5) == "*" else int(match.group(5)) / units
            y1 = y0 if match.group(6) == "*" else int(match.group(6)) / units
            straps.append({"layer": layer, "width": width, "x0": x0, "y0": y0, "x1": x1, "y1": y1})
    return {"units": units, "die": die, "rows": rows, "cells": cells, "blockages": blockages,
            "soft_blockages": soft_blockages, "straps": straps}


def vertical_strap_bands(layout, layer, margin):
    bands = set()
    for strap in layout["straps"]:
        if strap["layer"] == layer and strap["x0"] == strap["x1"] and strap["width"] > 0 \
                and strap["y1"] - strap["y0"] > 5.0:
            half = strap["width"] / 2 + margin
            bands.add((round(strap["x0"] - half, 4), round(strap["x0"] + half, 4)))
    return sorted(bands)


def cell_box(cell, sizes):
    width, height = sizes[cell["master"]]
    if cell["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return cell["x"], cell["y"], cell["x"] + width, cell["y"] + height


def read_cover(path):
    """Names of the cells to cover, one a line, '#' starts a comment."""
    names = set()
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                names.add(line)
    if not names:
        raise SystemExit(f"no cell named in {path}")
    return names


def functional(cell, sizes, patterns, exclude, names=frozenset()):
    master = cell["master"]
    if PHYSICAL_MASTER.match(master) or master not in sizes:
        return False
    if sizes[master][1] > 0.3:
        return False
    name = cell["name"]
    if any(re.match(pattern, name) for pattern in exclude):
        return False
    return name in names or any(re.match(pattern, name) for pattern in patterns)
