#!/usr/bin/env python3
"""Give a resynthesized netlist the scan chains of a laid-out design.

Synthesis maps every register to a plain flop and ties the scan outputs. The
netlist written here gives each register its scan cell from the layout, its
scan input from the same register or port (through an inverter where the
layout's path inverts), and the scan outputs from the chains' last flops, so
that the layout can take on the new netlist and keep its chains.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
DECLARATIONS = {"module", "input", "output", "wire", "assign", "inout"}
SCAN_CELL = re.compile(r"^SDFHx\d+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFFHQNx\d+_ASAP7_75t_\w+$")
FEEDTHROUGH = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_\w+$")


def parse(text):
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(2), match.group(3), match.group(4)
        if cell in DECLARATIONS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name.lstrip("\\")] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name.lstrip("\\"), pin)
    return instances, drivers


def trace(net, instances, drivers):
    """Register or port behind a net, through buffers and inverters."""
    inverted = False
    seen = set()
    while net not in seen:
        seen.add(net)
        if net not in drivers:
            return ("port", net), inverted
        name, pin = drivers[net]
        cell, pins = instances[name]
        if SCAN_CELL.match(cell) and pin == "QN":
            return ("register", name), inverted
        if FEEDTHROUGH.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            net = pins["A"]
            inverted = not inverted
        else:
            sys.exit(f"eco_netlist: scan path through {cell} {name}, which is neither buffer nor inverter")
    sys.exit(f"eco_netlist: loop on the scan path at {net}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist written from the laid-out design")
    parser.add_argument("--netlist", required=True, help="resynthesized netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--prefix", default="eco_", help="added to the numbered names of synthesis")
    parser.add_argument("--report")
    args = parser.parse_args()

    layout, layout_drivers = parse(open(args.layout).read())
    text = open(args.netlist).read()
    synthesized, _ = parse(text)

    flops = {name: entry for name, entry in layout.items() if SCAN_CELL.match(entry[0])}
    plain = {name for name, (cell, _) in synthesized.items() if PLAIN_FLOP.match(cell)}
    if set(flops) != plain:
        missing = sorted(set(flops) ^ plain)[:5]
        sys.exit(f"eco_netlist: registers differ between layout and netlist, e.g. {missing}")

    def source_net(source):
        kind, name = source
        if kind == "port":
            return name
        return synthesized[name][1]["QN"]

    added = []
    wires = []

    def scan_net(source, inverted, label):
        net = source_net(source)
        if not inverted:
            return net
        wire = f"eco_scan_{len(added)}"
        wires.append(wire)
        added.append(f"  {args.inverter} eco_scan_inv_{len(added)} (\n    .A({net}),\n    .Y({wire})\n  );\n")
        return wire

    # scan inputs and enables of every flop
    connections = {}
    inverted_count = 0
    for name, (cell, pins) in flops.items():
        source, inverted = trace(pins["SI"], layout, layout_drivers)
        enable, enable_inverted = trace(pins["SE"], layout, layout_drivers)
        if enable != ("port", "scan_en") or enable_inverted:
            sys.exit(f"eco_netlist: {name} takes its scan enable from {enable}")
        inverted_count += inverted
        connections[name] = (cell, scan_net(source, inverted, name))

    # scan outputs
    outputs = {}
    for name, (cell, pins) in layout.items():
        for pin, net in pins.items():
            if net.startswith("scan_out[") and pin in OUTPUT_PINS:
                source, inverted = trace(pins["A"], layout, layout_drivers) if FEEDTHROUGH.match(cell) \
                    else trace(net, layout, layout_drivers)
                outputs[net] = scan_net(source, inverted, net)
    if not outputs:
        sys.exit("eco_netlist: no scan outputs in the layout")

    def rewrite(match):
        indent, cell, name, body = match.groups()
        if cell in DECLARATIONS:
            return match.group(0)
        if name.lstrip("\\") in connections:
            scan_cell, scan_input = connections[name.lstrip("\\")]
            body = body.rstrip() + f",\n    .SE(scan_en),\n    .SI({scan_input})\n  "
            return f"{indent}{scan_cell} {name} ({body});"
        # numbered cells of synthesis are renamed, so that none takes the
        # name of a different cell that the layout drops
        if re.fullmatch(r"_\d+_", name):
            name = args.prefix + name
        pins = dict(PIN.findall(body))
        port = pins.get("Y", "").strip()
        if port in outputs:
            if not FEEDTHROUGH.match(cell):
                sys.exit(f"eco_netlist: {port} driven by {cell} in the netlist")
            body = re.sub(r"\.A\([^()]*\)", f".A({outputs.pop(port)})", body)
        return f"{indent}{cell} {name} ({body});"

    text = INSTANCE.sub(rewrite, text)
    if outputs:
        sys.exit(f"eco_netlist: no driver found for {sorted(outputs)}")
    declarations = "".join(f"  wire {wire};\n" for wire in wires)
    first = next(match for match in INSTANCE.finditer(text) if match.group(2) not in DECLARATIONS)
    end = text.rindex("endmodule")
    text = text[:first.start()] + "\n" + declarations + text[first.start():end] + "".join(added) + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    summary = (f"eco_netlist: {len(connections)} flops take their scan cells, {inverted_count} scan inputs "
               f"through an inverter, {len(added)} inverters added")
    print(summary)
    if args.report:
        open(args.report, "w").write(summary + "\n")


if __name__ == "__main__":
    main()
