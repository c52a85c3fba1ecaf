# Port registers of clk_core on their own leaves, tapped at the top's mean clock arrival

# Sign-off holds every register on a port path within 5% of the period of the
# mean arrival over the top's registers, at each corner. The tree builder
# balances neither the channel-input registers nor the result registers
# against that mean (second full sign-off: 509 to 536 ps and 574 to 675 ps at
# SS, mean about 598). Moving single registers along the tree did not settle:
# each move loaded a trunk net and shifted its other sinks. Instead the port
# registers leave the tree, are grouped by place, and each group gets a root
# and leaf buffers of its own, tapped from the tree net whose arrival puts the
# group on the mean. The top has no clock gates, so any clk_core net will do.
set port_clock_cell BUFx12_ASAP7_75t_L
set port_clock_radius 30.0
set port_clock_leaf_size 16
set port_clock_window 12.0
set port_clock_step 18.0
set port_clock_keep 25.0
set port_clock_reach 100.0

proc port_clock_registers {clock} {
  set registers {}
  foreach port [get_ports -quiet *] {
    # Clocks, resets and the scan enable reach every register, but time no port path
    if {[get_name $port] in {clk_core clk_fab rst_core_n rst_fab_n scan_en}} {
      continue
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set pins [get_fanout -from $port -flat -endpoints_only]
    } elseif {$direction eq "output"} {
      set pins [get_fanin -to $port -flat -startpoints_only]
    } else {
      continue
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      # Partitions and SRAMs keep their own trees
      set instance [get_cells -of_objects $pin]
      if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
        continue
      }
      set clock_pin ""
      foreach instance_pin [get_pins -of_objects $instance] {
        if {[get_property $instance_pin is_register_clock]} {
          set clock_pin $instance_pin
        }
      }
      if {$clock_pin eq ""} {
        continue
      }
      set clocks [get_property $clock_pin clocks]
      if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq $clock} {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $registers]
}

# Mean late arrival over the top's registers at the slow corner
proc port_clock_mean {clock} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc port_clock_xy {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A new buffer and its output net, placed at x y
proc port_clock_buffer {name cell x y} {
  set block [ord::get_db_block]
  set instance [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $instance setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $instance setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$instance findITerm Y] connect $net
  [$instance findITerm VDD] connect [$block findNet VDD]
  [$instance findITerm VSS] connect [$block findNet VSS]
  return $instance
}

# Buffers of the clk_core tree with their output nets, from the port down
proc port_clock_taps {} {
  set taps {}
  set nets [list [[[ord::get_db_block] findBTerm clk_core] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set instance [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$instance getMaster] getName]] \
          || [string match portclk_* [$instance getName]]} {
          continue
        }
        set out_net [[$instance findITerm Y] getNet]
        if {$out_net eq "NULL"} {
          continue
        }
        lappend taps [list $out_net [get_pins [$instance getName]/Y]]
        lappend next $out_net
      }
    }
    set nets $next
  }
  return $taps
}

# The nearest tap within reach that is surely early: its driver's arrival plus
# a wire of 0.3 ps/um lies between the earliest and latest goal
proc port_clock_tap {taps x y earliest latest reach} {
  set best ""
  set best_distance 1e9
  foreach tap $taps {
    lassign $tap net output
    lassign [port_clock_xy $output] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set arrival [expr {[get_property $output arrival_max_rise] + 0.3 * $distance}]
    if {$arrival < $earliest || $arrival > $latest || $distance > $reach} {
      continue
    }
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Only registers outside the keep band move; they aim for its near edge, so
# that the tree's own skew, which the paths around them were repaired to,
# changes as little as it can
set port_registers {}
set targets {}
estimate_parasitics -placement
set mean [port_clock_mean clk_core]
foreach pin [port_clock_registers clk_core] {
  set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
  if {abs($offset) > $port_clock_keep} {
    lappend port_registers $pin
    dict set targets [get_full_name $pin] [expr {$offset > 0 ? $port_clock_keep : -$port_clock_keep}]
  }
}

# Off the tree, and leaf buffers left without a load removed
set emptied {}
foreach pin $port_registers {
  set iterm [sta::sta_to_db_pin $pin]
  dict set emptied [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
}
set removed 0
while {[dict size $emptied]} {
  set next {}
  dict for {name net} $emptied {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] || [llength $drivers] != 1} {
      continue
    }
    set instance [[lindex $drivers 0] getInst]
    if {![string match BUF* [[$instance getMaster] getName]]} {
      continue
    }
    set parent [[$instance findITerm A] getNet]
    odb::dbInst_destroy $instance
    odb::dbNet_destroy $net
    incr removed
    if {$parent ne "NULL"} {
      dict set next [$parent getName] $parent
    }
  }
  set emptied $next
}

# Groups of nearby registers, each split into leaves along x
set groups {}
foreach pin $port_registers {
  lassign [port_clock_xy $pin] x y
  set target [dict get $targets [get_full_name $pin]]
  set found -1
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] center_x center_y members
    if {abs($center_x - $x) <= $port_clock_radius && abs($center_y - $y) <= $port_clock_radius
        && [dict get $targets [get_full_name [lindex $members 0 2]]] == $target} {
      set found $index
      break
    }
  }
  if {$found < 0} {
    lappend groups [list $x $y [list [list $x $y $pin]]]
  } else {
    lassign [lindex $groups $found] center_x center_y members
    lappend members [list $x $y $pin]
    lset groups $found [list $center_x $center_y $members]
  }
}

set serial 0
set roots {}
foreach group $groups {
  lassign $group - - members
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 0]}]
    set sum_y [expr {$sum_y + [lindex $member 1]}]
  }
  set root_x [expr {$sum_x / [llength $members]}]
  set root_y [expr {$sum_y / [llength $members]}]
  set root [port_clock_buffer portclk_root_[incr serial] $port_clock_cell $root_x $root_y]
  set root_net [[$root findITerm Y] getNet]

  set members [lsort -real -index 0 $members]
  set leaves [expr {int(ceil([llength $members] / double($port_clock_leaf_size)))}]
  set per_leaf [expr {int(ceil([llength $members] / double($leaves)))}]
  for {set start 0} {$start < [llength $members]} {incr start $per_leaf} {
    set chunk [lrange $members $start [expr {$start + $per_leaf - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $chunk {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set leaf [port_clock_buffer portclk_leaf_[incr serial] $port_clock_cell \
      [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]]
    [$leaf findITerm A] connect $root_net
    foreach member $chunk {
      [sta::sta_to_db_pin [lindex $member 2]] connect [[$leaf findITerm Y] getNet]
    }
  }
  lappend roots [list $root $root_x $root_y [lmap member $members {lindex $member 2}] \
    [dict get $targets [get_full_name [lindex $members 0 2]]]]
}
puts "port_clock: [llength $port_registers] registers outside +-$port_clock_keep ps in [llength $roots] groups, $removed tree buffers left unloaded and removed, mean [format %.1f $mean] ps at SS"

# Each group tapped early, then delayed by buffers in front of its root until it reads the mean
set taps [port_clock_taps]
estimate_parasitics -placement
set mean [port_clock_mean clk_core]
foreach entry $roots {
  lassign $entry root x y pins target
  set latest [expr {$mean + $target - 90.0}]
  set tap [port_clock_tap $taps $x $y [expr {$latest - 130.0}] $latest $port_clock_reach]
  if {$tap eq ""} {
    set tap [port_clock_tap $taps $x $y 0.0 $latest $port_clock_reach]
  }
  if {$tap eq ""} {
    set tap [port_clock_tap $taps $x $y 0.0 $latest 1e9]
  }
  [$root findITerm A] connect $tap
}
set chains {}
set settled {}
for {set pass 0} {$pass < 16} {incr pass} {
  estimate_parasitics -placement
  set mean [port_clock_mean clk_core]
  set worst 0.0
  set changed 0
  foreach entry $roots {
    lassign $entry root x y pins target
    set offsets [lmap pin $pins { expr {[get_property $pin arrival_max_rise] - $mean - $target} }]
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    foreach value $offsets {
      set worst [expr {max($worst, abs($value + $target))}]
    }
    set name [$root getName]
    set chain [expr {[dict exists $chains $name] ? [dict get $chains $name] : {}}]
    # A group that turned late after a delay buffer gives that buffer back and stays
    if {[dict exists $settled $name]} {
      continue
    }
    if {$offset < -$port_clock_window} {
      # At most three a pass: a tap's arrival moves as groups join it
      set count [expr {min(3, max(1, int(round(-$offset / $port_clock_step))))}]
      for {set index 0} {$index < $count} {incr index} {
        set input [$root findITerm A]
        set net [$input getNet]
        set delay [port_clock_buffer portclk_delay_[incr serial] $port_clock_cell $x $y]
        $input disconnect
        $input connect [[$delay findITerm Y] getNet]
        [$delay findITerm A] connect $net
        lappend chain $delay
      }
      incr changed
    } elseif {$offset > $port_clock_window && ![llength $chain]} {
      # Late on its first tap: an earlier one, nearest again
      set input [$root findITerm A]
      set driver [lindex [lmap iterm [[$input getNet] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
      set latest [expr {[get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise] - $offset - 20.0}]
      set tap [port_clock_tap $taps $x $y [expr {$latest - 100.0}] $latest $port_clock_reach]
      if {$tap ne ""} {
        $input disconnect
        $input connect $tap
        incr changed
      } else {
        dict set settled $name 1
      }
    } elseif {$offset > $port_clock_window} {
      set delay [lindex $chain end]
      set net [[$delay findITerm A] getNet]
      set out_net [[$delay findITerm Y] getNet]
      set input [$root findITerm A]
      $input disconnect
      $input connect $net
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $out_net
      set chain [lrange $chain 0 end-1]
      dict set settled $name 1
      incr changed
    }
    dict set chains $name $chain
  }
  puts [format "port_clock pass %d: %d groups changed, mean %.1f ps, port registers within %.1f ps of it at SS" \
    $pass $changed $mean $worst]
  if {$changed == 0} {
    break
  }
}
estimate_parasitics -placement
foreach entry $roots {
  lassign $entry root x y pins
  set offsets [lmap pin $pins { expr {[get_property $pin arrival_max_rise] - $mean} }]
  set name [$root getName]
  puts [format "port_clock %s: %d registers, %+.1f to %+.1f ps from the mean at SS, %d delay buffers" $name [llength $pins] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [expr {[dict exists $chains $name] ? [llength [dict get $chains $name]] : 0}]]
}
set offsets [lmap pin [port_clock_registers clk_core] { expr {[get_property $pin arrival_max_rise] - $mean} }]
puts [format "port_clock: all %d port registers %+.1f to %+.1f ps from the mean at SS" [llength $offsets] \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
