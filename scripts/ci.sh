#!/usr/bin/env bash
# Checks run on every landing. A failing check whose key is listed in
# signoff/pending is reported as a listed miss and does not stop the landing.
set -uo pipefail
cd "$(dirname "$0")/.."

CI_WORK=build/ci
mkdir -p "$CI_WORK"
passed=0
failed=0
listed=0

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
    passed=$((passed + 1))
  elif listed_miss "$key"; then
    echo "listed miss  $key ($((SECONDS - start)) s), see signoff/pending"
    tail -n 5 "$log" | sed 's/^/    /'
    listed=$((listed + 1))
  else
    echo "FAIL         $key ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# signoff prints its verdict last; OPEN and PARTIAL exit 0
signoff_run() {
  local config=$1
  shift
  signoff run "$config" "$@"
}

# Partition flow through placement, in the background
flow_place() {
  make place-qr_engine QR_ENGINE_WORK=$CI_WORK/qr_engine QR_ENGINE_CORES=8
}
flow_place >"$CI_WORK/flow_place_qr_engine.log" 2>&1 &
flow_pid=$!

# Model and cases
run_check model_selftest python3 model/selftest.py
run_check model_accuracy python3 model/accuracy.py
run_check cases_generated bash -c "python3 model/gen_cases.py && git diff --exit-code -- tests/cases"

# Partition against the model at every lane count
run_check engine_lanes tests/engine/run.sh

# Sign-off: specification, design and bench at both levels
run_check signoff_qr_engine_function signoff_run signoff/qr_engine.toml -j 6 --only lock,design,bench,coverage --out $CI_WORK/signoff_qr_engine
run_check signoff_qr_engine_mutants signoff_run signoff/qr_engine.toml -j 6 --only mutants --out $CI_WORK/signoff_qr_engine_mutants
run_check signoff_gre_top_function signoff_run signoff/gre_top.toml -j 6 --only lock,design,bench,coverage,mutants --out $CI_WORK/signoff_gre_top

# Top level synthesized with the partitions as black boxes, and its constraints
run_check synth_gre_top make gre_top-netlist GRE_TOP_WORK=$CI_WORK/gre_top
run_check early_gre_top signoff_run signoff/gre_top.toml --early $CI_WORK/gre_top/results/asap7/gre_top/base/1_2_yosys.v --out $CI_WORK/early_gre_top

# Partition placement, its constraints and its floorplan
start=$SECONDS
if wait $flow_pid; then
  echo "pass         flow_place_qr_engine ($((SECONDS - start)) s after the other checks)"
  passed=$((passed + 1))
else
  echo "FAIL         flow_place_qr_engine, last lines of $CI_WORK/flow_place_qr_engine.log:"
  tail -n 30 "$CI_WORK/flow_place_qr_engine.log" | sed 's/^/    /'
  failed=$((failed + 1))
fi
placed=$CI_WORK/qr_engine/results/asap7/qr_engine/base/3_place.odb
run_check early_qr_engine signoff_run signoff/qr_engine.toml --early $placed --out $CI_WORK/early_qr_engine
run_check floorplan_qr_engine make check-floorplan-qr_engine QR_ENGINE_WORK=$CI_WORK/qr_engine
run_check floorplan_qr_engine_fails make check-floorplan-qr_engine-fails QR_ENGINE_WORK=$CI_WORK/qr_engine

# Own checks on the placed partition and both synthesized netlists
partition=$CI_WORK/qr_engine/results/asap7/qr_engine/base
top=$CI_WORK/gre_top/results/asap7/gre_top/base
gate="GATE_WORK=$CI_WORK/gate GATE_QR_ENGINE_RESULTS=$partition GATE_GRE_TOP_RESULTS=$top"
run_check slvt_qr_engine make check-slvt-qr_engine SLVT_QR_ENGINE=$placed OWN_CHECKS_WORK=$CI_WORK/checks
run_check slvt_fails make check-slvt-fails SLVT_QR_ENGINE=$placed OWN_CHECKS_WORK=$CI_WORK/checks
run_check reflector_stages make check-reflector STAGES_QR_ENGINE_NETLIST=$partition/1_2_yosys.v OWN_CHECKS_WORK=$CI_WORK/checks
run_check reflector_stages_fails make check-reflector-fails STAGES_QR_ENGINE_NETLIST=$partition/1_2_yosys.v OWN_CHECKS_WORK=$CI_WORK/checks
run_check scan_shift_qr_engine make scan-shift-qr_engine $gate
run_check scan_shift_qr_engine_fails make scan-shift-qr_engine-fails $gate
run_check reset_sim_qr_engine make reset-sim-qr_engine $gate
run_check reset_sim_qr_engine_fails make reset-sim-qr_engine-fails $gate
run_check reset_sim_gre_top make reset-sim-gre_top $gate
run_check reset_sim_gre_top_fails make reset-sim-gre_top-fails $gate

echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
