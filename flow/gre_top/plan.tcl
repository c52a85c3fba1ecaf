# Floorplan geometry of gre_top, derived from the partition's outline (um)

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

set block [ord::get_db_block]
set partition [[ord::get_db] findMaster qr_engine]
set part_w [ord::dbu_to_microns [$partition getWidth]]
set part_h [ord::dbu_to_microns [$partition getHeight]]

# Partition origins sit on a common multiple of the site and M5 pitches in x,
# and of the row and M4 pitches in y, so both orientations keep their pins on track.
set x_grid 0.432
set y_grid 2.16

# Margin between the die's edge and the core, left for pins and the outer rails' vias
set edge 2.16

# Channel widths
set spine_w 17.28
set plain_w 4.32
set cross_h 25.92
set hub_min_w 40.0

# South row: three facing pairs around spines A, B and C
set x $edge
set spine_x {}
set south_x {}
foreach pair {A B C} {
  set left_x $x
  set spine_x0 [snap_up [expr {$left_x + $part_w}] $x_grid]
  set right_x [expr {$spine_x0 + $spine_w}]
  lappend spine_x [list $pair [expr {$left_x + $part_w}] $right_x]
  lappend south_x $left_x $right_x
  set x [expr {[snap_up [expr {$right_x + $part_w}] $x_grid] + $plain_w}]
}
set die_w [snap_up [expr {[lindex $south_x end] + $part_w + $edge}] $x_grid]

# Cross channel and north row
set cross_y0 [snap_up [expr {$edge + $part_h}] $y_grid]
set north_y [expr {$cross_y0 + $cross_h}]
set die_h [snap_up [expr {$north_y + $part_h + $edge}] $y_grid]

# North row: spine D over spine A, the hub east of u_qr_7, then the notch
lassign [lindex $spine_x 0] - spine_a_x0 spine_a_x1
lappend spine_x [list D $spine_a_x0 $spine_a_x1]
set hub_x0 [expr {$spine_a_x1 + $part_w}]
set notch_x [snap_up [expr {max($die_w / 2.0, $hub_x0 + $hub_min_w + $edge)}] $x_grid]
set notch_y [expr {$north_y + $edge}]

# Partition placement: name, x, y, orientation
set partitions {}
foreach index {0 1 2 3 4 5} x $south_x {
  lappend partitions [list u_qr_$index $x $edge [expr {$index % 2 ? "MY" : "R0"}]]
}
lappend partitions [list u_qr_6 [lindex $south_x 0] $north_y R0]
lappend partitions [list u_qr_7 [lindex $south_x 1] $north_y MY]

# The L: the bounding box less the north-east quarter, and the core inside it
proc l_shape {x0 y0 x1 y1 notch_x notch_y} {
  set points [list $x0 $y0 $x1 $y0 $x1 $notch_y $notch_x $notch_y $notch_x $y1 $x0 $y1]
  return [lmap value $points { format %.3f $value }]
}
set die_outline [l_shape 0 0 $die_w $die_h $notch_x $notch_y]
set core_outline [l_shape $edge $edge [expr {$die_w - $edge}] [expr {$die_h - $edge}] \
  [expr {$notch_x - $edge}] [expr {$notch_y - $edge}]]
