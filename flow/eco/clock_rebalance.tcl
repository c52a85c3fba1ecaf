# Delay between the early and the late taps, set again on the routed top
#
# flow/gre_top/clock_balance.tcl sets each late tap's delay chain (and each
# spine's early chain) at the tree, from placement estimates. On run main4
# the extracted top no longer matched them: at SS spine C's registers came
# 41 ps before the mean of all top registers (12 at FF) and spine B's 29 ps
# after it, so that spine C's scan-out registers, which are port registers,
# stood 47.4 ps from the mean against the 47.05 ps bound. This stage measures
# every late group again on extracted parasitics and moves its tap by whole
# chain buffers: one added in front of the tap, or the chain buffer that
# drives the tap removed. It runs in the flow variant balance, from a copy of
# the slew variant's routed database and its extracted parasitics
# (flow/eco/extract.tcl), and writes 5_4_eco_grt.odb for
# flow/eco/route_changed.tcl, which routes only the changed nets with every
# other wire held.
#
# A group's count n (negative: buffers removed) minimizes, over the slow
# (late arrivals) and the fast corner (early arrivals), the larger of
#  - the group mean's distance from the mean of all top registers, and
#  - for a spine's group, its distance from the spine's two partitions'
#    registers (pin arrival plus the view's insertion delay, as in
#    flow/gre_top/clock_report.tcl), so that a spine's registers and its
#    partitions stay together;
# and a group moves only where that gains at least half a buffer's slow-corner
# delay, since every move costs routing and timing elsewhere.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(ECO_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_routed.spef
}
source flow/gre_top/clock_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Register clock pins below a net, through the tree's buffers and inverters
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[register_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins side} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_${side}_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Late taps and their chains, found by name: clk_tap_GROUP, driven through
# clk_delay_GROUP_late_* buffers; a spine's early tap clk_early_GROUP drives
# its partitions' clock pins
set insertion [dict create max [partition_insertion $::env(QR_ENGINE_LIB_SLOW)] \
  min [partition_insertion $::env(QR_ENGINE_LIB_FAST)]]
set groups {}
foreach tap [$block getInsts] {
  if {![regexp {^clk_tap_([a-z]+)$} [$tap getName] -> group]} {
    continue
  }
  set chain {}
  set inst $tap
  while {1} {
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver eq "NULL" || ![string match -nocase "clk_delay_${group}_late_*" [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
    lappend chain [$inst getName]
  }
  set partitions {}
  set early [$block findInst clk_early_$group]
  if {$early ne "NULL"} {
    foreach iterm [[[$early getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend partitions "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  dict set groups $group [dict create tap [$tap getName] chain $chain partitions $partitions \
    sinks [register_sinks [[$tap getFirstOutput] getNet]]]
}

# The mean of all top clk_core registers at each corner
set all {}
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk_core"} {
    lappend all [get_full_name $pin]
  }
}
set mean [dict create max [mean_arrival $all max] min [mean_arrival $all min]]

# One chain buffer's delay at each corner, from every chain buffer of the top
set step {}
foreach side {max min} {
  set total 0.0
  set count 0
  dict for {group entry} $groups {
    foreach name [dict get $entry chain] {
      set total [expr {$total + [get_property [get_pins $name/Y] arrival_${side}_rise] \
        - [get_property [get_pins $name/A] arrival_${side}_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock_rebalance: no chain buffers found"
  }
  dict set step $side [expr {$total / $count}]
}
puts [format "clock_rebalance: %d top registers, mean %.1f ps (SS) and %.1f ps (FF); a chain buffer %.1f ps (SS) and %.1f ps (FF)" \
  [llength $all] [dict get $mean max] [dict get $mean min] [dict get $step max] [dict get $step min]]

proc group_cost {offset partition n step} {
  set cost 0.0
  foreach side {max min} {
    set moved [expr {[dict get $offset $side] + $n * [dict get $step $side]}]
    set cost [expr {max($cost, abs($moved))}]
    if {[dict exists $partition $side]} {
      set cost [expr {max($cost, abs($moved - [dict get $partition $side]))}]
    }
  }
  return $cost
}

set moves {}
dict for {group entry} $groups {
  set offset {}
  set partition {}
  foreach side {max min} {
    dict set offset $side [expr {[mean_arrival [dict get $entry sinks] $side] - [dict get $mean $side]}]
    if {[llength [dict get $entry partitions]]} {
      dict set partition $side [expr {[mean_arrival [dict get $entry partitions] $side] \
        + [dict get $insertion $side] - [dict get $mean $side]}]
    }
  }
  set best 0
  set best_cost [group_cost $offset $partition 0 $step]
  set still $best_cost
  for {set n [expr {-[llength [dict get $entry chain]]}]} {$n <= 3} {incr n} {
    set cost [group_cost $offset $partition $n $step]
    if {$cost < $best_cost} {
      set best $n
      set best_cost $cost
    }
  }
  if {$still - $best_cost < [dict get $step max] / 2} {
    set best 0
    set best_cost $still
  }
  set text [format "clock_rebalance: group %s, %d registers, %+.1f ps (SS) and %+.1f ps (FF) from the mean" \
    $group [llength [dict get $entry sinks]] [dict get $offset max] [dict get $offset min]]
  if {[dict size $partition]} {
    append text [format ", partitions [join [dict get $entry partitions] { }] at %+.1f and %+.1f" \
      [dict get $partition max] [dict get $partition min]]
  }
  puts "$text; [llength [dict get $entry chain]] chain buffers, move $best (worst distance [format %.1f $still] to [format %.1f $best_cost] ps)"
  if {$best != 0} {
    dict set moves $group $best
  }
}

# Nets whose wires go, and guides with them, all before the incremental
# global route starts (GRT-0703 otherwise, as in flow/eco/slew_split.tcl)
set nets {}
proc release_net {net} {
  upvar nets nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  dict set nets [$net getName] $net
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set serial 0
dict for {group n} $moves {
  set tap [$block findInst [dict get $groups $group tap]]
  # New buffers take the chain's own prefix (clk_delay_C_late for spine C)
  set prefix clk_delay_${group}_late
  regexp {^(clk_delay_[^_]+_late)_} [lindex [dict get $groups $group chain] 0] -> prefix
  set tap_input [$tap findITerm A]
  for {set k 0} {$k < abs($n)} {incr k} {
    set tap_net [$tap_input getNet]
    set driver [[net_driver $tap_net] getInst]
    if {$n > 0} {
      # A chain buffer of the driver's cell in front of the tap, at the driver
      release_net $tap_net
      lassign [$driver getLocation] x y
      set name ${prefix}_rebalance_[incr serial]
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_out]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $tap_net
      [$buffer findITerm Y] connect $net
      $tap_input disconnect
      $tap_input connect $net
      dict set nets [$net getName] $net
      puts "clock_rebalance: $name ([[$driver getMaster] getName]) added in front of [$tap getName]"
    } else {
      # The chain buffer that drives the tap goes, and its input net drives the tap
      if {![string match -nocase "clk_delay_${group}_late_*" [$driver getName]]} {
        error "clock_rebalance: [$tap getName] has no chain buffer left to remove"
      }
      set in_net [[$driver findITerm A] getNet]
      release_net $in_net
      release_net $tap_net
      $tap_input disconnect
      $tap_input connect $in_net
      dict unset nets [$tap_net getName]
      puts "clock_rebalance: [$driver getName] removed from in front of [$tap getName]"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tap_net
    }
  }
}
puts "clock_rebalance: [dict size $moves] groups moved"
global_connect

remove_fillers
global_route -start_incremental

# Only new cells move in legalization, one site from their neighbours
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![[$inst getMaster] isFiller]} {
    lappend changed $inst
  }
}
set padded [lmap inst $changed { sta::find_instance [$inst getName] }]
if {[llength $padded] > 0} {
  set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $changed {
  lassign [$inst getLocation] x y
  puts "clock_rebalance:   [$inst getName] [[$inst getMaster] getName] at [format {%.2f %.2f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      release_net $net
    }
  }
}
puts "clock_rebalance: [llength $changed] cells added, [dict size $nets] nets to route again: [dict keys $nets]"
global_route -end_incremental

# Clock nets got no guides from the incremental route in the slew stage; then
# the whole top is routed globally again (the held nets' guides are not used
# by flow/eco/route_changed.tcl)
proc nets_without_guides {nets} {
  set missing {}
  dict for {name net} $nets {
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
      lappend missing $name
    }
  }
  return $missing
}
set missing [nets_without_guides $nets]
if {[llength $missing] > 0} {
  puts "clock_rebalance: [llength $missing] nets without guides after the incremental route ($missing), global route of the whole top"
  global_route
  set missing [nets_without_guides $nets]
  if {[llength $missing] > 0} {
    error "clock_rebalance: [llength $missing] nets without guides: $missing"
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
