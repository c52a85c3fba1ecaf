#!/usr/bin/env bash
# Flat timing of gre_top and its eight partitions: flat_timing.sh [-r RUN] [-p PARTITION] [-t TOP] [-c CORNERS]
set -euo pipefail
cd "$(dirname "$0")/.."

run=main
partition=build/qr_engine/main/results/asap7/qr_engine/eco/6_final.v
top=build/gre_top/main/results/asap7/gre_top/base/6_final.v
corners="slow fast"
while getopts "r:p:t:c:" option; do
  case $option in
    r) run=$OPTARG ;;
    p) partition=$OPTARG ;;
    t) top=$OPTARG ;;
    c) corners=$OPTARG ;;
    *) echo "usage: $0 [-r RUN] [-p PARTITION.v|.odb] [-t TOP.v|.odb] [-c 'slow fast']" >&2; exit 2 ;;
  esac
done

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=2
out=build/flat/$run
mkdir -p "$out"
rm -f "$out"/clocks_*.csv "$out"/ports_*.csv "$out"/paths_*.rpt

# Netlist and parasitics of one level
# A netlist brings its SPEF from beside it. From a database both are written
# here: extracted if it is routed, else estimated from placement.
level_files() {
  local level=$1 source=$2
  case $source in
    *.v)
      [ -f "$source" ] || { echo "flat_timing: no netlist $source" >&2; exit 1; }
      [ -f "${source%.v}.spef" ] || { echo "flat_timing: no SPEF ${source%.v}.spef beside $source" >&2; exit 1; }
      echo "$source ${source%.v}.spef"
      ;;
    *.odb)
      [ -f "$source" ] || { echo "flat_timing: no database $source" >&2; exit 1; }
      cat >"$out/write_$level.tcl" <<EOF
set platform \$::env(FLOW_HOME)/platforms/asap7
source \$platform/liberty_suppressions.tcl
foreach lib [glob \$platform/lib/NLDM/asap7sc7p5t_*_{L,SL,R}VT_SS_nldm_2*.lib*] {
  read_liberty \$lib
}
read_liberty \$platform/lib/NLDM/fakeram7_64x28.lib
read_db $source
source \$platform/setRC.tcl

# Parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[\$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {\$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file \$platform/rcx_patterns.rules
  write_spef $out/$level.spef
} else {
  # Clock wires as the partition's tree estimates them
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $out/$level.spef
}

# Netlist without fillers, taps and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[\$master isFiller] || [\$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $out/$level.v
EOF
      openroad -no_init -no_splash -exit -threads $threads "$out/write_$level.tcl" >"$out/write_$level.log" 2>&1 \
        || { echo "flat_timing: writing $level from $source failed, see $out/write_$level.log" >&2; exit 1; }
      echo "$out/$level.v $out/$level.spef"
      ;;
    *)
      echo "flat_timing: $source is neither a netlist (.v) nor a database (.odb)" >&2
      exit 1
      ;;
  esac
}

partition_files=$(level_files qr_engine "$partition")
top_files=$(level_files gre_top "$top")
read -r partition_v partition_spef <<<"$partition_files"
read -r top_v top_spef <<<"$top_files"
{
  echo "run $run, $(date -u '+%Y-%m-%d %H:%M UTC'), commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- constraints scripts/flat_timing.tcl || echo ' with local changes')"
  echo "partition $partition: $partition_v $partition_spef"
  echo "top $top: $top_v $top_spef"
} >"$out/inputs.txt"

# One session a corner
# Functional mode as sign-off reads the constraints: scan_en is held low.
# The sessions run a copy of the script, which OpenSTA reads as it goes.
cp scripts/flat_timing.tcl "$out/flat_timing.tcl"
for corner in $corners; do
  start=$SECONDS
  FLAT_CORNER=$corner FLAT_OUT=$out SIGNOFF_MODE=func \
  FLAT_PARTITION_V=$partition_v FLAT_PARTITION_SPEF=$partition_spef FLAT_TOP_V=$top_v FLAT_TOP_SPEF=$top_spef \
    sta -no_init -no_splash -threads $threads -exit "$out/flat_timing.tcl" >"$out/flat_$corner.log" 2>&1 \
    || { echo "flat_timing: $corner failed, see $out/flat_$corner.log" >&2; tail -n 5 "$out/flat_$corner.log" >&2; exit 1; }
  for file in clocks_$corner.csv ports_$corner.csv paths_$corner.rpt; do
    [ -s "$out/$file" ] || { echo "flat_timing: $corner wrote no $file" >&2; exit 1; }
  done
  echo "flat_timing: $corner in $((SECONDS - start)) s"
  grep "^flat_timing: .* worst" "$out/flat_$corner.log" | sed 's/^flat_timing: /  /'
done

# Verdict: every group's endpoints met at every corner run
misses=$(for corner in $corners; do
  awk -F, -v corner="$corner" 'NR > 1 && $5 > 0 { printf "%s %s %s %s ps, %s endpoints\n", corner, $1, $2, $3, $5 }' \
    "$out/clocks_$corner.csv"
done)
if [ -n "$misses" ]; then
  echo "flat_timing: FAIL"
  echo "$misses" | sed 's/^/  /'
  exit 1
fi
echo "flat_timing: PASS"
