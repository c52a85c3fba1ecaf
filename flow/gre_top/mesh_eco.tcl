# M8 and M9 mesh of the routed top, rebuilt to the grid of flow/gre_top/pdn.tcl
#
# Run main was built with 1.6 um straps every 25 um on both layers, which
# dropped 30 to 60 mV at the top's cells. No signal routes on M8 or M9, so the
# mesh is rebuilt on the routed database: M8 straps of 2.0 um (the layer's
# widest) every 6.25 um per rail, and M9 straps the same (the rule deck allows
# M9 no wider either), VSS halfway between VDD. The vias are copies of the
# mesh's own V7 and V8 arrays, tiled over each crossing. A database whose mesh
# already has these widths is left as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

set m8_width [expr {round(2.0 * $dbu)}]
set m8_pitch [expr {round(6.25 * $dbu)}]
set m9_width [expr {round(2.0 * $dbu)}]
set m9_pitch [expr {round(6.25 * $dbu)}]

proc via_of {box} {
  if {[$box getTechVia] ne "NULL"} {
    return [$box getTechVia]
  }
  return [$box getBlockVia]
}

# Copies of a via array over a crossing of w by h
proc tile_via {wire via x y w h} {
  set box [$via getBBox]
  set tile_w [expr {[$box getDX] + 110}]
  set tile_h [expr {[$box getDY] + 110}]
  set nx [expr {max(1, ($w + 110) / $tile_w)}]
  set ny [expr {max(1, ($h + 110) / $tile_h)}]
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      odb::dbSBox_create $wire $via \
        [expr {$x - ($nx - 1) * $tile_w / 2 + $i * $tile_w}] \
        [expr {$y - ($ny - 1) * $tile_h / 2 + $j * $tile_h}] STRIPE
    }
  }
  return [expr {$nx * $ny}]
}

# Present mesh
set mesh {}
set done 1
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set bottom [[via_of $box] getBottomLayer]
        if {$bottom eq $m7} {
          dict set mesh "$net_name v7" [via_of $box]
          lappend shapes $box
        } elseif {$bottom eq $m8} {
          dict set mesh "$net_name v8" [via_of $box]
          lappend shapes $box
        }
        continue
      }
      set layer [$box getTechLayer]
      if {$layer eq $m7} {
        dict lappend mesh "$net_name m7" [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      } elseif {$layer eq $m8} {
        dict lappend mesh "$net_name m8" [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
        if {[$box getDY] != $m8_width} {
          set done 0
        }
        lappend shapes $box
      } elseif {$layer eq $m9} {
        dict lappend mesh "$net_name m9" [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        if {[$box getDX] != $m9_width} {
          set done 0
        }
        lappend shapes $box
      }
    }
  }
  foreach key {m7 m8 m9 v7 v8} {
    if {![dict exists $mesh "$net_name $key"]} {
      error "mesh_eco: $net_name has no $key"
    }
  }
  dict set mesh "$net_name shapes" $shapes
}

if {$done} {
  puts "mesh_eco: the mesh has the grid's widths; nothing done"
} else {
  # Extent of the L: the long M8 straps run the die's width below the notch,
  # the short ones end at the notch; likewise M9 in height
  set m8_old [concat [dict get $mesh "VDD m8"] [dict get $mesh "VSS m8"]]
  set m9_old [concat [dict get $mesh "VDD m9"] [dict get $mesh "VSS m9"]]
  set x_min [tcl::mathfunc::min {*}[lmap strap $m8_old { lindex $strap 1 }]]
  set notch_x [tcl::mathfunc::min {*}[lmap strap $m8_old { lindex $strap 2 }]]
  set x_max [tcl::mathfunc::max {*}[lmap strap $m8_old { lindex $strap 2 }]]
  set y_min [tcl::mathfunc::min {*}[lmap strap $m9_old { lindex $strap 1 }]]
  set notch_y [tcl::mathfunc::min {*}[lmap strap $m9_old { lindex $strap 2 }]]
  set y_max [tcl::mathfunc::max {*}[lmap strap $m9_old { lindex $strap 2 }]]
  set m8_first [tcl::mathfunc::min {*}[lmap strap [dict get $mesh "VDD m8"] { lindex $strap 0 }]]
  set m9_first [tcl::mathfunc::min {*}[lmap strap [dict get $mesh "VDD m9"] { lindex $strap 0 }]]

  foreach net_name {VDD VSS} shift {0 1} {
    set net [$block findNet $net_name]
    foreach box [dict get $mesh "$net_name shapes"] {
      odb::dbSBox_destroy $box
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
    set wire [odb::dbSWire_create $net ROUTED]

    # Straps
    set straps8 {}
    for {set y [expr {$m8_first + $shift * $m8_pitch / 2}]} {$y + $m8_width / 2 <= $y_max} {incr y $m8_pitch} {
      set x_end [expr {$y + $m8_width / 2 > $notch_y ? $notch_x : $x_max}]
      odb::dbSBox_create $wire $m8 $x_min [expr {$y - $m8_width / 2}] $x_end [expr {$y + $m8_width / 2}] STRIPE
      lappend straps8 [list $y $x_min $x_end]
    }
    set straps9 {}
    for {set x [expr {$m9_first + $shift * $m9_pitch / 2}]} {$x + $m9_width / 2 <= $x_max} {incr x $m9_pitch} {
      set y_end [expr {$x + $m9_width / 2 > $notch_x ? $notch_y : $y_max}]
      odb::dbSBox_create $wire $m9 [expr {$x - $m9_width / 2}] $y_min [expr {$x + $m9_width / 2}] $y_end STRIPE
      lappend straps9 [list $x $y_min $y_end]
    }

    # Vias at every crossing
    set v7 0
    set v8 0
    foreach strap8 $straps8 {
      lassign $strap8 y x0 x1
      foreach strap7 [dict get $mesh "$net_name m7"] {
        lassign $strap7 x y0 y1
        if {$x > $x0 && $x < $x1 && $y - $m8_width / 2 >= $y0 && $y + $m8_width / 2 <= $y1} {
          incr v7 [tile_via $wire [dict get $mesh "$net_name v7"] $x $y 544 $m8_width]
        }
      }
      foreach strap9 $straps9 {
        lassign $strap9 x y0 y1
        if {$x - $m9_width / 2 >= $x0 && $x + $m9_width / 2 <= $x1 && $y - $m8_width / 2 >= $y0 && $y + $m8_width / 2 <= $y1} {
          incr v8 [tile_via $wire [dict get $mesh "$net_name v8"] $x $y $m9_width $m8_width]
        }
      }
    }

    # Supply pins on the M9 straps, as the grid makes them
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setSigType [$net getSigType]
    }
    foreach strap9 $straps9 {
      lassign $strap9 x y0 y1
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m9 [expr {$x - $m9_width / 2}] $y0 [expr {$x + $m9_width / 2}] $y1
      $bpin setPlacementStatus FIRM
    }
    puts "mesh_eco: $net_name [llength $straps8] M8 and [llength $straps9] M9 straps, $v7 V7 and $v8 V8 arrays"
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
