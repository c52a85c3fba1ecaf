#!/bin/sh
# Partition bench at LANES = 2, 3 and 4, then two runs that must trip an assertion
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/engine}
groups=${GROUPS:-120}
seed=${SEED:-7}
mkdir -p "$build"

python3 "$here/make_vectors.py" --out "$build/vectors" --groups "$groups" --seed "$seed"

# Other modules are found by name in the RTL folder, qr_norm and qr_rate once they exist there
stand_ins=""
for unit in qr_norm qr_rate; do
  if [ ! -f "$root/rtl/$unit.sv" ] || [ "${STAND_INS:-0}" = 1 ]; then
    echo "note: using the bench stand-in for $unit"
    stand_ins="$stand_ins $here/stubs/$unit.sv"
  fi
done

# compile NAME LANES RTL_FOLDER [extra sources]
compile() {
  name=$1
  lanes=$2
  folder=$3
  shift 3
  work="$build/$name"
  rm -rf "$work"
  verilator --binary --timing --assert -j 4 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
    -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-BLKSEQ -Wno-INITIALDLY --top-module tb_engine \
    -GLANES="$lanes" -Mdir "$work" -o tb_engine -y "$folder" \
    "$root"/tb/models/fakeram7_64x28.sv "$root"/tb/models/ICGx1_ASAP7_75t_R.sv "$folder/qr_engine.sv" \
    "$@" "$here/tb_engine.sv" > "$work.build.log" 2>&1 || { cat "$work.build.log"; exit 1; }
}

simulate() {
  "$build/$1/tb_engine" +vectors="$build/vectors" +tables="$build/vectors" > "$build/$1.log" 2>&1 || true
}

status=0
for lanes in ${LANES_LIST:-2 3 4}; do
  compile "lanes$lanes" "$lanes" "$root/rtl" $stand_ins
  simulate "lanes$lanes"
  grep -E "^(LANES|eight|PASS|FAIL|ERROR)|Assertion" "$build/lanes$lanes.log" | head -20
  grep -q "^PASS" "$build/lanes$lanes.log" || status=1
done

# A qr_norm that takes 19 cycles to its reflector must break the 22-cycle bound
sed 's/parameter int REFLECTOR_LATENCY = 15/parameter int REFLECTOR_LATENCY = 19/' "$here/stubs/qr_norm.sv" \
  > "$build/slow_norm.sv"
grep -q "REFLECTOR_LATENCY = 19" "$build/slow_norm.sv" || { echo "FAIL slow qr_norm not made"; exit 1; }
slow_rate=$here/stubs/qr_rate.sv
[ -f "$root/rtl/qr_rate.sv" ] && [ "${STAND_INS:-0}" != 1 ] && slow_rate=""
compile slow_norm 4 "$root/rtl" "$build/slow_norm.sv" $slow_rate
simulate slow_norm
if grep -q "reflector_bound: 'assert' failed" "$build/slow_norm.log"; then
  echo "expected failure seen: reflector_bound with a 19-cycle qr_norm"
else
  echo "FAIL reflector_bound did not fire with a 19-cycle qr_norm"
  status=1
fi

# A sequencer without the bank parity rule must collide in an SRAM
rm -rf "$build/no_parity_rtl"
mkdir -p "$build/no_parity_rtl"
cp "$root"/rtl/qr_*.sv "$root/rtl/sram_64x28.sv" "$root/rtl/cg_icg.sv" "$build/no_parity_rtl/"
sed -i "s/assign parity_ok = write_due == 3'd0 || read_key == phase;/assign parity_ok = 1'b1;/" \
  "$build/no_parity_rtl/qr_seq.sv"
grep -q "assign parity_ok = 1'b1;" "$build/no_parity_rtl/qr_seq.sv" || { echo "FAIL parity rule not removed"; exit 1; }
compile no_parity 4 "$build/no_parity_rtl" $stand_ins
simulate no_parity
if grep -q "read_write_collision: 'assert' failed" "$build/no_parity.log"; then
  echo "expected failure seen: read_write_collision without the parity rule"
else
  echo "FAIL read_write_collision did not fire without the parity rule"
  status=1
fi

exit $status
