"""Static IR drop of both levels at a multiple of full load: the loads of each level, then their sum per rail."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")
LEVELS = ("top", "tile")

SRAM_CELLS = ("fakeram7_256x256", "fakeram_256x128")

# the specification's shares of the drop at full load, section Power and IR drop
BUDGET_PCT = {"top": 1.8, "tile": 0.6}


def plain(name):
    return name.replace("\\", "")


def loads(args):
    summary = json.loads(Path(args.summary).read_text())
    ir = summary.get("ir")
    if not ir or summary.get("input_failures", ["no list of faults"]):
        sys.exit(f"ir_budget: the power summary has no sound full-load analysis: {summary.get('input_failures')}")
    tiles = ir["tiles"]
    levels = ["tile"] if ir["top_as_rtl"] else list(LEVELS)
    out = Path(args.out)

    # standard cells, each tile copy summed into its instance at the top
    top = {}
    copies = {tile: {} for tile in tiles}
    macros = set()
    for line in Path(ir["instances"]).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"ir_budget: unparsed line {line!r} in {ir['instances']}")
        name = plain(fields[0])
        head, _, rest = name.partition("/")
        if head in copies and rest:
            copies[head][rest] = float(fields[5])
        else:
            top[name] = top.get(name, 0.0) + float(fields[5])
            if fields[1] in SRAM_CELLS:
                macros.add(name)
    for tile, cells in copies.items():
        if not cells:
            sys.exit(f"ir_budget: no cells of {tile} in {ir['instances']}")
        top[tile] = sum(cells.values())

    # SRAMs at their full figure in place of their Liberty's
    if "top" in levels:
        for macro in ir["sram"]:
            name = plain(macro["instance"]).replace("/", ".")
            if name not in macros:
                sys.exit(f"ir_budget: SRAM {name} is no macro of the top's netlist")
            top[name] = macro["mw_full"] * 1e-3
            macros.remove(name)
        if macros:
            sys.exit(f"ir_budget: no estimate for the SRAMs {sorted(macros)}")

    # The tile's drop is taken with the loads of its busiest copy.
    busiest = max(tiles, key=lambda tile: top[tile])
    for level, cells in (("top", top), ("tile", copies[busiest])):
        if level in levels:
            with open(out / f"{level}.loads.tsv", "w") as handle:
                for name, watts in cells.items():
                    handle.write(f"{name}\t{watts * args.scale:.6e}\n")

    # bump points, each fed at the rail's voltage
    if "top" in levels:
        sources = tomllib.loads(Path(args.sources).read_text())["power"]["sources"]
        for net in NETS:
            points = sources.get(net, [])
            if not points or any(layer != "M9" for layer, _, _ in points):
                sys.exit(f"ir_budget: {args.sources} gives no M9 bump points for {net}")
            volts = ir["voltage"] if net == "VDD" else 0.0
            with open(out / f"top.{net}.vsrc", "w") as handle:
                for _, x, y in points:
                    handle.write(f"{x},{y},{args.bump_size},{volts}\n")

    setting = {"corner": ir["corner"], "voltage": ir["voltage"], "scale": args.scale, "levels": levels,
               "busiest_tile": busiest, "tile_w": sum(copies[busiest].values()) * args.scale,
               "sram_note": "the top's loads hold the SRAM estimates"}
    if "top" in levels:
        setting["top_w"] = sum(top.values()) * args.scale
    (out / "setting.json").write_text(json.dumps(setting, indent=1) + "\n")
    (out / "volts.txt").write_text(f"{ir['voltage']}\n")
    print(f"ir_loads: {args.scale} times full load at {ir['corner']} ({ir['voltage']} V): "
          + (f"top {setting['top_w'] * 1e3:.3f} mW with the SRAM estimates, " if "top" in levels else "")
          + f"tile {busiest} {setting['tile_w'] * 1e3:.3f} mW")
    return 0


def analysis(path):
    """Worst drop in volts, supply and total power of one analysis log."""
    text = Path(path).read_text()
    figures = {}
    for key, label in (("power", "Total power"), ("supply", "Supply voltage"), ("drop", "Worstcase IR drop")):
        match = re.search(label + r"\s*:\s*([-+0-9.eE]+)", text)
        if not match:
            raise ValueError(f"{path}: no line '{label}'")
        figures[key] = float(match.group(1))
    loaded = re.search(r"^ir_loads: ([-+0-9.eE]+) W", text, re.M)
    if not loaded:
        raise ValueError(f"{path}: no line of loads")
    figures["loads"] = float(loaded.group(1))
    return figures


def check(args):
    folder = Path(args.dir)
    setting = json.loads((folder / "setting.json").read_text())
    volts = setting["voltage"]
    failures = []
    drops = {net: {} for net in NETS}
    for net in NETS:
        for level in setting["levels"]:
            log = folder / f"{level}.{net}.log"
            if not (folder / f"{level}.{net}.voltage.csv").is_file() or not log.is_file():
                failures.append(f"{level} {net}: the analysis did not finish")
                continue
            try:
                figures = analysis(log)
            except ValueError as error:
                failures.append(str(error))
                continue
            if abs(figures["power"] - figures["loads"]) > 1e-2 * figures["loads"]:
                failures.append(f"{level} {net}: {figures['power']:.4e} W analysed, {figures['loads']:.4e} W loaded")
            drops[net][level] = figures["drop"]
            share = BUDGET_PCT[level] * setting["scale"]
            if figures["drop"] / volts * 100 > share:
                failures.append(f"{level} {net}: {figures['drop'] / volts:.2%} of {volts} V, over its share of {share:.2f}%")
        if len(drops[net]) == len(LEVELS):
            total = sum(drops[net].values())
            if total / volts * 100 > args.limit:
                failures.append(f"{net}: {total / volts:.2%} of {volts} V, over {args.limit}%")
    incomplete = [f"{level}: no layout of this level was analysed" for level in LEVELS if level not in setting["levels"]]

    def cell(net, level):
        drop = drops[net].get(level)
        return f"{'-':>8} {'-':>7}" if drop is None else f"{drop * 1e3:>8.2f} {drop / volts:>7.2%}"

    lines = [f"static IR drop at {setting['scale']} times full load, {setting['corner']}, {volts} V; "
             + (f"top {setting['top_w'] * 1e3:.3f} mW with SRAM estimates, " if "top_w" in setting else "")
             + f"tile {setting['busiest_tile']} {setting['tile_w'] * 1e3:.3f} mW", ""]
    lines.append(f"{'rail':<5} {'top mV':>8} {'top %':>7} {'tile mV':>8} {'tile %':>7} {'sum mV':>8} {'sum %':>7} "
                 f"{'limit %':>8}")
    for net in NETS:
        total = sum(drops[net].values()) if len(drops[net]) == len(LEVELS) else None
        lines.append(f"{net:<5} {cell(net, 'top')} {cell(net, 'tile')} "
                     + (f"{total * 1e3:>8.2f} {total / volts:>7.2%}" if total is not None else f"{'-':>8} {'-':>7}")
                     + f" {args.limit:>8.1f}")
    lines.append("")
    lines.append("shares of the specification at this load: "
                 + ", ".join(f"{level} {pct * setting['scale']:.2f}%" for level, pct in BUDGET_PCT.items()))
    lines.extend(f"failed: {text}" for text in failures)
    lines.extend(f"not analysed: {text}" for text in incomplete)
    verdict = "FAIL" if failures else "INCOMPLETE" if incomplete else "PASS"
    lines.append(f"IR DROP {verdict}")
    text = "\n".join(lines) + "\n"
    (folder / "ir_report.txt").write_text(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("loads")
    write.add_argument("--summary", required=True)
    write.add_argument("--sources", required=True, help="the top's sign-off configuration with its bump points")
    write.add_argument("--scale", type=float, default=1.25)
    write.add_argument("--bump-size", type=float, default=0.0, help="side of each feed in um; 0 feeds one point")
    write.add_argument("--out", required=True)
    judge = commands.add_parser("check")
    judge.add_argument("--dir", required=True)
    judge.add_argument("--limit", type=float, default=3.0)
    args = parser.parse_args()
    return loads(args) if args.command == "loads" else check(args)


if __name__ == "__main__":
    sys.exit(main())
