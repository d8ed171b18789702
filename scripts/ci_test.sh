#!/usr/bin/env bash
# the project's test command: each step runs even when an earlier one fails
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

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
  grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF ' "$log" | sed 's/^/      /' || true
}

step lock signoff lock
step model-unit make model-test
step function-tile signoff run signoff/nfa_tile.toml --only lock,design,bench,mutants --out build/ci/signoff-tile
step function-cluster signoff run signoff/nfa_cluster.toml --only lock,design,bench,mutants --out build/ci/signoff-cluster

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
