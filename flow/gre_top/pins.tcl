# Top pins by interface, each on its planned edge and on track
source flow/gre_top/plan.tcl

# Place a list of ports one after another along an edge.
# side is the way the edge faces; a horizontal layer serves west and east.
proc place_along {ports side edge start pitch layers} {
  set tech [[ord::get_db] getTech]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set tech_layer [$tech findLayer $layer]
    set track_pitch [ord::dbu_to_microns [$tech_layer getPitch]]
    set width [ord::dbu_to_microns [$tech_layer getWidth]]
    set along [expr {$start + $index * $pitch}]
    set along [expr {round($along / $track_pitch) * $track_pitch + $width / 2.0}]
    switch $side {
      west { place_pin -pin_name $port -layer $layer -location [list [expr {$edge + 0.2}] $along] -pin_size [list 0.4 $width] }
      east { place_pin -pin_name $port -layer $layer -location [list [expr {$edge - 0.2}] $along] -pin_size [list 0.4 $width] }
      south { place_pin -pin_name $port -layer $layer -location [list $along [expr {$edge + 0.2}]] -pin_size [list $width 0.4] }
      north { place_pin -pin_name $port -layer $layer -location [list $along [expr {$edge - 0.2}]] -pin_size [list $width 0.4] }
    }
    incr index
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  return [lsort -dictionary $names]
}

# Channel input on the notch's inner vertical edge, its lower half, beside the hub's
# corner where the group bus leaves for the cross channel
set channel [concat [port_names ch_valid] [port_names ch_ready] [port_names ch_first] [port_names ch_last] \
  [port_names ch_data*]]
set span [expr {($die_h - $notch_y) / 2.0}]
place_along $channel east $notch_x [expr {$notch_y + 2.0}] [expr {$span / [llength $channel]}] {M4 M6}

# Results on the south edge at the foot of spine A, with the scan ports of chains 0 to 3
lassign [lindex $spine_x 0] - spine_x0 spine_x1
set results [concat [port_names res_valid] [port_names res_ready] [port_names res_last] [port_names res_data*]]
foreach chain {0 1 2 3} { lappend results "scan_in\[$chain\]" "scan_out\[$chain\]" }
set span [expr {$spine_x1 - $spine_x0 - 2.0}]
place_along $results south 0 [expr {$spine_x0 + 1.0}] [expr {$span / [llength $results]}] {M5 M7}

# Core clock, reset, scan enable and chains 4 to 7 on the south edge at the foot of spine B
lassign [lindex $spine_x 1] - spine_x0 spine_x1
set core [list rst_core_n clk_core scan_en]
foreach chain {4 5 6 7} { lappend core "scan_in\[$chain\]" "scan_out\[$chain\]" }
place_along $core south 0 [expr {$spine_x0 + 2.0}] [expr {($spine_x1 - $spine_x0 - 4.0) / [llength $core]}] {M5}

# Chains 8 to 11 at the foot of spine C, and 12 to 15 at the top of spine D
foreach {pair side edge_y chains} [list 2 south 0 {8 9 10 11} 3 north $die_h {12 13 14 15}] {
  lassign [lindex $spine_x $pair] - spine_x0 spine_x1
  set scan {}
  foreach chain $chains { lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]" }
  place_along $scan $side $edge_y [expr {$spine_x0 + 2.0}] [expr {($spine_x1 - $spine_x0 - 4.0) / [llength $scan]}] {M5}
}

# AHB-Lite, interrupt, fabric clock and reset, and the clk_fab chain on the west edge beside the
# cross channel, where regs sits
set bus [concat [port_names rst_fab_n] [port_names clk_fab] [port_names ahb_*] [port_names irq] \
  [port_names scan_in\[16\]] [port_names scan_out\[16\]]]
set span [expr {$north_y - $cross_y0 - 2.0}]
place_along $bus west 0 [expr {$cross_y0 + 1.0}] [expr {$span / [llength $bus]}] {M4 M6}
