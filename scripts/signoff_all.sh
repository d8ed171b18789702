#!/usr/bin/env bash
# make signoff: release 1.7 from the checkout to GDS. The tile is built as
# release 1.4's (release 1.2's flow, ECO 1 and the spare stage on its
# layout), the top is a new run of the release's flow on the RTL with ECO 3's
# and ECO 4's patches, with the spare stage on it, and release 1.2's top is
# laid out for the abstract that the new top must repeat. Then the sign-off
# command on each tile configuration and on the new top, the project's own
# scripts and the hand-off views. Every step runs even when an earlier one fails, so that
# one run lists all that fails.
set -uo pipefail
cd "$(dirname "$0")/.."

flow_work="${FLOW_WORK:-build/flow}"
threads="${FLOW_THREADS:-8}"
log_dir="build/signoff-all"
mkdir -p "$log_dir"

tile_results="$flow_work/results/asap7/nfa_tile/base"
eco1_results="$flow_work/results/asap7/nfa_tile/eco1"
spares_results="$flow_work/results/asap7/nfa_tile/spares"
eco4_results="$flow_work/results/asap7/nfa_cluster/eco4"

# cores
# The three tile sign-off runs share the 15 cores at the start, and the
# release's takes most of them, because every later tile step waits for it.
# The top's sign-off runs alone and takes 8; the scripts beside it run on
# two threads each, of which they use little more than one.
release_tile_jobs=7
tile_jobs=4
top_jobs=8
make_args=(FLOW_WORK="$flow_work" FLOW_THREADS="$threads" SYNTH_THREADS="$threads" EQ_THREADS=4 FLAT_THREADS=2
  POWER_THREADS=2 POWER_JOBS=1 SIM_THREADS=2 HAND_OFF_THREADS=2 READBACK_THREADS=2)

steps="$log_dir/steps.txt"
: > "$steps"

# The chains below run side by side, so each step notes its verdict in the
# steps file, the counts are taken from it at the end, and a step prints its
# lines at once.
step() {
  local name="$1"
  shift
  local log="$log_dir/$name.log"
  local start=$SECONDS
  local lines
  if "$@" >"$log" 2>&1; then
    echo "ok $name" >> "$steps"
    lines="ok    $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >> "$steps"
    lines="FAIL  $name ($((SECONDS - start)) s), see $log"$'\n'"$(tail -n 15 "$log" | sed 's/^/      /')"
  fi
  lines+=$'\n'"$(grep -E '^SIGNOFF ' "$log" | sed 's/^/      /')"
  printf '%s\n' "${lines%$'\n'}"
}

# waits until each named step has ended, passed or failed
after() {
  local name
  for name in "$@"; do
    until grep -qxF -e "ok $name" -e "FAIL $name" "$steps"; do
      sleep 5
    done
  done
}

# The patched copies are made once, before the chains start, and every later
# make call takes them as made, so that two calls never rewrite one stamp.
step sources make "${make_args[@]}" eco4
made=(-o build/eco1/src/.applied -o build/eco2/src/.applied -o build/eco3/src/.applied -o build/eco4/src/.applied)

# release 1.2's tile
release_tile() {
  step tile-layout make "${make_args[@]}" "${made[@]}" synth-tile flow-tile-final flow-tile-routed-image
  step tile-signoff signoff run signoff/nfa_tile.toml --record -j "$release_tile_jobs" -D tile_results="$tile_results" \
    --out build/signoff/nfa_tile

  # the tile's views come from its sign-off parasitics
  step tile-views make "${make_args[@]}" "${made[@]}" flow-tile-views
}

# ECO 1 on release 1.2's tile. Its make calls take the release's tile as
# made, so that they never look into the release's own stages while those
# run, and once the ECO's tile is laid out, they take it as made too.
eco_make=(make "${make_args[@]}" "${made[@]}" -o "$tile_results/6_final.gds")
eco1_make=("${eco_make[@]}" -o "$eco1_results/6_final.gds")

eco1_tile() {
  after tile-layout
  step tile-eco1-layout "${eco_make[@]}" FLOW_THREADS="$tile_jobs" SYNTH_THREADS="$tile_jobs" synth-tile-eco1 \
    flow-tile-eco1-final
  step tile-eco1-scope "${eco1_make[@]}" eco1-scope
  step tile-eco1-signoff signoff run signoff/nfa_tile_eco1.toml --record -j "$tile_jobs" \
    --out build/signoff/nfa_tile_eco1

  # the ECO's tile views are compared with the release's
  after tile-views
  step tile-eco1-views "${eco1_make[@]}" flow-tile-eco1-views
}

# spare cells on ECO 1's tile (release 1.4's tile); the calls take ECO 1's
# views as made
spares_make=("${eco1_make[@]}")
for view in nfa_tile.lef nfa_tile.lib nfa_tile_typical.lib nfa_tile_fast.lib; do
  spares_make+=(-o "$eco1_results/views/$view")
done

spares_tile() {
  after tile-eco1-layout
  step tile-spares-layout "${spares_make[@]}" FLOW_THREADS="$tile_jobs" flow-tile-spares-final
  step tile-spares-signoff signoff run signoff/nfa_tile_spares.toml --record -j "$tile_jobs" \
    --out build/signoff/nfa_tile_spares

  # compared with ECO 1's tile views
  after tile-eco1-views
  step tile-spares-views "${spares_make[@]}" flow-tile-spares-views
}

# release 1.2's top, laid out for its abstract alone, with release 1.2's tile
reference_top() {
  after tile-views
  step cluster-layout make "${make_args[@]}" "${made[@]}" -o "$tile_results/6_final.gds" synth-cluster \
    flow-cluster-final flow-cluster-lef
}

# ECO 4: the new top. Its make calls take the tile of release 1.4 as made,
# and once the top is laid out, its own results too.
eco4_make=("${spares_make[@]}" -o "$spares_results/6_final.gds")
for view in nfa_tile.lef nfa_tile.lib nfa_tile_typical.lib nfa_tile_fast.lib; do
  eco4_make+=(-o "$spares_results/views/$view")
done
eco4_done_make=("${eco4_make[@]}" -o "$eco4_results/6_final.gds")

eco4_top() {
  after tile-spares-views
  step cluster-eco4-layout "${eco4_make[@]}" synth-cluster-eco4 flow-cluster-eco4-final
  {
    step eco4-spare-reach "${eco4_done_make[@]}" eco4-spare-reach
    step eco4-spare-reach-probe "${eco4_done_make[@]}" eco4-spare-reach-probe
  } &
  step cluster-eco4-signoff signoff run signoff/nfa_cluster_eco4.toml --record -j "$top_jobs" \
    --out build/signoff/nfa_cluster_eco4

  # the project's own scripts, one at a time, because they share the cell
  # models and the IR report reads the power report's results
  {
    local target
    for target in flat-timing flat-timing-flow-extraction flat-clock flat-clock-fast flat-clock-flow-extraction \
        flat-clock-flow-extraction-fast layout-checks power-report ir-report sim-reset-x sim-scan-tile \
        sim-scan-cluster sim-bist-cluster extraction-compare; do
      step "eco4-$target" "${eco4_done_make[@]}" "eco4-$target"
    done
  } &

  # views for integration, compared with release 1.2's abstract, and read
  # back against the routed design
  after cluster-layout
  step cluster-eco4-views "${eco4_done_make[@]}" flow-cluster-eco4-views
  step hand-off-eco4 "${eco4_done_make[@]}" hand-off-eco4
  step eco4-hand-off-readback "${eco4_done_make[@]}" eco4-hand-off-readback
  wait
}

release_tile &
eco1_tile &
spares_tile &
reference_top &
eco4_top &
wait

passed=$(grep -c '^ok ' "$steps")
failed=$(grep -c '^FAIL ' "$steps")
[ "$failed" -eq 0 ] || echo "failed steps: $(grep '^FAIL ' "$steps" | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
