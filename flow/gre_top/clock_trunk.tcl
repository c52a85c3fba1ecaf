# clk_core distribution of the top: trunk, spine drivers and taps

# The trunk runs from the clk_core pin up spine B to the cross channel, and
# from there west and east to one driver per spine. Spine B's branch takes two
# buffers where the others take two 200 um legs, so every spine driver sits at
# the same depth. Each spine driver feeds an early tap for its two partitions'
# clock pins and a late tap for its own registers; the cross channel's and the
# hub's registers hang on taps at the same level. The tree builder grows the
# register trees below the taps only (-clk_nets), and flow/gre_top/clock_balance.tcl
# then sets the delay between early and late taps.
source flow/gre_top/plan.tcl

set trunk_cell BUFx16f_ASAP7_75t_L
set tap_cell BUFx12_ASAP7_75t_L
set ::clock_tap_cell $tap_cell

proc clock_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  # A net named as an instance reads in SPEF as that instance's pin
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc clock_output {inst} {
  return [[$inst getFirstOutput] getNet]
}

proc clock_drive {net inst} {
  [$inst findITerm A] connect $net
}

set db [ord::get_db]
set trunk_master [$db findMaster $trunk_cell]
set tap_master [$db findMaster $tap_cell]
set clock_net [$block findNet clk_core]

# Sinks of clk_core: partition pins and top registers
set partition_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm [concat $partition_pins $register_pins] {
  $iterm disconnect
}
utl::info FLW 820 "clock_trunk: [llength $partition_pins] partition pins, [llength $register_pins] registers"

# Trunk nodes
set bterm [$block findBTerm clk_core]
set pin_box [[lindex [$bterm getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set cross_y [expr {($cross_y0 + $north_y) / 2.0}]
set spine_mid {}
foreach spine $spine_x {
  lassign $spine name x0 x1
  dict set spine_mid $name [expr {($x0 + $x1) / 2.0}]
}
set x_a [dict get $spine_mid A]
set x_b [dict get $spine_mid B]
set x_c [dict get $spine_mid C]

set root [clock_buffer $block $trunk_master clk_trunk_root $pin_x [expr {$edge + 1.0}]]
clock_drive $clock_net $root
set rise [clock_buffer $block $trunk_master clk_trunk_rise $x_b [expr {($edge + $cross_y0) / 2.0}]]
clock_drive [clock_output $root] $rise
set centre [clock_buffer $block $trunk_master clk_trunk_centre $x_b $cross_y]
clock_drive [clock_output $rise] $centre

# Legs to the spine drivers, each two buffers from the centre
set west [clock_buffer $block $trunk_master clk_trunk_west [expr {($x_a + $x_b) / 2.0}] $cross_y]
set east [clock_buffer $block $trunk_master clk_trunk_east [expr {($x_b + $x_c) / 2.0}] $cross_y]
set middle [clock_buffer $block $trunk_master clk_trunk_middle [expr {$x_b + 4.0}] $cross_y]
foreach inst [list $west $east $middle] {
  clock_drive [clock_output $centre] $inst
}
set leg_a [clock_buffer $block $trunk_master clk_leg_a $x_a $cross_y]
clock_drive [clock_output $west] $leg_a
set leg_c [clock_buffer $block $trunk_master clk_leg_c $x_c $cross_y]
clock_drive [clock_output $east] $leg_c
set leg_b [clock_buffer $block $trunk_master clk_leg_b [expr {$x_b - 4.0}] $cross_y]
clock_drive [clock_output $middle] $leg_b
set leg_net [dict create A [clock_output $leg_a] B [clock_output $leg_b] \
  C [clock_output $leg_c] D [clock_output $leg_a]]

# Spine drivers at the cross channel, the early taps beside the partitions' pins
set ::clock_groups {}
set ::clock_early_taps {}
foreach spine $spine_x pair {{u_qr_0 u_qr_1} {u_qr_2 u_qr_3} {u_qr_4 u_qr_5} {u_qr_6 u_qr_7}} {
  set name [lindex $spine 0]
  set x [dict get $spine_mid $name]
  set y [expr {$name eq "D" ? $north_y + 1.0 : $cross_y0 - 1.0}]
  set driver [clock_buffer $block $trunk_master clk_spine_[string tolower $name] $x $y]
  clock_drive [dict get $leg_net $name] $driver

  set ys {}
  foreach iterm $partition_pins {
    if {[[$iterm getInst] getName] in $pair} {
      lappend ys [lindex [$iterm getAvgXY] 2]
    }
  }
  set pin_y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set early [clock_buffer $block $tap_master clk_early_[string tolower $name] $x $pin_y]
  clock_drive [clock_output $driver] $early
  foreach iterm $partition_pins {
    if {[[$iterm getInst] getName] in $pair} {
      $iterm connect [clock_output $early]
    }
  }
  dict set ::clock_early_taps $name [list [$early getName] $pair]
  dict set ::clock_groups $name [list [clock_output $driver] {}]
}

# Registers by place: each spine's own, then the cross channel and the hub by
# the nearest spine column
foreach name {west centre east} net [list [dict get $leg_net A] [dict get $leg_net B] [dict get $leg_net C]] {
  dict set ::clock_groups $name [list $net {}]
}
foreach iterm $register_pins {
  lassign [$iterm getAvgXY] - x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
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
    set group [expr {$x < ($x_a + $x_b) / 2.0 ? "west" : $x < ($x_b + $x_c) / 2.0 ? "centre" : "east"}]
  }
  lassign [dict get $::clock_groups $group] net sinks
  dict set ::clock_groups $group [list $net [lappend sinks $iterm]]
}

# Late taps: one root buffer per group at its registers' centre
set ::clock_tap_nets {}
set ::clock_late_taps {}
dict for {group entry} $::clock_groups {
  lassign $entry net sinks
  if {![llength $sinks]} {
    utl::warn FLW 821 "clock_trunk: group $group has no registers"
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
  set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set tap [clock_buffer $block $tap_master clk_tap_[string tolower $group] $x $y]
  clock_drive $net $tap
  foreach iterm $sinks {
    $iterm connect [clock_output $tap]
  }
  lappend ::clock_tap_nets [[clock_output $tap] getName]
  dict set ::clock_late_taps $group [$tap getName]
  utl::info FLW 822 [format "clock_trunk: group %s, %d registers, tap at (%.1f, %.1f)" $group [llength $sinks] $x $y]
}

global_connect
estimate_parasitics -placement

# The tree builder grows trees below the late taps and on clk_fab only
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::clock_tap_nets clk_fab}"
