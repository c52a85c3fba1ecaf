# Timing repair once the tree is built

# Port budgets now count from the mean clock arrival at the registers,
# so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(GRE_TOP_SDC)
estimate_parasitics -placement
set ::partition_clock_serial 0
for {set pass 0} {$pass < 3} {incr pass} {
  source flow/gre_top/clock_report.tcl
  source flow/gre_top/partition_clock.tcl
  estimate_parasitics -placement
  if {$::partition_clock_inserted == 0} {
    break
  }
}
source flow/gre_top/port_clock.tcl
# Timing repair runs in a session of its own (flow/gre_top/cts_repair.tcl): after
# port_clock's edits this session timed the port budgets without their reference
# register's latency (setup -717 ps at res_last, +219 ps in a fresh session)
detailed_placement
check_placement -verbose
