#!/usr/bin/env python3
"""Compare the cells that an ECO stage removed with the [frozen] except list
of its sign-off configuration, or print that list for the configuration."""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True, help="the stage's cells_removed.txt")
    parser.add_argument("--config", help="configuration whose except list must match")
    args = parser.parse_args()

    removed = sorted(line.split()[0] for line in open(args.removed) if line.strip())
    if not removed:
        sys.exit(f"eco_except: {args.removed} lists no cell")
    if not args.config:
        rows = [", ".join(f'"{name}"' for name in removed[start:start + 8]) for start in range(0, len(removed), 8)]
        print("except = [\n  " + ",\n  ".join(rows) + ",\n]")
        return

    with open(args.config, "rb") as handle:
        listed = tomllib.load(handle).get("frozen", {}).get("except")
    if listed is None:
        sys.exit(f"eco_except: {args.config} has no [frozen] except list")
    extra = sorted(set(listed) - set(removed))
    missing = sorted(set(removed) - set(listed))
    print(f"eco_except: {len(removed)} cells removed, {len(listed)} listed in {args.config}; "
          f"{len(missing)} removed but not listed, {len(extra)} listed but not removed")
    if extra or missing:
        sys.exit(f"eco_except: the list differs, e.g. {(missing + extra)[:5]}")


if __name__ == "__main__":
    main()
