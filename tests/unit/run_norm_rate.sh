#!/bin/sh
# Unit tests of qr_norm and qr_rate against the model; "icarus" as argument runs Icarus instead of Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_WORK:-$root/build/unit}
mkdir -p "$work"
cd "$work"

python3 "$root/tests/unit/gen_norm_vectors.py" norm_vectors.txt
python3 "$root/tests/unit/gen_rate_vectors.py" rate_vectors.hex

norm_files="$root/tests/unit/qr_norm_tb.sv $root/rtl/qr_norm.sv $root/rtl/qr_rsqrt_table.sv"
rate_files="$root/tests/unit/qr_rate_tb.sv $root/rtl/qr_rate.sv $root/rtl/qr_log2_table.sv"

if [ "$1" = icarus ]; then
  iverilog -g2012 -gsupported-assertions -o norm_iv $norm_files 2> norm_build.log || { cat norm_build.log; exit 1; }
  iverilog -g2012 -gsupported-assertions -o rate_iv $rate_files 2> rate_build.log || { cat rate_build.log; exit 1; }
  norm_sim="vvp -n norm_iv"
  rate_sim="vvp -n rate_iv"
else
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module qr_norm_tb -Mdir norm_obj -o qr_norm_sim $norm_files > norm_build.log 2>&1 || { cat norm_build.log; exit 1; }
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module qr_rate_tb -Mdir rate_obj -o qr_rate_sim $rate_files > rate_build.log 2>&1 || { cat rate_build.log; exit 1; }
  norm_sim=./norm_obj/qr_norm_sim
  rate_sim=./rate_obj/qr_rate_sim
fi

status=0
$norm_sim > norm.log || status=1
$rate_sim > rate.log || status=1
grep -v "^- " norm.log rate.log
grep -q "^PASS qr_norm" norm.log || status=1
grep -q "^PASS qr_rate" rate.log || status=1
exit $status
