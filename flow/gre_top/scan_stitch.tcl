# Top scan chains: each partition chain continues through a share of the top's clk_core flops,
# and chain 16 holds the clk_fab flops

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

source flow/qr_engine/scan_ports.tcl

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

# Scan flops by clock domain, a synchronizer's stages as one unit at its first stage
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
  dict lappend units $domain [list {*}[pin_xy [$inst findITerm SI]] $flops]
}

# Ends of each chain: from the partition's scan_out pin to the port, or from port to port
set ends {}
for {set chain 0} {$chain < 16} {incr chain} {
  set partition [$block findInst "u_qr_[expr {$chain / 2}]"]
  set start [$partition findITerm "scan_out\[[expr {$chain % 2}]\]"]
  lappend ends [list $start [$block findBTerm "scan_out\[$chain\]"]]
}
lappend ends [list [$block findBTerm "scan_in\[16\]"] [$block findBTerm "scan_out\[16\]"]]

# Shares of the clk_core flops: each unit goes to the chain whose straight path it lengthens least,
# taking first the units that lose most by a second choice, until every chain holds its equal share.
# Equal shares balance the chains because every partition chain has the same length within one flop.
set core_units [dict get $units clk_core]
set core_flops [tcl::mathop::+ {*}[lmap unit $core_units {llength [lindex $unit 2]}]]
set room {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend room [expr {$core_flops / 16 + ($chain < $core_flops % 16)}]
}
set anchors [lmap end [lrange $ends 0 15] {concat [pin_xy [lindex $end 0]] [pin_xy [lindex $end 1]]}]
set ranked {}
foreach unit $core_units {
  lassign $unit x y flops
  set costs {}
  set chain 0
  foreach anchor $anchors {
    lassign $anchor x0 y0 x1 y1
    lappend costs [list $chain [expr {abs($x - $x0) + abs($y - $y0) + abs($x - $x1) + abs($y - $y1)}]]
    incr chain
  }
  set costs [lsort -integer -index 1 $costs]
  set regret [expr {[lindex $costs 1 1] - [lindex $costs 0 1]}]
  lappend ranked [list [llength $flops] $regret $unit $costs]
}
set shares [lrepeat 16 {}]
foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -decreasing -index 1 $ranked]] {
  lassign $entry size - unit costs
  foreach cost $costs {
    set chain [lindex $cost 0]
    if {[lindex $room $chain] >= $size} break
  }
  if {[lindex $room $chain] < $size} {
    utl::error FLW 823 "no chain has room for [lindex $unit 2]"
  }
  lset room $chain [expr {[lindex $room $chain] - $size}]
  lset shares $chain [concat [lindex $shares $chain] [list $unit]]
}
lappend shares [dict get $units clk_fab]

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

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain <= 16} {incr chain} {
  lassign [lindex $ends $chain] start out_port
  set flops [insertion_order [lindex $shares $chain] {*}[pin_xy $start] {*}[pin_xy $out_port]]

  # Chain input: the partition's scan_out, or a buffer at the port
  if {$chain < 16} {
    set shift_net [$start getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block scan_partition_$chain]
      $start connect $shift_net
    }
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
  }

  # Flop to flop, QN to SI
  set wire 0
  lassign [pin_xy $start] x y
  foreach flop $flops {
    [$flop findITerm SI] connect $shift_net
    lassign [pin_xy [$flop findITerm SI]] next_x next_y
    set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
    lassign [pin_xy [$flop findITerm QN]] x y
    set shift_net [[$flop findITerm QN] getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $shift_net
    }
  }
  lassign [pin_xy $out_port] next_x next_y
  set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]

  # Chain output through a buffer at the port, in place of the RTL's connection
  scan_port_output $block $buffer_master $out_port $shift_net $chain

  set from [expr {$chain < 16 ? "[[$start getInst] getName]/[[$start getMTerm] getName]" : [$start getName]}]
  puts $report [format "chain %d: %d flops from %s, %.1f um of shift wire, %s to %s" $chain [llength $flops] \
    $from [ord::dbu_to_microns $wire] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/scan_chains.txt]
