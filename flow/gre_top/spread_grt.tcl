# The dense patches of a globally routed top opened in a session of its own:
# cells in 5 um bins over SPREAD_THRESHOLD of the free area are padded on each
# side by SPREAD_SHARE of their width (SPREAD_SITES at least) and legalized
# again, and only the nets of moved cells are routed again (incremental global
# routing); then slew, capacitance and timing are repaired as in the flow's
# global-route stage. Reads 5_1_grt_dense.odb, a copy of the stage's
# 5_1_grt.odb made on the first run, and writes 5_1_grt.odb.
source $::env(SCRIPTS_DIR)/load.tcl
if {![file exists $::env(RESULTS_DIR)/5_1_grt_dense.odb]} {
  file copy $::env(RESULTS_DIR)/5_1_grt.odb $::env(RESULTS_DIR)/5_1_grt_dense.odb
}
load_design 5_1_grt_dense.odb 5_1_grt.sdc
source flow/gre_top/spread.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(GRE_TOP_SDC)

set threshold [expr {[info exists ::env(SPREAD_THRESHOLD)] ? $::env(SPREAD_THRESHOLD) : 0.75}]
set sites [expr {[info exists ::env(SPREAD_SITES)] ? $::env(SPREAD_SITES) : 1}]
set share [expr {[info exists ::env(SPREAD_SHARE)] ? $::env(SPREAD_SHARE) : 0.7}]

estimate_parasitics -global_routing
puts "spread: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

global_route -start_incremental
set padded [spread_dense_cells $threshold $share $sites]
detailed_placement
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [$inst getLocation]} {
    incr moved
  }
}
utl::info FLW 851 "spread: $padded cells padded by [expr {100 * $share}]% of their width, $moved cells moved"
global_route -end_incremental
check_placement
dense_cells $threshold

estimate_parasitics -global_routing
puts "spread: after legalization"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair as the global-route stage does (margins and fanout limit of
# flow/gre_top/long_nets.tcl), the padding kept
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 20
set_max_fanout 32 [current_design]
global_route -start_incremental
repair_design_helper
repair_timing_helper
detailed_placement
global_route -end_incremental
check_placement
dense_cells $threshold

estimate_parasitics -global_routing
puts "spread: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "spread: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
