#!/usr/bin/env python3
"""Binds a gate-level patch to free spare cells of a routed layout and writes
the pin moves that the metal-only stage makes. Each patch input taps a net
found by eco_points.py, each gate takes the nearest free spare of its kind,
and the spare flop joins a free-running core clock leaf and a core scan chain
between two flops of that leaf."""

import argparse
import json
import math
import re
import sys

from eco_cones import Netlist, OUTPUT_PINS
from spare_cells import read_def

PINS = {
    "inv": (["A"], "Y"), "buf": (["A"], "Y"), "nand2": (["A", "B"], "Y"), "nor2": (["A", "B"], "Y"),
    "xor2": (["A", "B"], "Y"), "aoi22": (["A1", "A2", "B1", "B2"], "Y"), "oai22": (["A1", "A2", "B1", "B2"], "Y"),
    "ao22": (["A1", "A2", "B1", "B2"], "Y"),
}
SPARE = re.compile(r"^spare_g(\d+)_(\w+?)_(\d+)$")
REGISTER = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
ICG = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")


def net_layers(path):
    """Highest metal of each net's wiring, counting a via by its upper metal."""
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    highest = {}
    vias = via_tops(text)
    for match in re.finditer(r"\n\s+-\s+(\S+)(.*?);", text[start:end], re.S):
        name, body = match.group(1).replace("\\", ""), match.group(2)
        level = 0
        for metal in re.findall(r"(?:ROUTED|NEW)\s+M(\d+)", body):
            level = max(level, int(metal))
        for via in re.findall(r"\)\s+(\w+)(?=\s|$)", body):
            level = max(level, vias.get(via, 0))
        highest[name] = level
    return highest


def via_tops(text):
    """Upper metal of each signal via, which the kit names VIA12 to VIA89."""
    return {f"VIA{lower}{lower + 1}": lower + 1 for lower in range(1, 9)}


class Layout:
    def __init__(self, def_path, netlist):
        layout = read_def(def_path)
        self.cells = {cell["name"]: cell for cell in layout["cells"]}
        text = open(def_path).read()
        units = layout["units"]
        start = text.index("\nPINS ")
        end = text.index("END PINS", start)
        self.ports = {}
        for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 text[start:end], re.S):
            self.ports[match.group(2).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
        self.netlist = netlist
        self.pins_of = {}
        for name, (cell, pins) in netlist.cells.items():
            for pin, net in pins.items():
                self.pins_of.setdefault(net, []).append((name, pin))

    def where(self, name):
        cell = self.cells.get(name)
        if cell is None:
            return None
        return cell["x"], cell["y"]

    def net_points(self, net):
        points = [self.where(name) for name, _ in self.pins_of.get(net, [])]
        if net in self.ports:
            points.append(self.ports[net])
        return [point for point in points if point]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest(points, target):
    return min(points, key=lambda point: distance(point, target))


def clock_root(netlist, net, limit=40):
    """The clock source of a clock net: 'gated' behind a clock gate, or the
    port's name for a free-running tree."""
    for _ in range(limit):
        driver = netlist.drivers.get(net)
        if driver is None:
            return net
        name, _ = driver
        cell, pins = netlist.cells[name]
        if ICG.match(cell):
            return "gated"
        inputs = [value for pin, value in pins.items() if pin not in OUTPUT_PINS]
        if len(inputs) != 1:
            return "logic"
        net = inputs[0]
    return "deep"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--points", required=True, help="output of eco_points.py")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--held-level", type=int, default=5,
                        help="lowest metal that the change keeps; a net that loses a pin must lie below it")
    parser.add_argument("--held-penalty", type=float, default=25.0,
                        help="microns by which a tap on the held layers counts as farther than one below them")
    parser.add_argument("--reach", type=float, default=20.0)
    parser.add_argument("--out", required=True, help="plan for the layout stage (Tcl)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--in-use", required=True, help="list of the spares that the change puts into service")
    args = parser.parse_args()

    patch = json.load(open(args.patch))
    found = json.load(open(args.points))
    netlist = Netlist(args.netlist)
    layout = Layout(args.def_path, netlist)
    highest = net_layers(args.def_path)
    real_nets = set(layout.pins_of) | set(highest)

    def held(net):
        return highest.get(net, 0) >= args.held_level

    # free spares by kind; a spare whose tie net reaches the held layers is
    # left alone, since the tie would lose a pin there
    free = {}
    for name, cell in layout.cells.items():
        match = SPARE.match(name)
        if not match or match.group(2).startswith("tielo"):
            continue
        _, pins = netlist.cells[name]
        ties = {net for net in pins.values() if net.endswith("_tie")}
        if any(held(net) for net in ties):
            continue
        free.setdefault(match.group(2), []).append(name)

    # taps: every candidate net of each point, by polarity
    taps = {}
    for point, candidates in found.items():
        for entry in candidates:
            sign, net = entry[0], entry[1:]
            if net in real_nets:
                taps.setdefault((point, sign), []).append(net)

    # the structural point: the net at the rewired pin
    rewire = patch["rewire"]
    register = next(name for name in netlist.cells if name.startswith(rewire["register"] + "$"))
    register_net = netlist.cells[register][1][rewire["register_pin"]]
    driver, _ = netlist.drivers[register_net]
    old_net = netlist.cells[driver][1][rewire["driver_pin"]]
    taps[(rewire["old"], "+")] = [old_net]

    gates = {gate["name"]: gate for gate in patch["gates"]}
    flop = patch["flop"]

    def source(term):
        """(kind, key) of a gate input: a gate, the flop's output or a point."""
        if term in gates:
            return ("gate", term)
        if term == flop["output"]:
            return ("flop", term)
        sign = "-" if term.startswith("~") else "+"
        point = term.lstrip("~")
        if (point, sign) not in taps:
            sys.exit(f"eco_plan: no net carries {term}")
        return ("point", (point, sign))

    # a place for every gate: its tapped inputs pull it, then its fanout
    spot = {}
    for name, gate in gates.items():
        pulls = []
        for term in gate["inputs"].values():
            kind, key = source(term)
            if kind == "point":
                points = [nearest(layout.net_points(net), (0, 0)) for net in taps[key][:1] if layout.net_points(net)]
                pulls += points
        spot[name] = tuple(sum(axis) / len(pulls) for axis in zip(*pulls)) if pulls else None
    anchor = layout.where(driver)
    for _ in range(30):
        for name, gate in gates.items():
            pulls = []
            for term in gate["inputs"].values():
                kind, key = source(term)
                if kind == "gate" and spot[key]:
                    pulls.append(spot[key])
                elif kind == "point":
                    best = min((nearest(layout.net_points(net), spot[name] or anchor) for net in taps[key]
                                if layout.net_points(net)), key=lambda p: distance(p, spot[name] or anchor))
                    pulls.append(best)
                else:
                    pulls.append(spot.get("__flop") or anchor)
            for other, gate_other in gates.items():
                if name in gate_other["inputs"].values() and spot[other]:
                    pulls.append(spot[other])
            if name == flop["data"] and spot.get("__flop"):
                pulls.append(spot["__flop"])
            if name == rewire["new"]:
                pulls.append(anchor)
            spot[name] = tuple(sum(axis) / len(pulls) for axis in zip(*pulls))
        users = [spot[name] for name, gate in gates.items() if flop["output"] in gate["inputs"].values()]
        spot["__flop"] = tuple(sum(axis) / len(axis) for axis in zip(*(users + [spot[flop["data"]]])))

    # bind: the gates with the most fixed inputs first
    order = sorted(gates, key=lambda name: -sum(source(t)[0] == "point" for t in gates[name]["inputs"].values()))
    bound = {}
    for name in order:
        kind = gates[name]["kind"]
        if not free.get(kind):
            sys.exit(f"eco_plan: no free spare of kind {kind} for {name}")
        choice = min(free[kind], key=lambda spare: distance(layout.where(spare), spot[name]))
        free[kind].remove(choice)
        bound[name] = choice

    # improve by moves and swaps of like spares while the wire estimate falls
    def gate_nets():
        nets = {}
        for name, gate in gates.items():
            nets.setdefault(f"eco2_{name}", []).append(("gate", name))
            for term in gate["inputs"].values():
                kind, key = source(term)
                label = f"eco2_{key}" if kind == "gate" else (key if kind == "point" else "flop")
                nets.setdefault(label, []).append(("gate", name))
        return nets

    nets = gate_nets()

    def net_cost(label, members):
        points = [layout.where(bound[name]) for _, name in members]
        if isinstance(label, tuple):
            near = tuple(sum(axis) / len(points) for axis in zip(*points))
            points.append(min((nearest(layout.net_points(net), near) for net in taps[label]
                               if layout.net_points(net)), key=lambda point: distance(point, near)))
        if label == f"eco2_{rewire['new']}":
            points.append(anchor)
        xs, ys = [point[0] for point in points], [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def total():
        return sum(net_cost(label, members) for label, members in nets.items())

    cost = total()
    for _ in range(20):
        better = False
        for name in gates:
            kind = gates[name]["kind"]
            here = layout.where(bound[name])
            options = [spare for spare in free[kind] if distance(layout.where(spare), here) < 60]
            options += [other for other in gates if other != name and gates[other]["kind"] == kind]
            for option in options:
                if option in gates:
                    bound[name], bound[option] = bound[option], bound[name]
                else:
                    previous = bound[name]
                    bound[name] = option
                trial = total()
                if trial < cost - 1e-6:
                    cost = trial
                    better = True
                    if option not in gates:
                        free[kind].remove(option)
                        free[kind].append(previous)
                    here = layout.where(bound[name])
                elif option in gates:
                    bound[name], bound[option] = bound[option], bound[name]
                else:
                    bound[name] = previous
        if not better:
            break

    # the flop and its chain position: two flops in a row of a core chain on
    # one free-running leaf, so that both new scan links see no skew
    data_spot = layout.where(bound[flop["data"]])
    users = [layout.where(bound[name]) for name, gate in gates.items() if flop["output"] in gate["inputs"].values()]
    flop_target = tuple(sum(axis) / len(axis) for axis in zip(*(users + [data_spot])))
    candidates = []
    for name, (cell, pins) in netlist.cells.items():
        if not REGISTER.match(cell) or "SI" not in pins or name.startswith("spare_"):
            continue
        link = netlist.drivers.get(pins["SI"])
        if not link:
            continue
        previous, pin = link
        previous_cell, previous_pins = netlist.cells[previous]
        if not REGISTER.match(previous_cell) or pin != "QN":
            continue
        leaf = pins["CLK"]
        if previous_pins.get("CLK") != leaf or clock_root(netlist, leaf) != args.clock:
            continue
        if held(pins["SI"]):
            continue
        where_a, where_b = layout.where(previous), layout.where(name)
        if not where_a or not where_b:
            continue
        candidates.append((distance(where_a, flop_target) + distance(where_b, flop_target), previous, name, leaf))
    if not candidates:
        sys.exit("eco_plan: no pair of chained flops on one free-running leaf")
    candidates.sort()
    _, chain_from, chain_to, leaf = candidates[0]
    chain_spot = tuple((a + b) / 2 for a, b in zip(layout.where(chain_from), layout.where(chain_to)))
    spare_flop = min(free["flop"], key=lambda spare: distance(layout.where(spare), chain_spot))
    scan_enable = netlist.cells[chain_from][1]["SE"]

    # moves: (instance, pin, net); a new net is named after its gate
    def net_of(term, near):
        kind, key = source(term)
        if kind == "gate":
            return f"eco2_{key}"
        if kind == "flop":
            return f"eco2_{key}"
        return min(taps[key], key=lambda net: distance(nearest(layout.net_points(net) or [(1e9, 1e9)], near), near)
                   + (args.held_penalty if held(net) else 0))

    moves = []
    taps_used = {}
    for name, gate in gates.items():
        spare = bound[name]
        inputs, output = PINS[gate["kind"]]
        for pin in inputs:
            net = net_of(gate["inputs"][pin], layout.where(spare))
            moves.append((spare, pin, net))
            if not net.startswith("eco2_"):
                taps_used.setdefault(net, []).append(f"{spare}/{pin}")
        moves.append((spare, output, f"eco2_{name}"))
    moves += [(spare_flop, "D", f"eco2_{flop['data']}"), (spare_flop, "QN", f"eco2_{flop['output']}"),
              (spare_flop, "CLK", leaf), (spare_flop, "SE", scan_enable),
              (spare_flop, "SI", netlist.cells[chain_to][1]["SI"]), (chain_to, "SI", f"eco2_{flop['output']}"),
              (driver, rewire["driver_pin"], f"eco2_{rewire['new']}")]

    # nets that lose a pin are routed again, so they must lie below the held layers
    losers = {netlist.cells[instance][1].get(pin) for instance, pin, _ in moves} - {None}
    for net in sorted(losers):
        if held(net):
            sys.exit(f"eco_plan: {net} would lose a pin but has wire on M{highest[net]}")

    # an estimate of the new wires longer than the reach, from each moved pin
    # to the nearest other pin of its net; the layout stage measures them
    def long_wires():
        spans = []
        for instance, pin, net in moves:
            here = layout.where(instance)
            others = [layout.where(name) for name, _ in moves_on(net) if name != instance]
            others += [point for point in layout.net_points(net) if point != here]
            if others and here:
                span = distance(nearest(others, here), here)
                if span > args.reach:
                    spans.append((span, net, f"{instance}/{pin}"))
        return spans

    def moves_on(net):
        return [(instance, pin) for instance, pin, other in moves if other == net]

    with open(args.out, "w") as handle:
        handle.write("# written by scripts/eco_plan.py\n")
        handle.write("set eco_moves {\n")
        for instance, pin, net in moves:
            handle.write(f"  {{{instance} {pin} {{{net}}}}}\n")
        handle.write("}\n")
        handle.write(f"set eco_flop {spare_flop}\n")
        handle.write(f"set eco_chain {{{chain_from} {spare_flop} {chain_to}}}\n")

    with open(args.in_use, "w") as handle:
        handle.write("# written by scripts/eco_plan.py\n")
        handle.writelines(f"{spare}\n" for spare in sorted(list(bound.values()) + [spare_flop]))

    with open(args.report, "w") as handle:
        handle.write("# written by scripts/eco_plan.py\n")
        handle.write("gate\tkind\tspare\tx\ty\tinputs\n")
        for name, gate in gates.items():
            x, y = layout.where(bound[name])
            ins = " ".join(f"{pin}={net_of(term, (x, y))}" for pin, term in gate["inputs"].items())
            handle.write(f"{name}\t{gate['kind']}\t{bound[name]}\t{x:.2f}\t{y:.2f}\t{ins}\n")
        x, y = layout.where(spare_flop)
        handle.write(f"{flop['name']}\tflop\t{spare_flop}\t{x:.2f}\t{y:.2f}\tD=eco2_{flop['data']} CLK={leaf} "
                     f"SE={scan_enable} SI={netlist.cells[chain_to][1]['SI']}\n")
        groups = sorted({SPARE.match(spare).group(1) for spare in list(bound.values()) + [spare_flop]})
        handle.write(f"# {len(bound)} gates and 1 flop from {len(groups)} groups: {' '.join(groups)}\n")
        handle.write(f"# chain: {chain_from} -> {spare_flop} -> {chain_to}, leaf {leaf}\n")
        handle.write(f"# rewired: {driver}/{rewire['driver_pin']} from {old_net} to eco2_{rewire['new']}\n")
        for net, users in sorted(taps_used.items()):
            level = highest.get(net, 0)
            handle.write(f"# tap {net} (M{level}{', held: branch' if level >= args.held_level else ''}): {' '.join(users)}\n")
        for span, net, pin in sorted(long_wires(), reverse=True):
            handle.write(f"# beyond reach by estimate: {pin} on {net}, {span:.1f} um to the nearest pin of the net\n")
    print(f"eco_plan: {len(bound)} gates and the flop bound, chain {chain_from} -> {spare_flop} -> {chain_to}")


if __name__ == "__main__":
    main()
