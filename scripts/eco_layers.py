#!/usr/bin/env python3
"""Layers that a change alters: the wiring of two layouts compared shape by
shape on each metal and cut layer, with the cells, pins and special nets,
which a metal-only change must leave as they are. The layers that differ are
the change's mask list."""

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
VIA = re.compile(r"^VIA(\d)(\d)$|^via(\d)_(\d)_")


def sections(path):
    text = open(path).read()
    parts = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
        if not start:
            sys.exit(f"eco_layers: no {name} section in {path}")
        end = text.index(f"END {name}", start.end())
        parts[name] = text[start.end():end]
    return parts


def via_layers(name):
    match = VIA.match(name)
    if not match:
        sys.exit(f"eco_layers: unknown via {name}")
    lower, upper = (match.group(1), match.group(2)) if match.group(1) else (match.group(3), match.group(4))
    return [f"M{lower}", f"V{lower}", f"M{upper}"]


def net_shapes(body):
    """Shapes of one net's regular wiring, each as (layer, key)."""
    shapes = set()
    words = re.findall(r"\(\s*[^()]*\)|[^\s()]+", body)
    layer = None
    last = None
    rule = ""
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = words[index + 1]
            last = None
            rule = ""
            index += 2
            continue
        if word == "TAPER":
            rule = "taper"
        elif word == "TAPERRULE":
            rule = words[index + 1]
            index += 1
        elif word.startswith("("):
            match = POINT.match(word)
            x, y = match.group(1), match.group(2)
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            point = (x, y, match.group(3))
            if last is not None:
                shapes.add((layer, ("wire", rule, min(last[:2], point[:2]), max(last[:2], point[:2]),
                                    last[2], point[2])))
            last = point
        elif word == "RECT":
            shapes.add((layer, ("rect", last[:2], words[index + 1])))
            index += 1
        elif word == "VIRTUAL":
            pass
        elif word.startswith("+") or word in ("USE", "SIGNAL", "CLOCK", "NONDEFAULTRULE", "SOURCE", "TIMING",
                                             "PROPERTY", "MASK", "WEIGHT"):
            pass
        elif layer is not None and last is not None:
            for via_layer in via_layers(word):
                shapes.add((via_layer, ("via", word, last[:2])))
        index += 1
    return shapes


def read_nets(text):
    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", text, re.M | re.S):
        body = match.group(2)
        routing = body[body.index("+ ROUTED"):] if "+ ROUTED" in body else ""
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[:body.index("+")] if "+" in body else body))
        nets[match.group(1)] = (pins, net_shapes(routing))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start, final = sections(args.start), sections(args.final)
    faults = []
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if start[name] != final[name]:
            faults.append(f"{name} differ")

    before, after = read_nets(start["NETS"]), read_nets(final["NETS"])
    changed = defaultdict(set)
    rerouted = set()
    connected = set()
    for net in sorted(set(before) | set(after)):
        pins_a, shapes_a = before.get(net, (frozenset(), set()))
        pins_b, shapes_b = after.get(net, (frozenset(), set()))
        if pins_a != pins_b:
            connected.add(net)
        difference = shapes_a ^ shapes_b
        if difference:
            rerouted.add(net)
        for layer, _ in difference:
            changed[layer].add(net)

    order = lambda layer: (int(layer[1:]), layer[0] == "V")
    lines = [f"nets with other pins: {len(connected)}", f"nets with other wiring: {len(rerouted)}"]
    for layer in sorted(changed, key=order):
        lines.append(f"layer {layer}: {len(changed[layer])} nets, such as {' '.join(sorted(changed[layer])[:5])}")
    lines.append("mask list: " + " ".join(sorted(changed, key=order)))
    for layer in args.held:
        if layer in changed:
            faults.append(f"held layer {layer} changed on {len(changed[layer])} nets")
    lines += [f"fault: {fault}" for fault in faults]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"eco_layers: {line}" for line in lines))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
