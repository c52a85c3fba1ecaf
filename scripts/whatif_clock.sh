#!/usr/bin/env bash
# Clock what-if on release 1.0's databases: whatif_clock.sh [-l LEVELS] [-c CORNERS] [-m MODES] [-f FIXED_PS] [-j JOBS] [-o OUT]
set -euo pipefail
cd "$(dirname "$0")/.."

levels="partition flat"
corners="slow fast"
modes="func shift"
fixed=""
jobs=4
out=build/whatif
while getopts "l:c:m:f:j:o:" option; do
  case $option in
    l) levels=$OPTARG ;;
    c) corners=$OPTARG ;;
    m) modes=$OPTARG ;;
    f) fixed=$OPTARG ;;
    j) jobs=$OPTARG ;;
    o) out=$OPTARG ;;
    *) echo "usage: $0 [-l 'partition flat'] [-c 'slow fast'] [-m 'func shift'] [-f FIXED_PS] [-j JOBS] [-o OUT]" >&2; exit 2 ;;
  esac
done

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
partition=build/qr_engine/main/results/asap7/qr_engine/eco/6_final
top=build/gre_top/main/results/asap7/gre_top/hold/6_final
for file in $partition.odb $partition.v $partition.spef $top.v $top.spef; do
  [ -s "$file" ] || { echo "whatif_clock: no $file" >&2; exit 1; }
done

# Sign-off's libraries at each corner. Its copies of the sequential cells
# time the clock gates with scan_en held high, where the stock ones stop.
declare -A libs
for corner in $corners; do
  process=$(case $corner in slow) echo SS ;; fast) echo FF ;; *) echo "" ;; esac)
  [ -n "$process" ] || { echo "whatif_clock: corner $corner is neither slow nor fast" >&2; exit 2; }
  sta_tcl=build/signoff/qr_engine/timing/func/$process/sta.tcl
  [ -s "$sta_tcl" ] || { echo "whatif_clock: no $sta_tcl" >&2; exit 1; }
  libs[$corner]=$(sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' "$sta_tcl")
  [ -n "${libs[$corner]}" ] || { echo "whatif_clock: no library list in $sta_tcl" >&2; exit 1; }
done

# Cores 6 to 9, one single-threaded session on each
cores=(6 7 8 9)
[ "$jobs" -ge 1 ] && [ "$jobs" -le ${#cores[@]} ] || { echo "whatif_clock: -j takes 1 to ${#cores[@]}" >&2; exit 2; }

# The sessions run copies of the scripts, which the tools read as they go
mkdir -p "$out/scripts"
cp scripts/whatif_clock.tcl scripts/flat_timing.tcl "$out/scripts/"
{
  echo "$(date -u '+%Y-%m-%d %H:%M UTC'), commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- constraints scripts/flat_timing.tcl scripts/whatif_clock.tcl 2>/dev/null || echo ' with local changes')"
  echo "partition $partition.odb $partition.v $partition.spef"
  echo "top $top.v $top.spef"
  echo "fixed shift ${fixed:-none}"
  for corner in $corners; do
    echo "libraries $corner: ${libs[$corner]}"
  done
} >"$out/inputs.txt"

session() {
  local level=$1 corner=$2 mode=$3 core=$4
  local tag=${level}_${corner}_${mode}
  local start=$SECONDS
  rm -f "$out"/*_"$tag".csv
  if [ "$level" = partition ]; then
    WHATIF_CORNER=$corner WHATIF_MODE=$mode WHATIF_OUT=$out WHATIF_FIXED=$fixed WHATIF_LIBS=${libs[$corner]} \
    WHATIF_PARTITION_ODB=$partition.odb WHATIF_PARTITION_SPEF=$partition.spef \
      taskset -c "$core" openroad -no_init -no_splash -threads 1 -exit "$out/scripts/whatif_clock.tcl" >"$out/$tag.log" 2>&1 || true
  else
    FLAT_CORNER=$corner FLAT_OUT=$out FLAT_MODE=$mode SIGNOFF_MODE=$mode FLAT_WHATIF=$out/scripts/whatif_clock.tcl \
    FLAT_PARTITION_V=$partition.v FLAT_PARTITION_SPEF=$partition.spef FLAT_TOP_V=$top.v FLAT_TOP_SPEF=$top.spef \
    FLAT_LIBS=${libs[$corner]} WHATIF_CORNER=$corner WHATIF_MODE=$mode WHATIF_OUT=$out WHATIF_FIXED=$fixed \
      taskset -c "$core" sta -no_init -no_splash -threads 1 -exit "$out/scripts/flat_timing.tcl" >"$out/$tag.log" 2>&1 || true
  fi
  # A session counts only if it reached its end and restored its clocks
  if grep -q "^whatif: done" "$out/$tag.log" && [ -s "$out/summary_$tag.csv" ] && grep -q ",check," "$out/summary_$tag.csv"; then
    echo "whatif_clock: $tag in $((SECONDS - start)) s"
  else
    echo "whatif_clock: $tag FAILED after $((SECONDS - start)) s, see $out/$tag.log" >&2
    tail -n 5 "$out/$tag.log" >&2
    echo "$tag" >>"$out/failed.txt"
  fi
}

# Sessions in batches of at most JOBS
rm -f "$out/failed.txt"
sessions=()
for level in $levels; do
  for mode in $modes; do
    for corner in $corners; do
      sessions+=("$level $corner $mode")
    done
  done
done
slot=0
for entry in "${sessions[@]}"; do
  read -r level corner mode <<<"$entry"
  session "$level" "$corner" "$mode" "${cores[$slot]}" &
  slot=$((slot + 1))
  if [ $slot -eq "$jobs" ]; then
    wait
    slot=0
  fi
done
wait

# Tables over every session
for kind in summary ports classes watch; do
  files=$(ls "$out"/${kind}_*_*_*.csv 2>/dev/null || true)
  [ -n "$files" ] || continue
  { head -n 1 $(echo "$files" | head -n 1); for file in $files; do tail -n +2 "$file"; done; } >"$out/$kind.csv"
done
if [ -s "$out/failed.txt" ]; then
  echo "whatif_clock: $(wc -l <"$out/failed.txt") sessions failed: $(tr '\n' ' ' <"$out/failed.txt")" >&2
  exit 1
fi
