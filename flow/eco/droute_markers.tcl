# Detailed routing again around the markers that a stage's routing left
#
# flow/eco/eco.tcl stops the router after ECO_DROUTE_END_ITER passes and
# writes its database whatever is left: run r11c's hold stage ended with one
# short on M2 between two nets after 20 passes, and run clean15's ECO stage with
# 728 markers. The wires of every net in a marker go, each keeps guides around
# its old shapes (one micrometre wider on each side, as in
# flow/eco/route_changed.tcl), and the router runs again with every other wire
# in place. On run clean15 that first round left one marker, an M3 spacing
# between a net and a VSS via stack beside its pins, and a second round of that
# net alone, boxed in by its neighbours' wires, left the same marker. So from
# the second round on, the wires of every other signal net that passes within
# one micrometre of a marker, on its layer or the next one up or down, go too
# (clock nets stay), and all the released nets get guides two micrometres
# around their old shapes. At most four rounds in all; the stage fails if
# markers remain. Each round's database is kept as 5_4_droute_markers_ROUND.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
if {![file exists $report]} {
  puts "droute_markers: no routing report $report (the stage routed nothing)"
  exit
}

proc guides_from_wire {net margin} {
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  while {[$paths getNextPath $path]} {
    set item [odb::dbWirePathShape]
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      set box [odb::new_Rect [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      foreach layer $layers {
        odb::dbGuide_create $net $layer $layer $box 0
      }
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
# Signal nets other than clock nets with a wire shape within reach of one of
# the boxes {x0 y0 x1 y1 lowest_level highest_level}, in database units and
# routing levels; the nets' guides narrow the search first
proc shape_levels {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
  }
  return [list [[$shape getTechLayer] getRoutingLevel]]
}

proc wire_near {net boxes} {
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  while {[$paths getNextPath $path]} {
    set item [odb::dbWirePathShape]
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1 low high
        if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
          foreach level [shape_levels $shape] {
            if {$level >= $low && $level <= $high} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

proc nets_near {block boxes} {
  set near {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set hit 0
    foreach guide [$net getGuides] {
      set g [$guide getBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$g xMax] >= $x0 && [$g xMin] <= $x1 && [$g yMax] >= $y0 && [$g yMin] <= $y1} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit && [wire_near $net $boxes]} {
      lappend near [$net getName]
    }
  }
  return $near
}

for {set round 1} {1} {incr round} {
  set file [open $report]
  set markers [read $file]
  close $file
  set violations [regexp -all -line {^\s*violation type:} $markers]
  puts "droute_markers: $violations violations in $report"
  if {$violations == 0} {
    break
  }
  if {$round > 4} {
    error "droute_markers: $violations violations left after four more routings"
  }

  set names [lsort -unique [regexp -all -inline -line {net:\S+} $markers]]
  set names [lmap name $names {string range $name 4 end}]
  set margin $dbu
  if {$round > 1} {
    set margin [expr {2 * $dbu}]
    set boxes {}
    set tech [ord::get_db_tech]
    foreach {- x0 y0 x1 y1 name} [regexp -all -inline -line \
        {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $markers] {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "droute_markers: no layer $name in a marker of $report"
      }
      # a cut layer's level is 0: take the routing layers on both sides of it
      if {[$layer getType] eq "CUT"} {
        set low [[$layer getLowerLayer] getRoutingLevel]
        set high [[$layer getUpperLayer] getRoutingLevel]
      } else {
        set low [expr {[$layer getRoutingLevel] - 1}]
        set high [expr {[$layer getRoutingLevel] + 1}]
      }
      lappend boxes [list [expr {round(($x0 - 1) * $dbu)}] [expr {round(($y0 - 1) * $dbu)}] \
        [expr {round(($x1 + 1) * $dbu)}] [expr {round(($y1 + 1) * $dbu)}] $low $high]
    }
    if {[llength $boxes] != $violations} {
      error "droute_markers: [llength $boxes] marker boxes read for $violations violations in $report"
    }
    set neighbours [nets_near $block $boxes]
    puts "droute_markers: round $round, [llength $neighbours] signal nets pass within 1 um of a marker"
    set names [lsort -unique [concat $names $neighbours]]
  }

  set released {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $net clearGuides
    guides_from_wire $net $margin
    odb::dbWire_destroy [$net getWire]
    lappend released [$net getName]
  }
  if {[llength $released] == 0} {
    error "droute_markers: no routed signal net in the markers of $report"
  }
  puts "droute_markers: round $round, [llength $released] nets routed again: $released"
  detailed_route -output_drc $report -verbose 1 -droute_end_iter 10
  write_db $::env(RESULTS_DIR)/5_4_droute_markers_$round.odb
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
