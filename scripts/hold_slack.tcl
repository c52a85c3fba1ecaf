# Hold slack of every endpoint within HOLD_WINDOW ps of the limit, one corner a session
#
# HOLD_ODB        database
# HOLD_PARASITICS placement, or a SPEF file
# HOLD_CORNER     slow or fast
# HOLD_SDC        constraint set (functional, with scan_en free as in the flow)
# HOLD_OUT        CSV: endpoint, startpoint, class, slack (ps)
# HOLD_WINDOW     ps above zero to list (default 60)
# HOLD_LIBS       further Liberty files of this corner (the top: the partition's view)

set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS fast FF} $::env(HOLD_CORNER)]
source $platform/liberty_suppressions.tcl
foreach vt {L SL R} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${process}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
if {[info exists ::env(HOLD_LIBS)]} {
  foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $platform/setRC.tcl
if {$::env(HOLD_PARASITICS) eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(HOLD_PARASITICS)
}

set window [expr {[info exists ::env(HOLD_WINDOW)] ? $::env(HOLD_WINDOW) : 60}]
set ends [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
  -slack_max $window -sort_by_slack]
set out [open $::env(HOLD_OUT) w]
puts $out "endpoint,startpoint,class,slack_ps"
set counts {}
foreach end $ends {
  set end_pin [get_full_name [$end pin]]
  set start [sta::get_property $end startpoint]
  set start_name [get_full_name $start]
  set is_port_start [expr {[string first / $start_name] < 0}]
  set is_port_end [expr {[string first / $end_pin] < 0}]
  if {[regexp {/SI$} $end_pin]} {
    set class [expr {$is_port_start ? "scan_port" : "scan_flop"}]
  } elseif {[regexp {/(wd_in|addr_in|we_in|ce_in)\[} $end_pin]} {
    set class sram
  } elseif {$is_port_start} {
    set class port_input
  } elseif {$is_port_end} {
    set class port_output
  } else {
    set class register
  }
  set slack [expr {[sta::time_sta_ui [$end slack]]}]
  puts $out [format "%s,%s,%s,%.2f" $end_pin $start_name $class $slack]
  dict incr counts $class
}
close $out
puts "hold_slack: [llength $ends] endpoints within $window ps ($counts) in $::env(HOLD_OUT)"
