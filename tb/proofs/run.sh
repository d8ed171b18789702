#!/usr/bin/env bash
# the three mutant survivors against the design, each with the inputs that the cluster gives its unit
set -euo pipefail
export YOSYS_MAX_THREADS=1
cd "$(dirname "$0")/../.."
out=${1:-build/func/proofs}
shift || true
rm -rf "$out"
mkdir -p "$out/src"
cp tb/proofs/icg_model.sv tb/proofs/gate_stub.sv tb/proofs/swap_miter.sv tb/proofs/tile_miter.sv tb/proofs/shadow_miter.sv "$out/src/"
for unit in pkg clock_gate swap_ctrl state_array counter_bank accept_reduce tile_ctx tile_cfg tile; do
  cp "rtl/nfa_$unit.sv" "$out/src/"
done
python3 tb/proofs/mutants.py "$out/src"
python3 tb/proofs/ungate.py "$out/src"
cp tb/proofs/mutants.sby "$out/"
cd "$out"
failed=0
sby -j "${PROOF_JOBS:-2}" -f mutants.sby "$@" || failed=1

# the whole-tile miters are proved by signal correspondence, which finds the two tiles' equal registers
for task in m93:equivalent m93_bad:not m100:equivalent m100_no_restore_first:not; do
  name=${task%%:*}
  want=${task##*:}
  [ -f "mutants_$name/model/design_aiger.aig" ] || { [ $# -eq 0 ] && { echo "$name: no model"; failed=1; }; continue; }
  began=$SECONDS
  status=0
  timeout 3600 yosys-abc -c "read_aiger mutants_$name/model/design_aiger.aig; fold; strash; scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 4" > "$name.abc.log" 2>&1 || status=$?
  if [ $status -eq 124 ]; then
    got="undecided, timed out"
  elif [ $status -ne 0 ]; then
    got="undecided, exit $status"
  elif grep -qi "Networks are not equivalent" "$name.abc.log"; then
    got=not
  elif grep -qi "Networks are equivalent" "$name.abc.log"; then
    got=equivalent
  else
    got=undecided
  fi
  echo "$name: $got after $((SECONDS - began)) s, expected $want"
  [ "$got" = "$want" ] || failed=1
done
exit $failed
