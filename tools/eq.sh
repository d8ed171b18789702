#!/usr/bin/env bash
# usage: tools/eq.sh TOP NETLIST STAGES CLOCKS RESETS WORK_DIR RTL_FILES...
set -euo pipefail

top=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
clocks=$4
resets=$5
shift 5
work=$(realpath -m "$1")
shift
sources=("$@")
project=$PWD
lib_dir=${ASAP7_LIB_DIR:?}
threads=${EQ_THREADS:-4}

libs=()
for vt in L R; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz")
done
libs+=("$lib_dir/fakeram7_256x256.lib" "$lib_dir/fakeram_256x128.lib")

# The checker refuses inputs in its own folder and paths through links, so
# it runs in the real folder with every input one level below.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# reference without the scan outputs
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
(cd "$project" && gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}") > ref.log 2>&1

# netlist copy without the scan outputs
python3 - "$netlist" in/net.v <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
rest = re.sub(r"\boutput(\s+\[[^]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", rest)
open(sys.argv[2], "w").write(head + ");" + rest)
EOF
cp -r "$stages" in/stages

# job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]:0:${#libs[@]}-1}"
  printf "'%s']\n" "${libs[-1]}"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  if [[ $clocks == *,* ]]; then
    echo "control_rule: off"
  fi
  echo "reset: {$resets}"
  echo "reset_cycles: ${EQ_RESET_CYCLES:-4}"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: ${EQ_WALL:-3600}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

# only a proof passes
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
if [[ $status -ne 0 ]]; then
  echo "equivalence of $top: no proof (exit $status), see $work/run.log" >&2
  exit 1
fi
echo "equivalence of $top: proved"
