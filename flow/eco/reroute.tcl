# Violations that the ECO's incremental routing left: the wires of every net
# in a marker, and of every net on a cell within two micrometres of one, are
# destroyed and routed again from their guides. Nothing is done when the
# ECO's routing report is empty.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
if {![file exists $report]} {
  error "reroute: no routing report $report"
}
set file [open $report]
set text [read $file]
close $file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {2 * $dbu}]
set nets {}
set boxes {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
}
puts "reroute: [llength $boxes] markers, [dict size $nets] nets in them"

if {[llength $boxes] > 0} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker x0 y0 x1 y1
      if {[$box xMax] < $x0 - $margin || [$box xMin] > $x1 + $margin
          || [$box yMax] < $y0 - $margin || [$box yMin] > $y1 + $margin} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "reroute: [dict size $nets] nets to route again"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_reroute_drc.rpt -verbose 1
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
