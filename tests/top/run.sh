#!/bin/sh
# Build and run the top-level harness with the partition stand-in
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../..
out=${1:-$root/build/top_tb}
mkdir -p "$out"
verilator --binary --timing --assert --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
  -Mdir "$out/obj" --top-module tb_top -j 8 \
  "$root/rtl/sync_2ff.sv" "$root/rtl/ch_rx.sv" "$root/rtl/dispatcher.sv" "$root/rtl/collector.sv" \
  "$root/rtl/sorter.sv" "$root/rtl/res_tx.sv" "$root/rtl/counters.sv" "$root/rtl/core_regs.sv" \
  "$root/rtl/regs.sv" "$root/rtl/gre_top.sv" "$here/stubs/qr_engine.sv" "$here/tb_top.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }
# Directed tests, from a random start state
"$out/obj/Vtb_top" +verilator+rand+reset+2 +verilator+seed+7 | tee "$out/run.log"
grep -q "^PASS" "$out/run.log"

# Random streams against the top model: which slot closes as incomplete
# depends on the headers' order alone, so every seed is checked
for seed in $(seq 1 20); do
  latency=$((20 + (seed % 5) * 60))
  "$out/obj/Vtb_top" +random="$out/random_$seed.log" +seed=$seed +groups=150 +stub_latency=$latency > "$out/random_$seed.out"
  if grep -q "rror\|FAIL" "$out/random_$seed.out"; then
    echo "seed $seed: harness error"; exit 1
  fi
  python3 "$here/check_stream.py" "$out/random_$seed.log" > "$out/random_$seed.check" || {
    cat "$out/random_$seed.check"; echo "seed $seed: FAIL"; exit 1; }
  echo "seed $seed: $(tail -1 "$out/random_$seed.check")"
done
echo "random streams checked: 20 of 20"
