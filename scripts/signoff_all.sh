#!/usr/bin/env bash
# Every level from a clean checkout to GDS, then sign-off and the project's own
# checks. Each step runs whatever failed before it; the summary lists the failures.
#
# The chain takes longer than a working session on a 15-core machine. When it
# is stopped, SIGNOFF_FROM=STEP runs it again from that step in the same build
# folder, keeping what the earlier steps built (listed as kept).
#
# SIGNOFF_RELEASE=1 (make release) runs both sign-offs with the release bars
# instead of --record, so that their record check compares each figure with
# runs/signoff.csv, and builds the hand-off views last.
set -uo pipefail
cd "$(dirname "$0")/.."

WORK=build/signoff_all
mkdir -p "$WORK"
failed=()

steps=(qr_engine_layout qr_engine_signoff gre_top_place gre_top_cts gre_top_route gre_top_eco
  gre_top_eco_markers gre_top_slew gre_top_balance gre_top_hold gre_top_power_sources gre_top_signoff
  own_checks own_checks_fail top_scan unrouted scan_shift reset_sim flat_timing handoff)
from=${SIGNOFF_FROM:-qr_engine_layout}
if [[ " ${steps[*]} " != *" $from "* ]]; then
  echo "SIGNOFF_FROM=$from is not a step: ${steps[*]}"
  exit 2
fi
if [ "$from" = handoff ] && [ "${SIGNOFF_RELEASE:-0}" != 1 ]; then
  echo "SIGNOFF_FROM=handoff is a step of make release (SIGNOFF_RELEASE=1) only"
  exit 2
fi
started=0

wanted() {
  [ "$1" = "$from" ] && started=1
  if [ $started -eq 0 ]; then
    echo "kept  $1"
    return 1
  fi
}

step() {
  local name=$1
  shift
  wanted "$name" || return 0
  local start=$SECONDS
  if "$@" >"$WORK/$name.log" 2>&1; then
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    echo "FAIL  $name ($((SECONDS - start)) s), see $WORK/$name.log"
    failed+=("$name")
  fi
}

# A top stage starts from the previous stage's routed database, so the top's
# stages stop at the first that fails
top_step() {
  local name=$1
  if [[ " ${failed[*]} " == *" gre_top_"* ]]; then
    wanted "$name" && echo "skip  $name (an earlier top stage failed)" && failed+=("$name")
    return 0
  fi
  step "$@"
}

# Each side is pinned to cores of its own, so that the sign-off's proofs, which
# run under a CPU-time limit, do not share cores with the router
release=${SIGNOFF_RELEASE:-0}
if [ "$release" = 1 ]; then
  bars=--release
else
  bars=--record
fi

ncpu=$(nproc)
part_cpus=$((ncpu - 4))-$((ncpu - 1))
top_cpus=0-$((ncpu - 5))

# Partition to GDS and its views. Its sign-off runs on 4 threads beside the
# top's build, which takes the rest of the machine.
# The top reads only the ECO variant's views; the base variant stops at its
# routed database.
step qr_engine_layout make route-qr_engine eco-qr_engine views-eco-qr_engine QR_ENGINE_CORES=12
partition_signoff=
if wanted qr_engine_signoff; then
  taskset -c "$part_cpus" signoff run signoff/qr_engine.toml -j 4 $bars >"$WORK/qr_engine_signoff.log" 2>&1 &
  partition_signoff=$!
fi
top_step gre_top_place taskset -c "$top_cpus" make gre_top-place GRE_TOP_CORES=4

# The top goes on from its routed database through the ECO stage (repair,
# routing; then, as a step of its own, the nets of the router's markers routed
# again and the M8/M9 mesh), then the slew stage (the last slew misses, routed
# with every other wire held), the balance stage (the late taps' chains set
# again on extracted parasitics) and the hold stage; only the hold stage's
# database is finished and streamed, since each stage starts from the previous
# one's routed database
top_step gre_top_cts taskset -c "$top_cpus" make gre_top-cts GRE_TOP_CORES=6
top_step gre_top_route taskset -c "$top_cpus" make gre_top-route GRE_TOP_CORES=10
top_step gre_top_eco taskset -c "$top_cpus" make gre_top-eco GRE_TOP_CORES=10 GRE_TOP_STAGE_FINISH=0 GRE_TOP_ECO_MARKERS=0
top_step gre_top_eco_markers taskset -c "$top_cpus" make gre_top-eco-markers GRE_TOP_CORES=10 GRE_TOP_STAGE_FINISH=0
top_step gre_top_slew taskset -c "$top_cpus" make gre_top-slew GRE_TOP_CORES=10 GRE_TOP_STAGE_FINISH=0
top_step gre_top_balance taskset -c "$top_cpus" make gre_top-balance GRE_TOP_CORES=10 GRE_TOP_STAGE_FINISH=0
top_step gre_top_hold taskset -c "$top_cpus" make gre_top-hold GRE_TOP_CORES=10
top_step gre_top_power_sources make gre_top-power-sources

if [ -n "$partition_signoff" ]; then
  start=$SECONDS
  if wait $partition_signoff; then
    echo "pass  qr_engine_signoff (waited $((SECONDS - start)) s)"
  else
    echo "FAIL  qr_engine_signoff, see $WORK/qr_engine_signoff.log"
    failed+=(qr_engine_signoff)
  fi
fi
step gre_top_signoff signoff run signoff/gre_top.toml -j 13 $bars

# Own checks of the targets that signoff does not measure
step own_checks make -k own-checks
step own_checks_fail make -k own-checks-fail
step top_scan make gre_top-scan-check GRE_TOP_SCAN_ODB=build/gre_top/main/results/asap7/gre_top/hold/6_final.odb
# Every signal and clock net of both finished databases has a wire (the router
# reports an open net as no violation); the perturbed copy must fail
unrouted_check() {
  local top=build/gre_top/main/results/asap7/gre_top/hold/6_final.odb
  local part=build/qr_engine/main/results/asap7/qr_engine/eco/6_final.odb
  openroad -python -exit scripts/check_unrouted.py "$part" &&
    openroad -python -exit scripts/check_unrouted.py "$top" &&
    if openroad -python -exit scripts/check_unrouted.py "$top" --perturb; then
      echo "check_unrouted passed a perturbed database"
      return 1
    fi
}
step unrouted unrouted_check
step scan_shift make scan-shift-qr_engine scan-shift-gre_top scan-shift-qr_engine-fails \
  GATE_QR_ENGINE_ODB=build/qr_engine/main/results/asap7/qr_engine/eco/6_final.odb \
  GATE_GRE_TOP_ODB=build/gre_top/main/results/asap7/gre_top/hold/6_final.odb
step reset_sim make reset-sim-qr_engine reset-sim-gre_top reset-sim-qr_engine-fails reset-sim-gre_top-fails
step flat_timing scripts/flat_timing.sh -r signoff -t build/gre_top/main/results/asap7/gre_top/hold/6_final.v

# The hand-off reads the flat run above (build/flat/signoff)
if [ "$release" = 1 ]; then
  step handoff make handoff HANDOFF_THREADS=4
fi

echo "${#failed[@]} steps failed${failed[*]:+: ${failed[*]}}"
[ ${#failed[@]} -eq 0 ]
