#!/usr/bin/env python3
"""List the cells of a flat layout that belong to given modules.

In a flat netlist only the registers and clock gates keep their module's
name; the gates that synthesis made between them are numbered. A numbered
gate belongs to the module of what it feeds: the registers, clock gates,
memories and blocks nearest to it downstream through the logic, over every
net that is not a clock. A memory or block belongs to the module of its
instance, and a tile to none, so a gate that feeds only tiles and ports
belongs to the module of what feeds it, found the same way upstream. A gate
is listed when at least half of its owners belong to the listed modules.
Cells that the layout flow added as repeaters or as the clock tree (names
given by --repeater) are left out unless --with-repeaters is given.

A listed cell that lies in a gap narrower than --narrow-gap between two
blocks or memories side by side, where the halos and the straps leave no
span for a spare group, is written to --left-out instead, with the gap, so
that the reach report can give its distance apart.
"""

import argparse
import collections
import re
import sys

import spare_cells

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
STD_CELL = re.compile(r"_ASAP7_75t_[LRS]L?$")
MODULE = re.compile(r"^(u_[A-Za-z0-9_]+)\.")
NET = re.compile(r"^\s*-\s+(\S+)(.*?)(?=^\s*\+|;)", re.M | re.S)
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    if start < 0:
        raise SystemExit(f"spare_cover: no NETS section in {path}")
    end = text.index("END NETS", start)
    nets = []
    for match in NET.finditer(text, start, end):
        pairs = [(inst.replace("\\", ""), pin) for inst, pin in PAIR.findall(match.group(2))]
        nets.append((match.group(1), pairs))
    if not nets:
        raise SystemExit(f"spare_cover: no nets read from {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--modules", required=True, help="pattern on the module part of a name, such as u_(a|b)")
    parser.add_argument("--repeater", default=r"^((rebuffer|load_slew|hold|remap|wire|max_length|split|input|output)\d+"
                                              r"|clkbuf_\w+|clock_\w+|scan_out_buffer_\d+)$")
    parser.add_argument("--with-repeaters", action="store_true")
    parser.add_argument("--narrow-gap", type=float, default=0.0, help="um; 0 leaves no cell out")
    parser.add_argument("--left-out", help="file for the cells left out in narrow gaps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, pins = spare_cells.read_lef_sizes(args.lef)
    layout = spare_cells.read_def(args.def_path)
    cells = {}
    for cell in layout["cells"]:
        if spare_cells.PHYSICAL_MASTER.match(cell["master"]):
            continue
        if cell["master"] not in sizes:
            raise SystemExit(f"spare_cover: no LEF for {cell['master']} ({cell['name']})")
        cells[cell["name"]] = cell
    modules = re.compile(f"(?:{args.modules})$")
    repeater = re.compile(args.repeater)
    direction = {master: dict(pin_list) for master, pin_list in pins.items()}

    # a block or memory belongs to the module of its instance, a tile to none
    label = {}
    blocks = set()
    for name, cell in cells.items():
        master = cell["master"]
        match = MODULE.match(name)
        if not STD_CELL.search(master):
            blocks.add(name)
            label[name] = match.group(1) if match else "block"
        elif match:
            label[name] = match.group(1)
        elif SEQUENTIAL.match(master):
            label[name] = "top"

    # driver and loads of every net but the clocks; a port is a named node
    loads_of = collections.defaultdict(set)
    drivers_of = collections.defaultdict(set)
    skipped = 0
    for net, pairs in read_nets(args.def_path):
        unknown = [inst for inst, _ in pairs if inst != "PIN" and inst not in cells]
        if unknown:
            raise SystemExit(f"spare_cover: net {net} names {unknown[0]}, which is no placed cell")
        if any(inst != "PIN" and (pin == "CLK" and SEQUENTIAL.match(cells[inst]["master"])
                                  or inst in blocks and "clk" in pin.lower()) for inst, pin in pairs):
            skipped += 1
            continue
        driver = None
        loads = []
        for inst, pin in pairs:
            node = "PIN " + pin if inst == "PIN" else inst
            if inst == "PIN":
                label[node] = "port"
            elif direction.get(cells[inst]["master"], {}).get(pin) is None:
                raise SystemExit(f"spare_cover: no direction for pin {pin} of {cells[inst]['master']} ({inst})")
            if inst != "PIN" and direction[cells[inst]["master"]][pin] == "OUTPUT":
                driver = node
            else:
                loads.append(node)
        if driver is None:
            ports = [node for node in loads if node.startswith("PIN ")]
            if not ports:
                skipped += 1
                continue
            driver = ports[0]
            loads.remove(driver)
        for node in loads:
            loads_of[driver].add(node)
            drivers_of[node].add(driver)

    # walk from the named cells against the signal (fan-out owner) or with
    # it (fan-in owner), one step a round; each cell keeps the shares of the
    # named cells at its least distance
    def walk(edges):
        votes = {}
        frontier = {name: collections.Counter([module]) for name, module in label.items()}
        reached = set(frontier)
        while frontier:
            following = {}
            for name, counts in frontier.items():
                for other in edges.get(name, ()):
                    if other in reached:
                        continue
                    following.setdefault(other, collections.Counter()).update(counts)
            for name, counts in following.items():
                total = sum(counts.values())
                votes[name] = collections.Counter({key: value / total for key, value in counts.items()})
            reached.update(following)
            frontier = {name: votes[name] for name in following}
        return votes

    fan_out = walk(drivers_of)
    fan_in = walk(loads_of)

    # a gate belongs to what it feeds; one that feeds only tiles and ports
    # belongs to what feeds it
    listed = []
    unreached = 0
    left_repeaters = 0
    by_fan_in = 0
    for name, cell in cells.items():
        if name in label:
            if modules.match(label[name]) and name not in blocks:
                listed.append(name)
            continue
        counts = fan_out.get(name)
        if not counts or set(counts) <= {"block", "port"}:
            if name in fan_in:
                counts = fan_in[name]
                by_fan_in += 1
        if not counts:
            unreached += 1
            continue
        share = sum(value for key, value in counts.items() if modules.match(key)) / sum(counts.values())
        if share < 0.5:
            continue
        if repeater.match(name) and not args.with_repeaters:
            left_repeaters += 1
            continue
        listed.append(name)

    if not listed:
        raise SystemExit("spare_cover: no cell belongs to the listed modules")

    # narrow gaps between blocks side by side
    boxes = [(name,) + spare_cells.cell_box(cells[name], sizes) for name in sorted(blocks)]
    gaps = []
    for west in boxes:
        for east in boxes:
            width = east[1] - west[3]
            overlap = (max(west[2], east[2]), min(west[4], east[4]))
            if 0 < width < args.narrow_gap and overlap[1] > overlap[0]:
                gaps.append((west[3], overlap[0], east[1], overlap[1], west[0], east[0]))
    left_out = []
    for name in list(listed):
        x0, y0, x1, y1 = spare_cells.cell_box(cells[name], sizes)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        for gx0, gy0, gx1, gy1, west, east in gaps:
            if gx0 <= x <= gx1 and gy0 <= y <= gy1:
                listed.remove(name)
                left_out.append(f"{name}  # in the {gx1 - gx0:.2f} um gap between {west} and {east}")
                break
    if left_out and not args.left_out:
        raise SystemExit(f"spare_cover: {len(left_out)} cells lie in narrow gaps and no --left-out file is given")
    if args.left_out:
        with open(args.left_out, "w") as out:
            out.write(f"# written by scripts/spare_cover.py from {args.def_path}\n")
            out.write(f"# cells of the modules {args.modules} in gaps narrower than {args.narrow_gap} um "
                      f"between blocks, where no spare group fits; cells {len(left_out)}\n")
            for line in sorted(left_out):
                out.write(line + "\n")
    with open(args.out, "w") as out:
        out.write(f"# written by scripts/spare_cover.py from {args.def_path}\n")
        out.write(f"# modules {args.modules}; cells {len(listed)}\n")
        for name in sorted(listed):
            out.write(name + "\n")
    named = sum(1 for name in listed if name in label)
    print(f"spare_cover: {len(listed)} cells listed ({named} named, {len(listed) - named} by their nets), "
          f"{by_fan_in} cells owned by their fan-in, {left_repeaters} repeaters left out, "
          f"{unreached} cells reached from no named cell, {skipped} nets not walked, "
          f"{len(left_out)} cells in narrow gaps left out")


if __name__ == "__main__":
    sys.exit(main())
