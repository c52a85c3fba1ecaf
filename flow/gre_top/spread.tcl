# Dense patches of the top's standard cells, and the padding that opens them.
#
# Run clean1's top packed the 624 result-skid registers and the collector logic
# around them into a 30 by 15 um patch of the cross channel at 86 to 99% of its
# free area, beside empty rows. Detailed routing left every one of its 1,885
# violations after its fifth pass in that patch. dense_cells finds the cells of
# such patches by query (5 um bins whose cells fill more than a share of the
# area that no macro covers); spread_dense_cells pads them so that the next
# legalization moves them apart into the free rows around.

# Movable standard cells in bins over the threshold
proc dense_cells {threshold {bin_um 5.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {int($bin_um * $dbu)}]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set cell_area [dict create]
  set macro_area [dict create]
  set members [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set box [$inst getBBox]
    set i0 [expr {([$box xMin] - $x0) / $bin}]
    set i1 [expr {([$box xMax] - 1 - $x0) / $bin}]
    set j0 [expr {([$box yMin] - $y0) / $bin}]
    set j1 [expr {([$box yMax] - 1 - $y0) / $bin}]
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        set bx0 [expr {$x0 + $i * $bin}]
        set by0 [expr {$y0 + $j * $bin}]
        set w [expr {min([$box xMax], $bx0 + $bin) - max([$box xMin], $bx0)}]
        set h [expr {min([$box yMax], $by0 + $bin) - max([$box yMin], $by0)}]
        if {$w <= 0 || $h <= 0} continue
        set area [expr {double($w) * $h}]
        set areas [expr {[$master isBlock] ? "macro_area" : "cell_area"}]
        set sum [expr {[dict exists [set $areas] "$i,$j"] ? [dict get [set $areas] "$i,$j"] : 0.0}]
        dict set $areas "$i,$j" [expr {$sum + $area}]
      }
    }
    if {![$master isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      set location [$inst getLocation]
      set key "[expr {([lindex $location 0] - $x0) / $bin}],[expr {([lindex $location 1] - $y0) / $bin}]"
      dict lappend members $key $inst
    }
  }
  set full [expr {double($bin) * $bin}]
  set found {}
  set bins 0
  dict for {key area} $cell_area {
    set free [expr {$full - ([dict exists $macro_area $key] ? [dict get $macro_area $key] : 0)}]
    if {$free < 0.25 * $full || $area / $free <= $threshold} continue
    incr bins
    if {[dict exists $members $key]} {
      lappend found {*}[dict get $members $key]
    }
  }
  utl::info FLW 850 "spread: $bins bins of $bin_um um over [format %.2f $threshold], [llength $found] cells"
  return $found
}

# Pad the cells of dense bins on both sides, by a share of each cell's own
# width (at least min_sites sites a side): a fixed padding barely opens a
# patch of wide scan flops. The caller legalizes.
proc spread_dense_cells {threshold share min_sites} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set groups [dict create]
  foreach inst [dense_cells $threshold] {
    set cell [sta::find_instance [$inst getName]]
    if {$cell eq "NULL" || $cell eq ""} continue
    set sites [expr {[[$inst getMaster] getWidth] / $site_width}]
    set pad [expr {max($min_sites, int(round($sites * $share / 2.0)))}]
    dict lappend groups $pad $cell
  }
  set count 0
  dict for {pad cells} $groups {
    set_placement_padding -instances $cells -left $pad -right $pad
    lappend ::spread_padded {*}$cells
    incr count [llength $cells]
  }
  return $count
}

# Padding off again once the cells stand apart, so that later moves (the
# placement stage's improvement and mirroring) are not checked against it
set ::spread_padded {}
proc clear_spread_padding {} {
  if {[llength $::spread_padded] > 0} {
    set_placement_padding -instances [lsort -unique $::spread_padded] -left 0 -right 0
  }
  set ::spread_padded {}
}
