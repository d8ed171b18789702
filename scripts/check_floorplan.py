#!/usr/bin/env python3
"""Hold a placed DEF and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from flow_settings import read_settings

EDGE_NAMES = {"N": "north", "S": "south", "E": "east", "W": "west"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
FILL = re.compile(r"^(FILLER|DECAP)")
ORIENTATIONS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "N": "N", "S": "S", "FS": "FS", "FN": "FN"}


class Library:
    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.direction = defaultdict(dict)
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[0] == "CLASS" and pin is None:
                self.kind[macro] = words[1]
            elif macro and words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                self.direction[macro][pin] = words[1]
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = [v / self.units for v in die]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
            self.rows.append((x / self.units, y / self.units, count_x * step_x / self.units))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
            status, x, y, orient = place.groups() if place else ("UNPLACED", 0, 0, "N")
            halo = re.search(r"\+ HALO (\S+) (\S+) (\S+) (\S+)", statement)
            self.components[words[1]] = {
                "master": words[2], "status": status, "orient": orient,
                "x": float(x) / self.units, "y": float(y) / self.units,
                "halo": [float(v) / self.units for v in halo.groups()] if halo else None,
            }
        self.pins = {}
        for statement in self.section(text, "PINS"):
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            net = re.search(r"\+ NET (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            self.pins[name] = {
                "direction": direction.group(1) if direction else "INPUT",
                "net": net.group(1) if net else name,
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "x": float(place.group(1)) / self.units if place else None,
                "y": float(place.group(2)) / self.units if place else None,
            }
        self.blockages = []
        for statement in self.section(text, "BLOCKAGES"):
            if "PLACEMENT" not in statement:
                continue
            soft = "SOFT" in statement or "PARTIAL" in statement
            for rect in re.finditer(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
                box = [float(v) / self.units for v in rect.groups()]
                self.blockages.append((soft, box))
        self.nets = {}
        for statement in self.section(text, "NETS"):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            return []
        return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]

    def core(self):
        if not self.rows:
            return self.die
        return [min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[0] + r[2] for r in self.rows), max(r[1] for r in self.rows) + 0.27]


class Checker:
    def __init__(self, design, library, settings, routing):
        self.design = design
        self.library = library
        self.settings = settings
        self.routing = routing
        self.failures = []
        self.lines = []
        self.pin_net = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for net, connections in design.nets.items():
            for owner, pin in connections:
                self.pin_net[(owner, pin)] = net
                if owner == "PIN":
                    if design.pins.get(pin, {}).get("direction", "INPUT") == "INPUT":
                        self.driver[net] = (owner, pin)
                    else:
                        self.loads[net].append((owner, pin))
                else:
                    master = design.components[owner]["master"]
                    if library.direction[master].get(pin) == "OUTPUT":
                        self.driver[net] = (owner, pin)
                    else:
                        self.loads[net].append((owner, pin))

    def result(self, ok, text):
        self.lines.append(("PASS " if ok else "FAIL ") + text)
        if not ok:
            self.failures.append(text)

    def box(self, name):
        part = self.design.components[name]
        width, height = self.library.size[part["master"]]
        if part["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return [part["x"], part["y"], part["x"] + width, part["y"] + height]

    def is_macro(self, name):
        return self.library.kind.get(self.design.components[name]["master"]) == "BLOCK"

    # utilization of cells and taps over the core
    def utilization(self):
        target = self.settings.get("FLOORPLAN_UTILIZATION")
        if target is None:
            return
        tolerance = float(self.settings.get("FLOORPLAN_UTILIZATION_TOLERANCE", "0.03"))
        core = self.design.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cells = 0.0
        for name, part in self.design.components.items():
            if FILL.match(part["master"]):
                continue
            width, height = self.library.size[part["master"]]
            cells += width * height
        value = cells / core_area
        self.result(abs(value - float(target)) <= tolerance,
                    f"utilization {value:.3f} of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core, "
                    f"target {float(target):.2f} within {tolerance:.2f}")

    # cells inside the core, off hard blockages and out of macro halos
    def keepouts(self):
        core = self.design.core()
        outside = []
        blocked = []
        halo = [float(v) for v in self.settings.get("FLOORPLAN_MACRO_HALO", "0 0").split()]
        macros = [self.box(name) for name in self.design.components if self.is_macro(name)]
        hard = [box for soft, box in self.design.blockages if not soft]
        for name, part in self.design.components.items():
            if self.is_macro(name):
                box = self.box(name)
                if box[0] < self.design.die[0] or box[1] < self.design.die[1] \
                        or box[2] > self.design.die[2] + 1e-6 or box[3] > self.design.die[3] + 1e-6:
                    outside.append(name)
                continue
            if part["status"] == "UNPLACED":
                outside.append(name)
                continue
            box = self.box(name)
            if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
                outside.append(name)
                continue
            for other in hard + [[m[0] - halo[0], m[1] - halo[1], m[2] + halo[0], m[3] + halo[1]] for m in macros]:
                if box[0] < other[2] - 1e-6 and box[2] > other[0] + 1e-6 and box[1] < other[3] - 1e-6 and box[3] > other[1] + 1e-6:
                    blocked.append(name)
                    break
        self.result(not outside, f"every cell inside the core and every macro inside the die"
                    + (f": {len(outside)} not, such as {outside[0]}" if outside else ""))
        overlaps = [(a, b) for i, a in enumerate(macros) for b in macros[i + 1:]
                    if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6]
        if macros:
            self.result(not overlaps, f"{len(macros)} macros apart" + (f": {len(overlaps)} pairs overlap" if overlaps else ""))
        self.result(not blocked, f"no cell on a hard blockage or within {halo[0]:g} x {halo[1]:g} um of a macro"
                    + (f": {len(blocked)} are, such as {blocked[0]}" if blocked else ""))
        channels = int(self.settings.get("FLOORPLAN_CHANNEL_BLOCKAGES", "0"))
        if channels:
            soft = sum(1 for is_soft, _ in self.design.blockages if is_soft)
            self.result(soft >= channels, f"{soft} soft blockages in the channels, at least {channels} expected")

    # signal pins on their edges, the clock at its spot
    def pin_sides(self):
        rules = [rule.rsplit(":", 1) for rule in self.settings.get("FLOORPLAN_PIN_SIDES", "*:S").split()]
        die = self.design.die
        wrong = []
        for name, pin in self.design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["x"] is None:
                wrong.append(f"{name} unplaced")
                continue
            for pattern, edge in rules:
                if fnmatch.fnmatchcase(name.replace("\\", ""), pattern):
                    break
            else:
                wrong.append(f"{name} has no side")
                continue
            distance = {"S": pin["y"] - die[1], "N": die[3] - pin["y"], "W": pin["x"] - die[0], "E": die[2] - pin["x"]}
            if min(distance[side] for side in edge) > 1.0:
                wrong.append(f"{name} at ({pin['x']:.2f}, {pin['y']:.2f}) is not on the {edge} edge")
        self.result(not wrong, f"{sum(1 for p in self.design.pins.values() if p['use'] not in ('POWER', 'GROUND'))} "
                    f"signal pins on their edges" + (f": {len(wrong)} not, such as {wrong[0]}" if wrong else ""))
        spot = self.settings.get("FLOORPLAN_CLOCK_AT")
        if spot:
            name, fx, fy, tolerance = spot.split()
            pin = self.design.pins.get(name)
            x = die[0] + float(fx) * (die[2] - die[0])
            y = die[1] + float(fy) * (die[3] - die[1])
            ok = pin is not None and pin["x"] is not None and abs(pin["x"] - x) <= float(tolerance) \
                and abs(pin["y"] - y) <= float(tolerance)
            where = f"({pin['x']:.2f}, {pin['y']:.2f})" if pin and pin["x"] is not None else "nowhere"
            self.result(ok, f"{name} at {where}, within {tolerance} um of ({x:.2f}, {y:.2f})")

    # macro orientations by instance name
    def orientation(self):
        rules = [rule.rsplit(":", 1) for rule in self.settings.get("FLOORPLAN_MACRO_ORIENT", "").split()]
        macros = [name for name in self.design.components if self.is_macro(name)]
        if not macros and not rules:
            return
        wrong = []
        for name in macros:
            plain = name.replace("\\", "")
            orient = self.design.components[name]["orient"]
            for pattern, wanted in rules:
                if fnmatch.fnmatchcase(plain, pattern):
                    if ORIENTATIONS.get(orient) not in [ORIENTATIONS[w] for w in wanted.split(",")]:
                        wrong.append(f"{plain} is {orient}, {wanted} expected")
                    break
            else:
                wrong.append(f"{plain} has no orientation rule")
        self.result(bool(macros) and not wrong, f"{len(macros)} macros in their orientations"
                    + (f": {len(wrong)} not, such as {wrong[0]}" if wrong else ""))

    # channels between neighbouring tiles of a row
    def channels(self):
        limit = self.settings.get("FLOORPLAN_CHANNEL_MAX")
        master = self.settings.get("FLOORPLAN_TILE")
        if not limit or not master:
            return
        rows = defaultdict(list)
        for name, part in self.design.components.items():
            if part["master"] == master:
                box = self.box(name)
                rows[round(box[1], 3)].append(box)
        gaps = []
        for boxes in rows.values():
            boxes.sort()
            gaps.extend(b[0] - a[2] for a, b in zip(boxes, boxes[1:]))
        self.result(bool(gaps) and max(gaps) <= float(limit) + 1e-6,
                    f"{len(gaps)} channels between tiles, widest {max(gaps, default=0):.3f} um, at most {limit} um")

    def reach(self, net, seen):
        # loads behind buffers and inverters
        found = []
        for owner, pin in self.loads.get(net, []):
            if owner == "PIN":
                found.append((owner, pin))
                continue
            master = self.design.components[owner]["master"]
            if PASS_THROUGH.match(master):
                output = self.pin_net.get((owner, "Y"))
                if output and output not in seen:
                    seen.add(output)
                    found.extend(self.reach(output, seen))
            else:
                found.append((owner, pin))
        return found

    def clock_root(self, owner):
        net = self.pin_net.get((owner, "CLK"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            master = self.design.components[source]["master"]
            if CLOCK_GATE.match(master):
                net = self.pin_net.get((source, "CLK"))
            elif PASS_THROUGH.match(master):
                net = self.pin_net.get((source, "A"))
            else:
                return None
        return None

    # chains from scan_in[k] to scan_out[k], one clock each
    def chains(self):
        clocks = self.settings.get("SCAN_CHAIN_CLOCKS", "").split()
        sync = self.settings.get("SCAN_SYNC_FIRST", "")
        flops = {name for name, part in self.design.components.items() if SCAN_FLOP.match(part["master"])}
        plain = [name for name, part in self.design.components.items()
                 if re.match(r"^(DFF|DHL|DLL|ASYNC)", part["master"])]
        self.result(not plain, f"{len(flops)} scan flops and no plain flop"
                    + (f": {len(plain)} plain, such as {plain[0]}" if plain else ""))
        self.result(bool(clocks), f"{len(clocks)} chains set in SCAN_CHAIN_CLOCKS")
        stitched = {}
        for chain, clock in enumerate(clocks):
            port = f"scan_in[{chain}]"
            net = self.pin_net.get(("PIN", port))
            members = []
            problem = None
            if net is None:
                problem = f"{port} drives nothing"
            for _ in range(len(flops) + len(self.design.components) + 2):
                if problem:
                    break
                targets = [t for t in self.reach(net, {net})
                           if (t[0] != "PIN" and t[1] in ("SI",) + tuple(f"scan_in[{i}]" for i in range(64)))
                           or (t[0] == "PIN" and t[1].startswith("scan_out"))]
                if len(targets) != 1:
                    problem = f"after {len(members)} flops the chain reaches {len(targets)} scan inputs"
                    break
                owner, pin = targets[0]
                if owner == "PIN":
                    if pin != f"scan_out[{chain}]":
                        problem = f"ends at {pin}"
                    break
                if pin == "SI":
                    if owner in stitched:
                        problem = f"{owner} is also on chain {stitched[owner]}"
                        break
                    stitched[owner] = chain
                    members.append(owner)
                    net = self.pin_net.get((owner, "QN")) or self.pin_net.get((owner, "Q"))
                else:
                    net = self.pin_net.get((owner, pin.replace("scan_in", "scan_out")))
                    members.append(f"{owner}/{pin}")
                if net is None:
                    problem = f"{owner} drives no scan net"
            roots = {self.clock_root(m) for m in members if "/" not in m}
            if not problem and roots != {clock}:
                problem = f"clocked by {', '.join(sorted(str(r) for r in roots))}, not {clock} alone"
            if not problem and members and sync and fnmatch.fnmatchcase(members[-1].replace("\\", ""), sync):
                problem = f"ends on the synchronizer stage {members[-1]}"
            blocks = [m for m in members if "/" in m]
            self.result(problem is None and bool(members),
                        f"chain {chain}: scan_in[{chain}] to scan_out[{chain}] through {len(members) - len(blocks)} "
                        f"flops on {clock}" + (f" and {len(blocks)} block chains" if blocks else "")
                        + (f": {problem}" if problem else ""))
        missing = sorted(flops - set(stitched))
        self.result(not missing, f"every scan flop on a chain" + (f": {len(missing)} not, such as {missing[0]}" if missing else ""))

        limit = int(self.settings.get("SCAN_ENABLE_MAX_FANOUT", "0"))
        if limit:
            net = self.pin_net.get(("PIN", "scan_en"))
            worst = 0
            pending = [net] if net else []
            seen = set(pending)
            while pending:
                net = pending.pop()
                loads = self.loads.get(net, [])
                worst = max(worst, len(loads))
                for owner, pin in loads:
                    if owner != "PIN" and PASS_THROUGH.match(self.design.components[owner]["master"]):
                        output = self.pin_net.get((owner, "Y"))
                        if output and output not in seen:
                            seen.add(output)
                            pending.append(output)
            self.result(net is not None and worst <= limit,
                        f"scan_en tree of {len(seen)} nets, largest fanout {worst}, at most {limit}")

        # every scan flop and clock gate takes its SE from scan_en
        tree = set(self.reach(self.pin_net[("PIN", "scan_en")], {self.pin_net[("PIN", "scan_en")]})) \
            if ("PIN", "scan_en") in self.pin_net else set()
        enables = [(name, "SE") for name, part in self.design.components.items()
                   if SCAN_FLOP.match(part["master"]) or CLOCK_GATE.match(part["master"])]
        loose = [f"{name}/{pin}" for name, pin in enables if (name, pin) not in tree]
        self.result(bool(enables) and not loose, f"{len(enables)} scan flops and clock gates enabled by scan_en"
                    + (f": {len(loose)} not, such as {loose[0]}" if loose else ""))

    # routing layers of the settings and the pins
    def layers(self):
        def level(layer):
            return int(re.sub(r"\D", "", layer or "0") or 0)
        top = self.routing.get("top_layer")
        supply = self.routing.get("top_supply_layer")
        flow_top = self.settings.get("MAX_ROUTING_LAYER")
        self.result(top is not None and flow_top is not None and level(flow_top) <= level(top),
                    f"the flow routes signals up to {flow_top}, the limit is {top}")
        high = [name for name, pin in self.design.pins.items()
                if pin["use"] not in ("POWER", "GROUND") and level(pin["layer"]) > level(top)]
        self.result(not high, f"signal pins at or below {top}" + (f": {high[0]} is not" if high else ""))
        supply_pins = [pin for pin in self.design.pins.values() if pin["use"] in ("POWER", "GROUND")]
        wanted = self.settings.get("FLOORPLAN_SUPPLY_PIN_LAYER")
        if wanted:
            off = [pin["layer"] for pin in supply_pins if pin["layer"] != wanted]
            self.result(bool(supply_pins) and not off and level(wanted) <= level(supply),
                        f"{len(supply_pins)} supply pins on {wanted}, limit {supply}"
                        + (f": some on {off[0]}" if off else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--signoff", required=True, help="the level's sign-off configuration, for its routing layers")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bumps", help="the supply sources that the floorplan wrote, to compare with sign-off's")
    args = parser.parse_args()

    settings = read_settings(args.config)
    routing = {}
    data = tomllib.loads(Path(args.signoff).read_text())
    if "include" in data:
        routing.update(tomllib.loads(Path(data["include"]).read_text()).get("routing", {}))
    routing.update(data.get("routing", {}))
    sources = data.get("power", {}).get("sources")
    design = Design(args.def_file)
    library = Library(args.lef)
    unknown = sorted({part["master"] for part in design.components.values() if part["master"] not in library.size})
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {', '.join(unknown[:5])}")

    checker = Checker(design, library, settings, routing)
    checker.utilization()
    checker.keepouts()
    checker.pin_sides()
    checker.orientation()
    checker.channels()
    checker.chains()
    checker.layers()
    if args.bumps:
        wanted = tomllib.loads(Path(args.bumps).read_text())["power"]["sources"]
        checker.result(sources == wanted, f"sign-off's supply sources are the {sum(len(v) for v in wanted.values())} "
                       f"bumps of this floorplan" + ("" if sources == wanted else f", not the {sum(len(v) for v in (sources or {}).values())} given"))
    for line in checker.lines:
        print(line)
    if checker.failures:
        print(f"check_floorplan: {len(checker.failures)} of {len(checker.lines)} checks failed on {args.def_file}")
        sys.exit(1)
    print(f"check_floorplan: all {len(checker.lines)} checks passed on {args.def_file}")


if __name__ == "__main__":
    main()
