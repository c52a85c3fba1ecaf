# ECO on the routed database: the last timing misses, repaired against
# extracted parasitics, then routed incrementally. It runs in the flow
# variant eco, from a copy of the routed database, and writes that
# variant's 5_route.odb, from which the finish stage goes on. With
# ECO_ROUTE_CHANGED set it stops after global routing and writes
# 5_4_eco_grt.odb for flow/eco/route_changed.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_route.sdc
# The flow's stages each set the cells that repair may not use; so does the ECO
# (a run without it filled the hold repair with HB4xp67_ASAP7_75t_R)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(ECO_SDC)

# Extracted parasitics (flow/eco/extract.tcl, in a session of its own), one
# rule set for both corners, so its SPEF is read into each.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_routed.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Cells, placements and nets before the repair
set block [ord::get_db_block]
set before {}
set before_nets {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
  if {![[$inst getMaster] isFiller]} {
    dict set before_nets [$inst getName] $names
  }
}

remove_fillers
global_route -start_incremental
# Slew and capacitance first (long wires that only extraction shows), then
# timing. With ECO_REPAIR_ON_MISS set (the top), each repair runs only where
# something misses, hold against the hold margin: every cell that it changes
# costs its nets and its neighbours' nets a new route, and with the setup
# margin, setup repair resized 25 cells of run trunk1 for endpoints that met
# timing. The partition repairs to its margins as before.
if {[info exists ::env(ECO_REPAIR_ON_MISS)] && $::env(ECO_REPAIR_ON_MISS)} {
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  puts "eco: $slew_misses slew and $cap_misses capacitance misses before repair"
  if {$slew_misses + $cap_misses > 0} {
    repair_design_helper
  }
  set setup_slack [sta::worst_slack -max]
  puts "eco: worst setup slack [format %.1f $setup_slack] before timing repair"
  if {$setup_slack < 0} {
    # ECO_SETUP_REPAIR_MARGIN, when set, replaces SETUP_SLACK_MARGIN for the
    # setup repair alone (the hold repair keeps SETUP_SLACK_MARGIN)
    if {[info exists ::env(ECO_SETUP_REPAIR_MARGIN)] && $::env(ECO_SETUP_REPAIR_MARGIN) ne ""} {
      repair_timing_helper -setup -setup_margin $::env(ECO_SETUP_REPAIR_MARGIN)
    } else {
      repair_timing_helper -setup
    }
  }
  set hold_slack [sta::worst_slack -min]
  puts "eco: worst hold slack [format %.1f $hold_slack] before hold repair, margin $::env(HOLD_SLACK_MARGIN)"
  if {$hold_slack < $::env(HOLD_SLACK_MARGIN)} {
    repair_timing_helper -hold
  }
} else {
  repair_design_helper
  repair_timing_helper
}

# Only new and resized cells move in legalization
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
# A new cell that abuts a locked one can leave a pin of either without an
# access point (DRT-1231 on a scan flop's SE, with the nets around it routed
# again): new and resized cells keep one site from their neighbours
set padded {}
foreach inst $changed {
  set cell [sta::find_instance [$inst getName]]
  if {$cell ne "NULL" && $cell ne ""} {
    lappend padded $cell
  }
}
puts "eco: [llength $padded] cells padded"
if {[llength $padded] > 0} {
  set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $changed] cells added or changed"

# Wires of every net on a changed cell are routed again, and of every net
# that a removed buffer was on
set nets {}
set removed 0
dict for {name names} $before_nets {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    foreach net_name $names {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        dict set nets $net_name $net
      }
    }
  }
}
puts "eco: $removed cells removed"
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
# With ECO_ROUTE_CHANGED set, only the nets of changed cells lose their wires,
# and flow/eco/route_changed.tcl routes them in a session of its own while
# every other wire is held
set changed_only [expr {[info exists ::env(ECO_ROUTE_CHANGED)] && $::env(ECO_ROUTE_CHANGED)}]

if {!$changed_only} {
  # A new or resized cell can take the access points of its neighbours' pins,
  # and the router then stops (DRT-1231): the nets of cells within a micrometre
  # of a changed cell are routed again too, clock nets aside
  set margin [$block getDbUnitsPerMicron]
  set near 0
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
        continue
      }
      if {[[$other getMaster] isBlock]} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"
            && ![dict exists $nets [$net getName]]} {
          dict set nets [$net getName] $net
          incr near
        }
      }
    }
  }
  puts "eco: $near nets of neighbouring cells"
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental

if {$changed_only} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
} else {
  # The router can still stop with DRT-1231 on a pin that no changed cell
  # touches. The wires of that cell's nets and of its neighbours' nets, clock
  # nets included, are then destroyed too, and the router runs again.
  proc eco_reopen_cell {block pin_name margin} {
    set inst_name [file dirname $pin_name]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin_name"
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set count 0
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
        continue
      }
      if {[[$other getMaster] isBlock]} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr count
        }
      }
    }
    puts "eco: $count more nets to route again around [$inst getName]"
  }

  if {[dict size $nets] > 0} {
    for {set attempt 1} {1} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {
        # ECO_DROUTE_END_ITER bounds the passes: on run trunk1 the violations
        # stayed at 577 from the fourteenth pass to the sixty-fourth
        set iter_args {}
        if {[info exists ::env(ECO_DROUTE_END_ITER)] && $::env(ECO_DROUTE_END_ITER) ne ""} {
          set iter_args [list -droute_end_iter $::env(ECO_DROUTE_END_ITER)]
        }
        detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$iter_args
      } message]
      set output [utl::teeStringEnd]
      if {!$failed} {
        break
      }
      if {$attempt >= 6 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
        error "eco: detailed routing failed: $message"
      }
      eco_reopen_cell $block $pin [expr {2 * $margin}]
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
# The finish stage reads the constraints that the ECO repaired against
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
