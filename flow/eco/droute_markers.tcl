# Detailed routing again around the markers that a stage's routing left
#
# flow/eco/eco.tcl stops the router after ECO_DROUTE_END_ITER passes and
# writes its database whatever is left: run r11c's hold stage ended with one
# short on M2 between two nets after 20 passes, and run clean15's ECO stage with
# 728 markers. The wires of every net in a marker go, each keeps guides around
# its old shapes (one micrometre wider on each side, as in
# flow/eco/route_changed.tcl), and the router runs again with every other wire
# in place. From the second round on, the wires of every other signal net that
# passes within one micrometre of a marker, on its layer or the next one up or
# down, go too (clock nets stay), and all the released nets get guides two
# micrometres around their old shapes; the router then gets 30 passes
# (ECO_MARKERS_LATER_PASSES). At most four rounds in all.
#
# The router's report can keep a marker after the wires that made it have
# moved: on run clean15m, round 1 left u_collector/_3178_ on M3 3 nm from a
# VSS via stack at (257.505, 220.303) um, and round 2 moved the wire 0.15 um
# away but still reported the marker, which drt::check_drc on the written
# database no longer finds (it finds it on round 1's). So before each later
# round, and at the end, each marker left is checked again by drt::check_drc on
# a box 1 um around it, and only a marker that the check reports again (same
# type, sources and box) counts; the others are listed in
# 5_4_droute_markers_stale.rpt and in the log. The stage fails if counted
# markers remain after the fourth round. Each round's database, markers and
# released nets are kept as 5_4_droute_markers_ROUND.odb, .rpt and .nets
# (round 0: the input).
#
# The released nets get back the guides that they had before their first
# round (kept in 5_4_droute_markers_guides.txt), since a later stage's repair
# estimates a changed net from its global route (flow/eco/eco.tcl): guides
# drawn around wires are no global route.
#
# ECO_MARKERS_FROM_ROUND=N starts at round N from round N-1's kept files, as
# the step would reach them, when the step was stopped or changed after that
# round.
source $::env(SCRIPTS_DIR)/load.tcl
set first 1
if {[info exists ::env(ECO_MARKERS_FROM_ROUND)] && $::env(ECO_MARKERS_FROM_ROUND) ne ""} {
  set first $::env(ECO_MARKERS_FROM_ROUND)
}
set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
proc kept {round ext} {
  return $::env(REPORTS_DIR)/5_4_droute_markers_$round.$ext
}
if {$first > 1} {
  load_design 5_4_droute_markers_[expr {$first - 1}].odb 5_route.sdc
} else {
  if {![file exists $report]} {
    puts "droute_markers: no routing report $report (the stage routed nothing)"
    exit
  }
  load_design 5_route.odb 5_route.sdc
  file copy -force $report [kept 0 rpt]
}
set block [ord::get_db_block]
source flow/eco/guides.tcl

# Each released net's guides before its first round, name and list a line
set guides_file [kept guides txt]
set original {}
if {$first > 1} {
  set handle [open $guides_file]
  while {[gets $handle line] >= 0} {
    dict set original [lindex $line 0] [lindex $line 1]
  }
  close $handle
} else {
  close [open $guides_file w]
}

# A report's markers, each as {type sorted-sources box-line}
proc read_markers {file} {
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
    error "droute_markers: [llength $markers] markers read for $count violations in $file"
  }
  return $markers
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
source flow/eco/near_nets.tcl

# The markers that drt::check_drc reports again on a box 1 um around each;
# the others go to 5_4_droute_markers_stale.rpt
proc confirmed {markers dbu} {
  set kept {}
  set stale [open $::env(REPORTS_DIR)/5_4_droute_markers_stale.rpt a]
  set check $::env(REPORTS_DIR)/5_4_droute_markers_check.rpt
  foreach marker $markers {
    if {![regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} \
        [lindex $marker 2] - x0 y0 x1 y1]} {
      error "droute_markers: unread marker box '[lindex $marker 2]'"
    }
    file delete $check
    drt::check_drc -box [list [expr {round(($x0 - 1) * $dbu)}] [expr {round(($y0 - 1) * $dbu)}] \
      [expr {round(($x1 + 1) * $dbu)}] [expr {round(($y1 + 1) * $dbu)}]] -output_file $check
    if {![file exists $check]} {
      error "droute_markers: drt::check_drc wrote no report for [lindex $marker 2]"
    }
    if {[lsearch -exact [read_markers $check] $marker] >= 0} {
      lappend kept $marker
    } else {
      lassign $marker type sources box
      puts $stale "violation type: $type\n\tsrcs: $sources\n\t$box"
      puts "droute_markers: stale, drt::check_drc does not find it: $type, $sources, $box"
    }
  }
  close $stale
  puts "droute_markers: [llength $kept] of [llength $markers] markers found again by drt::check_drc"
  return $kept
}

for {set round $first} {1} {incr round} {
  set markers [read_markers [kept [expr {$round - 1}] rpt]]
  puts "droute_markers: [llength $markers] violations before round $round"
  if {[llength $markers] == 0} {
    break
  }

  # Markers of the router's later rounds that the check finds again
  set counted $markers
  if {$round > 1} {
    set counted [confirmed $markers $dbu]
  }
  if {[llength $counted] == 0} {
    break
  }
  if {$round > 4} {
    error "droute_markers: [llength $counted] violations left after four rounds"
  }

  set names {}
  foreach marker $counted {
    foreach source [lindex $marker 1] {
      # the reports write a bus bit's brackets with backslashes
      if {[regexp {^net:(.*)$} $source - name]} {
        lappend names [string map {\\[ [ \\] ]} $name]
      }
    }
  }
  set margin $dbu
  set iterations 10
  if {$round > 1} {
    set margin [expr {2 * $dbu}]
    # The first round's ten passes took run clean15's 728 markers to 1; the
    # neighbours' wires start from thousands of violations (2,390 on run
    # clean15m, 76 after nine passes, still falling)
    set iterations 30
    if {[info exists ::env(ECO_MARKERS_LATER_PASSES)] && $::env(ECO_MARKERS_LATER_PASSES) ne ""} {
      set iterations $::env(ECO_MARKERS_LATER_PASSES)
    }
    set boxes {}
    set tech [ord::get_db_tech]
    foreach marker $counted {
      if {![regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
          [lindex $marker 2] - x0 y0 x1 y1 name]} {
        error "droute_markers: unread marker box '[lindex $marker 2]'"
      }
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "droute_markers: no layer $name in a marker"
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
    set neighbours [nets_near $block $boxes]
    puts "droute_markers: round $round, [llength $neighbours] signal nets pass within 1 um of a marker"
    set names [concat $names $neighbours]
  }

  set released {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {![dict exists $original [$net getName]]} {
      set guides [saved_guides $net]
      dict set original [$net getName] $guides
      set handle [open $guides_file a]
      puts $handle [list [$net getName] $guides]
      close $handle
    }
    $net clearGuides
    guides_from_wire $net $margin
    odb::dbWire_destroy [$net getWire]
    lappend released [$net getName]
  }
  if {[llength $released] == 0} {
    error "droute_markers: no routed signal net in the markers before round $round"
  }
  puts "droute_markers: round $round, [llength $released] nets routed again: $released"
  set handle [open [kept $round nets] w]
  puts $handle $released
  close $handle
  detailed_route -output_drc $report -verbose 1 -droute_end_iter $iterations
  write_db $::env(RESULTS_DIR)/5_4_droute_markers_$round.odb
  file copy -force $report [kept $round rpt]
}

dict for {name guides} $original {
  restore_guides [$block findNet $name] $guides
}
puts "droute_markers: [dict size $original] released nets got their guides back"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
