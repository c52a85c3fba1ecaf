# The check of the wires that flow/eco/route_changed.tcl routed, in a session
# of its own that reads its database (flow/eco/check_routed.tcl says why).
# With markers found, their nets are released as route_changed.tcl releases
# those of the router's report, into 5_4_eco_release.odb for another pass,
# and the script fails.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source flow/eco/check_routed.tcl

# The nets that route_changed.tcl routed since the last check; the list is
# emptied once they are checked, so that a later pass's check reads the nets
# of that pass and of any pass that stopped on the router's violations
set file [open $::env(RESULTS_DIR)/5_4_eco_routed.txt]
set names [lsort -unique [regexp -all -inline {\S+} [read $file]]]
close $file
if {[llength $names] == 0} {
  puts "routed_check: route_changed.tcl routed no nets"
  exit
}

set found [eco_check_routed $names $::env(REPORTS_DIR)/5_4_eco_check.rpt]
close [open $::env(RESULTS_DIR)/5_4_eco_routed.txt w]
puts "routed_check: [llength $found] markers"
if {[llength $found] > 0} {
  set report [open $::env(REPORTS_DIR)/5_4_eco_check.rpt]
  set markers [read $report]
  close $report
  remove_fillers
  set released [eco_release_nets $markers]
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_release.odb
  error "routed_check: [llength $found] markers, [llength $released] nets released for another pass"
}
