# Slew misses of the routed top after its ECO stage. It runs in the flow
# variant slew, from a copy of the ECO variant's routed database
# (5_3_routed.odb) and its extracted parasitics (flow/eco/extract.tcl, in a
# session of its own), and writes 5_4_eco_grt.odb for
# flow/eco/route_changed.tcl, which routes only the changed nets with every
# other wire held.
#
# Signal nets. On run main4 the misses were ten repeater nets of about 190 um
# that join two spines over two partitions. A buffer can't stand halfway: the
# plain channel between the partitions has no rows (a first version of this
# script found no free site there, and the legalizer put every buffer back at
# a spine). The ECO stage's repair_design had met them by putting a BUFx2 next
# to each net's BUFx12 driver, so that the weak buffer drove the whole wire (up
# to 669 ps against 320). Here, for each pin over the limit on a net with one
# load:
#  - a buffer that drives the net from less than 3 um behind another buffer
#    (nothing else on its input) adds nothing and is removed;
#  - the driver becomes SLEW_SPLIT_DRIVER (BUFx24) if it is a smaller buffer;
#  - the net gets the long_hop rule of flow/gre_top/long_nets.tcl (three times
#    the spacing on M4 to M7), since most of such a net's capacitance is
#    coupling to the bus wires beside it.
# Any other signal slew miss (a net with several loads, or a driver that is
# not a buffer) stops the stage, so nothing is left unhandled silently.
#
# Clock nets. On run main4 sign-off read 83 ps of clock slew at TT (60 at most)
# on eight pins, at the far sinks of leaf nets that the tree builder stretched
# along a spine (clknet_leaf_11_clk_tap_d_out: 22 sinks within 10 um of its
# driver and 6 from 38 to 87 um away). A leaf driver with a register clock pin
# over the bar gets a twin of its own cell on the same input net, placed at
# the far sinks' centre, and the far sinks move to it, so they keep their
# depth in the tree.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_route.sdc
# Changed nets of 60 um and more are held to M4 to M7 in global routing, as
# the flow holds nets of 100 um and more (flow/gre_top/long_nets.tcl)
set ::env(LONG_NET_LENGTH) 60
source flow/gre_top/long_nets.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(ECO_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_routed.spef
}

set driver_cell [expr {[info exists ::env(SLEW_SPLIT_DRIVER)] ? $::env(SLEW_SPLIT_DRIVER) : "BUFx24_ASAP7_75t_L"}]
set clock_ps [expr {[info exists ::env(SLEW_SPLIT_CLOCK_PS)] ? $::env(SLEW_SPLIT_CLOCK_PS) : 60.0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc iterm_of {block pin} {
  set inst_name [string map {\\ {}} [file dirname $pin]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    # Names with brackets are kept escaped in the database
    set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "slew_split: no instance for pin $pin"
  }
  set iterm [$inst findITerm [file tail $pin]]
  if {$iterm eq "NULL"} {
    error "slew_split: no pin [file tail $pin] on $inst_name"
  }
  return $iterm
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Nets whose wires go, and guides with them: global routing's incremental
# mode stops (GRT-0703) on a pin change of a net that still has its detailed
# wire, or when a removed buffer merges two nets without global routes, so
# every edit below is made before it starts
set nets {}
proc release_net {net} {
  upvar nets nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  dict set nets [$net getName] $net
}

# Cells and their places before the edits, so that only changed cells move
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Signal nets
set pins [slew_violators]
puts "slew_split: [llength $pins] pins over the slew limit: $pins"
set unhandled {}
set removed {}
set upsized 0
set rule [$block findNonDefaultRule long_hop]
if {$rule eq "NULL"} {
  create_ndr -name long_hop -spacing {M4:M5 0.072 M6:M7 0.096}
  set rule [$block findNonDefaultRule long_hop]
}
set driver_master [$db findMaster $driver_cell]
foreach pin $pins {
  set iterm [iterm_of $block $pin]
  if {![$iterm isInputSignal]} {
    lappend unhandled "$pin (not a load pin)"
    continue
  }
  set net [$iterm getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || [llength [net_loads $net]] != 1 || [llength [$net getBTerms]] > 0
      || ![is_buffer [$driver getInst]]} {
    lappend unhandled "$pin (net [$net getName] has several loads, a port or no buffer driving it)"
    continue
  }
  set driver_inst [$driver getInst]
  release_net $net
  # A buffer right behind another buffer, alone on its input net, is removed
  set in_net [[$driver_inst findITerm A] getNet]
  set in_driver [net_driver $in_net]
  if {$in_driver ne "NULL" && [is_buffer [$in_driver getInst]] && [llength [net_loads $in_net]] == 1} {
    lassign [inst_centre $driver_inst] x0 y0
    lassign [inst_centre [$in_driver getInst]] x1 y1
    if {abs($x0 - $x1) + abs($y0 - $y1) < 3 * $dbu} {
      release_net $in_net
      set name [$driver_inst getName]
      puts "slew_split: $name ([[$driver_inst getMaster] getName]) removed from behind [[$in_driver getInst] getName]"
      lappend removed $name
      # One of the two nets goes with the buffer
      dict unset nets [$net getName]
      dict unset nets [$in_net getName]
      remove_buffers [list $name]
      set net [$iterm getNet]
      release_net $net
      set driver_inst [[net_driver $net] getInst]
    }
  }
  set master [$driver_inst getMaster]
  if {[$master getName] ne $driver_cell && [$master getWidth] < [$driver_master getWidth]} {
    puts "slew_split: [$driver_inst getName] from [$master getName] to $driver_cell"
    $driver_inst swapMaster $driver_master
    incr upsized
    foreach other [$driver_inst getITerms] {
      set other_net [$other getNet]
      if {$other_net ne "NULL" && ![$other_net isSpecial]} {
        release_net $other_net
      }
    }
  }
  $net setNonDefaultRule $rule
  lassign [inst_centre $driver_inst] xd yd
  lassign [inst_centre [$iterm getInst]] xl yl
  puts "slew_split: $pin on [$net getName], driver [$driver_inst getName], [format %.1f [expr {double(abs($xl - $xd) + abs($yl - $yd)) / $dbu}]] um, long_hop rule"
}
if {[llength $unhandled] > 0} {
  error "slew_split: [llength $unhandled] slew misses not handled: [join $unhandled {; }]"
}
puts "slew_split: [llength $removed] buffers removed, $upsized drivers upsized"

# Clock leaf nets with sinks over the clock slew bar. In this session the bar
# is SLEW_SPLIT_CLOCK_PS (60 ps) at the slow corner, about 53 ps at TT: on run
# main4 the slow corner read 1.08 to 1.15 times TT's clock slew at the same pins.
set_max_transition $clock_ps [current_design]
set clock_pins {}
utl::teeStringBegin
report_check_types -max_slew -violators
set text [utl::teeStringEnd]
foreach line [split $text "\n"] {
  if {[regexp {^(\S+/CLK)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
    set iterm [iterm_of $block $pin]
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"
        && [[[$iterm getInst] getMaster] isSequential]} {
      dict lappend clock_pins [$net getName] $iterm
    }
  }
}
puts "slew_split: register clock pins over $clock_ps ps at the slow corner on [dict size $clock_pins] nets"
set twins 0
dict for {net_name over} $clock_pins {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    error "slew_split: clock net $net_name is not driven by a buffer"
  }
  set driver_inst [$driver getInst]
  set loads [net_loads $net]
  # Leaf nets only: a net that drives a buffer, an inverter or a partition's
  # clock pin is part of the designed distribution above the leaves. The tree
  # builder's dummy loads (a buffer or inverter whose output drives nothing)
  # don't count.
  foreach load $loads {
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      error "slew_split: clock net $net_name with pins over the bar is not a leaf net"
    }
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          error "slew_split: clock net $net_name with pins over the bar is not a leaf net"
        }
      }
    }
  }
  # The far sinks: those over the bar and every sink at least as far from the
  # driver as the nearest of them, less 2 um
  lassign [inst_centre $driver_inst] xd yd
  set reach {}
  foreach load $over {
    lassign [inst_centre [$load getInst]] x y
    set d [expr {abs($x - $xd) + abs($y - $yd)}]
    if {$reach eq "" || $d < $reach} {
      set reach $d
    }
  }
  set reach [expr {$reach - 2 * $dbu}]
  set far {}
  foreach load $loads {
    lassign [inst_centre [$load getInst]] x y
    if {abs($x - $xd) + abs($y - $yd) >= $reach} {
      lappend far $load
    }
  }
  if {[llength $far] == [llength $loads]} {
    error "slew_split: clock net $net_name: every sink is far, no twin can help"
  }
  # The twin at the far sinks' centre, on the driver's input net
  set sx 0
  set sy 0
  foreach load $far {
    lassign [inst_centre [$load getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $far]}]
  set cy [expr {$sy / [llength $far]}]
  set name "[$driver_inst getName]_far"
  set twin [odb::dbInst_create $block [$driver_inst getMaster] $name]
  $twin setLocation [expr {$cx - [[$driver_inst getMaster] getWidth] / 2}] $cy
  $twin setPlacementStatus PLACED
  set in_net [[$driver_inst findITerm A] getNet]
  set twin_net [odb::dbNet_create $block "${name}_net"]
  $twin_net setSigType CLOCK
  release_net $in_net
  release_net $net
  [$twin findITerm A] connect $in_net
  [$twin findITerm Y] connect $twin_net
  foreach load $far {
    $load disconnect
    $load connect $twin_net
  }
  dict set nets [$twin_net getName] $twin_net
  puts "slew_split: clock net $net_name ([llength $loads] sinks, [llength $over] over the bar): [llength $far] sinks from [format %.1f [expr {double($reach) / $dbu}]] um on moved to $name at [format {%.1f %.1f} [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]"
  incr twins
}
puts "slew_split: $twins clock drivers twinned"
global_connect

remove_fillers
global_route -start_incremental

# Only changed cells move in legalization, one site from their neighbours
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
set padded {}
foreach inst $changed {
  lappend padded [sta::find_instance [$inst getName]]
}
if {[llength $padded] > 0} {
  set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "slew_split: [llength $changed] cells added or changed"
foreach inst $changed {
  lassign [inst_centre $inst] x y
  puts "slew_split:   [$inst getName] [[$inst getMaster] getName] at [format {%.2f %.2f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      release_net $net
    }
  }
}
puts "slew_split: [dict size $nets] nets to route again: [dict keys $nets]"
global_route -end_incremental

# Every net to route needs guides: on a first try two of twenty got none from
# the incremental route. Then the whole top is routed globally again (the
# held nets' guides are not used by flow/eco/route_changed.tcl).
proc nets_without_guides {nets} {
  set missing {}
  dict for {name net} $nets {
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
      lappend missing $name
    }
  }
  return $missing
}
set missing [nets_without_guides $nets]
if {[llength $missing] > 0} {
  puts "slew_split: [llength $missing] nets without guides after the incremental route ($missing), global route of the whole top"
  global_route
  set missing [nets_without_guides $nets]
  if {[llength $missing] > 0} {
    error "slew_split: [llength $missing] nets without guides: $missing"
  }
}

# The constraints stay the ECO variant's (copied by make): this session's
# clock slew bar is not written
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
