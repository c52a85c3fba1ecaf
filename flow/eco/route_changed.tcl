# Detailed routing of the ECO's changed nets only. flow/eco/eco.tcl with
# ECO_ROUTE_CHANGED set leaves those nets without wires and with new guides.
#
# Every other routed net is held. The router's first pass opens a worker on
# every tile of the die and checks every regular net's shapes there, which
# takes as long as routing the whole top, even when the held nets are never
# ripped up. So each held net is made special for the routing, with copies of
# its shapes as special wires, and its own wire is detached and kept in the
# database. After routing, the copies are removed and the kept wire is attached
# again, bit for bit as it was.
source $::env(SCRIPTS_DIR)/load.tcl
# A second pass starts from the database in which the first released the nets
# of its violations
set input 5_4_eco_grt.odb
if {[info exists ::env(ECO_ROUTE_INPUT)]} {
  set input $::env(ECO_ROUTE_INPUT)
}
load_design $input 5_route.sdc

set block [ord::get_db_block]

# With nothing to route (an ECO that found nothing to repair), the router
# would stop on an empty guide set (DRT-0626): fill and write the database
set to_route 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] > 0} {
    incr to_route
  }
}
if {$to_route == 0} {
  puts "route_changed: no nets to route"
  close [open $::env(RESULTS_DIR)/5_4_eco_routed.txt a]
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Held nets get their guides back after the routing (flow/eco/guides.tcl):
# the hold stage's repair estimates a changed net from its global
# route (flow/eco/eco.tcl), and on run clean15m a net that the slew stage had
# held without guides stopped it (RSZ-0074, route to 1 of 27 pins).
source flow/eco/guides.tcl
source flow/eco/check_routed.tcl

# Nets near an earlier pass's markers keep their wires as regular nets, so
# that the router sees them as its own and may route them again
# (flow/eco/check_routed.tcl, eco_release_nets)
set regular {}
if {[file exists $::env(RESULTS_DIR)/5_4_eco_regular.txt]} {
  set file [open $::env(RESULTS_DIR)/5_4_eco_regular.txt]
  foreach name [regexp -all -inline {\S+} [read $file]] {
    dict set regular $name 1
  }
  close $file
}

# Held nets as special nets
set held {}
set held_guides {}
set routed 0
set routed_names {}
set shapes 0
set start [clock seconds]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getGuides]] > 0} {
      incr routed
      lappend routed_names [$net getName]
    }
    continue
  }
  if {[dict exists $regular [$net getName]]} {
    dict set regular [$net getName] [eco_wire_shapes $net]
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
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
        set point [$item cget -point]
        odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
      } else {
        # The router reads a special wire as a centre line and a width: the
        # width is the even side of the box, and a box with both sides odd
        # would stop it (DRT-0102)
        if {[$shape getDX] % 2 && [$shape getDY] % 2} {
          error "route_changed: [$net getName] has a shape with both sides odd"
        }
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
      }
      incr shapes
    }
  }
  $wire detach
  $net setSpecial
  dict set held_guides [$net getName] [saved_guides $net]
  $net clearGuides
  lappend held $net $wire
}
puts "route_changed: $routed nets to route, [dict size $regular] kept regular, [expr {[llength $held] / 2}] nets held with $shapes shapes ([expr {[clock seconds] - $start}] s)"

# The router writes its access points back to every pin, and stops with a
# segmentation fault in dbITerm::setAccessPoint on a pin of a special net that
# still has one from the base run: every pin's access points are cleared
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}

set start [clock seconds]
# A violation against a held wire that the changed net can't route around
# stays for every later iteration, and the stubborn-tile iterations from 5 on
# took 17 GB here: the router stops after iteration 4, and the nets of what is
# left are released for another pass below
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -droute_end_iter 4
puts "route_changed: detailed routing took [expr {[clock seconds] - $start}] s"

# Held nets restored
foreach {net wire} $held {
  $net destroySWires
  $net clearSpecial
  $wire attach $net
  restore_guides $net [dict get $held_guides [$net getName]]
}

# A net kept regular that the router changed is checked with the routed nets
set moved 0
dict for {name shapes_before} $regular {
  set net [$block findNet $name]
  if {$net ne "NULL" && $shapes_before ne "1" && [eco_wire_shapes $net] ne $shapes_before} {
    lappend routed_names $name
    incr moved
  }
}
puts "route_changed: $moved of [dict size $regular] nets kept regular were routed again"

set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set markers [read $report]
close $report
set violations [regexp -all -line {^\s*violation type:} $markers]
puts "route_changed: $violations violations"

if {$violations > 0} {
  set file [open $::env(RESULTS_DIR)/5_4_eco_routed.txt a]
  puts $file [join $routed_names "\n"]
  close $file
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_violations.odb
  set released [eco_release_nets $markers]
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_release.odb
  error "route_changed: $violations violations, [llength $released] nets released for another pass"
}

# The nets routed here, added to those of an earlier pass that the check of
# their wires in a session of its own (flow/eco/routed_check.tcl) has not yet
# read; a pass that stops on the router's violations leaves its nets listed
set file [open $::env(RESULTS_DIR)/5_4_eco_routed.txt a]
puts $file [join $routed_names "\n"]
close $file

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
