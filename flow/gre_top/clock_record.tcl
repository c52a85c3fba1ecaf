# Clock record of a top database: arrivals by group, spine-to-partition
# skew, port-register spread, and the clock paths of the worst setup paths
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLOCK_RECORD_STAGE)
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
source $::env(GRE_TOP_SDC)
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
  }
  set parasitics "extracted"
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}
source flow/gre_top/clock_report.tcl

# Registers by the tap or tree root that they hang from, and the port registers
proc clock_record_root {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match clk_tap_* [$inst getName]] || [string match clk_spine_* [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
}

set groups {}
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk_core"} {
    continue
  }
  dict lappend groups [clock_record_root $pin] $pin
}

set port_registers {}
# Port registers as signoff counts them: those on the data ports' paths, the
# scan chains' first and last registers included (a chain's last register
# drives its scan_out port), clk_core's only (the clk_fab chain has ports too)
foreach port [get_ports {ch_* res_* scan_in* scan_out*}] {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    set clock_pin [get_pins -quiet [file dirname [get_full_name $pin]]/CLK]
    if {[llength $clock_pin] && [get_name [get_property $clock_pin clocks]] eq "clk_core"} {
      lappend port_registers [get_full_name $clock_pin]
    }
  }
}
set port_registers [get_pins [lsort -unique $port_registers]]

foreach {corner side} {slow max fast min} {
  set all {}
  dict for {root pins} $groups {
    set arrivals [lmap pin $pins { get_property $pin arrival_${side}_rise }]
    lappend all {*}$arrivals
    set arrivals [lsort -real $arrivals]
    puts [format "clock_record %s %s: %s, %d registers, %.1f to %.1f ps, mean %.1f" $corner $parasitics $root \
      [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
  set all [lsort -real $all]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts [format "clock_record %s: all %d top registers %.1f to %.1f ps, mean %.1f, spread %.1f" $corner \
    [llength $all] [lindex $all 0] [lindex $all end] $mean [expr {[lindex $all end] - [lindex $all 0]}]]
  set offsets [lsort -real [lmap pin $port_registers { expr {[get_property $pin arrival_${side}_rise] - $mean} }]]
  puts [format "clock_record %s: %d port registers %+.1f to %+.1f ps from the mean (bound 47)" $corner \
    [llength $offsets] [lindex $offsets 0] [lindex $offsets end]]
}

# Worst setup paths with their clock paths, for the common-path credit
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -corner slow
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner fast
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
