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
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ok    $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
  grep -E '^(PASS|FAIL|OPEN|N/A) |^ +(fail|note: survivor)|^SIGNOFF ' "$log" | head -n 40 | sed 's/^/      /' || true
}

# specification's limits and the reference model
step lock signoff lock
step model-unit make model-test
step vectors python3 model/gen_cases.py --check

# function at both levels
step function-tile signoff run signoff/nfa_tile.toml --only lock,design,bench,mutants -j "$jobs" \
  --out build/ci/signoff-tile
step function-cluster signoff run signoff/nfa_cluster.toml --only lock,design,bench,mutants -j "$jobs" \
  --out build/ci/signoff-cluster

# tile through placement, its checks and its equivalence
step synth-tile make synth-tile
step flow-check-test make flow-check-test
step flow-tile make flow-tile-check
step early-tile make flow-tile-early
step eq-tile make eq-tile

# top level on its synthesized netlist
step synth-cluster make synth-cluster
step early-cluster make early-cluster

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
