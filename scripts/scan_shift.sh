#!/usr/bin/env bash
# Scan shift simulation through every chain of a gate-level netlist (targets in tests/gate/gate.mk)
# A partition comes in as its own netlist beside the top's, or is written from its database.
# --perturb breaks one chain in a copy of the netlist, and the check must then fail.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=""
odb=""
partition_odbs=()
simulator=verilator
threads=2
prepare_args=()
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --odb) odb=$2; shift 2 ;;
    --partition-odb) partition_odbs+=("$2"); shift 2 ;;
    --simulator) simulator=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --top|--chains|--netlist|--clock|--hold|--scan-in|--scan-out|--scan-enable|--max-length|--balance|--balance-percent|--seed|--perturb)
      prepare_args+=("$1" "$2"); shift 2 ;;
    *) echo "scan_shift: unknown argument $1" >&2; exit 2 ;;
  esac
done
[ -n "$work" ] || { echo "scan_shift: --work is required" >&2; exit 2; }
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Netlists of the top and its partitions from their databases
netlists=()
write_netlist() {
  [ -f "$1" ] || { echo "scan_shift: FAIL no database $1"; exit 1; }
  ODB=$1 NETLIST=$2 openroad -no_init -no_splash -exit -threads 1 tests/gate/write_netlist.tcl > "$2.log" 2>&1 \
    || { tail -n 20 "$2.log"; echo "scan_shift: FAIL no netlist from $1"; exit 1; }
  netlists+=(--netlist "$2")
}
[ -z "$odb" ] || write_netlist "$odb" "$work/layout.v"
for index in "${!partition_odbs[@]}"; do
  write_netlist "${partition_odbs[$index]}" "$work/partition_$index.v"
done

models=build/gate/models/asap7_cells.v
tests/gate/cell_models.sh "$models"

python3 tests/gate/scan_tb.py prepare --work "$work" "${netlists[@]}" "${prepare_args[@]}" | tee "$work/prepare.log"
mapfile -t sources < "$work/files.txt"
# A copy of its own, since a run started beside this one rewrites the shared
# models, which would send Verilator's makefile back to verilation
cp "$models" "$work/asap7_cells.v"
sources+=("$work/asap7_cells.v" "$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$root/tb/models/fakeram7_64x28.sv")

# Build and shift
case $simulator in
  verilator)
    # The generated C++ is large and runs for seconds only, so it is compiled without optimization.
    # A partition is verilated once as a hierarchical block, which its copies share.
    #
    # Verilator's hierarchical makefile names a block's two outputs (qr_engine.sv and
    # Vqr_engine.mk) in one rule, which make takes as two targets with one recipe. A parallel
    # build (--binary -j 2) reached both at once and verilated the block twice into one folder,
    # and the compile could read a half-written header. So verilation runs without --build,
    # where Verilator verilates the blocks and then the top in one chain, the block's outputs
    # are made again by a serial make (nothing to do unless an input changed), and only the
    # compile runs in parallel.
    config=$work/verilator.vlt
    hierarchical=""
    echo '`verilator_config' > "$config"
    blocks=()
    for module in $(python3 tests/gate/scan_tb.py partitions --work "$work"); do
      echo "hier_block -module \"$module\"" >> "$config"
      hierarchical=--hierarchical
      blocks+=("$module")
    done
    verilator --cc --exe --main --timing $hierarchical -j "$threads" --threads 1 --x-assign fast --x-initial unique \
      "$config" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --timescale 1ps/1ps \
      --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift_sim \
      "$work/scan_shift_tb.sv" "${sources[@]}" > "$work/build.log" 2>&1 \
      || { tail -n 30 "$work/build.log"; echo "scan_shift: FAIL the bench did not verilate"; exit 1; }
    flags=(OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0)
    if [ -n "$hierarchical" ]; then
      outputs=()
      for module in "${blocks[@]}"; do
        outputs+=("V$module/$module.sv" "V$module/V$module.mk")
      done
      make -C "$work/obj" -j 1 -f Vscan_shift_tb_hier.mk "${outputs[@]}" "${flags[@]}" >> "$work/build.log" 2>&1 \
        || { tail -n 30 "$work/build.log"; echo "scan_shift: FAIL the bench did not verilate"; exit 1; }
      build=(-f Vscan_shift_tb_hier.mk hier_build)
    else
      build=(-f Vscan_shift_tb.mk)
    fi
    make -C "$work/obj" -j "$threads" "${build[@]}" "${flags[@]}" >> "$work/build.log" 2>&1 \
      || { tail -n 30 "$work/build.log"; echo "scan_shift: FAIL the bench did not build"; exit 1; }
    [ -x "$work/obj/scan_shift_sim" ] || { echo "scan_shift: FAIL the build left no simulator"; exit 1; }
    for module in "${blocks[@]}"; do
      runs=$(grep -c -- "-f .*/V${module}__hierMkArgs.f\$" "$work/build.log" || true)
      [ "$runs" = 1 ] || { echo "scan_shift: FAIL block $module was verilated $runs times"; exit 1; }
    done
    built=$SECONDS
    "$work/obj/scan_shift_sim" +verilator+seed+7 +verilator+rand+reset+2 > "$work/sim.log" 2>&1 \
      || { tail -n 20 "$work/sim.log"; echo "scan_shift: FAIL the simulation stopped"; exit 1; }
    ;;
  icarus)
    iverilog -g2012 -gno-specify -o "$work/scan_shift.vvp" -s scan_shift_tb \
      "$work/scan_shift_tb.sv" "${sources[@]}" > "$work/build.log" 2>&1 \
      || { tail -n 30 "$work/build.log"; echo "scan_shift: FAIL the bench did not build"; exit 1; }
    built=$SECONDS
    vvp -n "$work/scan_shift.vvp" > "$work/sim.log" 2>&1 \
      || { tail -n 20 "$work/sim.log"; echo "scan_shift: FAIL the simulation stopped"; exit 1; }
    ;;
  *) echo "scan_shift: unknown simulator $simulator" >&2; exit 2 ;;
esac
echo "scan_shift: $simulator, build $((built - start)) s, shift $((SECONDS - built)) s"

python3 tests/gate/scan_tb.py check --work "$work" | tee "$work/report.txt"
grep -q "^scan_shift: PASS" "$work/report.txt"
