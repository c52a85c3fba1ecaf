# SRAM placement: two banks beside each lane's band, flush with the core's west edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Find the SRAMs and the units that share the height
set rams {}
set lane_area {}
set middle_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {^g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    dict set lane_area $lane [expr {[dict exists $lane_area $lane] ? [dict get $lane_area $lane] + $area : $area}]
  } elseif {[regexp {^u_(norm|seq|rate)[./]} $name]} {
    set middle_area [expr {$middle_area + $area}]
  }
  if {[$master getName] eq "fakeram7_64x28"} {
    if {![regexp {lane\\?\[(\d+)\\?\].*bank\\?\[(\d+)\\?\]} $name -> lane bank]} {
      error "macros.tcl: no lane and bank in the SRAM name $name"
    }
    dict set rams $lane $bank $inst
  }
}
set lanes [lsort -integer [dict keys $rams]]
if {[llength $lanes] != 4} {
  error "macros.tcl: expected SRAMs in four lanes, found lanes $lanes"
}

# Band heights in proportion to the logic and SRAM area they hold.
# Lanes 0 and 1 lie south of qr_norm, qr_seq and qr_rate, lanes 2 and 3 north.
set total $middle_area
foreach lane $lanes {
  set total [expr {$total + [dict get $lane_area $lane]}]
}
set band_bottom $core_y
set snap 2.16
foreach lane $lanes {
  set height [expr {$core_height * [dict get $lane_area $lane] / $total}]
  set center [expr {$band_bottom + $height / 2}]
  set y [expr {$snap * round(($center - 6.24) / $snap)}]
  foreach bank {0 1} {
    set inst [dict get $rams $lane $bank]
    set bank_y [format %.3f [expr {$y + 6.48 * $bank}]]
    place_macro -macro_name [$inst getName] -location [list $core_x $bank_y] -orientation MY
    puts "SRAM lane $lane bank $bank: [$inst getName] at ($core_x, $bank_y) MY"
  }
  set band_bottom [expr {$band_bottom + $height}]
  if {$lane == 1} {
    set band_bottom [expr {$band_bottom + $core_height * $middle_area / $total}]
  }
}
