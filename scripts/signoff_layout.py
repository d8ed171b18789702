#!/usr/bin/env python3
"""Stop unless a sign-off folder holds the netlist and parasitics of the given layout."""

import argparse
import hashlib
import json
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True, help="the sign-off run's --out folder")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="the level's final DEF")
    args = parser.parse_args()

    needed = [args.out / "report.json", args.out / "layout" / "final.v", args.layout]
    needed += [args.out / "parasitics" / f"{corner}.spef" for corner in CORNERS]
    missing = [str(path) for path in needed if not path.is_file() or path.stat().st_size == 0]
    if missing:
        print(f"signoff_layout: missing {', '.join(missing)}; run the level's sign-off first")
        return 1

    try:
        inputs = json.loads((args.out / "report.json").read_text())["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        print(f"signoff_layout: unparsed {args.out / 'report.json'}: {error}")
        return 1
    read = [digest for name, digest in inputs.items() if Path(name).resolve() == args.layout.resolve()]
    if len(read) != 1:
        print(f"signoff_layout: the sign-off run in {args.out} did not read {args.layout}")
        return 1

    digest = hashlib.sha256(args.layout.read_bytes()).hexdigest()
    if read[0] != digest:
        print(f"signoff_layout: the sign-off run in {args.out} read another {args.layout.name} "
              f"({read[0][:12]}, now {digest[:12]}); run it again on this layout")
        return 1
    print(f"signoff_layout: {args.out} read {args.layout} ({digest[:12]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
