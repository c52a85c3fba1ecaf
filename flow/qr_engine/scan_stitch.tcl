# Scan chains: two chains stitched one clock branch at a time after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

source flow/qr_engine/scan_ports.tcl

# Clock branch of a register: the clock gate output or clock port behind its clock pin
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [[[$driver findITerm GCLK] getNet] getName]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  error "scan_stitch.tcl: no clock gate or clock port behind [[$iterm getInst] getName]/CLK"
}

# Serpentine order in stripes of 20 rows, south to north, within each branch
set stripe [expr {5.4 * $dbu}]
set keyed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {int($y / $stripe)}]
  set along [expr {$row % 2 ? -$x : $x}]
  dict lappend keyed [clock_branch [$inst findITerm CLK]] [list $row $along $inst]
}
set serpentines {}
foreach branch [lsort [dict keys $keyed]] {
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [dict get $keyed $branch]]]
  dict set serpentines $branch [lmap entry $sorted {lindex $entry 2}]
}

# Whole branches to the two chains, largest first to the shorter chain
set by_size [lsort -integer -decreasing -index 1 [lmap branch [dict keys $serpentines] {
  list $branch [llength [dict get $serpentines $branch]]
}]]
set groups {{} {}}
set group_lengths {0 0}
foreach entry $by_size {
  lassign $entry branch length
  set group [expr {[lindex $group_lengths 1] < [lindex $group_lengths 0]}]
  lset groups $group [concat [lindex $groups $group] [list $branch]]
  lset group_lengths $group [expr {[lindex $group_lengths $group] + $length}]
}
set longest [tcl::mathfunc::max {*}$group_lengths]
set shortest [tcl::mathfunc::min {*}$group_lengths]
if {$longest - $shortest > 0.1 * $longest} {
  error "scan_stitch.tcl: whole branches give chains of $group_lengths flops, more than 10% apart"
}

# Branch order and direction along a chain: the shortest sum of hops from
# scan_in through each branch's two ends to scan_out, over every order
proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc port_point {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc best_order {block serpentines branches chain} {
  set ends {}
  foreach branch $branches {
    set flops [dict get $serpentines $branch]
    dict set ends $branch [list [[lindex $flops 0] getLocation] [[lindex $flops end] getLocation]]
  }
  set start [port_point $block "scan_in\[$chain\]"]
  set finish [port_point $block "scan_out\[$chain\]"]
  set best {}
  set best_cost ""
  foreach order [permutations $branches] {
    for {set reversed 0} {$reversed < (1 << [llength $order])} {incr reversed} {
      set cost 0
      set at $start
      set plan {}
      set bit 0
      foreach branch $order {
        lassign [dict get $ends $branch] south north
        set flip [expr {($reversed >> $bit) & 1}]
        incr bit
        if {$flip} {
          lassign [list $north $south] south north
        }
        incr cost [distance $at $south]
        set at $north
        lappend plan [list $branch $flip]
      }
      incr cost [distance $at $finish]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best $plan
      }
    }
  }
  return [list $best_cost $best]
}

# Each group on the chain whose ports suit it better
lassign [best_order $block $serpentines [lindex $groups 0] 0] cost_00 plan_00
lassign [best_order $block $serpentines [lindex $groups 1] 1] cost_11 plan_11
lassign [best_order $block $serpentines [lindex $groups 1] 0] cost_10 plan_10
lassign [best_order $block $serpentines [lindex $groups 0] 1] cost_01 plan_01
if {$cost_00 + $cost_11 <= $cost_10 + $cost_01} {
  set plans [list $plan_00 $plan_11]
  set hops [list $cost_00 $cost_11]
} else {
  set plans [list $plan_10 $plan_01]
  set hops [list $cost_10 $cost_01]
}

# A lockup latch on the launching flop's clock, placed on the nearest row
# beside it; detailed placement legalizes it with the rest.
proc lockup_latch {block master name launch input_net} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm D] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output_net

  set box [$launch getBBox]
  set nearest ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] - [$row_box xMin] < 4 * [$master getWidth]} {
      continue
    }
    set outside [expr {max(0, [$row_box xMin] - [$box xMax], [$box xMax] - [$row_box xMax])}]
    set gap [expr {abs([$row_box yMin] - [$box yMin]) + $outside}]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $row
      set nearest_gap $gap
    }
  }
  set row_box [$nearest getBBox]
  set site [[$nearest getSite] getWidth]
  set x [expr {[$row_box xMin] + int(ceil(double([$box xMax] - [$row_box xMin]) / $site)) * $site}]
  set x [expr {min($x, [$row_box xMax] - [$master getWidth])}]
  $latch setOrient [$nearest getOrient]
  $latch setLocation $x [$row_box yMin]
  $latch setPlacementStatus PLACED
  return $latch
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain {0 1} {

  # Chain input
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in_port_$chain]
    $in_port connect $in_net
  }
  set loads [$in_net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set in_buffer [[lindex $loads 0] getInst]
  } else {
    set in_buffer [scan_port_buffer $block $buffer_master $in_port scan_in_buffer_$chain]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect [odb::dbNet_create $block scan_in_$chain]
  }
  set shift_net [[$in_buffer findITerm Y] getNet]

  # Branch by branch, QN to SI, with a lockup latch at each branch change
  set length 0
  set latches {}
  set lines {}
  set launch ""
  foreach step [lindex $plans $chain] {
    lassign $step branch flip
    set flops [dict get $serpentines $branch]
    if {$flip} {
      set flops [lreverse $flops]
    }
    if {$launch ne ""} {
      set latch [lockup_latch $block $lockup_master scan_lockup_${chain}_[llength $latches] $launch $shift_net]
      set shift_net [[$latch findITerm Q] getNet]
      lappend latches [$latch getName]
      lappend lines "  lockup [$latch getName] on [string map {\\ ""} [clock_branch [$latch findITerm CLK]]]"
    }
    foreach flop $flops {
      [$flop findITerm SI] connect $shift_net
      set shift_net [[$flop findITerm QN] getNet]
      if {$shift_net eq "NULL"} {
        set shift_net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        [$flop findITerm QN] connect $shift_net
      }
    }
    set launch [lindex $flops end]
    incr length [llength $flops]
    lappend lines [format "  %-12s %5d flops, %s %s to %s" [string map {\\ ""} $branch] [llength $flops] \
      [expr {$flip ? "north to south," : "south to north,"}] [[lindex $flops 0] getName] [$launch getName]]
  }

  # Chain output, in place of the RTL's constant
  scan_port_output $block $buffer_master [$block findBTerm "scan_out\[$chain\]"] $shift_net $chain

  puts $report [format "chain %d: %d flops, %d lockup latches, scan_in\[%d\] to scan_out\[%d\], %.1f um of hops at ports and branch changes" \
    $chain $length [llength $latches] $chain $chain [expr {[lindex $hops $chain] / double($dbu)}]]
  puts $report [join $lines \n]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/scan_chains.txt]
