# Ungated register groups clocked at the gated leaves' depth, one corner and mode a session
#
# Partition: openroad -threads 1 -exit scripts/whatif_clock.tcl (WHATIF_CORNER,
# WHATIF_MODE, WHATIF_OUT). Flat: sourced by flat_timing.tcl through FLAT_WHATIF,
# once its constraints are read.

set flat [info exists ::env(FLAT_WHATIF)]
set corner $::env(WHATIF_CORNER)
set mode $::env(WHATIF_MODE)
set out $::env(WHATIF_OUT)
set level [expr {$flat ? "flat" : "partition"}]
set tag ${level}_${corner}_${mode}
set whatif_start [clock seconds]

proc note {text} {
  puts "whatif: $text ([expr {[clock seconds] - $::whatif_start}] s)"
}

# Partition session
if {!$flat} {
  set database build/qr_engine/main/results/asap7/qr_engine/eco/6_final.odb
  if {[info exists ::env(WHATIF_PARTITION_ODB)]} {
    set database $::env(WHATIF_PARTITION_ODB)
  }
  set parasitics $::env(WHATIF_PARTITION_SPEF)

  # The libraries that sign-off read at this corner, standard cells first so
  # that the session's units are ps and fF
  suppress_msg 1212
  foreach lib $::env(WHATIF_LIBS) {
    read_liberty $lib
  }
  if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
    error "whatif: the session's time unit is not 1 ps"
  }

  read_db $database
  read_spef $parasitics

  # As sign-off reads the constraints: SIGNOFF_MODE set, clocks propagated
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc constraints/qr_engine_$mode.sdc
  set_propagated_clock [all_clocks]
  set partitions {""}
  note "partition $database read, constraints/qr_engine_$mode.sdc"
} else {
  note "flat session handed over, constraints/gre_top_$mode.sdc"
}

# The port budgets stay where the constraints put them. Each refers to the
# clock pin of the register nearest the mean. Where a scenario moves that
# register, every budget moves with it, and the summary says by how much.
set references {}
if {[array exists ::clock_arrival::chosen]} {
  foreach {key pin} [array get ::clock_arrival::chosen] {
    lappend references [get_full_name $pin]
  }
}
note "budget reference pins: $references"

# Netlist helpers
# Buffers and inverters pass a signal on. ASAP7's flops have a QN output only,
# so a port register drives its port through an inverter at least.
proc is_repeater {instance} {
  set cell [$instance liberty_cell]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc pins_of {instance direction} {
  set found {}
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

proc net_pins {pin} {
  set found {}
  set net [$pin net]
  # A top-level port reaches its net through its terminal
  if {[$pin is_top_level_port]} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL"} {
    return {}
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_hierarchical]} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

# Leaf loads within one partition reached from a pin through repeaters
proc fanout_ends {pins partition} {
  set ends {}
  set seen [dict create]
  while {[llength $pins]} {
    set next {}
    foreach pin $pins {
      foreach load [net_pins $pin] {
        if {![$load is_load] || [$load is_top_level_port] || [dict exists $seen $load]} continue
        if {$partition ne "" && ![string match $partition/* [get_full_name $load]]} continue
        dict set seen $load 1
        set instance [$load instance]
        if {[is_repeater $instance]} {
          lappend next {*}[pins_of $instance output]
        } else {
          lappend ends $load
        }
      }
    }
    set pins $next
  }
  return $ends
}

# Leaf driver reached backwards from a pin through repeaters
proc fanin_start {pin} {
  for {set step 0} {$step < 64} {incr step} {
    set driver ""
    foreach other [net_pins $pin] {
      if {[$other is_driver] && ![$other is_top_level_port]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set instance [$driver instance]
    if {![is_repeater $instance]} {
      return $driver
    }
    set pin [lindex [pins_of $instance input] 0]
  }
  return ""
}

# Pins on both sides of a partition port: {loads drivers}, loads inside for
# an input and outside for an output, as flat_timing.tcl takes them
proc boundary {instance port direction} {
  if {$instance eq ""} {
    set net [[[[sta::top_instance] find_pin $port] term] net]
  } else {
    set net [get_nets -of_objects [get_pins $instance/$port]]
  }
  if {[llength $net] != 1 || $net eq "NULL"} {
    error "whatif: [prefixed $instance $port] has no single net"
  }
  set loads {}
  set drivers {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_hierarchical]} continue
    if {$instance eq ""} {
      set within [expr {![$pin is_top_level_port]}]
    } else {
      set within [string match $instance/* [get_full_name $pin]]
    }
    set inside [expr {$direction eq "input"}]
    if {[$pin is_load] && $within == $inside} {
      lappend loads $pin
    }
    if {[$pin is_driver] && $within != $inside} {
      lappend drivers $pin
    }
  }
  $pins finish
  return [list $loads $drivers]
}

proc prefixed {partition name} {
  return [expr {$partition eq "" ? $name : "$partition/$name"}]
}

proc bus {name} {
  return [regsub -all {\[[0-9]+\]} $name {[*]}]
}

# OpenSTA gives INF where no path is timed
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc pin_slack {pin check} {
  set value [get_property $pin slack_$check]
  return [expr {[finite $value] ? $value : ""}]
}

# Registers and clock gates of each partition
# SRAMs are no sinks of the tree, as in the port budgets.
set registers [dict create]
set gates [dict create]
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  set name [get_full_name $instance]
  set reference [get_property $instance ref_name]
  if {$flat} {
    if {![regexp {^(u_qr_[0-7])/(.*)$} $name -> partition relative]} continue
  } else {
    set partition ""
    set relative $name
  }
  if {![string match fakeram* $reference]} {
    dict set registers $partition $relative $pin
  }
}
foreach instance [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $instance]
  set partition ""
  if {$flat && ![regexp {^(u_qr_[0-7])/} $name -> partition]} continue
  dict lappend gates $partition $name
}

# Instance name within its partition
proc relative {instance partition} {
  set name [get_full_name $instance]
  return [expr {$partition eq "" ? $name : [string range $name [string length $partition/] end]}]
}

# Register groups
# Gated: every register below a clock gate's output. G1: D fed from an input
# port through repeaters. G2: u_seq. G3: u_loader. G4: driving an output port
# through repeaters. G1 to G4 take ungated registers only.
set input_ports {}
set output_ports {}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port eq "clk_core"} continue
  if {[get_property [get_ports $port] direction] eq "input"} {
    lappend input_ports $port
  } else {
    lappend output_ports $port
  }
}
if {$flat} {
  set input_ports {}
  set output_ports {}
  foreach pin [lsort -dictionary [lmap pin [get_pins u_qr_0/*] {$pin port_name}]] {
    if {$pin eq "clk_core"} continue
    if {[get_property [get_pins u_qr_0/$pin] direction] eq "input"} {
      lappend input_ports $pin
    } else {
      lappend output_ports $pin
    }
  }
}

set group_names {G1 G2 G3 G4}
foreach partition $partitions {
  set own [dict get $registers $partition]
  set branch [dict create]
  foreach gate [dict get $gates $partition] {
    set label [expr {[string match *norm* $gate] ? "norm_clk" : [regsub {^.*g_lane_gate\[([0-9]+)\].*$} $gate {lane_clk[\1]}]}]
    foreach load [fanout_ends [get_pins $gate/GCLK] $partition] {
      set name [relative [$load instance] $partition]
      if {[dict exists $own $name]} {
        dict set branch $name $label
      }
    }
  }
  set members [dict create G1 {} G2 {} G3 {} G4 {}]
  set ports [dict create]
  foreach port $input_ports {
    lassign [boundary $partition $port input] loads
    foreach load [fanout_ends $loads $partition] {
      if {[$load port_name] ne "D"} continue
      set name [relative [$load instance] $partition]
      if {[dict exists $own $name] && ![dict exists $branch $name]} {
        dict lappend members G1 $name
        dict lappend ports $name [bus $port]
      }
    }
  }
  foreach port $output_ports {
    lassign [boundary $partition $port output] loads drivers
    foreach driver $drivers {
      set source [expr {[is_repeater [$driver instance]] ? [fanin_start [lindex [pins_of [$driver instance] input] 0]] : $driver}]
      if {$source eq ""} continue
      set name [relative [$source instance] $partition]
      if {[dict exists $own $name] && ![dict exists $branch $name]} {
        dict lappend members G4 $name
        dict lappend ports $name [bus $port]
      }
    }
  }
  set excluded 0
  dict for {name pin} $own {
    if {[string match u_seq/* $name] || [string match u_loader/* $name]} {
      if {[dict exists $branch $name]} {
        incr excluded
        continue
      }
      dict lappend members [expr {[string match u_seq/* $name] ? "G2" : "G3"}] $name
    }
  }
  dict for {group names} $members {
    dict set members $group [lsort -unique $names]
  }

  # Label of each register, for the path classes
  set labels [dict create]
  dict for {name pin} $own {
    if {[dict exists $branch $name]} {
      dict set labels $name [dict get $branch $name]
      continue
    }
    set in {}
    foreach group $group_names {
      if {$name in [dict get $members $group]} {
        lappend in $group
      }
    }
    set label [expr {[llength $in] ? [join $in +] : "ungated"}]
    if {[dict exists $ports $name]} {
      append label " " [join [lsort -unique [dict get $ports $name]] " "]
    } elseif {[string match u_seq/* $name]} {
      append label " u_seq"
    } elseif {[string match u_loader/* $name]} {
      append label " u_loader"
    } else {
      append label " " [bus [regsub {\$.*$} $name {}]]
    }
    dict set labels $name $label
  }
  dict set group_of $partition [dict create branch $branch members $members labels $labels]
  set counts [lmap group $group_names {format "%s %d" $group [llength [dict get $members $group]]}]
  note "[prefixed $partition qr_engine]: [dict size $own] registers, [dict size $branch] gated, [join $counts {, }], $excluded u_seq or u_loader registers gated and left out"
}

# Members of one partition, first instance only, for the record
set first [lindex $partitions 0]
set list [open $out/members_$tag.csv w]
puts $list "group,register,label"
foreach group $group_names {
  foreach name [dict get $group_of $first members $group] {
    puts $list [join [list $group $name "\"[dict get $group_of $first labels $name]\""] ,]
  }
}
close $list

# Clock arrival at a register, midway between early and late, of the rise
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![finite $early] || ![finite $late]} {
    error "whatif: no clock arrival at [get_full_name $pin]"
  }
  return [list $early $late [expr {($early + $late) / 2.0}]]
}

# Gated mean at this corner
set gated_mean [dict create]
set all_mean [dict create]
set arrivals [open $out/arrivals_$tag.csv w]
puts $arrivals "partition,register,label,early_ps,late_ps"
foreach partition $partitions {
  set sum 0.0
  set all 0.0
  dict for {name pin} [dict get $registers $partition] {
    lassign [arrival $pin] early late mid
    puts $arrivals [format "%s,%s,\"%s\",%.2f,%.2f" $partition $name [dict get $group_of $partition labels $name] $early $late]
    set all [expr {$all + $mid}]
    if {[dict exists $group_of $partition branch $name]} {
      set sum [expr {$sum + $mid}]
    }
  }
  dict set gated_mean $partition [expr {$sum / [dict size [dict get $group_of $partition branch]]}]
  dict set all_mean $partition [expr {$all / [dict size [dict get $registers $partition]]}]
  note [format "%s: gated mean %.1f ps, mean of every register %.1f ps" [prefixed $partition qr_engine] \
    [dict get $gated_mean $partition] [dict get $all_mean $partition]]
}
close $arrivals

# Clock move
# OpenSTA 3.1 has no incremental net delay, so the leaf wire's arcs are
# annotated with absolute delays. The derate scales an annotated delay too,
# so the shift is divided by it to move the arrival by exactly delta.
set scene [sta::cmd_scene]
set derate {min 0.95 max 1.05}
set annotated {}
proc move_clock {pin delta} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex in_edge_iterator]
  set moved 0
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ne "wire"} continue
    foreach arc [$edge timing_arcs] {
      foreach side {min max} {
        set delay [$edge arc_delay $arc $::scene $side]
        lappend ::annotated [list $edge $arc $side $delay]
        set shift [sta::time_ui_sta [expr {$delta / [dict get $::derate $side]}]]
        sta::set_arc_delay $edge $arc $::scene $side [expr {$delay + $shift}]
        incr moved
      }
    }
  }
  $edges finish
  if {$moved != 4} {
    error "whatif: [get_full_name $pin] has $moved wire arcs, not 4 (rise and fall, min and max)"
  }
}

proc restore_clocks {} {
  foreach entry $::annotated {
    lassign $entry edge arc side delay
    sta::set_arc_delay $edge $arc $::scene $side $delay
  }
  set ::annotated {}
}

# Labels of path ends
proc pin_label {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return [expr {$::flat ? "top port [bus $name]" : "port [bus $name]"}]
  }
  set partition ""
  set relative $name
  set instance [get_full_name [$pin instance]]
  if {$::flat && ![regexp {^(u_qr_[0-7])/(.*)$} $instance -> partition instance]} {
    return "top [bus [regsub {\$[^/]*$} $instance {}]]"
  }
  set pin_name [$pin port_name]
  set prefix [expr {$::flat ? "qr " : ""}]
  if {[dict exists $::group_of $partition labels $instance]} {
    set label [dict get $::group_of $partition labels $instance]
  } else {
    set label [bus [regsub {\$[^/]*$} $instance {}]]
  }
  if {$pin_name in {SI SE}} {
    append label " /$pin_name"
  }
  return "$prefix$label"
}

proc partition_of {pin} {
  return [expr {[regexp {^(u_qr_[0-7])/} [get_full_name $pin] -> partition] ? $partition : ""}]
}

# Baseline slack at every endpoint
set baseline_end [dict create]
foreach pin [sta::endpoints] {
  foreach check {max min} {
    set slack [pin_slack $pin $check]
    if {$slack ne ""} {
      dict set baseline_end $check [get_full_name $pin] $slack
    }
  }
}

# Watched port, as the design review names it
set watch [expr {$flat ? "u_qr_5/rate_valid" : "rate_valid"}]
if {[info exists ::env(WHATIF_WATCH)]} {
  set watch $::env(WHATIF_WATCH)
}

# Scenarios
set summary [open $out/summary_$tag.csv w]
puts $summary "level,corner,mode,scenario,members,mean_shift_ps,min_shift_ps,max_shift_ps,move_error_ps,gated_mean_ps,mean_before_ps,mean_after_ps,setup_ps,hold_ps,setup_failing,hold_failing,budget_shift_ps,setup_class,hold_class,watch,watch_setup_ps,watch_hold_ps,watch_hold_end"
set port_file [open $out/ports_$tag.csv w]
puts $port_file "level,corner,mode,scenario,check,partition,port,direction,before_ps,after_ps"
set class_file [open $out/classes_$tag.csv w]
puts $class_file "level,corner,mode,scenario,check,class,partitions,endpoints,before_ps,after_ps"
set watch_file [open $out/watch_$tag.csv w]
puts $watch_file "level,corner,mode,scenario,check,startpoint,endpoint,slack_ps"
set move_file [open $out/moves_$tag.csv w]
puts $move_file "scenario,register,early_before_ps,late_before_ps,early_after_ps,late_after_ps,target_ps"

# Each group alone and all four, to the gated mean. WHATIF_FIXED adds the
# same scenarios with every member moved by that many ps instead.
set scenarios {base {} {} G1 G1 {} G2 G2 {} G3 G3 {} G4 G4 {} all {G1 G2 G3 G4} {}}
if {[info exists ::env(WHATIF_FIXED)] && $::env(WHATIF_FIXED) ne ""} {
  set fixed $::env(WHATIF_FIXED)
  foreach {name groups} {G1 G1 G2 G2 G3 G3 G4 G4 all {G1 G2 G3 G4}} {
    lappend scenarios $name@$fixed $groups $fixed
  }
}
lappend scenarios check {} {}
foreach {scenario groups fixed} $scenarios {
  # Members and shifts
  set moves {}
  set budget_shift 0.0
  foreach partition $partitions {
    set chosen {}
    foreach group $groups {
      lappend chosen {*}[dict get $group_of $partition members $group]
    }
    foreach name [lsort -unique $chosen] {
      set pin [dict get $registers $partition $name]
      lassign [arrival $pin] early late mid
      set target [expr {$fixed eq "" ? [dict get $gated_mean $partition] : $mid + $fixed}]
      if {[get_full_name $pin] in $references} {
        set budget_shift [expr {$target - $mid}]
      }
      lappend moves [list $partition $pin $early $late [expr {$target - $mid}] $target]
    }
  }
  foreach move $moves {
    move_clock [lindex $move 1] [lindex $move 4]
  }

  # Arrivals after the move
  set error 0.0
  set shifts {}
  set sums [dict create]
  foreach move $moves {
    lassign $move partition pin early late delta target
    lassign [arrival $pin] early_after late_after mid_after
    set error [expr {max($error, abs($mid_after - $target), abs($early_after - $early - $delta), abs($late_after - $late - $delta))}]
    lappend shifts $delta
    puts $move_file [format "%s,%s,%.2f,%.2f,%.2f,%.2f,%.2f" $scenario [get_full_name $pin] $early $late $early_after $late_after $target]
  }
  if {$error > 0.05} {
    error "whatif: $scenario moved a clock arrival off its target by $error ps"
  }
  if {[llength $moves]} {
    lassign [lindex $moves 0] partition pin early late delta
    lassign [arrival $pin] early_after late_after
    note [format "%s: %s early %.2f -> %.2f, late %.2f -> %.2f ps (shift %.2f)" $scenario [get_full_name $pin] \
      $early $early_after $late $late_after $delta]
  }
  set mean_shift [expr {[llength $shifts] ? [tcl::mathop::+ {*}$shifts] / [llength $shifts] : 0.0}]
  set min_shift [expr {[llength $shifts] ? [tcl::mathfunc::min {*}$shifts] : 0.0}]
  set max_shift [expr {[llength $shifts] ? [tcl::mathfunc::max {*}$shifts] : 0.0}]

  # Mean over every register, as the budgets would count it after the move
  set before 0.0
  set after 0.0
  foreach partition $partitions {
    set sum 0.0
    dict for {name pin} [dict get $registers $partition] {
      set sum [expr {$sum + [lindex [arrival $pin] 2]}]
    }
    set after [expr {$after + $sum / [dict size [dict get $registers $partition]]}]
    set before [expr {$before + [dict get $all_mean $partition]}]
  }
  set mean_before [expr {$before / [llength $partitions]}]
  set mean_after [expr {$after / [llength $partitions]}]
  set gated [expr {[tcl::mathop::+ {*}[dict values $gated_mean]] / [llength $partitions]}]

  # Worst slack and failing endpoints
  set worst [dict create]
  set failing [dict create]
  set worst_class [dict create]
  foreach check {max min} {
    dict set worst $check [worst_slack -$check]
    set path [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack]
    dict set worst_class $check [expr {[llength $path] ? "[pin_label [get_property [lindex $path 0] startpoint]] -> [pin_label [get_property [lindex $path 0] endpoint]]" : ""}]
    set ends [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    dict set failing $check [llength $ends]
    set classes [dict create]
    foreach end $ends {
      set endpoint [get_property $end endpoint]
      set startpoint [get_property $end startpoint]
      set slack [get_property $end slack]
      set class "[pin_label $startpoint] -> [pin_label $endpoint]"
      set name [get_full_name $endpoint]
      set old [expr {[dict exists $baseline_end $check $name] ? [dict get $baseline_end $check $name] : "nan"}]
      set partition [partition_of $endpoint]
      if {$partition eq ""} {
        set partition [partition_of $startpoint]
      }
      if {![dict exists $classes $class]} {
        dict set classes $class [list {} 0 Inf Inf]
      }
      lassign [dict get $classes $class] where count worst_before worst_after
      lappend where $partition
      if {$old ne "nan"} {
        set worst_before [expr {min($worst_before, $old)}]
      }
      set worst_after [expr {min($worst_after, $slack)}]
      dict set classes $class [list $where [incr count] $worst_before $worst_after]
    }
    dict for {class entry} $classes {
      lassign $entry where count worst_before worst_after
      puts $class_file [format "%s,%s,%s,%s,%s,\"%s\",%s,%d,%.1f,%.1f" $level $corner $mode $scenario \
        [dict get {max setup min hold} $check] $class [join [lsort -unique $where] " "] $count $worst_before $worst_after]
    }
  }

  # Slack at every partition port
  foreach partition $partitions {
    foreach direction {input output} {
      set names [expr {$direction eq "input" ? $input_ports : $output_ports}]
      foreach port $names {
        lassign [boundary $partition $port $direction] loads
        foreach check {max min} {
          set values [lmap load $loads {set value [pin_slack $load $check]; expr {$value eq "" ? [continue] : $value}}]
          if {![llength $values]} continue
          set slack [tcl::mathfunc::min {*}$values]
          set key [list $partition $port $check]
          if {$scenario eq "base"} {
            dict set baseline_port $key $slack
          }
          puts $port_file [format "%s,%s,%s,%s,%s,%s,%s,%s,%.1f,%.1f" $level $corner $mode $scenario \
            [dict get {max setup min hold} $check] $partition $port $direction [dict get $baseline_port $key] $slack]
        }
      }
    }
  }

  # Watched port and its hold endpoint
  set watch_direction [expr {$flat ? [get_property [get_pins $watch] direction] : [get_property [get_ports $watch] direction]}]
  if {$flat} {
    regexp {^(u_qr_[0-7])/(.*)$} $watch -> watch_partition watch_port
  } else {
    set watch_partition ""
    set watch_port $watch
  }
  lassign [boundary $watch_partition $watch_port $watch_direction] loads
  set watch_slack [dict create]
  foreach check {max min} {
    set values [lmap load $loads {set value [pin_slack $load $check]; expr {$value eq "" ? [continue] : $value}}]
    dict set watch_slack $check [expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : ""}]
  }
  set watch_end ""
  foreach check {max min} {
    set paths [find_timing_paths -path_delay $check -through $loads -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      puts $watch_file [format "%s,%s,%s,%s,%s,%s,%s,%.1f" $level $corner $mode $scenario [dict get {max setup min hold} $check] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    if {$check eq "min" && [llength $paths]} {
      set watch_end [get_full_name [get_property [lindex $paths 0] endpoint]]
    }
  }

  puts $summary [format "%s,%s,%s,%s,%d,%.1f,%.1f,%.1f,%.2f,%.1f,%.1f,%.1f,%.1f,%.1f,%d,%d,%.1f,\"%s\",\"%s\",%s,%s,%s,%s" \
    $level $corner $mode $scenario [llength $moves] $mean_shift $min_shift $max_shift $error $gated $mean_before $mean_after \
    [dict get $worst max] [dict get $worst min] [dict get $failing max] [dict get $failing min] $budget_shift \
    [dict get $worst_class max] [dict get $worst_class min] \
    $watch [dict get $watch_slack max] [dict get $watch_slack min] $watch_end]
  flush $summary
  flush $port_file
  flush $class_file
  note [format "%s: %d moved, shift %.1f ps (%.1f to %.1f), setup %.1f ps (%d failing), hold %.1f ps (%d failing), %s hold %s" \
    $scenario [llength $moves] $mean_shift $min_shift $max_shift [dict get $worst max] [dict get $failing max] \
    [dict get $worst min] [dict get $failing min] $watch [dict get $watch_slack min]]

  dict set results $scenario [list [dict get $worst max] [dict get $worst min] [dict get $failing max] [dict get $failing min]]
  restore_clocks
}

# The last scenario moves nothing and must give the first one's figures back
lassign [dict get $results base] setup hold
lassign [dict get $results check] setup_again hold_again
if {abs($setup - $setup_again) > 0.05 || abs($hold - $hold_again) > 0.05} {
  error "whatif: the restored clocks time differently from the start: setup $setup to $setup_again ps, hold $hold to $hold_again ps"
}
close $summary
close $port_file
close $class_file
close $move_file
close $watch_file
note done
