# Flat timing of gre_top with its eight qr_engine partitions, one corner a session (OpenSTA)

set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set checks [dict get {slow {max min} fast {min}} $corner]
set start [clock seconds]

proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

# Liberty
# The first library read sets the units, so the standard cells (ps, fF) go
# first. The SRAM has a typical view only and serves both corners.
set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS fast FF} $corner]
set libs {}
foreach vt {L SL R} {
  lappend libs \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
lappend libs $platform/lib/NLDM/fakeram7_64x28.lib

# FLAT_LIBS replaces the list, for example with sign-off's copies. The stock
# clock gates time GCLK only under a when condition, which leaves every gated
# register unclocked once scan_en is held high.
if {[info exists ::env(FLAT_LIBS)]} {
  set libs $::env(FLAT_LIBS)
}

# Output pins with timing groups in the stock libraries
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "flat_timing: the session's time unit is not 1 ps"
}

# Netlists
read_verilog $::env(FLAT_PARTITION_V)
read_verilog $::env(FLAT_TOP_V)
link_design gre_top
set partitions {}
foreach cell [get_cells -filter "ref_name == qr_engine" *] {
  lappend partitions [get_full_name $cell]
}
set partitions [lsort -dictionary $partitions]
if {$partitions ne {u_qr_0 u_qr_1 u_qr_2 u_qr_3 u_qr_4 u_qr_5 u_qr_6 u_qr_7}} {
  error "flat_timing: gre_top holds the qr_engine instances {$partitions}, not u_qr_0 to u_qr_7"
}
puts "flat_timing: [llength [get_cells -hierarchical *]] instances ([elapsed])"

# Parasitics
# The partition's own SPEF is read once for each instance, below its path.
# OpenSTA joins each net's parts at the partition's pins.
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}
puts "flat_timing: parasitics read ([elapsed])"

# Every driver with a load must be annotated. Dangling drivers (unused top
# inputs, the tree's dummy loads) may be missing.
proc has_loads {nets} {
  foreach net $nets {
    if {$net eq "NULL"} continue
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_load] && ![$pin is_hierarchical]} {
        $pins finish
        return 1
      }
    }
    $pins finish
  }
  return 0
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  # A driver that can't be found counts as loaded
  if {[get_pins -quiet $name] ne ""} {
    set nets [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set nets [get_nets -quiet $name]
  } else {
    set nets {}
    lappend unannotated $name
  }
  if {[has_loads $nets]} {
    lappend unannotated $name
  }
}
puts "flat_timing: [join [regexp -all -inline {Found \d+ [a-z ]+drivers} $report] {, }], [llength $unannotated] with loads"
if {[llength $unannotated]} {
  error "flat_timing: no parasitics on [llength $unannotated] loaded nets, such as [lrange $unannotated 0 9]"
}

# On-chip variation
# Set ahead of the constraints, whose mean clock arrival times the design
# once; the constraints set the same 5% again.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# Constraints
# Read as the flow reads them once the tree is built: clocks propagated and
# port budgets from the mean clock arrival.
set ::clock_tree_built 1
set mode func
if {[info exists ::env(FLAT_MODE)]} {
  set mode $::env(FLAT_MODE)
}
source constraints/gre_top_$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}
puts "flat_timing: constraints read ([elapsed])"

# A what-if script takes the session over here and ends it
if {[info exists ::env(FLAT_WHATIF)]} {
  source $::env(FLAT_WHATIF)
  exit
}

# Slack per path group
# Groups are the clocks, and 'path delay' for the bounds on resets and crossings.
set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
lappend groups "path delay"
set summary [open $out/clocks_$corner.csv w]
puts $summary "group,check,worst_ps,tns_ps,violations,endpoints"
foreach check $checks {
  set name [dict get {max setup min hold} $check]
  foreach group $groups {
    set worst ""
    set tns 0.0
    set violations 0
    set endpoints 0
    foreach pin [sta::endpoints] {
      if {[catch {sta::endpoint_slack $pin $group $check} slack]} {
        if {[string match "*not a known path group*" $slack]} break
        error $slack
      }
      if {![string is double -strict $slack] || $slack > 1e20} continue
      incr endpoints
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr violations
      }
    }
    if {!$endpoints} continue
    puts $summary [format "%s,%s,%.1f,%.1f,%d,%d" $group $name $worst $tns $violations $endpoints]
    puts [format "flat_timing: %-10s %-5s worst %8.1f ps  TNS %10.1f ps  %d of %d endpoints" \
      $group $name $worst $tns $violations $endpoints]
  }
}
close $summary
puts "flat_timing: timed ([elapsed])"

# Worst paths
set paths $out/paths_$corner.rpt
foreach check $checks {
  report_checks -path_delay $check -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $paths
  report_checks -path_delay $check -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $paths
}

# OpenSTA gives INF where no path is timed
proc pick {function values} {
  set values [lmap value $values {expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : [continue]}}]
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$function {*}$values]
}

# Mean clock arrival at each instance's registers
# As the partition's budgets count it: the rising edge at every flop, midway
# between early and late. Clock gates and SRAMs are no sinks.
set clock_sum [dict create]
set clock_count [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![regexp {^(u_qr_[0-7])/} $name -> instance]} continue
  if {[regexp {^(ICG|fakeram)} [get_property [$pin instance] ref_name]]} continue
  set early [pick min [list [get_property $pin arrival_min_rise]]]
  set late [pick max [list [get_property $pin arrival_max_rise]]]
  if {$early eq "" || $late eq ""} continue
  set sum [expr {[dict exists $clock_sum $instance] ? [dict get $clock_sum $instance] : 0.0}]
  dict set clock_sum $instance [expr {$sum + ($early + $late) / 2}]
  dict incr clock_count $instance
}
set clock_mean [dict create]
foreach instance $partitions {
  if {![dict exists $clock_count $instance]} {
    error "flat_timing: no clocked register in $instance"
  }
  dict set clock_mean $instance [expr {[dict get $clock_sum $instance] / [dict get $clock_count $instance]}]
  puts [format "flat_timing: %s mean clock arrival %.1f ps over %d registers" \
    $instance [dict get $clock_mean $instance] [dict get $clock_count $instance]]
}

# Slack at every partition pin
# OpenSTA times leaf pins only. Paths through an input pass its loads inside
# the instance, paths through an output its loads outside. The arrival is
# taken at the driver of the crossing net, from the instance's mean clock
# arrival.
proc boundary_pins {instance pin} {
  set inside [string equal [get_property $pin direction] input]
  set loads {}
  set drivers {}
  set pins [[get_nets -of_objects $pin] connected_pin_iterator]
  while {[$pins has_next]} {
    set leaf [$pins next]
    if {[$leaf is_hierarchical]} continue
    set within [string match $instance/* [get_full_name $leaf]]
    if {[$leaf is_load] && $within == $inside} {
      lappend loads $leaf
    }
    if {[$leaf is_driver] && $within != $inside} {
      lappend drivers $leaf
    }
  }
  $pins finish
  return [list $loads $drivers]
}

set ports [open $out/ports_$corner.csv w]
set columns [list instance port direction clock_ps]
foreach check $checks {
  set name [dict get {max setup min hold} $check]
  lappend columns ${name}_ps ${name}_arrival_ps
}
puts $ports [join $columns ,]
foreach instance $partitions {
  set clock [dict get $clock_mean $instance]
  set pins [lsort -dictionary -index 0 [lmap pin [get_pins $instance/*] {list [$pin port_name] $pin}]]
  foreach entry $pins {
    lassign $entry name pin
    lassign [boundary_pins $instance $pin] loads drivers
    # The clock pin has no data slack
    if {[llength [lmap leaf $loads {expr {[sta::is_clock $leaf] ? $leaf : [continue]}}]]} continue
    set row [list $instance $name [get_property $pin direction] [format %.1f $clock]]
    foreach check $checks {
      set slack [pick min [lmap leaf $loads {get_property $leaf slack_$check}]]
      set arrivals {}
      foreach leaf $drivers {
        lappend arrivals [get_property $leaf arrival_${check}_rise] [get_property $leaf arrival_${check}_fall]
      }
      set arrival [pick $check $arrivals]
      if {$slack eq ""} {
        lappend row "" ""
        continue
      }
      # Without a timed driver the arrival is unknown
      if {$arrival eq ""} {
        lappend row [format %.1f $slack] ""
      } else {
        lappend row [format %.1f $slack] [format %.1f [expr {$arrival - $clock}]]
      }
      set key $check,[get_property $pin direction]
      if {![info exists worst_pin($key)] || $slack < [lindex $worst_pin($key) 0]} {
        set worst_pin($key) [list $slack $pin]
      }
    }
    puts $ports [join $row ,]
  }
}
close $ports

# Worst path through a partition input and output
foreach check $checks {
  foreach direction {input output} {
    if {![info exists worst_pin($check,$direction)]} continue
    report_checks -path_delay $check -through [lindex $worst_pin($check,$direction) 1] \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $paths
  }
}
puts "flat_timing: done ([elapsed])"
