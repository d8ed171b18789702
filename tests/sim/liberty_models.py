"""Write Verilog models of the cells that a netlist uses, from their Liberty functions."""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, kind):
    """Yield (name, body) for each group `kind (name) { ... }` at any depth."""
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    for match in pattern.finditer(text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1).strip(), text[match.end():index - 1]


def top_groups(body, kind):
    """Groups of `kind` directly inside body, not inside a nested group."""
    found = []
    depth = 0
    index = 0
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    while index < len(body):
        char = body[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            match = pattern.match(body, index)
            if match:
                start = match.end()
                level = 1
                end = start
                while level:
                    if body[end] == "{":
                        level += 1
                    elif body[end] == "}":
                        level -= 1
                    end += 1
                found.append((match.group(1).strip(), body[start:end - 1]))
                index = end
                continue
        index += 1
    return found


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[A-Za-z0-9_ ()~&|^]+", text):
        raise ValueError(f"unknown operator in function {function!r}")
    return text


def model(name, body):
    pins = top_groups(body, "pin")
    inputs = [pin for pin, pin_body in pins if attribute(pin_body, "direction") == "input"]
    outputs = [(pin, pin_body) for pin, pin_body in pins if attribute(pin_body, "direction") == "output"]
    lines = [f"module {name} ({', '.join([pin for pin, _ in outputs] + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin, _ in outputs]

    # Flops and latches update with nonblocking assignments, so that every
    # edge of a clock through buffers and gates in zero time is seen before
    # any flop changes.
    flops = top_groups(body, "ff")
    for states, flop_body in flops:
        state, state_bar = [item.strip() for item in states.split(",")]
        clock = expression(attribute(flop_body, "clocked_on"))
        edge = "negedge" if clock.startswith("~") else "posedge"
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_bar} = ~{state};")
        lines.append(f"  always @({edge} {clock.lstrip('~').strip('() ')}) {state} <= "
                     f"{expression(attribute(flop_body, 'next_state'))};")

    gating = attribute(body, "clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate kind {gating} is not modelled")
        clock = [pin for pin, pin_body in pins if attribute(pin_body, "clock_gate_clock_pin") == "true"][0]
        enables = [pin for pin, pin_body in pins
                   if attribute(pin_body, "clock_gate_enable_pin") == "true"
                   or attribute(pin_body, "clock_gate_test_pin") == "true"]
        lines.append("  reg IQ;")
        lines.append(f"  always @(*) if (!{clock}) IQ <= {' | '.join(enables)};")

    if not flops and not gating and any(attribute(pin_body, "state_function") for _, pin_body in outputs):
        raise ValueError(f"{name}: sequential cell without a flop or clock gate")

    for pin, pin_body in outputs:
        function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
        if function is None:
            if name.startswith("TIELO"):
                function = "0"
            elif name.startswith("TIEHI"):
                function = "1"
            else:
                raise ValueError(f"{name}: output {pin} has no function")
        value = {"0": "1'b0", "1": "1'b1"}.get(function, None) or expression(function)
        lines.append(f"  assign {pin} = {value};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, action="append")
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    used = set()
    connected = set()
    for path in args.netlist:
        with open(path) as handle:
            text = handle.read()
        used |= set(re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s", text, re.M))
        connected |= set(re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s+\S+\s*\((?!\s*\)\s*;)", text, re.M))

    cells = {}
    for path in args.liberty:
        for name, body in groups(read_text(path), "cell"):
            if name in used and name not in cells:
                cells[name] = model(name, body)

    # Tap and filler cells have no Liberty and no pins in the netlist, so they
    # get empty modules.
    for name in used - connected - set(cells):
        cells[name] = f"module {name};\nendmodule\n"

    missing = sorted(used - set(cells))
    if missing:
        sys.exit(f"no Liberty cell for {', '.join(missing)}")
    with open(args.out, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n\n")
        for name in sorted(cells):
            handle.write(cells[name] + "\n")
    print(f"{len(cells)} cell models written to {args.out}")


if __name__ == "__main__":
    main()
