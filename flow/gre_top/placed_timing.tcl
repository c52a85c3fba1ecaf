# Timing of the placed top at both corners, ideal clocks, placement parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

puts "== worst over both corners"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  puts "== setup at $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  puts "== hold at $corner"
  report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
}
puts "== worst setup path at slow"
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
