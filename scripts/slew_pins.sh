#!/usr/bin/env bash
# Pins over a slew bar at one corner of a routed top variant:
#   scripts/slew_pins.sh RUN_DIR CORNER(SS|TT|FF) BAR_PS [VIEWS_DIR]
# e.g. scripts/slew_pins.sh build/gre_top/main4/results/asap7/gre_top/eco TT 50
# Prints report_check_types' violators; grep /CLK for register clock pins.
set -euo pipefail
cd "$(dirname "$0")/.."
run=$1 corner=$2 bar=$3
views=${4:-build/qr_engine/main/results/asap7/qr_engine/eco}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7
case $corner in SS) view=slow ;; TT) view=typical ;; FF) view=fast ;; *) echo "slew_pins: corner SS, TT or FF" >&2; exit 2 ;; esac
libs=""
for vt in LVT RVT SLVT; do
  for kind in AO INVBUF OA SIMPLE SEQ; do
    lib=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_2*.lib* | head -1)
    [ -n "$lib" ] || { echo "slew_pins: no $kind $vt $corner library" >&2; exit 1; }
    libs="$libs $lib"
  done
done
for file in "$run/6_final.odb" "$run/6_final.sdc" "$run/6_final.spef" "$views/qr_engine_$view.lib" "$views/qr_engine.lef"; do
  [ -s "$file" ] || { echo "slew_pins: missing $file" >&2; exit 1; }
done
PLATFORM_DIR=$platform SLEW_PINS_LIBS="$libs" SLEW_PINS_VIEWS=$views SLEW_PINS_VIEW=$view \
  SLEW_PINS_RUN=$run SLEW_PINS_BAR=$bar openroad -no_init -no_splash -exit -threads 2 scripts/slew_pins.tcl
