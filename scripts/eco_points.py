#!/usr/bin/env python3
"""Nets of a routed netlist that carry a named function of its registers and
ports, found by bit-parallel random simulation and checked with a second seed.
A metal-only change taps these nets instead of building the logic again."""

import argparse
import glob
import gzip
import json
import random
import re
import sys

from eco_cones import Netlist, OUTPUT_PINS

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|TIE)\w*_ASAP7_75t_\w+$")
REGISTER = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
REGISTER_SUFFIX = re.compile(r"\$_\w+$")


def read_functions(paths):
    """Output functions of every combinational cell in the Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    pin, direction = match.group(1), None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match:
                    direction = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and direction == "output":
                    functions.setdefault(cell, {})[pin] = match.group(1)
    if not functions:
        sys.exit("eco_points: no cell functions read")
    return functions


def compile_function(text):
    """A Liberty function as a Python expression over the pin dictionary."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"([A-Za-z_]\w*)", r"p['\1']", expression)
    return compile(expression.strip(), text, "eval")


class Simulator:
    def __init__(self, netlist, functions, samples):
        self.netlist = netlist
        self.mask = (1 << samples) - 1
        self.samples = samples
        self.gates = []
        for name, (cell, pins) in netlist.cells.items():
            if SEQUENTIAL.match(cell) or cell not in functions:
                continue
            outputs = {pin: compile_function(text) for pin, text in functions[cell].items() if pin in pins}
            inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS}
            self.gates.append((name, inputs, {pin: pins[pin] for pin in outputs}, outputs))
        self.order = self.levelize()

    def levelize(self):
        driver = {}
        for index, (_, _, outputs, _) in enumerate(self.gates):
            for net in outputs.values():
                driver[net] = index
        order, state = [], {}
        for start in range(len(self.gates)):
            stack = [(start, False)]
            while stack:
                index, done = stack.pop()
                if done:
                    state[index] = 2
                    order.append(index)
                    continue
                if state.get(index):
                    continue
                state[index] = 1
                stack.append((index, True))
                for net in self.gates[index][1].values():
                    child = driver.get(net)
                    if child is not None and not state.get(child):
                        stack.append((child, False))
        return order

    def run(self, sources, seed):
        """Values of every net; sources maps source nets to their values, and
        nets that nothing drives here (memories, tiles) take random values."""
        values = dict(sources)
        rng = random.Random(seed)
        for index in self.order:
            name, inputs, outputs, functions = self.gates[index]
            pins = {}
            for pin, net in inputs.items():
                if net not in values:
                    values[net] = rng.getrandbits(self.samples)
                pins[pin] = values[net]
            for pin, code in functions.items():
                values[outputs[pin]] = eval(code, {"p": pins}) & self.mask
        return values


def source_values(netlist, variables, samples, rng):
    """Values of register outputs and ports from the variables."""
    values = {}
    mask = (1 << samples) - 1
    for name, (cell, pins) in netlist.cells.items():
        if cell.startswith("TIELO"):
            values[pins["L"]] = 0
        if cell.startswith("TIEHI"):
            values[pins["H"]] = mask
        if not REGISTER.match(cell):
            continue
        register = REGISTER_SUFFIX.sub("", name)
        value = variables.get(register)
        if value is None:
            value = variables.setdefault(register, rng.getrandbits(samples))
        if "Q" in pins:
            values[pins["Q"]] = value
        if "QN" in pins:
            values[pins["QN"]] = ~value & mask
    for name, value in variables.items():
        values.setdefault(name, value)
    return values


def draw(spec, samples, seed):
    """Variables of the forced groups: each sample takes a group's values with
    probability one half, each bit of them flipped with probability 1/16."""
    rng = random.Random(seed)
    variables = {}
    for group in spec["groups"]:
        width = group.get("width", 1)
        names = [f"{group['name']}[{bit}]" for bit in range(width)] if "width" in group else [group["name"]]
        words = [0] * len(names)
        for sample in range(samples):
            if rng.random() < 0.5:
                value = group["value"]
                bits = [(value >> bit) & 1 for bit in range(len(names))]
                bits = [bit ^ (rng.random() < 1 / 16) for bit in bits]
            else:
                bits = [rng.getrandbits(1) for _ in names]
            for position, bit in enumerate(bits):
                words[position] |= bit << sample
        for name, word in zip(names, words):
            variables[name] = word
    return variables, rng


def evaluate(expression, variables, samples, rng):
    mask = (1 << samples) - 1

    def v(name):
        if name not in variables:
            variables[name] = rng.getrandbits(samples)
        return variables[name]

    def vec(name, width):
        return [v(f"{name}[{bit}]") for bit in range(width)]

    def eq(name, width, value):
        result = mask
        for bit, word in enumerate(vec(name, width)):
            result &= word if (value >> bit) & 1 else ~word
        return result & mask

    return eval(expression, {"v": v, "eq": eq, "mask": mask}) & mask


def signatures(netlist, simulator, spec, samples, seed):
    variables, rng = draw(spec, samples, seed)
    targets = {point["name"]: evaluate(point["expr"], variables, samples, rng) for point in spec["points"]}
    values = simulator.run(source_values(netlist, variables, samples, rng), seed + 100)
    return targets, values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or glob patterns")
    parser.add_argument("--points", required=True, help="JSON with groups and points")
    parser.add_argument("--samples", type=int, default=4096)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    paths = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]
    functions = read_functions(paths)
    netlist = Netlist(args.netlist)
    spec = json.load(open(args.points))
    simulator = Simulator(netlist, functions, args.samples)

    found = {}
    rounds = [signatures(netlist, simulator, spec, args.samples, seed) for seed in (1, 2)]
    mask = (1 << args.samples) - 1
    for point in spec["points"]:
        name = point["name"]
        candidates = None
        for targets, values in rounds:
            target = targets[name]
            if target in (0, mask):
                sys.exit(f"eco_points: {name} is constant in the samples; the groups do not exercise it")
            here = {(net, "+") for net, value in values.items() if value == target}
            here |= {(net, "-") for net, value in values.items() if value == ~target & mask}
            candidates = here if candidates is None else candidates & here
        found[name] = sorted(f"{sign}{net}" for net, sign in candidates)
        print(f"eco_points: {name}: {len(candidates)} nets", ", ".join(found[name][:6]))
        if point.get("required") and not candidates:
            sys.exit(f"eco_points: no net carries {name}")

    with open(args.out, "w") as handle:
        json.dump(found, handle, indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
