#!/usr/bin/env bash
# the project's test command: each step runs even when an earlier one fails
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

jobs="${CI_JOBS:-$(nproc)}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  local summary
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ok    $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), see $log"
  fi
  # sign-off verdicts where the step has them, else the log's last lines on a failure
  summary=$(grep -E '^(PASS|FAIL|OPEN|N/A) |^ +(fail|note: survivor)|^SIGNOFF ' "$log" | head -n 40)
  if [ -n "$summary" ]; then
    echo "$summary" | sed 's/^/      /'
  elif [ "$failed" -gt 0 ] && [ "${failures[-1]}" = "$name" ]; then
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# specification's limits, the reference model, the spare-cell scripts and the clock analysis script
step lock signoff lock
step model-unit make model-test
step spare-unit make spare-test
step analysis-unit make analysis-test
step vectors python3 model/gen_cases.py --check

# function at both levels
step function-tile signoff run signoff/nfa_tile.toml --only lock,design,bench,mutants,coverage -j "$jobs" \
  --out build/ci/signoff-tile
step function-cluster signoff run signoff/nfa_cluster.toml --only lock,design,bench,mutants,coverage -j "$jobs" \
  --out build/ci/signoff-cluster

# ECO 1 on a patched copy, beside the release. The tile's bench is the whole
# cluster testbench with the patched tile, so the cluster's own ECO bench,
# and the coverage and mutants of both, run in make signoff only.
step eco1-sources make eco1
step eco1-model-unit make eco1-model-test
step eco1-vectors make eco1-vectors-check
step function-tile-eco1 signoff run signoff/nfa_tile_eco1.toml --only lock,design,bench -j "$jobs" \
  --out build/ci/signoff-tile-eco1

# ECO 4 on ECO 3's patched copy, itself on ECO 2's, whose vectors still
# check both. They change the top alone, so the top's own bench and coverage
# run on it here; its mutants, which would take CI well past its time, run
# in make signoff with the rest of its sign-off.
step eco4-sources make eco4
step eco2-vectors make eco2-vectors-check
step eco4-model-unit make eco4-model-test
step function-cluster-eco4 signoff run signoff/nfa_cluster_eco4.toml --only lock,design,bench,coverage \
  -j "$jobs" --out build/ci/signoff-cluster-eco4

# tile through placement, its checks and its equivalence
step synth-tile make synth-tile
step flow-check-test make flow-check-test
step flow-tile make flow-tile-check
step early-tile make flow-tile-early
step eq-tile make eq-tile

# release 1.7's top on its synthesized netlist
step synth-cluster-eco4 make synth-cluster-eco4
step early-cluster-eco4 make early-cluster-eco4

[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
