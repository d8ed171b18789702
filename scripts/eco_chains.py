#!/usr/bin/env python3
"""The scan chain report of a layout after a spare flop is stitched in by
metal between two flops that follow each other in a chain."""

import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="chain report of the start")
    parser.add_argument("--after", required=True, help="flop that now feeds the spare")
    parser.add_argument("--spare", required=True)
    parser.add_argument("--before", required=True, help="flop that the spare now feeds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = []
    for line in open(args.report):
        if line.startswith("chain "):
            chains.append([line.rstrip("\n"), []])
        elif line.strip():
            if not chains:
                sys.exit(f"eco_chains: flop before any chain header in {args.report}")
            chains[-1][1].append(line.strip())

    placed = 0
    for chain in chains:
        names = [plain(name) for name in chain[1]]
        for index in range(len(names) - 1):
            if names[index] == args.after and names[index + 1] == args.before:
                chain[1].insert(index + 1, args.spare)
                header = chain[0]
                count = int(re.search(r"\bflops (\d+)\b", header).group(1))
                if count != len(names):
                    sys.exit(f"eco_chains: {header.split(' clock')[0]} counts {count} flops and lists {len(names)}")
                chain[0] = re.sub(r"\bflops \d+\b", f"flops {count + 1}", header)
                placed += 1
                print(f"eco_chains: {args.spare} goes between {args.after} and {args.before} in "
                      f"{header.split(' clock')[0]}, now {count + 1} flops")
    if placed != 1:
        sys.exit(f"eco_chains: {args.after} then {args.before} found in {placed} chains, not one")

    with open(args.out, "w") as handle:
        for header, names in chains:
            handle.write(header + "\n")
            handle.writelines(f"  {name}\n" for name in names)


if __name__ == "__main__":
    main()
