# Placed qr_engine against its floorplan and scan plan

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc check {name ok detail} {
  upvar failures failures
  puts [format "%-12s %-4s %s" $name [expr {$ok ? "ok" : "FAIL"}] $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  upvar dbu dbu
  return [expr {$value / double($dbu)}]
}

set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    lappend rams $inst
  }
}

# A deliberately broken copy, in memory only, to show that the check fails
if {[info exists ::env(CHECK_PERTURB)]} {
  puts "Perturbed: first SRAM turned to R0, clk_core moved to the north edge"
  [lindex $rams 0] setPlacementStatus PLACED
  [lindex $rams 0] setOrient R0
  set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
  odb::dbBox_destroy [lindex [$clock_pin getBoxes] 0]
  odb::dbBox_create $clock_pin [$tech findLayer M5] \
    [expr {[$die xMin] + 1000}] [expr {[$die yMax] - 100}] [expr {[$die xMin] + 1048}] [$die yMax]
}

# Utilization: 54% once routed; the placed design may be up to 25% below it
set target $::env(QR_ENGINE_UTILIZATION)
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
check utilization [expr {$utilization <= $target && $utilization >= $target / 1.25}] \
  [format "%.1f%% of %.1f x %.1f um (target %s%% routed)" $utilization [um [$core dx]] [um [$core dy]] $target]

# SRAMs: eight, flush with the west edge, mirrored so their pins face east
check srams [expr {[llength $rams] == 8}] "[llength $rams] fakeram7_64x28"
foreach ram $rams {
  set box [$ram getBBox]
  set pins_east 1
  foreach iterm [$ram getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box xMax] != [$box xMax]} {
      set pins_east 0
    }
  }
  check sram [expr {[$ram getOrient] eq "MY" && [$box xMin] == [$core xMin] && $pins_east}] \
    [format "%s %s at (%.2f, %.2f), pins %s" [$ram getName] [$ram getOrient] [um [$box xMin]] [um [$box yMin]] \
      [expr {$pins_east ? "east" : "not all east"}]]
}

# Keep-outs: no standard cell within the halo around an SRAM
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach ram $rams {
    set keep [$ram getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
    }
  }
}
check keep-outs [expr {$intruders == 0}] "$intruders cells inside the SRAM halos of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"

# Pins: signals on the east edge, clk_core in the middle, nothing above M5
set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
check layers [expr {$::env(MAX_ROUTING_LAYER) eq "M5"}] "flow routes signals up to $::env(MAX_ROUTING_LAYER)"
set off_edge {}
set too_high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top_layer} {
        lappend too_high [$bterm getName]
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne "M5"} {
          lappend too_high [$bterm getName]
        }
      } elseif {[$box xMax] != [$die xMax]} {
        lappend off_edge [$bterm getName]
      }
    }
  }
}
check pins [expr {[llength $off_edge] == 0}] "[llength $off_edge] signal pins off the east edge [lrange $off_edge 0 4]"
check layers [expr {[llength $too_high] == 0}] "[llength [lsort -unique $too_high]] ports with shapes above M5 or supply pins off M5"
set clock_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set clock_y [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
check pins [expr {abs($clock_y - [um [$die dy]] / 2) < 1.0}] [format "clk_core at y %.2f of %.2f um" $clock_y [um [$die dy]]]
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_layer} {
        incr high_wires
      }
    }
  }
}
check layers [expr {$high_wires == 0}] "$high_wires supply shapes above $::env(MAX_ROUTING_LAYER)"

# Scan: two chains from scan_in to scan_out, through every scan flop, within 10%
set others 0
set scan_flops 0
set lockups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DLL* $master]} {
    lappend lockups $inst
  } elseif {[regexp {^(DFF|DHL|SDFL)} $master]} {
    incr others
  }
}
check scan [expr {$others == 0}] "$scan_flops scan flops, [llength $lockups] lockup latches, $others flops without scan"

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
  return "none"
}

# A perturbed copy: one lockup latch bypassed, another clocked from the capturing branch
if {[info exists ::env(CHECK_PERTURB)]} {
  check lockups [expr {[llength $lockups] >= 2}] "[llength $lockups] lockup latches to perturb, at least 2 needed"
}
if {[info exists ::env(CHECK_PERTURB)] && [llength $lockups] >= 2} {
  set by_name [lsort -index 0 [lmap latch $lockups {list [$latch getName] $latch}]]
  lassign [lmap entry $by_name {lindex $entry 1}] bypassed reclocked
  foreach iterm [[[$bypassed findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect [[$bypassed findITerm D] getNet]
    }
  }
  foreach iterm [[[$reclocked findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      [$reclocked findITerm CLK] disconnect
      [$reclocked findITerm CLK] connect [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  puts "Perturbed: [$bypassed getName] bypassed, [$reclocked getName] clocked from the capturing branch"
}

# The next scan inputs or scan_out behind a net, through buffers, inverters
# and lockup latches (D to Q), each with the latches passed on the way
proc scan_successors {net {latches {}}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list [$bterm getName] $latches]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list $inst $latches]
    } elseif {[regexp {^(BUF|INV|HB)} $master] || ([string match DLL* $master] && $pin eq "D")} {
      if {[string match DLL* $master]} {
        set passed [concat $latches [list $inst]]
      } else {
        set passed $latches
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_successors [$output getNet] $passed]
        }
      }
    }
  }
  return $found
}

# Walk each chain; every change of clock branch needs one lockup latch clocked
# by the branch it leaves, and a hop within a branch needs none
set lengths {}
set on_chain 0
set changes 0
set latched {}
set bad_hops {}
foreach chain {0 1} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  set branch ""
  set sequence {}
  while {$length <= $scan_flops} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      set end "broken after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] next latches
    lappend latched {*}$latches
    if {[string match scan_out* $next]} {
      set next_branch ""
    } else {
      set next_branch [clock_branch [$next findITerm CLK]]
    }
    set latch_branches [lmap latch $latches {clock_branch [$latch findITerm CLK]}]
    if {$branch ne "" && $next_branch ne "" && $next_branch ne $branch} {
      incr changes
      set hop_ok [expr {$latch_branches eq [list $branch]}]
    } else {
      set hop_ok [expr {[llength $latches] == 0}]
    }
    if {!$hop_ok} {
      lappend bad_hops "chain $chain after $length flops: $branch to $next_branch through latches on {$latch_branches}"
    }
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    if {$next_branch ne $branch} {
      lappend sequence [string map {\\ ""} $next_branch]
      set branch $next_branch
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  incr on_chain $length
  check scan [expr {$end eq "scan_out\[$chain\]"}] "chain $chain: scan_in\[$chain\] to $end, $length flops"
  set shown [join [lrange $sequence 0 7] {, }]
  if {[llength $sequence] > 8} {
    append shown ", ... ([llength $sequence] runs)"
  }
  puts [format "%-12s %-4s %s" scan "" "chain $chain: branches $shown"]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check scan [expr {$on_chain == $scan_flops}] "$on_chain of $scan_flops scan flops on the chains"
check scan [expr {$longest > 0 && ($longest - $shortest) <= 0.1 * $longest}] "chain lengths $lengths, within 10%"
check lockups [expr {[llength $bad_hops] == 0}] \
  "$changes branch changes, [llength $bad_hops] without one lockup latch on the launching branch [lrange $bad_hops 0 1]"
check lockups [expr {[llength [lsort -unique $latched]] == [llength $latched] && [llength $latched] == [llength $lockups]}] \
  "[llength $latched] of [llength $lockups] lockup latches on the chains"

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
