# The design rule check of the nets that an ECO routed again, with the router's
# own checker (drt::check_drc) on the written wires, and the release of the
# nets of markers for another pass of flow/eco/route_changed.tcl.
#
# On run clean15m, the hold stage's held routing (flow/eco/route_changed.tcl)
# ended with 0 violations in the router's report, yet its database had four
# M3 end-of-line markers between u_sorter/net11174 (routed again) and
# u_sorter/net8421 (held) at (94.83, 198.91) um, which drt::check_drc finds
# on a box around them in a session that reads the written database. In the
# routing session itself, after the held nets were made regular again, the
# same check found nothing there (run clean15h): drt::check_drc keeps the
# router's view of the design, in which the held nets were special. So the
# check runs in a session of its own (flow/eco/routed_check.tcl). Every net
# that was routed again is checked on the box of its wires, one micrometre
# wider on each side, and a marker counts when one of its sources is such a
# net and a second check on a box one micrometre around the marker finds it
# again (same type, sources and box): on a box of 100 um around those four,
# drt::check_drc reported 149 markers, and none of six others among them,
# each checked again on a box of 2 um, was found again.

# The markers of a drt::check_drc or detailed_route report, each as
# {type sources bbox-line}, sources sorted
proc eco_read_markers {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set markers {}
  set type ""
  set sources ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^violation type:\s*(.*)$} $line - type]} {
      set sources ""
    } elseif {[regexp {^srcs:\s*(.*)$} $line - found]} {
      set sources [lsort [regexp -all -inline {\S+} $found]]
    } elseif {[regexp {^bbox = } $line]} {
      lappend markers [list $type $sources $line]
    }
  }
  set count [regexp -all -line {^\s*violation type:} $text]
  if {[llength $markers] != $count} {
    error "check_routed: [llength $markers] markers read for $count violations in $file"
  }
  return $markers
}

# A net's wire as a list of its shapes (layer or via, and box), to tell
# whether routing changed it
proc eco_wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  while {[$paths getNextPath $path]} {
    set item [odb::dbWirePathShape]
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name [$via getName]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# A net's name as the reports write it among the sources
proc eco_marker_source {name} {
  return "net:[string map {[ \\[ ] \\]} $name]"
}

# A source of a report back to the net's name
proc eco_source_net {source} {
  return [string map {\\[ [ \\] ]} [string range $source 4 end]]
}

proc eco_check_box {box file} {
  file delete $file
  drt::check_drc -box $box -output_file $file
  if {![file exists $file]} {
    error "check_routed: drt::check_drc wrote no report for the box $box"
  }
  return [eco_read_markers $file]
}

# The confirmed markers of the named nets, written to the report $report in
# the router's format and returned
proc eco_check_routed {names report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scan $report.scan
  set start [clock seconds]
  set candidates {}
  set boxes 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "check_routed: no net $name"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "check_routed: $name has no wires"
    }
    set x0 ""
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    while {[$paths getNextPath $path]} {
      set item [odb::dbWirePathShape]
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {$x0 eq ""} {
          lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        } else {
          set x0 [expr {min($x0, [$shape xMin])}]
          set y0 [expr {min($y0, [$shape yMin])}]
          set x1 [expr {max($x1, [$shape xMax])}]
          set y1 [expr {max($y1, [$shape yMax])}]
        }
      }
    }
    if {$x0 eq ""} {
      error "check_routed: $name has a wire without shapes"
    }
    incr boxes
    set source [eco_marker_source $name]
    foreach marker [eco_check_box [list [expr {$x0 - $dbu}] [expr {$y0 - $dbu}] \
        [expr {$x1 + $dbu}] [expr {$y1 + $dbu}]] $scan] {
      if {[lsearch -exact [lindex $marker 1] $source] >= 0 && [lsearch -exact $candidates $marker] < 0} {
        lappend candidates $marker
      }
    }
  }
  set confirmed {}
  foreach marker $candidates {
    if {![regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} \
        [lindex $marker 2] - mx0 my0 mx1 my1]} {
      error "check_routed: unread marker box '[lindex $marker 2]'"
    }
    set box [list [expr {round(($mx0 - 1) * $dbu)}] [expr {round(($my0 - 1) * $dbu)}] \
      [expr {round(($mx1 + 1) * $dbu)}] [expr {round(($my1 + 1) * $dbu)}]]
    if {[lsearch -exact [eco_check_box $box $scan] $marker] >= 0} {
      lappend confirmed $marker
    } else {
      puts "check_routed: not found again on a box around it: [join $marker {, }]"
    }
  }
  file delete $scan
  set handle [open $report w]
  foreach marker $confirmed {
    lassign $marker type sources box
    puts $handle "violation type: $type\n\tsrcs: [join $sources { }]\n\t$box"
  }
  close $handle
  puts "check_routed: [llength $names] nets on $boxes boxes, [llength $candidates] markers on them,\
    [llength $confirmed] found again ([expr {[clock seconds] - $start}] s)"
  return $confirmed
}

source flow/eco/near_nets.tcl

# Every net of the markers in the report text $markers, held or routed, loses
# its wires and gets guides around them, one micrometre wider on each side,
# for the next pass; the names are added to 5_4_eco_released.txt and returned.
# The other signal nets with a wire within 1 um of a marker on its layer or
# the next (clock nets aside) keep their wires but stay regular nets in the
# next pass (5_4_eco_regular.txt, read by flow/eco/route_changed.tcl), so that
# the router sees them as it sees its own nets and can route them again; they
# are listed as released too, and those whose wires the router changed are
# checked after that pass. On run clean15h,
# with only the markers' own nets released, the markers moved from one site to
# the next over three passes (u_collector/_0271_ against u_collector/_0902_,
# then u_collector/_3376_ against u_collector/_1586_ and u_collector/_1459_ on
# M6, both held), and with the nets within 0.5 um on the marker's layer
# released as well (no wires), the next pass routed them against held wires
# that it could not move: 3 violations became 84 and then 2,008 (40 and 348
# nets), and 4 became 73 on a second trial.
proc eco_release_nets {markers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set margin [$block getDbUnitsPerMicron]
  set names {}
  foreach name [regexp -all -inline -line {net:\S+} $markers] {
    lappend names [eco_source_net $name]
  }
  set names [lsort -unique $names]
  set boxes {}
  foreach line [regexp -all -inline -line {bbox = .*$} $markers] {
    if {![regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
        [string trim $line] - x0 y0 x1 y1 layer_name]} {
      error "check_routed: unread marker box '$line'"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "check_routed: no layer $layer_name in a marker"
    }
    # a cut layer's level is 0: take the routing layers on both sides of it
    if {[$layer getType] eq "CUT"} {
      set low [[$layer getLowerLayer] getRoutingLevel]
      set high [[$layer getUpperLayer] getRoutingLevel]
    } else {
      set low [expr {[$layer getRoutingLevel] - 1}]
      set high [expr {[$layer getRoutingLevel] + 1}]
    }
    lappend boxes [list [expr {round(($x0 - 1) * $margin)}] [expr {round(($y0 - 1) * $margin)}] \
      [expr {round(($x1 + 1) * $margin)}] [expr {round(($y1 + 1) * $margin)}] $low $high]
  }
  set regular {}
  foreach name [nets_near $block $boxes] {
    if {[lsearch -exact $names $name] < 0} {
      lappend regular $name
    }
  }
  puts "check_routed: [llength $names] nets of markers released, [llength $regular] signal nets within 1 um kept regular"
  set file [open $::env(RESULTS_DIR)/5_4_eco_regular.txt a]
  puts $file [join $regular "\n"]
  close $file
  set released {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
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
    odb::dbWire_destroy [$net getWire]
    lappend released [$net getName]
  }
  set file [open $::env(RESULTS_DIR)/5_4_eco_released.txt a]
  puts $file [join [concat $released $regular] "\n"]
  close $file
  return $released
}
