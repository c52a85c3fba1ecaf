# Detailed routing again around the markers that a stage's routing left
#
# flow/eco/eco.tcl stops the router after ECO_DROUTE_END_ITER passes and
# writes its database whatever is left: run r11c's hold stage ended with one
# short on M2 between two nets after 20 passes. The wires of every net in a
# marker go, each keeps guides around its old shapes (one micrometre wider on
# each side, as in flow/eco/route_changed.tcl), and the router runs again with
# every other wire in place, at most three times. The stage fails if markers
# remain.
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

set margin [$block getDbUnitsPerMicron]
for {set round 1} {1} {incr round} {
  set file [open $report]
  set markers [read $file]
  close $file
  set violations [regexp -all -line {^\s*violation type:} $markers]
  puts "droute_markers: $violations violations in $report"
  if {$violations == 0} {
    break
  }
  if {$round > 3} {
    error "droute_markers: $violations violations left after three more routings"
  }

  set released {}
  foreach name [lsort -unique [regexp -all -inline -line {net:\S+} $markers]] {
    set net [$block findNet [string range $name 4 end]]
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
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
