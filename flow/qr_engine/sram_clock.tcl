# SRAM clock pins onto the register tree

# Each SRAM joins the leaf of its own clock branch whose driver is nearest to
# its clock pin, so it is clocked with the registers around it.
proc clock_leaf_nets {net} {
  set leaves {}
  set below 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend leaves {*}[clock_leaf_nets [$output getNet]]
        set below 1
      }
    }
  }
  if {!$below} {
    return [list $net]
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "sram_clock: net [$net getName] has no driver"
}

set block [ord::get_db_block]
foreach {name net_name} $::sram_clock_nets {
  set inst [$block findInst $name]
  set net [$block findNet $net_name]
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set best ""
  set best_distance 0
  foreach leaf [clock_leaf_nets $net] {
    lassign [net_driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  [$inst findITerm clk] connect $best
  puts "sram_clock: $name on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}
