# Timing, slew and capacitance of a globally routed top from a session of its own,
# with global-route parasitics and both corners (the flow's own report skips its metrics):
# make gre_top-grt-check
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
source constraints/gre_top_func.sdc
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
puts "slew violations (all corners): [sta::max_slew_violation_count] cap: [sta::max_capacitance_violation_count]"
foreach corner {slow fast} {
  puts "== setup at $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
  puts "== hold at $corner"
  report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
}
report_check_types -max_slew -violators -digits 1
