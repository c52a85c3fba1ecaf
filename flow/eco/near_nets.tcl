# The signal nets near marker boxes, for the ECO steps that release them
# (flow/eco/droute_markers.tcl, flow/eco/check_routed.tcl)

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
