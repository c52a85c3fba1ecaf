# Pins: all on the east edge, clk_core in the middle

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]
set middle [expr {$height / 2}]

# Clock, and the scan chain ends near where each chain starts and stops
set_io_pin_constraint -pin_names clk_core -region right:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
set_io_pin_constraint -pin_names {scan_in[0] scan_in[1]} -region right:[expr {$middle - 4}]-[expr {$middle + 4}]
set_io_pin_constraint -pin_names {scan_out[0]} -region right:0-4
set_io_pin_constraint -pin_names {scan_out[1]} -region right:[expr {$height - 4}]-$height

# Every other port
set placed {clk_core scan_in[0] scan_in[1] scan_out[0] scan_out[1]}
set others {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    lappend others [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $others -region right:*
