"""Idle and two-tile power against full load, from the power analysis of the testbench's runs."""

import argparse
import json
import re
import sys
from pathlib import Path

RUNS = ("idle", "two_tiles", "workload")
FULL_LOAD = "workload"

# the specification's limits on standard-cell power, as shares of full load
LIMITS = {"idle": 0.15, "two_tiles": 0.40}

# The SRAM models carry no power. Each macro is given the requirements'
# figure for a read in every cycle, scaled by its share of cycles with the
# enable asserted, since a macro with its enable low makes no access. The IR
# loads take the full figure, as the specification counts them at full load.
SRAM_MW = {256: 4.0, 128: 1.5}
SRAM_KIND = {256: "class", 128: "context"}
SRAM_COUNT = 12

# The macros' Liberty gives their clock pins an internal power that stands
# for no real figure, so it is taken out of every standard-cell sum.
SRAM_CELLS = ("fakeram7_256x256", "fakeram_256x128")

NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
READ_BIT = re.compile(r"^rd_out\\?\[(\d+)\\?\]$")


class Failures(list):
    def check(self, condition, text):
        if not condition:
            self.append(text)
        return condition


def saif_macros(path):
    """Duration in seconds and, for every instance with an SRAM's pins, its read width and enable share."""
    duration = None
    scale = None
    stack = []
    macros = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                stack.append({"name": line.split(None, 1)[1], "enable": None, "width": 0})
            elif line == ")":
                if stack:
                    node = stack.pop()
                    if node["enable"] is not None and node["width"]:
                        path_name = "/".join(item["name"] for item in stack[2:] + [node]).replace("\\", "")
                        macros.append((path_name, node["width"], node["enable"]))
            elif line.startswith("(DURATION "):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(TIMESCALE "):
                number, unit = re.match(r"\(TIMESCALE (\d+) (\w+)\)", line).groups()
                scale = int(number) * {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[unit]
            elif stack and line.startswith("(") and line != "(NET" and not line.startswith("(PORT"):
                match = NET_LINE.match(line)
                if not match:
                    raise ValueError(f"{path}: unparsed line {line!r}")
                name = match.group(1)
                if name == "ce_in":
                    stack[-1]["enable"] = int(match.group(3))
                bit = READ_BIT.match(name)
                if bit:
                    stack[-1]["width"] = max(stack[-1]["width"], int(bit.group(1)) + 1)
    if duration is None or scale is None:
        raise ValueError(f"{path}: no DURATION or TIMESCALE")
    return duration * scale, [(name, width, high / duration) for name, width, high in macros]


SRAM_LINE = re.compile(r"^FIGURE sram (u_c(?:ls|tx)_mem\d) reads (\d+) writes (\d+)$")
CYCLES_LINE = re.compile(r"^FIGURE power_cycles (\d+)$")
SHORT_NAME = re.compile(r"(u_c(?:ls|tx)_mem\d)")


def sram_accesses(path):
    """Core cycles of the window and the reads and writes of each macro, counted at its pins in the simulation."""
    cycles = None
    accesses = {}
    for line in Path(path).read_text().splitlines():
        match = CYCLES_LINE.match(line)
        if match:
            cycles = int(match.group(1))
        match = SRAM_LINE.match(line)
        if match:
            accesses[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not cycles or len(accesses) != SRAM_COUNT:
        raise ValueError(f"{path}: no count of the window's cycles or of all {SRAM_COUNT} SRAMs")
    return cycles, accesses


def counts(path, pattern):
    """Every line of a short report, each as a name and a count."""
    found = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = pattern.match(line.strip())
        if not match:
            raise ValueError(f"{path}: unparsed line {line!r}")
        found[match.group(1)] = int(match.group(2))
    return found


ACTIVITY_LINE = re.compile(r"^(\w+)\s+(\d+)$")
PARASITIC_LINE = re.compile(r"^(?:(nets|open drivers) (\d+)|Found (\d+) (unannotated|partially unannotated) drivers\.)$")


def activity(path):
    """Pins annotated from the activity file, and all pins."""
    found = counts(path, ACTIVITY_LINE)
    if "unannotated" not in found or "saif" not in found:
        raise ValueError(f"{path}: no count of annotated and unannotated pins")
    return found["saif"], sum(found.values())


def parasitics(path):
    """Drivers with loads and without parasitics, and all nets."""
    found = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = PARASITIC_LINE.match(line.strip())
        if not match:
            raise ValueError(f"{path}: unparsed line {line!r}")
        if match.group(1):
            found[match.group(1)] = int(match.group(2))
        else:
            found[match.group(4)] = int(match.group(3))
    if set(found) != {"nets", "open drivers", "unannotated", "partially unannotated"}:
        raise ValueError(f"{path}: no count of nets, of unannotated drivers or of open drivers")
    return found["unannotated"] + found["partially unannotated"] - found["open drivers"], found["nets"]


COMPONENTS = ("internal", "switching", "leakage", "total")


def level_power(path, tiles):
    """Standard-cell power in watts of the top's own cells and of each tile copy, by component, and the macros' power."""
    levels = {level: dict.fromkeys(COMPONENTS, 0.0) for level in ["top"] + list(tiles)}
    cells = {tile: 0 for tile in tiles}
    macros = 0.0
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 6:
            raise ValueError(f"{path}: unparsed line {line!r}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise ValueError(f"{path}: unparsed line {line!r}") from None
        head = fields[0].split("/", 1)[0]
        if fields[1] in SRAM_CELLS:
            macros += values[3]
            continue
        if head in cells and "/" in fields[0]:
            level = head
            cells[head] += 1
        else:
            level = "top"
        for component, value in zip(COMPONENTS, values):
            levels[level][component] += value
    return levels, cells, macros


def nominal_voltage(liberty, corner):
    text = (Path(liberty) / f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib").read_text()
    return float(re.search(r"nom_voltage\s*:\s*([\d.]+)", text).group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="power analysis results")
    parser.add_argument("--sim", required=True, help="activity files and simulation logs")
    parser.add_argument("--judge", default="SS")
    parser.add_argument("--report", default="TT")
    parser.add_argument("--min-annotated", type=float, default=0.99,
                        help="least share of pins with simulated activity and of nets with parasitics")
    parser.add_argument("--max-half-change", type=float, default=0.01,
                        help="largest change of a run's power at the judged corner when its window is halved")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty, for the supply of each corner")
    parser.add_argument("--tiles", nargs="+", required=True, help="tile copies of the cluster")
    parser.add_argument("--top-as-rtl", action="store_true", help="the top ran as RTL, so only the tiles were analysed")
    args = parser.parse_args()

    results = Path(args.dir)
    failures = Failures()
    over = Failures()
    tiles = args.tiles
    parts = tiles if args.top_as_rtl else ["nfa_cluster"]
    corners = (args.judge, args.report)
    windows = [run for run in RUNS] + [f"{run}.half" for run in RUNS]
    cases = [(run, corner) for corner in corners for run in RUNS] + [(FULL_LOAD, "FF")]
    cases += [(f"{run}.half", args.judge) for run in RUNS]

    # activity windows and SRAM accesses
    runs = {}
    for run in windows:
        saif = Path(args.sim) / f"{run}.saif"
        log = Path(args.sim) / f"{run}.log"
        if not failures.check(saif.is_file() and log.is_file(), f"missing input {saif} or {log}"):
            continue
        try:
            seconds, macros = saif_macros(saif)
            cycles, accesses = sram_accesses(log)
        except ValueError as error:
            failures.append(str(error))
            continue
        failures.check(len(macros) == SRAM_COUNT, f"{run}: {len(macros)} SRAMs in the activity file, not {SRAM_COUNT}")
        sram = []
        for instance, width, share in macros:
            short = SHORT_NAME.search(instance)
            if not failures.check(short and short.group(1) in accesses and width in SRAM_MW,
                                  f"{run}: SRAM {instance} of {width} bits has no count or no estimate"):
                continue
            reads, writes = accesses[short.group(1)]
            access_share = (reads + writes) / cycles
            failures.check(abs(access_share - share) <= 0.01,
                           f"{run}: {instance} enabled in {share:.2%} of the activity file, "
                           f"{access_share:.2%} of the counted cycles")
            sram.append({"instance": instance, "name": short.group(1), "kind": SRAM_KIND[width], "reads": reads,
                         "writes": writes, "read_share": reads / cycles, "access_share": access_share,
                         "mw_estimate": SRAM_MW[width] * access_share, "mw_full": SRAM_MW[width]})
        class_shares = [item["read_share"] for item in sram if item["kind"] == "class"]
        runs[run] = {"window_ns": seconds * 1e9, "cycles": cycles, "sram": sram,
                     "sram_mw_estimate": sum(item["mw_estimate"] for item in sram),
                     "class_read_share": sum(class_shares) / len(class_shares) if class_shares else 0.0,
                     "class_macros_reading": sum(1 for share in class_shares if share > 0)}

    # standard-cell power of each case
    power = {}
    for run, corner in cases:
        name = f"{run}.{corner}"
        files = [results / f"{name}.instances.tsv", results / f"{name}.parasitics.rpt"]
        files += [results / f"{name}.{part}.{kind}" for part in parts for kind in ("annotation.rpt", "power.json")]
        missing = [str(path) for path in files if not path.is_file()]
        if not failures.check(not missing, f"missing input {', '.join(missing)}"):
            continue
        try:
            levels, cells, macros = level_power(results / f"{name}.instances.tsv", tiles)
            unannotated, nets = parasitics(results / f"{name}.parasitics.rpt")
            pins = annotated = 0
            total = macro_group = 0.0
            for part in parts:
                part_annotated, part_pins = activity(results / f"{name}.{part}.annotation.rpt")
                annotated += part_annotated
                pins += part_pins
                groups = json.loads((results / f"{name}.{part}.power.json").read_text())
                total += groups["Total"]["total"] - groups["Macro"]["total"]
                macro_group += groups["Macro"]["total"]
        except (ValueError, KeyError, json.JSONDecodeError) as error:
            failures.append(f"{name}: {error}")
            continue
        if args.top_as_rtl:
            del levels["top"]
        whole = {component: sum(level[component] for level in levels.values()) for component in COMPONENTS}
        failures.check(all(cells.values()), f"{name}: no cells of {[tile for tile, count in cells.items() if not count]}")
        failures.check(pins > 0 and annotated / pins >= args.min_annotated,
                       f"{name}: {annotated} of {pins} pins have simulated activity, under {args.min_annotated:.0%}")
        failures.check(nets > 0 and 1 - unannotated / nets >= args.min_annotated,
                       f"{name}: {unannotated} of {nets} nets have no parasitics, over {1 - args.min_annotated:.0%}")
        failures.check(abs(macros - macro_group) <= 1e-3 * max(macro_group, total),
                       f"{name}: the SRAM instances sum to {macros:.6e} W, the macro group to {macro_group:.6e} W")
        failures.check(abs(whole["total"] - total) <= 1e-3 * total,
                       f"{name}: the instances sum to {whole['total']:.6e} W, the report to {total:.6e} W")
        power[name] = {"std_w": total, "levels_w": {level: values["total"] for level, values in levels.items()},
                       "components_w": {**levels, "whole": whole}, "macro_liberty_w": macros, "pins": pins,
                       "pins_annotated": annotated, "nets": nets, "nets_unannotated": unannotated}

    # A window is steady when its first half gives the same power.
    halving = {}
    for run in RUNS:
        whole, half = power.get(f"{run}.{args.judge}"), power.get(f"{run}.half.{args.judge}")
        if whole and half:
            change = half["std_w"] / whole["std_w"] - 1
            halving[run] = change
            failures.check(abs(change) <= args.max_half_change,
                           f"{run}: the first half of the window gives {change:+.2%}, over {args.max_half_change:.0%}")
        else:
            failures.append(f"{run}: no halving test")

    # ratios
    ratios = {}
    for corner in corners:
        full = power.get(f"{FULL_LOAD}.{corner}")
        for run, limit in LIMITS.items():
            case = power.get(f"{run}.{corner}")
            if full and case:
                ratio = case["std_w"] / full["std_w"]
                ratios.setdefault(corner, {})[run] = ratio
                if corner == args.judge:
                    over.check(ratio <= limit, f"{run} at {corner}: {ratio:.1%} of full load, over {limit:.0%}")
            elif corner == args.judge:
                failures.append(f"{run} at {corner}: no ratio")

    # an idle tile's class SRAM takes no reads
    if "idle" in runs:
        over.check(runs["idle"]["class_macros_reading"] == 0,
                   f"idle: {runs['idle']['class_macros_reading']} class SRAMs read")
    if "two_tiles" in runs:
        over.check(runs["two_tiles"]["class_macros_reading"] <= 2,
                   f"two_tiles: {runs['two_tiles']['class_macros_reading']} class SRAMs read")

    # The drop is judged at the corner where full load draws most, SRAM
    # estimates included.
    ir = None
    sram_full = sum(item["mw_full"] for item in runs.get(FULL_LOAD, {}).get("sram", []))
    loaded = {corner: power[f"{FULL_LOAD}.{corner}"]["std_w"] * 1e3 + sram_full
              for corner in (args.judge, args.report, "FF") if f"{FULL_LOAD}.{corner}" in power}
    if loaded and FULL_LOAD in runs:
        corner = max(loaded, key=loaded.get)
        ir = {"corner": corner, "voltage": nominal_voltage(args.liberty, corner),
              "instances": str(results / f"{FULL_LOAD}.{corner}.instances.tsv"), "top_as_rtl": args.top_as_rtl,
              "tiles": tiles, "sram": runs[FULL_LOAD]["sram"], "total_mw_estimate": loaded[corner]}

    incomplete = []
    if args.top_as_rtl:
        incomplete.append("the top ran as RTL, so its own cells are not in these sums")

    # report
    scope = "the eight tile copies" if args.top_as_rtl else "the cluster"
    lines = [f"power of {scope}, standard cells from the simulated activity with parasitics; "
             "SRAM figures are estimates", ""]
    lines.append(f"{'run':<10} {'cycles':>6} {'pins simulated':>14} "
                 + " ".join(f"{corner + ' std mW':>10}" for corner in corners)
                 + f" {'half ' + args.judge:>9} {'SRAM mW (estimate)':>18} {'class reads':>11}")
    for run in RUNS:
        if run not in runs:
            continue
        shares = [power[f"{run}.{corner}"] for corner in corners if f"{run}.{corner}" in power]
        simulated = min((item["pins_annotated"] / item["pins"] for item in shares), default=0.0)
        lines.append(f"{run:<10} {runs[run]['cycles']:>6} {simulated:>14.2%} "
                     + " ".join(f"{power[f'{run}.{corner}']['std_w'] * 1e3:>10.3f}" if f"{run}.{corner}" in power
                                else f"{'missing':>10}" for corner in corners)
                     + (f" {halving[run]:>+9.2%}" if run in halving else f" {'missing':>9}")
                     + f" {runs[run]['sram_mw_estimate']:>18.3f} {runs[run]['class_read_share']:>11.1%}")
    lines.append("")
    lines.append(f"{'ratio of standard-cell power':<30} {'limit':>6} "
                 + " ".join(f"{corner + (' (judged)' if corner == args.judge else ''):>12}" for corner in corners))
    for run, limit in LIMITS.items():
        lines.append(f"{run + ' / full load':<30} {limit:>6.0%} "
                     + " ".join(f"{ratios[corner][run]:>12.1%}" if run in ratios.get(corner, {}) else f"{'missing':>12}"
                                for corner in corners))
    for run in RUNS:
        if run in runs:
            lines.append("")
            lines.append(f"{run}, SRAM accesses in {runs[run]['cycles']} cycles (reads/writes): "
                         + ", ".join(f"{item['name']} {item['reads']}/{item['writes']}" for item in runs[run]["sram"]))
        for corner in corners:
            case = power.get(f"{run}.{corner}")
            if not case:
                continue
            lines.append(f"{run} at {corner} by level, mW (internal, switching, leakage, total):")
            for level, values in case["components_w"].items():
                lines.append(f"  {level:<8} " + " ".join(f"{values[component] * 1e3:>8.3f}" for component in COMPONENTS))
    if ir:
        lines.append("")
        lines.append("full load with every SRAM at its full figure, mW (estimate): "
                     + ", ".join(f"{corner} {value:.3f}" for corner, value in loaded.items())
                     + f"; the IR drop is taken at {ir['corner']}")
    lines.append("")
    lines.extend(f"failed: {text}" for text in failures + over)
    lines.extend(f"not analysed: {text}" for text in incomplete)
    verdict = "FAIL" if failures or over else "INCOMPLETE" if incomplete else "PASS"
    lines.append(f"POWER RATIOS {verdict}")
    text = "\n".join(lines) + "\n"
    (results / "power_report.txt").write_text(text)
    print(text, end="")

    summary = {"scope": "tiles" if args.top_as_rtl else "cluster", "judged_at": args.judge,
               "reported_at": args.report, "runs": runs, "power": power, "ratios": ratios, "halving": halving,
               "limits": LIMITS, "ir": ir, "input_failures": list(failures), "limit_failures": list(over),
               "incomplete": incomplete, "verdict": verdict,
               "sram_note": "SRAM figures are estimates from the stated per-macro power"}
    (results / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
