#!/usr/bin/env python3
"""List the cells of a flat layout that belong to given modules.

In a flat netlist only the registers and clock gates keep their module's
name; the gates that synthesis made between them are numbered. Each
unnamed logic cell takes the module of the named cells nearest to it
through the netlist: a breadth-first walk from every register, clock gate,
hardened block, memory and port, through the logic cells, over every net
that is not a clock and has at most --max-pins connections. A cell joins
the list when at least half of the named cells at its least distance belong
to the listed modules. Cells that the layout flow added as repeaters or as
the clock tree (names given by --repeater) are left out unless
--with-repeaters is given.

A listed cell that lies in a gap narrower than --narrow-gap between two
hardened blocks or memories facing each other, where the halo and the pin
reserve leave no site for a spare group, is written to --left-out instead,
with the gap, so that the reach report can give its distance apart.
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
    parser.add_argument("--max-pins", type=int, default=64)
    parser.add_argument("--narrow-gap", type=float, default=0.0, help="um; 0 leaves no cell out")
    parser.add_argument("--left-out", help="file for the cells left out in narrow gaps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, _ = spare_cells.read_lef_sizes(args.lef)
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

    label = {}
    for name, cell in cells.items():
        master = cell["master"]
        match = MODULE.match(name)
        if not STD_CELL.search(master):
            label[name] = "block"
        elif match:
            label[name] = match.group(1)
        elif SEQUENTIAL.match(master):
            label[name] = "top"

    # nets among the cells, without clock nets and wide fan-outs; a port is
    # a named node of its own
    neighbours = collections.defaultdict(set)
    skipped = 0
    for net, pairs in read_nets(args.def_path):
        unknown = [inst for inst, _ in pairs if inst != "PIN" and inst not in cells]
        if unknown:
            raise SystemExit(f"spare_cover: net {net} names {unknown[0]}, which is no placed cell")
        members = [inst for inst, pin in pairs if inst in cells]
        if len(pairs) > args.max_pins or any(
                pin == "CLK" and SEQUENTIAL.match(cells[inst]["master"]) for inst, pin in pairs if inst in cells):
            skipped += 1
            continue
        for inst, pin in pairs:
            if inst == "PIN":
                label["PIN " + pin] = "port"
                members.append("PIN " + pin)
        for inst in members:
            neighbours[inst].update(members)
            neighbours[inst].discard(inst)

    # walk out from every named cell and port at once, one step a round
    votes = {name: collections.Counter([module]) for name, module in label.items()}
    frontier = dict(votes)
    distance = {name: 0 for name in frontier}
    step = 0
    while frontier:
        step += 1
        following = {}
        for name, counts in frontier.items():
            for other in neighbours[name]:
                if other in label or distance.get(other, step) < step:
                    continue
                following.setdefault(other, collections.Counter()).update(counts)
        for name, counts in following.items():
            total = sum(counts.values())
            # keep the shares, not the raw counts, so that wide cones do not swamp narrow ones
            votes[name] = collections.Counter({key: value / total for key, value in counts.items()})
            distance[name] = step
        frontier = {name: votes[name] for name in following}

    listed = []
    unreached = 0
    left_repeaters = 0
    for name, cell in cells.items():
        if name in label:
            if modules.match(label[name]):
                listed.append(name)
            continue
        if name not in votes:
            unreached += 1
            continue
        counts = votes[name]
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
    blocks = []
    for name, cell in cells.items():
        if label.get(name) == "block":
            blocks.append((name,) + spare_cells.cell_box(cell, sizes))
    gaps = []
    for west in blocks:
        for east in blocks:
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
          f"{left_repeaters} repeaters left out, {unreached} cells reached from no named cell, "
          f"{skipped} nets not walked, {len(left_out)} cells in narrow gaps left out")


if __name__ == "__main__":
    sys.exit(main())
