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
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    incr others
  }
}
check scan [expr {$others == 0}] "$scan_flops scan flops, $others flops without scan"

# The next scan input or scan_out behind a net, through buffers and inverters
proc scan_successors {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_successors [$output getNet]]
        }
      }
    }
  }
  return $found
}

set lengths {}
set on_chain 0
foreach chain {0 1} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$length <= $scan_flops} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      set end "broken after $length flops ([llength $next] successors)"
      break
    }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  incr on_chain $length
  check scan [expr {$end eq "scan_out\[$chain\]"}] "chain $chain: scan_in\[$chain\] to $end, $length flops"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check scan [expr {$on_chain == $scan_flops}] "$on_chain of $scan_flops scan flops on the chains"
check scan [expr {$longest > 0 && ($longest - $shortest) <= 0.1 * $longest}] "chain lengths $lengths, within 10%"

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
