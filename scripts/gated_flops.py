#!/usr/bin/env python3
"""Flops and memories behind clock gates, per level and over the flat design."""

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

from check_floorplan import Library

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
CONSTANT = re.compile(r"^\d*'[bhdo][0-9a-fA-FxzXZ_]+$")
TIE_HIGH = re.compile(r"^TIEHI")
TIE_LOW = re.compile(r"^TIELO")
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)


def net_name(text):
    return re.sub(r"\s+", "", text.replace("\\", ""))


class Netlist:
    def __init__(self, path, module, library):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        start = re.search(r"\bmodule\s+%s\b" % re.escape(module), text)
        if not start:
            sys.exit(f"gated_flops: module {module} not found in {path}")
        end = text.find("endmodule", start.end())
        body = text[text.find(";", start.end()) + 1:end]

        self.inputs = set()
        self.masters = {}
        self.pins = {}
        self.driver = {}
        unknown = set()
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                direction, msb, lsb, names = declaration.groups()
                for name in (net_name(n) for n in names.split(",") if direction == "input"):
                    if msb is None:
                        self.inputs.add(name)
                    else:
                        low, high = sorted((int(msb), int(lsb)))
                        self.inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                continue
            if re.match(r"^(wire|reg|assign|supply[01]|tri)\b", statement):
                if statement.startswith("assign"):
                    sys.exit(f"gated_flops: {path} has an assignment, which this reader does not follow: {statement[:80]}")
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
            if not instance:
                sys.exit(f"gated_flops: unread statement in {path}: {statement[:80]}")
            master, name, ports = instance.groups()
            name = net_name(name)
            self.masters[name] = master
            pins = {}
            for pin, expression in CONNECTION.findall(ports):
                expression = expression.strip()
                if expression.startswith("{"):
                    parts = [p.strip() for p in expression.strip("{}").split(",")]
                    for index, part in enumerate(parts):
                        pins[f"{pin}[{len(parts) - 1 - index}]"] = net_name(part)
                elif expression:
                    pins[pin] = net_name(expression)
            self.pins[name] = pins
            if master not in library.direction:
                unknown.add(master)
                continue
            for pin, net in pins.items():
                if library.direction[master].get(pin) == "OUTPUT" and not CONSTANT.match(net):
                    self.driver[net] = (name, pin)
        if unknown:
            sys.exit(f"gated_flops: no LEF pins for {', '.join(sorted(unknown)[:5])}")
        for net in self.inputs:
            self.driver.setdefault(net, ("PORT", net))

    def constant_high(self, net):
        if net is None:
            return False
        if CONSTANT.match(net):
            return net.endswith("1")
        source = self.driver.get(net)
        return source is not None and source[0] != "PORT" and bool(TIE_HIGH.match(self.masters[source[0]]))

    def always_on(self):
        return [name for name, master in self.masters.items() if CLOCK_GATE.match(master)
                and (self.constant_high(self.pins[name].get("ENA")) or self.constant_high(self.pins[name].get("SE")))]

    # clock gates and root port behind a clock pin
    def trace(self, instance, pin):
        net = self.pins[instance].get(pin)
        gates = []
        seen = set()
        while True:
            if net is None or CONSTANT.match(net):
                return None, gates, f"{instance}/{pin} has no clock"
            if net in seen:
                return None, gates, f"{instance}/{pin} is on a loop"
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                return None, gates, f"net {net} has no driver"
            owner, output = source
            if owner == "PORT":
                return output, gates, None
            master = self.masters[owner]
            if CLOCK_GATE.match(master) and output == "GCLK":
                pins = self.pins[owner]
                gates.append((owner, self.constant_high(pins.get("ENA")) or self.constant_high(pins.get("SE"))))
                net = pins.get("CLK")
            elif PASS_THROUGH.match(master) and output == "Y":
                net = self.pins[owner].get("A")
            else:
                return None, gates, f"{owner} ({master}) drives the clock of {instance}"


def gated(gates):
    return any(not always_on for _, always_on in gates)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top level's netlist")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-module", default="nfa_cluster")
    parser.add_argument("--tile", default="nfa_tile")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--memory-clock", action="append", default=["fakeram*:clk"], help="MASTER:PIN")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--min", type=float, default=0.92, help="smallest share of flops behind clock gates")
    parser.add_argument("--spare-prefix", help="flops named so are spares, whose clock must be tied low")
    parser.add_argument("--in-use", help="file naming the spares that a change put into service, one a line")
    parser.add_argument("--list", type=int, default=5, help="ungated flops to name at each level")
    args = parser.parse_args()

    library = Library(args.lef)
    lines = []
    failures = 0

    def result(ok, text):
        nonlocal failures
        lines.append(("PASS " if ok else "FAIL ") + text)
        failures += not ok

    def note(text):
        lines.append("     " + text)

    untraced = []
    spares = {"tied": 0, "faults": []}
    in_use = set()
    if args.in_use:
        in_use = {line.strip() for line in open(args.in_use) if line.strip() and not line.startswith("#")}
        if not in_use:
            sys.exit(f"gated_flops: {args.in_use} names no spare")

    # A spare flop takes no clock: its clock pin must be driven by a tie-low
    # cell, and it is left out of the gated share.
    def spare(netlist, name):
        if not args.spare_prefix or not name.startswith(args.spare_prefix) or name in in_use:
            return False
        source = netlist.driver.get(netlist.pins[name].get("CLK"))
        if source and source[0] != "PORT" and TIE_LOW.match(netlist.masters[source[0]]):
            spares["tied"] += 1
        else:
            spares["faults"].append(name)
        return True

    # tile
    tile = Netlist(args.tile_netlist, args.tile, library)
    tile_flops = {}
    for name, master in tile.masters.items():
        if FLOP.match(master) and not spare(tile, name):
            root, gates, problem = tile.trace(name, "CLK")
            if problem:
                untraced.append(problem)
                continue
            tile_flops[name] = (root, gated(gates))
    tile_latches = sum(1 for master in tile.masters.values() if LATCH.match(master))
    always_on = tile.always_on()
    tile_gated = sum(1 for _, is_gated in tile_flops.values() if is_gated)
    roots = Counter(root for root, _ in tile_flops.values())
    note(f"tile: {tile_gated} of {len(tile_flops)} flops gated "
         f"({100 * tile_gated / max(len(tile_flops), 1):.2f}%), "
         f"{sum(1 for m in tile.masters.values() if CLOCK_GATE.match(m))} clock gates, {len(always_on)} always on, "
         f"{tile_latches} latches; roots " + ", ".join(f"{r} {n}" for r, n in sorted(roots.items())))
    for name in sorted(n for n, (_, g) in tile_flops.items() if not g)[:args.list]:
        note(f"  tile ungated: {name}")

    # top level
    top = Netlist(args.top, args.top_module, library)
    top_flops = {}
    memories = {}
    tile_pins = {}
    for name, master in top.masters.items():
        if FLOP.match(master) and spare(top, name):
            continue
        if FLOP.match(master):
            root, gates, problem = top.trace(name, "CLK")
            if problem:
                untraced.append(problem)
                continue
            top_flops[name] = (root, gated(gates))
        elif master == args.tile:
            tile_pins[name] = {}
            for port in roots:
                root, gates, problem = top.trace(name, port)
                if problem:
                    untraced.append(problem)
                    continue
                tile_pins[name][port] = (root, gated(gates))
        else:
            for rule in args.memory_clock:
                pattern, pin = rule.rsplit(":", 1)
                if fnmatch.fnmatchcase(master, pattern):
                    root, gates, problem = top.trace(name, pin)
                    if problem:
                        untraced.append(problem)
                    else:
                        memories[name] = (root, gated(gates))
                    break
    top_latches = sum(1 for master in top.masters.values() if LATCH.match(master))
    top_gated = sum(1 for _, is_gated in top_flops.values() if is_gated)
    top_roots = Counter(root for root, _ in top_flops.values())
    top_gates = sum(1 for m in top.masters.values() if CLOCK_GATE.match(m))
    note(f"top: {top_gated} of {len(top_flops)} flops gated ({100 * top_gated / max(len(top_flops), 1):.2f}%), "
         f"{top_gates} clock gates, {len(top.always_on())} always on, {top_latches} latches; roots "
         + ", ".join(f"{r} {n}" for r, n in sorted(top_roots.items())))
    for root in sorted(top_roots):
        count = sum(1 for r, g in top_flops.values() if r == root and g)
        note(f"  top {root}: {count} of {top_roots[root]} gated")
    for name in sorted(n for n, (_, g) in top_flops.items() if not g)[:args.list]:
        note(f"  top ungated: {name}")
    memory_gated = sum(1 for _, g in memories.values() if g)
    note(f"memories: {memory_gated} of {len(memories)} clock pins gated at the top")
    for name, pins in sorted(tile_pins.items()):
        note(f"  {name}: " + ", ".join(f"{port} from {root}, {'gated' if g else 'not gated'} at the top"
                                        for port, (root, g) in sorted(pins.items())))

    # flat design
    result(len(tile_pins) == args.tiles, f"{len(tile_pins)} tiles in the top, {args.tiles} expected")
    result(bool(tile_flops) and bool(top_flops), f"{len(tile_flops)} flops in the tile and {len(top_flops)} in the top")
    if args.spare_prefix:
        result(spares["tied"] > 0 and not spares["faults"],
               f"{spares['tied']} spare flops ({args.spare_prefix}*) with the clock tied low in the tile and the top"
               + (f"; not tied: {', '.join(spares['faults'][:5])}" if spares["faults"] else ""))
    result(not untraced, f"every clock pin traced to a port" + (f": {len(untraced)} not, such as {untraced[0]}"
                                                                if untraced else ""))
    flat_flops = len(top_flops)
    flat_gated = top_gated
    for name, pins in tile_pins.items():
        flat_flops += len(tile_flops)
        flat_gated += sum(1 for root, is_gated in tile_flops.values()
                          if is_gated or (root in pins and pins[root][1]))
    value = flat_gated / flat_flops if flat_flops else 0.0
    result(flat_flops > 0 and value >= args.min,
           f"flat: {flat_gated} of {flat_flops} flops behind clock gates ({100 * value:.2f}%), "
           f"at least {100 * args.min:g}%")

    for line in lines:
        print(line)
    checks = sum(1 for line in lines if not line.startswith(" "))
    if failures:
        print(f"gated_flops: {failures} of {checks} checks failed")
        sys.exit(1)
    print(f"gated_flops: all {checks} checks passed")


if __name__ == "__main__":
    main()
