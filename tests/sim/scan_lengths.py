"""Write the scan bench's chain lengths (+chainN=L) from the stitcher's reports."""

import argparse
import re
import sys

CHAIN_LINE = re.compile(r"chain (\d+) clock (\S+) flops (\d+) first (\S+) last (\S+)(?: then (.+?))?(?: end (\S+))?$")


def read_report(path):
    """Chains of one report as {number: (flops, through)}, checked against the flops listed."""
    chains = {}
    listed = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("  ") and line.strip() and current is not None:
                listed[current] += 1
                continue
            match = CHAIN_LINE.fullmatch(line)
            if not match:
                sys.exit(f"{path}:{number}: line not understood: {line!r}")
            current = int(match.group(1))
            if current in chains:
                sys.exit(f"{path}:{number}: chain {current} given twice")
            through = match.group(6).split() if match.group(6) else []
            # a chain that leaves a block ends on one more flop of this level
            terminal = 1 if match.group(7) else 0
            chains[current] = (int(match.group(3)), through, terminal)
            listed[current] = 0
    if not chains:
        sys.exit(f"{path}: no chain")
    for chain, (flops, _, _) in chains.items():
        if listed[chain] != flops:
            sys.exit(f"{path}: chain {chain} gives {flops} flops and lists {listed[chain]}")
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"{path}: chains {sorted(chains)} are not numbered from 0")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="scan_chains.rpt of the level simulated")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="report of a hardened block that chains pass through")
    parser.add_argument("--instance", action="append", default=[], metavar="PATTERN=CELL",
                        help="instances (regular expression) of that block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    blocks = {}
    for item in args.block:
        cell, path = item.split("=", 1)
        blocks[cell] = read_report(path)
    instances = []
    for item in args.instance:
        pattern, cell = item.split("=", 1)
        if cell not in blocks:
            sys.exit(f"no report given for {cell}")
        instances.append((re.compile(pattern), cell))

    # A chain that enters a block at its first scan input runs through every
    # chain of that block in series, as the RTL links them.
    lines = []
    for chain, (flops, through, terminal) in sorted(read_report(args.report).items()):
        length = flops + terminal
        for pin in through:
            instance, port = pin.split("/", 1)
            cells = [cell for pattern, cell in instances if pattern.fullmatch(instance)]
            if len(cells) != 1:
                sys.exit(f"chain {chain} passes {pin}, which names no block given")
            if port != "scan_in[0]":
                sys.exit(f"chain {chain} enters {instance} at {port}, not at its first chain")
            block = blocks[cells[0]]
            length += sum(block_flops for block_flops, _, _ in block.values())
            print(f"chain {chain}: {flops} flops, then {instance} ({cells[0]}, {len(block)} chains), {length} in all")
        if not through:
            print(f"chain {chain}: {flops} flops")
        lines.append(f"+chain{chain}={length}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
