#!/usr/bin/env bash
# make signoff: both levels from the checkout to GDS, the sign-off command at
# each level, the project's own scripts and the hand-off views. Every step
# runs even when an earlier one fails, so that one run lists all that fails.
set -uo pipefail
cd "$(dirname "$0")/.."

flow_work="${FLOW_WORK:-build/flow}"
jobs="${SIGNOFF_JOBS:-6}"
threads="${FLOW_THREADS:-8}"
log_dir="build/signoff-all"
mkdir -p "$log_dir"

tile_results="$flow_work/results/asap7/nfa_tile/base"
cluster_results="$flow_work/results/asap7/nfa_cluster/base"
make_args=(FLOW_WORK="$flow_work" FLOW_THREADS="$threads")

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="$log_dir/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ok    $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), see $log"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
  grep -E '^SIGNOFF ' "$log" | sed 's/^/      /'
}

# tile
step tile-layout make "${make_args[@]}" synth-tile flow-tile-final flow-tile-routed-image
step tile-signoff signoff run signoff/nfa_tile.toml --record -j "$jobs" -D tile_results="$tile_results" \
  --out build/signoff/nfa_tile

# the tile's views come from its sign-off parasitics
step tile-views make "${make_args[@]}" flow-tile-views

# top level
step cluster-layout make "${make_args[@]}" synth-cluster flow-cluster-final flow-cluster-routed-image
step cluster-signoff signoff run signoff/nfa_cluster.toml --record -j "$jobs" -D tile_results="$tile_results" \
  -D tile_views="$tile_results/views" -D cluster_results="$cluster_results" --out build/signoff/nfa_cluster

# the project's own scripts
for target in flat-timing flat-timing-flow-extraction flat-clock flat-clock-fast flat-clock-flow-extraction \
    flat-clock-flow-extraction-fast extraction-compare layout-checks power-report ir-report sim-reset-x sim-scan-tile \
    sim-scan-cluster sim-bist-cluster; do
  step "$target" make "${make_args[@]}" "$target"
done

# views for integration, and the cluster's views read back against its layout
step hand-off make "${make_args[@]}" hand-off
step hand-off-readback make "${make_args[@]}" hand-off-readback

[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
