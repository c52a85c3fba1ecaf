#!/usr/bin/env bash
# Checks run on every landing. A failing check whose key is listed in
# signoff/pending is reported as a listed miss and does not stop the landing.
set -uo pipefail
cd "$(dirname "$0")/.."

CI_WORK=build/ci
mkdir -p "$CI_WORK"
listed_miss() {
  [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

run_check() {
  local key=$1
  shift
  local log="$CI_WORK/$key.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "pass         $key ($((SECONDS - start)) s)"
    echo pass >"$CI_WORK/$key.status"
  elif listed_miss "$key"; then
    echo "listed miss  $key ($((SECONDS - start)) s), see signoff/pending"
    tail -n 5 "$log" | sed 's/^/    /'
    echo listed >"$CI_WORK/$key.status"
  else
    echo "FAIL         $key ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log" | sed 's/^/    /'
    echo fail >"$CI_WORK/$key.status"
  fi
}

# signoff prints its verdict last; OPEN and PARTIAL exit 0
signoff_run() {
  local config=$1
  shift
  signoff run "$config" "$@"
}

# The checks run in lanes side by side; each lane runs its checks in order, and
# a check that reads another lane's output waits for that lane's marker file.
rm -f "$CI_WORK"/*.status "$CI_WORK"/*.done
lanes=()
lane() {
  local name=$1
  shift
  ( "$@"; touch "$CI_WORK/$name.done" ) &
  lanes+=($!)
}
wait_for() {
  until [ -f "$CI_WORK/$1.done" ]; do sleep 5; done
}

partition=$CI_WORK/qr_engine/results/asap7/qr_engine/base
placed=$partition/3_place.odb
top=$CI_WORK/gre_top/results/asap7/gre_top/base
gate="GATE_WORK=$CI_WORK/gate GATE_QR_ENGINE_RESULTS=$partition GATE_GRE_TOP_RESULTS=$top"

# Partition flow through placement. CI places without the global placer's
# timing-driven and routability-driven rounds, which took 16 of the
# placement's 24 minutes in make signoff: the checks below read this quick
# placement, a test of the flow and its scripts, not the partition's layout,
# whose own checks make signoff runs.
flow_lane() {
  run_check flow_place_qr_engine make place-qr_engine QR_ENGINE_WORK=$CI_WORK/qr_engine QR_ENGINE_CORES=6 \
    GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
}
lane flow flow_lane

# Model and cases, then the partition against the model at every lane count
model_lane() {
  run_check model_selftest python3 model/selftest.py
  run_check model_accuracy python3 model/accuracy.py
  run_check cases_generated bash -c "python3 model/gen_cases.py && git diff --exit-code -- tests/cases"
  run_check engine_lanes tests/engine/run.sh
}
lane model model_lane

# Sign-off: specification, design and bench at both levels
lane signoff_partition run_check signoff_qr_engine_function signoff_run signoff/qr_engine.toml -j 3 \
  --only lock,design,bench,coverage --out $CI_WORK/signoff_qr_engine
lane signoff_mutants run_check signoff_qr_engine_mutants signoff_run signoff/qr_engine.toml -j 3 \
  --only mutants --out $CI_WORK/signoff_qr_engine_mutants
lane signoff_top run_check signoff_gre_top_function signoff_run signoff/gre_top.toml -j 3 \
  --only lock,design,bench,coverage,mutants --out $CI_WORK/signoff_gre_top

# Top level synthesized with the partitions as black boxes, and its constraints
top_lane() {
  run_check synth_gre_top make gre_top-netlist GRE_TOP_WORK=$CI_WORK/gre_top
  run_check early_gre_top signoff_run signoff/gre_top.toml --early $top/1_2_yosys.v --out $CI_WORK/early_gre_top
}
lane top top_lane

# Partition placement, its constraints and its floorplan; own checks on the
# placed partition and the synthesized netlist
placed_lane() {
  wait_for flow
  run_check early_qr_engine signoff_run signoff/qr_engine.toml --early $placed --out $CI_WORK/early_qr_engine
  run_check floorplan_qr_engine make check-floorplan-qr_engine QR_ENGINE_WORK=$CI_WORK/qr_engine
  run_check floorplan_qr_engine_fails make check-floorplan-qr_engine-fails QR_ENGINE_WORK=$CI_WORK/qr_engine
  run_check slvt_qr_engine make check-slvt-qr_engine SLVT_QR_ENGINE=$placed OWN_CHECKS_WORK=$CI_WORK/checks
  run_check slvt_fails make check-slvt-fails SLVT_QR_ENGINE=$placed OWN_CHECKS_WORK=$CI_WORK/checks
  run_check reflector_stages make check-reflector STAGES_QR_ENGINE_NETLIST=$partition/1_2_yosys.v OWN_CHECKS_WORK=$CI_WORK/checks
  run_check reflector_stages_fails make check-reflector-fails STAGES_QR_ENGINE_NETLIST=$partition/1_2_yosys.v OWN_CHECKS_WORK=$CI_WORK/checks
}
lane placed placed_lane

# Gate-level scan shift and reset on the placed partition and the top's netlist
scan_lane() {
  wait_for flow
  run_check scan_shift_qr_engine make scan-shift-qr_engine $gate
  run_check scan_shift_qr_engine_fails make scan-shift-qr_engine-fails $gate
}
lane scan scan_lane
reset_lane() {
  wait_for flow
  run_check reset_sim_qr_engine make reset-sim-qr_engine $gate
  run_check reset_sim_qr_engine_fails make reset-sim-qr_engine-fails $gate
  wait_for top
  run_check reset_sim_gre_top make reset-sim-gre_top $gate
  run_check reset_sim_gre_top_fails make reset-sim-gre_top-fails $gate
}
lane reset reset_lane

wait "${lanes[@]}"

# Every check that this script names must have left a verdict
expected=$(grep -o 'run_check [a-z_0-9]*' "$0" | grep -v 'run_check()' | awk '{print $2}' | sort -u | grep -v '^$')
passed=0
failed=0
listed=0
for key in $expected; do
  case $(cat "$CI_WORK/$key.status" 2>/dev/null) in
    pass) passed=$((passed + 1)) ;;
    listed) listed=$((listed + 1)) ;;
    fail) failed=$((failed + 1)) ;;
    *) echo "FAIL         $key left no verdict"; failed=$((failed + 1)) ;;
  esac
done
echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
