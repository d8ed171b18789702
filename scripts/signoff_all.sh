#!/usr/bin/env bash
# make signoff: both levels of release 1.2 from the checkout to GDS, ECO 1 on
# their layouts (release 1.3), spare cells on those (release 1.4), ECO 2 on
# the top with spares (release 1.5), the sign-off command at each level of
# all four, the project's own scripts and
# the hand-off views of each. Every step runs even when an earlier one fails,
# so that one run lists all that fails.
set -uo pipefail
cd "$(dirname "$0")/.."

flow_work="${FLOW_WORK:-build/flow}"
threads="${FLOW_THREADS:-8}"
log_dir="build/signoff-all"
mkdir -p "$log_dir"

tile_results="$flow_work/results/asap7/nfa_tile/base"
cluster_results="$flow_work/results/asap7/nfa_cluster/base"

# cores
# The three tile sign-off runs share the 15 cores at the start, and the
# release's takes most of them, because the top waits for it. ECO 1's and the
# spares' tiles are laid out on as many threads as their sign-off runs take.
# The first top-level run can start beside those two, and two top-level runs
# take 12. The scripts beside them run on two threads each, of which they use
# little more than one.
release_tile_jobs=7
tile_jobs=4
top_jobs=6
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

# Top-level sign-off runs go two at a time, since three at once were ended by
# the out-of-memory killer, and in this order. The spares' run goes ahead of
# ECO 1's, which is laid out first, because the spares' hand-off readback is
# the longest step after a sign-off run.
top_queue=(cluster-signoff cluster-spares-signoff cluster-eco2-signoff cluster-eco1-signoff)
top_runs="$log_dir/top-runs"
rm -rf "$top_runs"
mkdir -p "$top_runs"

top_signoff() {
  local name="$1"
  local earlier
  for earlier in "${top_queue[@]}"; do
    [ "$earlier" = "$name" ] && break
    until [ -e "$top_runs/$earlier.started" ]; do
      sleep 5
    done
  done
  until [ "$(compgen -G "$top_runs/*.running" | wc -l)" -lt 2 ]; do
    sleep 5
  done
  touch "$top_runs/$name.started" "$top_runs/$name.running"
  step "$@"
  rm "$top_runs/$name.running"
}

# the project's own scripts on one design, one at a time, because they share
# its cell models and the IR report reads the power report's results
own_scripts() {
  local prefix="$1"
  shift
  local target
  for target in flat-timing flat-timing-flow-extraction flat-clock flat-clock-fast flat-clock-flow-extraction \
      flat-clock-flow-extraction-fast layout-checks power-report ir-report sim-reset-x sim-scan-tile sim-scan-cluster \
      sim-bist-cluster; do
    step "$prefix$target" "$@" "$prefix$target"
  done
}

# release 1.2
release() {
  step tile-layout make "${make_args[@]}" synth-tile flow-tile-final flow-tile-routed-image
  step tile-signoff signoff run signoff/nfa_tile.toml --record -j "$release_tile_jobs" -D tile_results="$tile_results" \
    --out build/signoff/nfa_tile

  # the tile's views come from its sign-off parasitics
  step tile-views make "${make_args[@]}" flow-tile-views

  step cluster-layout make "${make_args[@]}" synth-cluster flow-cluster-final flow-cluster-routed-image
  top_signoff cluster-signoff signoff run signoff/nfa_cluster.toml --record -j "$top_jobs" \
    -D tile_results="$tile_results" -D tile_views="$tile_results/views" -D cluster_results="$cluster_results" \
    --out build/signoff/nfa_cluster

  {
    own_scripts "" make "${make_args[@]}"
    step extraction-compare make "${make_args[@]}" extraction-compare
  } &

  # views for integration, and the cluster's views read back against its layout
  step hand-off make "${make_args[@]}" hand-off
  step hand-off-readback make "${make_args[@]}" hand-off-readback
  wait
}

# ECO 1 on release 1.2's layouts. Its make calls take the release's GDS as
# made, so that they never look into the release's own stages while those
# run. Once the ECO's tile is laid out, they take its GDS and the patched
# sources as made too, so that two calls never rewrite the same stamp.
eco1_results="$flow_work/results/asap7/nfa_tile/eco1"
eco_make=(make "${make_args[@]}" -o "$tile_results/6_final.gds" -o "$cluster_results/6_final.gds")
eco1_make=("${eco_make[@]}" -o build/eco1/src/.applied -o "$eco1_results/6_final.gds")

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

# The ECO's top views are compared with the release's, so its hand-off
# follows the release's.
eco1_top() {
  after cluster-layout tile-eco1-views
  step cluster-eco1-layout "${eco1_make[@]}" flow-cluster-eco1-final
  top_signoff cluster-eco1-signoff signoff run signoff/nfa_cluster_eco1.toml --record -j "$top_jobs" \
    --out build/signoff/nfa_cluster_eco1
  own_scripts eco1- "${eco1_make[@]}" &
  after hand-off
  step hand-off-eco1 "${eco1_make[@]}" hand-off-eco1
  step eco1-hand-off-readback "${eco1_make[@]}" eco1-hand-off-readback
  wait
}

# Spare cells on release 1.3's layouts. Their make calls take ECO 1's GDS
# and views as made.
spares_make=("${eco1_make[@]}" -o "$flow_work/results/asap7/nfa_cluster/eco1/6_final.gds")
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

spares_top() {
  after cluster-eco1-layout tile-spares-views
  step cluster-spares-layout "${spares_make[@]}" flow-cluster-spares-final
  {
    step spare-reach "${spares_make[@]}" spare-reach
    step spare-reach-probe "${spares_make[@]}" spare-reach-probe
  } &
  top_signoff cluster-spares-signoff signoff run signoff/nfa_cluster_spares.toml --record -j "$top_jobs" \
    --out build/signoff/nfa_cluster_spares
  own_scripts spares- "${spares_make[@]}" &
  after hand-off
  step hand-off-spares "${spares_make[@]}" hand-off-spares
  step spares-hand-off-readback "${spares_make[@]}" spares-hand-off-readback
  wait
}

# ECO 2 on release 1.4's top (release 1.5), in metal alone. Its make calls
# take the spares' GDS and views as made, and once its top is laid out, its
# own GDS and patched sources too. Its layout runs beside two top-level
# sign-off runs, on three threads.
spares_results="$flow_work/results/asap7/nfa_tile/spares"
eco2_make=("${spares_make[@]}" -o "$spares_results/6_final.gds" -o "$flow_work/results/asap7/nfa_cluster/spares/6_final.gds")
for view in nfa_tile.lef nfa_tile.lib nfa_tile_typical.lib nfa_tile_fast.lib; do
  eco2_make+=(-o "$spares_results/views/$view")
done
eco2_done_make=("${eco2_make[@]}" -o build/eco2/src/.applied -o "$flow_work/results/asap7/nfa_cluster/eco2/6_final.gds")

eco2_top() {
  after cluster-spares-layout tile-spares-views
  step cluster-eco2-layout "${eco2_make[@]}" FLOW_THREADS=3 SYNTH_THREADS=3 synth-cluster-eco2 flow-cluster-eco2-final
  {
    step eco2-scope "${eco2_done_make[@]}" eco2-scope
    step eco2-scope-probe "${eco2_done_make[@]}" eco2-scope-probe
  } &
  top_signoff cluster-eco2-signoff signoff run signoff/nfa_cluster_eco2.toml --record -j "$top_jobs" \
    --out build/signoff/nfa_cluster_eco2
  own_scripts eco2- "${eco2_done_make[@]}" &
  after hand-off
  step hand-off-eco2 "${eco2_done_make[@]}" hand-off-eco2
  step eco2-hand-off-readback "${eco2_done_make[@]}" eco2-hand-off-readback
  wait
}

release &
eco1_tile &
spares_tile &
eco1_top &
spares_top &
eco2_top &
wait

passed=$(grep -c '^ok ' "$steps")
failed=$(grep -c '^FAIL ' "$steps")
[ "$failed" -eq 0 ] || echo "failed steps: $(grep '^FAIL ' "$steps" | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
