# Top scan chains: each partition chain continues through a share of the top's clk_core flops,
# one clock branch at a time with a lockup latch at each change, and chain 16 holds the clk_fab flops

source flow/gre_top/plan.tcl
source flow/gre_top/clock_groups.tcl
source flow/qr_engine/scan_ports.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# Middle of a port or pin
proc pin_xy {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock port at the root of a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Whether a flop's output reaches another flop directly or through a few cells; placement's
# repair may buffer the net between a synchronizer's stages
proc reaches {from to} {
  set nets [list [[$from findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {$inst eq $to} {
          return 1
        }
        if {[[$inst getMaster] isSequential]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Synchronizer stages stay together, first stage then second, so that a first stage feeds its own
# second stage alone in both modes and never ends a chain.
set following [dict create]
foreach modinst [$block getModInsts] {
  if {![string match sync_2ff* [[$modinst getMaster] getName]]} continue
  set prefix "[$modinst getHierarchicalName]/"
  set stages {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string first $prefix [$inst getName]] == 0} {
      lappend stages $inst
    }
  }
  if {[llength $stages] != 2} {
    utl::error FLW 821 "$prefix holds [llength $stages] flops, expected 2"
  }
  lassign $stages first second
  if {[reaches $second $first]} {
    lassign [list $second $first] first second
  } elseif {![reaches $first $second]} {
    utl::error FLW 821 "$prefix: neither flop feeds the other"
  }
  dict set following $first $second
}
if {![dict size $following]} {
  utl::error FLW 821 "no sync_2ff instance found: the netlist has lost its hierarchy"
}
set seconds [dict values $following]

# Scan flops by clock domain, a synchronizer's stages as one unit at its first stage, and a
# clk_core unit by the late-tap group that the tree will give its first stage's clock pin
set units [dict create clk_core {} clk_fab {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL" || $inst in $seconds} continue
  set domain [clock_port [$inst findITerm CLK]]
  if {![dict exists $units $domain]} {
    utl::error FLW 822 "[$inst getName]: clock from '$domain', expected clk_core or clk_fab"
  }
  set flops [list $inst]
  if {[dict exists $following $inst]} {
    lappend flops [dict get $following $inst]
  }
  set unit [list {*}[pin_xy [$inst findITerm SI]] $flops]
  if {$domain eq "clk_core"} {
    lassign [[$inst findITerm CLK] getAvgXY] - x y
    lappend unit [clock_group_at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $spine_x $cross_y0 $north_y $hub_x0]
  }
  dict lappend units $domain $unit
}

# Ends of each chain: from the partition's scan_out pin to the port, or from port to port
set ends {}
for {set chain 0} {$chain < 16} {incr chain} {
  set partition [$block findInst "u_qr_[expr {$chain / 2}]"]
  set start [$partition findITerm "scan_out\[[expr {$chain % 2}]\]"]
  lappend ends [list $start [$block findBTerm "scan_out\[$chain\]"]]
}
lappend ends [list [$block findBTerm "scan_in\[16\]"] [$block findBTerm "scan_out\[16\]"]]

# The lockup latch behind a partition's chain is clocked with the partition, from the early
# tap that flow/gre_top/clock_trunk.tcl gives the partitions of a spine: it sits where that
# tap will, in the spine's middle at the mean height of their clock pins.
set partition_spine {}
set pin_heights {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [[$inst findITerm clk_core] getAvgXY] - x y
  set spine [clock_group_at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $spine_x $cross_y0 $north_y $hub_x0]
  if {$spine ni {A B C D}} {
    utl::error FLW 824 "[$inst getName]/clk_core faces no spine"
  }
  dict set partition_spine [$inst getName] $spine
  dict lappend pin_heights $spine $y
}
set early_points {}
foreach spine $spine_x {
  lassign $spine name x0 x1
  set heights [dict get $pin_heights $name]
  dict set early_points $name [list [ord::microns_to_dbu [expr {($x0 + $x1) / 2.0}]] \
    [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]]
}
set starts {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend starts [dict get $early_points [dict get $partition_spine "u_qr_[expr {$chain / 2}]"]]
}

# Equal shares of the clk_core flops: the partition's two chains differ by under 1%
set core_units [dict get $units clk_core]
set core_flops [tcl::mathop::+ {*}[lmap unit $core_units {llength [lindex $unit 2]}]]
set room {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend room [expr {$core_flops / 16 + ($chain < $core_flops % 16)}]
}

# Groups at the ports: the group of the unit nearest a chain's scan_out port ends that chain.
# Its units are dealt in turn, nearest the ports first, among the chains that it ends, so that
# each chain walks the group towards its port and its last flop, which drives the port against
# the port's output budget, stands next to the port.
set group_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [pin_xy [lindex $ends $chain 1]] port_x port_y
  set best_cost ""
  foreach unit $core_units {
    lassign $unit x y - group
    set cost [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set end_group $group
    }
  }
  dict lappend group_chains $end_group $chain
}
set dealt [lrepeat 16 {}]
dict for {group chains} $group_chains {
  lassign [pin_xy [lindex $ends [lindex $chains 0] 1]] port_x port_y
  set keyed {}
  foreach unit $core_units {
    lassign $unit x y - unit_group
    if {$unit_group eq $group} {
      lappend keyed [list [expr {abs($x - $port_x) + abs($y - $port_y)}] $unit]
    }
  }
  set index 0
  foreach entry [lsort -integer -index 0 $keyed] {
    set chain [lindex $chains [expr {$index % [llength $chains]}]]
    lset dealt $chain [concat [lindex $dealt $chain] [list [lindex $entry 1]]]
    incr index
  }
}
set end_units {}
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [tcl::mathop::+ {*}[lmap unit [lindex $dealt $chain] {llength [lindex $unit 2]}]]
  if {$flops > [lindex $room $chain]} {
    utl::error FLW 825 "chain $chain: $flops flops of its last group, more than its share"
  }
  lset room $chain [expr {[lindex $room $chain] - $flops}]
  lappend end_units [lindex $dealt $chain 0]
}
set core_units [lmap unit $core_units {
  if {[dict exists $group_chains [lindex $unit 3]]} continue
  set unit
}]

# Last unit of the clk_fab chain: the unit nearest its port
lassign [pin_xy [lindex $ends 16 1]] port_x port_y
set best_cost ""
foreach unit [dict get $units clk_fab] {
  lassign $unit x y
  set cost [expr {abs($x - $port_x) + abs($y - $port_y)}]
  if {$best_cost eq "" || $cost < $best_cost} {
    set best_cost $cost
    set end_unit $unit
  }
}
lappend end_units $end_unit

# Cost of a unit on a chain: its detour from the chain's lockup latch to the port
set unit_costs {}
set group_flops {}
set group_costs {}
foreach unit $core_units {
  lassign $unit x y flops group
  set costs {}
  foreach start $starts end [lrange $ends 0 15] {
    lassign $start x0 y0
    lassign [pin_xy [lindex $end 1]] x1 y1
    lappend costs [expr {abs($x - $x0) + abs($y - $y0) + abs($x - $x1) + abs($y - $y1)}]
  }
  lappend unit_costs $costs
  dict incr group_flops $group [llength $flops]
  if {![dict exists $group_costs $group]} {
    dict set group_costs $group [lrepeat 16 0]
  }
  dict set group_costs $group [lmap total [dict get $group_costs $group] cost $costs {expr {$total + $cost}}]
}

# Flops of each group for each chain: the cheapest pair of a share with room and a group
# with flops left first, by the group's mean detour. Each step fills a share or empties a
# group, so the chains take at most 15 groups beyond one each, and so few branch changes.
set pairs {}
dict for {group costs} $group_costs {
  set chain 0
  foreach cost $costs {
    lappend pairs [list $chain $group [expr {double($cost) / [dict get $group_flops $group]}]]
    incr chain
  }
}
set supply $group_flops
set demand $room
set quotas {}
foreach pair [lsort -real -index 2 $pairs] {
  lassign $pair chain group
  set flops [expr {min([lindex $demand $chain], [dict get $supply $group])}]
  if {$flops > 0} {
    dict set quotas $chain $group $flops
    lset demand $chain [expr {[lindex $demand $chain] - $flops}]
    dict set supply $group [expr {[dict get $supply $group] - $flops}]
  }
}

# Each group's units to its chains: the units that lose most by a second choice first,
# to the cheapest chain with room left in its quota. A synchronizer's two stages may take
# a quota one flop over.
set shares [lrepeat 16 {}]
dict for {group -} $group_flops {
  set chains {}
  set quota {}
  dict for {chain entry} $quotas {
    if {[dict exists $entry $group]} {
      lappend chains $chain
      dict set quota $chain [dict get $entry $group]
    }
  }
  set ranked {}
  foreach unit $core_units costs $unit_costs {
    if {[lindex $unit 3] ne $group} continue
    set choices [lsort -integer -index 1 [lmap chain $chains {list $chain [lindex $costs $chain]}]]
    set regret [expr {[llength $choices] > 1 ? [lindex $choices 1 1] - [lindex $choices 0 1] : 0}]
    lappend ranked [list [llength [lindex $unit 2]] $regret $unit $choices]
  }
  foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -decreasing -index 1 $ranked]] {
    lassign $entry size - unit choices
    set chain ""
    foreach choice $choices {
      if {[dict get $quota [lindex $choice 0]] >= $size} {
        set chain [lindex $choice 0]
        break
      }
    }
    if {$chain eq ""} {
      set chain [lindex [lsort -integer -decreasing -stride 2 -index 1 $quota] 0]
    }
    dict set quota $chain [expr {[dict get $quota $chain] - $size}]
    set share [lindex $shares $chain]
    dict lappend share $group $unit
    lset shares $chain $share
  }
}
for {set chain 0} {$chain < 16} {incr chain} {
  set share [lindex $shares $chain]
  dict set share [lindex $end_units $chain 3] [lindex $dealt $chain]
  lset shares $chain $share
}

# Order along a chain by cheapest insertion between its ends, farthest units first
proc insertion_order {units x0 y0 x1 y1} {
  set keyed [lmap unit $units {
    lassign $unit x y
    list [expr {abs($x - $x0) + abs($y - $y0) + abs($x - $x1) + abs($y - $y1)}] $unit
  }]
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  set path {}
  foreach entry [lsort -integer -decreasing -index 0 $keyed] {
    lassign [lindex $entry 1] x y flops
    set best 0
    set best_cost ""
    for {set index 0} {$index < [llength $xs] - 1} {incr index} {
      set xa [lindex $xs $index]
      set ya [lindex $ys $index]
      set xb [lindex $xs $index+1]
      set yb [lindex $ys $index+1]
      set cost [expr {abs($x - $xa) + abs($y - $ya) + abs($x - $xb) + abs($y - $yb) - abs($xa - $xb) - abs($ya - $yb)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
    }
    set xs [linsert $xs $best+1 $x]
    set ys [linsert $ys $best+1 $y]
    set path [linsert $path $best $flops]
  }
  return [concat {*}$path]
}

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

proc middle {units} {
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A lockup latch, open while its clock is low, on the branch that the chain leaves
proc lockup_latch {block master name clock_net input_net x y branch} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $input_net
  [$latch findITerm Q] connect [odb::dbNet_create $block ${name}_q]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  clock_branch_stitch $latch $branch
  return $latch
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain <= 16} {incr chain} {
  lassign [lindex $ends $chain] start out_port
  lassign [pin_xy $out_port] port_x port_y

  # Chain input: the partition's scan_out and a lockup latch on the partition's
  # clock, or a buffer at the port
  set latches {}
  set lines {}
  if {$chain < 16} {
    set partition [[$start getInst] getName]
    set shift_net [$start getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block scan_partition_$chain]
      $start connect $shift_net
    }
    lassign [lindex $starts $chain] x y
    set partition_clock [[[$start getInst] findITerm clk_core] getNet]
    set latch [lockup_latch $block $lockup_master scan_lockup_${chain}_0 $partition_clock $shift_net $x $y $partition]
    lappend latches $latch
    lappend lines [format "  %-12s partition chain to %s" $partition [[$start getMTerm] getName]]
    lappend lines "  lockup [$latch getName] on $partition's clock pin (early tap of spine [dict get $partition_spine $partition])"
    set shift_net [[$latch findITerm Q] getNet]
    lassign [pin_xy [$latch findITerm Q]] x y
    set share [lindex $shares $chain]
  } else {
    set in_net [$start getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block scan_in_port_$chain]
      $start connect $in_net
    }
    set in_buffer [scan_port_buffer $block $buffer_master $start scan_in_buffer_$chain]
    [$in_buffer findITerm A] connect $in_net
    set shift_net [odb::dbNet_create $block scan_in_$chain]
    [$in_buffer findITerm Y] connect $shift_net
    lassign [pin_xy $start] x y
    set share [dict create clk_fab [dict get $units clk_fab]]
  }
  set wire [expr {$chain < 16 ? abs($x - [lindex [pin_xy $start] 0]) + abs($y - [lindex [pin_xy $start] 1]) : 0}]

  # Group order: the shortest path from the chain's start through each group's centre to the
  # group of the chain's last unit, the group before it being the one nearest it.
  set end_unit [lindex $end_units $chain]
  set end_group [expr {$chain < 16 ? [lindex $end_unit 3] : "clk_fab"}]
  unset -nocomplain entry_unit
  set others [lsearch -all -inline -exact -not [dict keys $share] $end_group]
  set tail $end_group
  if {[llength $others] > 1} {
    lassign [middle [dict get $share $end_group]] end_x end_y
    set nearest [lindex [lsort -integer -index 1 [lmap group $others {
      lassign [middle [dict get $share $group]] group_x group_y
      list $group [expr {abs($group_x - $end_x) + abs($group_y - $end_y)}]
    }]] 0 0]
    set others [lsearch -all -inline -exact -not $others $nearest]
    set tail [list $nearest $end_group]
  }
  set best_cost ""
  foreach order [permutations $others] {
    lappend order {*}$tail
    set cost 0
    lassign [list $x $y] at_x at_y
    foreach group $order {
      lassign [middle [dict get $share $group]] next_x next_y
      incr cost [expr {abs($next_x - $at_x) + abs($next_y - $at_y)}]
      lassign [list $next_x $next_y] at_x at_y
    }
    incr cost [expr {abs($port_x - $at_x) + abs($port_y - $at_y)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set groups $order
    }
  }

  # Group by group, QN to SI, with a lockup latch at each change on the group left
  set length 0
  set launch ""
  foreach group $groups next [lrange $groups 1 end] {
    if {$next eq ""} {
      lassign $end_unit to_x to_y
      set others [lsearch -all -inline -exact -not [dict get $share $group] $end_unit]
      if {$group eq $end_group && [info exists entry_unit]} {
        set others [lsearch -all -inline -exact -not $others $entry_unit]
        lassign $entry_unit entry_x entry_y
        set flops [concat [lindex $entry_unit 2] [insertion_order $others $entry_x $entry_y $to_x $to_y] [lindex $end_unit 2]]
      } else {
        set flops [concat [insertion_order $others $x $y $to_x $to_y] [lindex $end_unit 2]]
      }
    } elseif {$next eq $end_group} {
      # Into the last group between the closest pair of units, this group's last and that
      # group's first
      set pair_cost ""
      foreach unit [dict get $share $group] {
        lassign $unit unit_x unit_y
        foreach other [dict get $share $next] {
          if {$other eq $end_unit} continue
          lassign $other other_x other_y
          set cost [expr {abs($unit_x - $other_x) + abs($unit_y - $other_y)}]
          if {$pair_cost eq "" || $cost < $pair_cost} {
            lassign [list $unit $other $cost] exit_unit entry_unit pair_cost
          }
        }
      }
      lassign $exit_unit to_x to_y
      set others [lsearch -all -inline -exact -not [dict get $share $group] $exit_unit]
      set flops [concat [insertion_order $others $x $y $to_x $to_y] [lindex $exit_unit 2]]
    } else {
      lassign [middle [dict get $share $next]] to_x to_y
      set flops [insertion_order [dict get $share $group] $x $y $to_x $to_y]
    }
    if {$launch ne ""} {
      # The latch stands beside the first flop that it feeds, so the long wire from
      # the group left has the whole cycle up to the latch's closing edge and only
      # the short hop out of the latch has the half cycle (run r11b's latches
      # beside the launching flop missed setup by 5.3 ps into spine C)
      set first [lindex $flops 0]
      lassign [$first getLocation] latch_x latch_y
      set latch [lockup_latch $block $lockup_master scan_lockup_${chain}_[llength $latches] \
        [[$launch findITerm CLK] getNet] $shift_net [expr {$latch_x + [[$first getMaster] getWidth]}] $latch_y \
        [clock_branch_stitched $launch]]
      lappend latches $latch
      lappend lines "  lockup [$latch getName] on [clock_branch_stitched $launch]"
      lassign [pin_xy [$latch findITerm D]] next_x next_y
      set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
      lassign [pin_xy [$latch findITerm Q]] x y
      set shift_net [[$latch findITerm Q] getNet]
    }
    foreach flop $flops {
      [$flop findITerm SI] connect $shift_net
      if {$chain < 16} {
        clock_branch_stitch $flop $group
      }
      lassign [pin_xy [$flop findITerm SI]] next_x next_y
      set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
      lassign [pin_xy [$flop findITerm QN]] x y
      set shift_net [[$flop findITerm QN] getNet]
      if {$shift_net eq "NULL"} {
        set shift_net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        [$flop findITerm QN] connect $shift_net
      }
    }
    set launch [lindex $flops end]
    incr length [llength $flops]
    lappend lines [format "  %-12s %5d flops, %s to %s" $group [llength $flops] [[lindex $flops 0] getName] [$launch getName]]
  }
  set last_hop [expr {abs($port_x - $x) + abs($port_y - $y)}]
  set wire [expr {$wire + $last_hop}]

  # Chain output through a buffer at the port, in place of the RTL's connection
  scan_port_output $block $buffer_master $out_port $shift_net $chain

  set from [expr {$chain < 16 ? "[[$start getInst] getName]/[[$start getMTerm] getName]" : [$start getName]}]
  puts $report [format "chain %d: %d top flops from %s, %d lockup latches, %.1f um of shift wire, groups %s, last hop %.1f um" \
    $chain $length $from [llength $latches] [ord::dbu_to_microns $wire] [join $groups ", "] [ord::dbu_to_microns $last_hop]]
  puts $report [join $lines \n]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/scan_chains.txt]
