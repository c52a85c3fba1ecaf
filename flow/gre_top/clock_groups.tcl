# Clock branch of a top clk_core sink, shared by the tree (flow/gre_top/clock_trunk.tcl)
# and the chains (flow/gre_top/scan_stitch.tcl). spine_x, cross_y0, north_y and
# hub_x0 come from flow/gre_top/plan.tcl, in um.

# Late-tap group by place: each spine's own registers, then the cross channel
# and the hub by the nearest spine column
proc clock_group_at {x y spine_x cross_y0 north_y hub_x0} {
  set mid {}
  foreach spine $spine_x {
    lassign $spine name x0 x1
    dict set mid $name [expr {($x0 + $x1) / 2.0}]
  }
  set group ""
  foreach spine $spine_x {
    lassign $spine name x0 x1
    set south [expr {$name ne "D" && $y < $cross_y0}]
    set north [expr {$name eq "D" && $y > $north_y && $x < $hub_x0}]
    if {$x >= $x0 - 1.0 && $x <= $x1 + 1.0 && ($south || $north)} {
      set group $name
    }
  }
  if {$group eq ""} {
    set x_a [dict get $mid A]
    set x_b [dict get $mid B]
    set x_c [dict get $mid C]
    set group [expr {$x < ($x_a + $x_b) / 2.0 ? "west" : $x < ($x_b + $x_c) / 2.0 ? "centre" : "east"}]
  }
  return $group
}

# Branch that the scan stitch gave an instance, or "": a late-tap group, or for a
# lockup latch behind a partition's chain the partition's name (its early tap).
# Legalization moves flops by up to 22 um after the stitch (4 of 4,736 crossed a
# group's edge on release 1.0), so a stitched branch outranks the place.
proc clock_branch_stitched {inst} {
  set property [odb::dbStringProperty_find $inst clock_branch]
  if {$property eq "NULL" || $property eq ""} {
    return ""
  }
  return [$property getValue]
}

proc clock_branch_stitch {inst branch} {
  set property [odb::dbStringProperty_find $inst clock_branch]
  if {$property eq "NULL" || $property eq ""} {
    odb::dbStringProperty_create $inst clock_branch $branch
  } else {
    $property setValue $branch
  }
}

# Late-tap group of a top register's clock pin: as stitched, else by place
proc clock_group {iterm spine_x cross_y0 north_y hub_x0} {
  set group [clock_branch_stitched [$iterm getInst]]
  if {$group eq ""} {
    lassign [$iterm getAvgXY] - x y
    set group [clock_group_at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $spine_x $cross_y0 $north_y $hub_x0]
  }
  return $group
}
