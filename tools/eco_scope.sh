#!/usr/bin/env bash
# usage: tools/eco_scope.sh RELEASE_NETLIST ECO_NETLIST SCOPE_LIST WORK_DIR
set -euo pipefail

release=$(realpath "$1")
eco=$(realpath "$2")
scope=$(realpath "$3")
work=$(realpath -m "$4")
lib_dir=${ASAP7_LIB_DIR:?}
threads=${EQ_THREADS:-4}
wall=${EQ_WALL:-600}
top=${EQ_TOP:-nfa_tile}
clocks=${EQ_CLOCKS:-core_clk}
read -r -a macro_libs <<< "${EQ_MACRO_LIBS:-}"
[[ $wall -ge 1 ]] || { echo "eco_scope: a wall budget of $wall s is no budget" >&2; exit 1; }

libs=()
for vt in L R; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz")
done
for lib in "${macro_libs[@]}"; do
  libs+=("$(realpath "$lib")")
done

# The checker refuses inputs in its own folder and paths through links, so
# it runs in the real folder with every input one level below.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# Both netlists lose their scan outputs. A second pair also has the data pin
# of every listed register cut to an input of its own, so that a proof of
# that pair covers every other point.
python3 - "$release" "$eco" "$scope" <<'EOF'
import re, sys

release, eco, scope = sys.argv[1:]
registers = [line.split(None, 1)[1].strip() for line in open(scope) if line.startswith("register ")]
clocks = dict(line.split()[1:3] for line in open(scope) if line.startswith("clock "))

def without_scan_out(text):
    head, rest = text.split(");", 1)
    head = re.sub(r",\s*scan_out\b", "", head)
    head = re.sub(r"\bscan_out\s*,\s*", "", head)
    rest = re.sub(r"\boutput(\s+\[[^]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", rest)
    return head + ");" + rest

def cut(text, path):
    for index, name in enumerate(registers):
        # escaped names carry a backslash, plain ones stand alone before the pins
        marks = [match.start() for match in re.finditer(
            rf"\\{re.escape(name)} |(?<=\s){re.escape(name)} \(", text)]
        if len(marks) != 1:
            sys.exit(f"eco_scope: {name} is not in {path} exactly once")
        start = marks[0]
        end = text.index(";", start)
        body, count = re.subn(r"\.D\([^()]*\)", f".D(scope_cut[{index}])", text[start:end])
        if count != 1:
            sys.exit(f"eco_scope: {name} in {path} has {count} data pins")
        # a register that takes a clock in the change takes the port in both
        if name in clocks:
            body, count = re.subn(r"\.CLK\([^()]*\)", f".CLK({clocks[name]})", body)
            if count != 1:
                sys.exit(f"eco_scope: {name} in {path} has {count} clock pins")
        text = text[:start] + body + text[end:]
    head, rest = text.split(");", 1)
    return f"{head},\n    scope_cut);\n input [{len(registers) - 1}:0] scope_cut;" + rest

for path, name in ((release, "release"), (eco, "eco")):
    text = without_scan_out(open(path).read())
    open(f"in/{name}.v", "w").write(text)
    open(f"in/{name}_cut.v", "w").write(cut(text, path))
print(f"eco_scope: {len(registers)} registers listed, their data pins cut in the second pair")
EOF

# one job for each pair
write_job() {
  {
    echo "input_paths: ['in/$2.v', 'in/$3.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]:0:${#libs[@]}-1}"
    printf "'%s']\n" "${libs[-1]}"
    echo "registers: paired"
    echo "clock: [${clocks// /, }]"
    [[ $clocks == *" "* ]] && echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "max_reported_differences: 100000"
    echo "report_json: '$1.json'"
    echo "log_file: '$1.log'"
  } > "$1.yaml"
}
write_job cut release_cut eco_cut
write_job full release eco

# The checker keeps its own budget. The outer limit catches a hang past it.
run_job() {
  local status=0
  timeout $((wall + 60)) eqcheck --config "$1.yaml" > "$1.out" 2>&1 || status=$?
  echo "$status" > "$1.status"
  grep -E "Verdict" "$1.out" | sed "s/^/$1: /" || true
  if [[ $status -eq 124 ]]; then
    echo "$1: timed out after $((wall + 60)) s" | tee -a "$1.out"
  fi
}
run_job cut
run_job full

# The cut pair must be proved equal, and the full pair must differ at exactly
# the listed data pins, with no point left open. A report that lacks a field
# counts as a fault.
python3 - "$scope" <<'EOF'
import json, sys

scope = sys.argv[1]
registers = {line.split(None, 1)[1].strip() for line in open(scope) if line.startswith("register ")}
ports = {line.split(None, 1)[1].strip() for line in open(scope) if line.startswith("port ")}
expected = {f"{name}:data" for name in registers}
expected |= {f"{line.split()[1]}:clock" for line in open(scope) if line.startswith("clock ")}
faults = []
reports = {}

for job in ("cut", "full"):
    status = int(open(f"{job}.status").read())
    try:
        report = json.load(open(f"{job}.json"))
    except (OSError, ValueError) as error:
        faults.append(f"{job}: no report ({error}), exit {status}")
        continue
    reports[job] = (status, report)
    for design in report.get("designs", []):
        try:
            points = design["compare_points"]
            left = {key: points[key] for key in ("one_sided", "open", "broken", "agreed_open", "cell_mismatch")}
            left.update(points["skipped"])
            left["one_sided_inputs"] = design["free_variables"]["one_sided"]
        except KeyError as error:
            faults.append(f"{job}: report lacks {error}")
            continue
        left = {key: value for key, value in left.items() if value}
        if left:
            faults.append(f"{job}: {design.get('role')} has points not compared: {left}")


def check_cut(status, report):
    if status != 0 or report["verdict"] != "EQUIVALENT":
        faults.append(f"cut: {report['verdict']} (exit {status}): {report['why']}")
        for difference in report["comparison"].get("differences", []):
            faults.append(f"cut: differs outside the list: {difference['golden']}")


def check_full(status, report):
    comparison = report["comparison"]
    found = {difference["golden"] for difference in comparison["differences"]}
    renamed = [d["golden"] for d in comparison["differences"] if d["golden"] != d["candidate"]]
    undecided = report["diagnosis"]["undecided"]
    if status != 1 or report["verdict"] != "NOT-EQUIVALENT":
        faults.append(f"full: {report['verdict']} (exit {status}): {report['why']}")
    if comparison["differences_truncated"] or renamed or undecided:
        faults.append(f"full: list cut short {comparison['differences_truncated']}, "
                      f"pairs under other names {renamed[:4]}, undecided {undecided}")
    for point in sorted(found - expected):
        faults.append(f"full: differs but not listed: {point}")
    for point in sorted(expected - found):
        faults.append(f"full: listed but not found to differ: {point}")
    for port in sorted(ports & found):
        faults.append(f"full: listed port differs: {port}")

    points = comparison["compare_points_compared"]
    cut_status, cut = reports.get("cut", (None, None))
    if cut is None or cut["comparison"]["compare_points_compared"] != points or comparison["compare_points_comparable"] != points:
        faults.append(f"compare points: {cut and cut['comparison']['compare_points_compared']} in the cut pair, "
                      f"{points} of {comparison['compare_points_comparable']} in the full pair")
    equal = points - len(found) if cut_status == 0 else "none"
    print(f"eco_scope: {points} compare points ({report['counted']['outputs_compared']} outputs), {equal} proved "
          f"equal, {len(found & expected)} of {len(expected)} listed differences found, {len(found - expected)} "
          f"unlisted, {undecided} undecided; listed ports found to differ: {len(ports & found)} of {len(ports)}")


for job, check in (("cut", check_cut), ("full", check_full)):
    if job not in reports:
        continue
    status, report = reports[job]
    try:
        check(status, report)
        print(f"eco_scope: {job} pair took {report['resources']['wall_s']:.1f} s")
    except (KeyError, TypeError) as error:
        faults.append(f"{job}: report lacks {error} (exit {status}, {report.get('verdict')}: {report.get('why')})")

for fault in faults[:40]:
    print(f"eco_scope: FAIL {fault}")
if len(faults) > 40:
    print(f"eco_scope: FAIL and {len(faults) - 40} more")
if faults:
    sys.exit(1)
print("eco_scope: the two netlists differ at exactly the listed points")
EOF
