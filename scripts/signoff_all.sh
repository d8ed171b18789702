#!/usr/bin/env bash
# make signoff: both levels of release 1.2 from the checkout to GDS, ECO 1 on
# their layouts (release 1.3), spare cells on those (release 1.4), the
# sign-off command at each level of all three, the project's own scripts and
# the hand-off views of each. Every step runs even when an earlier one fails,
# so that one run lists all that fails.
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

steps="$log_dir/steps.txt"
: > "$steps"

# Steps of the release and of the ECO run side by side, so each notes its
# verdict in the steps file, and the counts are taken from it at the end.
step() {
  local name="$1"
  shift
  local log="$log_dir/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "ok $name" >> "$steps"
    echo "ok    $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >> "$steps"
    echo "FAIL  $name ($((SECONDS - start)) s), see $log"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
  grep -E '^SIGNOFF ' "$log" | sed 's/^/      /'
}

# ECO 1 on release 1.2's layouts, once the release's tile and top are laid
# out. Its make calls take the release's GDS as made, so that they never
# look into the release's own stages while those run.
eco_make=(make "${make_args[@]}" -o "$tile_results/6_final.gds" -o "$cluster_results/6_final.gds")

eco_tile() {
  step tile-eco1-layout "${eco_make[@]}" synth-tile-eco1 flow-tile-eco1-final
  step tile-eco1-scope "${eco_make[@]}" eco1-scope
  spares_tile &
  local spares_tile_job=$!
  step tile-eco1-signoff signoff run signoff/nfa_tile_eco1.toml --record -j "$jobs" --out build/signoff/nfa_tile_eco1
  step tile-eco1-views "${eco_make[@]}" flow-tile-eco1-views
  wait "$spares_tile_job"
}

# Spare cells on release 1.3's layouts. Their make calls take ECO 1's GDS
# and views as made.
eco1_results="$flow_work/results/asap7/nfa_tile/eco1"
spares_make=("${eco_make[@]}" -o "$eco1_results/6_final.gds" -o "$flow_work/results/asap7/nfa_cluster/eco1/6_final.gds")
for view in nfa_tile.lef nfa_tile.lib nfa_tile_typical.lib nfa_tile_fast.lib; do
  spares_make+=(-o "$eco1_results/views/$view")
done

spares_tile() {
  step tile-spares-layout "${spares_make[@]}" flow-tile-spares-final
  step tile-spares-signoff signoff run signoff/nfa_tile_spares.toml --record -j "$jobs" --out build/signoff/nfa_tile_spares
  step tile-spares-views "${spares_make[@]}" flow-tile-spares-views
}

# The top's sign-off runs of the release and ECO 1 take most of the memory,
# so the one with spares follows ECO 1's.
spares_cluster() {
  step cluster-spares-layout "${spares_make[@]}" flow-cluster-spares-final
  step spare-reach "${spares_make[@]}" spare-reach
  step spare-reach-probe "${spares_make[@]}" spare-reach-probe
  step cluster-spares-signoff signoff run signoff/nfa_cluster_spares.toml --record -j "$jobs" \
    --out build/signoff/nfa_cluster_spares
  for target in flat-timing flat-timing-flow-extraction flat-clock flat-clock-fast flat-clock-flow-extraction \
      flat-clock-flow-extraction-fast layout-checks power-report ir-report sim-reset-x sim-scan-tile sim-scan-cluster \
      sim-bist-cluster; do
    step "spares-$target" "${spares_make[@]}" "spares-$target"
  done
}

spares_hand_off() {
  step hand-off-spares "${spares_make[@]}" hand-off-spares
  step spares-hand-off-readback "${spares_make[@]}" spares-hand-off-readback
}

eco_cluster() {
  step cluster-eco1-layout "${eco_make[@]}" flow-cluster-eco1-final
  step cluster-eco1-signoff signoff run signoff/nfa_cluster_eco1.toml --record -j "$jobs" --out build/signoff/nfa_cluster_eco1
  spares_cluster &
  local spares_cluster_job=$!
  for target in flat-timing flat-timing-flow-extraction flat-clock flat-clock-fast flat-clock-flow-extraction \
      flat-clock-flow-extraction-fast layout-checks power-report ir-report sim-reset-x sim-scan-tile sim-scan-cluster \
      sim-bist-cluster; do
    step "eco1-$target" "${eco_make[@]}" "eco1-$target"
  done
  wait "$spares_cluster_job"
}

# The ECO's views are compared with the release's, so its hand-off follows
# the release's.
eco_hand_off() {
  step hand-off-eco1 "${eco_make[@]}" hand-off-eco1
  step eco1-hand-off-readback "${eco_make[@]}" eco1-hand-off-readback
  spares_hand_off
}

# tile
step tile-layout make "${make_args[@]}" synth-tile flow-tile-final flow-tile-routed-image
eco_tile &
eco_tile_job=$!
step tile-signoff signoff run signoff/nfa_tile.toml --record -j "$jobs" -D tile_results="$tile_results" \
  --out build/signoff/nfa_tile

# the tile's views come from its sign-off parasitics
step tile-views make "${make_args[@]}" flow-tile-views

# top level
step cluster-layout make "${make_args[@]}" synth-cluster flow-cluster-final flow-cluster-routed-image
wait "$eco_tile_job"
eco_cluster &
eco_cluster_job=$!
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
wait "$eco_cluster_job"
eco_hand_off &
eco_hand_off_job=$!
step hand-off-readback make "${make_args[@]}" hand-off-readback
wait "$eco_hand_off_job"

passed=$(grep -c '^ok ' "$steps")
failed=$(grep -c '^FAIL ' "$steps")
[ "$failed" -eq 0 ] || echo "failed steps: $(grep '^FAIL ' "$steps" | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
