#!/usr/bin/env bash
# Tightest port paths of the top at one corner, on a sign-off run's layout and
# parasitics: port_slack.sh SIGNOFF_OUT CORNER (SS, TT or FF)
# Reads the libraries that sign-off read at that corner (from its sta.tcl),
# its final.odb and CORNER.spef, and constraints/gre_top_func.sdc, and reports
# the three tightest setup and hold paths from the data inputs (clocks, resets
# and scan_en left out) and to the outputs.
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:?usage: port_slack.sh SIGNOFF_OUT CORNER}
corner=${2:?usage: port_slack.sh SIGNOFF_OUT CORNER}
sta_tcl=$out/timing/func/$corner/sta.tcl
for file in "$sta_tcl" "$out/layout/final.odb" "$out/parasitics/$corner.spef"; do
  [ -s "$file" ] || { echo "port_slack: no $file" >&2; exit 1; }
done
libs=$(sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' "$sta_tcl")
[ -n "$libs" ] || { echo "port_slack: no library list in $sta_tcl" >&2; exit 1; }
script=$(mktemp)
trap 'rm -f "$script"' EXIT
cat >"$script" <<TCL
suppress_message STA 1212
foreach lib [list $libs] { read_liberty \$lib }
read_db $out/layout/final.odb
read_spef $out/parasitics/$corner.spef
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source constraints/gre_top_func.sdc
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name \$port}] {^(clk_core|clk_fab|scan_en|rst_core_n|rst_fab_n)\$}]
foreach {label side} {setup max hold min} {
  puts "port_slack: $corner \$label from the inputs"
  report_checks -from [get_ports \$inputs] -path_delay \$side -format end -group_path_count 3 -endpoint_path_count 1
  puts "port_slack: $corner \$label to the outputs"
  report_checks -to [all_outputs] -path_delay \$side -format end -group_path_count 3 -endpoint_path_count 1
}
TCL
openroad -no_splash -no_init -threads 1 -exit "$script" 2>&1 | grep -v "^\[WARNING"
