# Cells and area per unit of the synthesized netlist

set units {}
set area_of {}
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit "SRAM macros"
  } elseif {[string match "ICG*" [$master getName]] || [string match "*_gate*" $name]} {
    set unit "clock gates"
  } elseif {[regexp {^g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    set unit "qr_lane $lane"
  } elseif {[regexp {^u_(loader|norm|seq|rate)[./]} $name -> part]} {
    set unit "qr_$part"
  } else {
    set unit "ports and glue"
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  dict incr units $unit
  dict set area_of $unit [expr {[dict exists $area_of $unit] ? [dict get $area_of $unit] + $area : $area}]
  if {[$master isSequential] && ![$master isBlock]} {
    dict incr flops $unit
  }
}

set report [open $::env(REPORTS_DIR)/synth_units.txt w]
puts $report [format "%-16s %8s %8s %10s" unit cells flops area_um2]
set total 0
foreach unit [lsort [dict keys $units]] {
  set count [dict get $units $unit]
  set flop_count [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
  puts $report [format "%-16s %8d %8d %10.1f" $unit $count $flop_count [dict get $area_of $unit]]
  if {$unit ne "SRAM macros"} {
    incr total $count
  }
}
puts $report [format "%-16s %8d" "standard cells" $total]
close $report
puts [exec cat $::env(REPORTS_DIR)/synth_units.txt]
