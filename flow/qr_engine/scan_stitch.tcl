# Scan chains: two chains stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

source flow/qr_engine/scan_ports.tcl

# Serpentine order in stripes of 20 rows, south to north
set stripe [expr {5.4 * $dbu}]
set keyed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {int($y / $stripe)}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

# Chain 0 runs from the middle to the south edge, chain 1 from the middle north
set half [expr {([llength $ordered] + 1) / 2}]
set chains [list [lreverse [lrange $ordered 0 $half-1]] [lrange $ordered $half end]]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain {0 1} {
  set flops [lindex $chains $chain]

  # Chain input
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in_port_$chain]
    $in_port connect $in_net
  }
  set loads [$in_net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set in_buffer [[lindex $loads 0] getInst]
  } else {
    set in_buffer [scan_port_buffer $block $buffer_master $in_port scan_in_buffer_$chain]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect [odb::dbNet_create $block scan_in_$chain]
  }
  set shift_net [[$in_buffer findITerm Y] getNet]

  # Flop to flop, QN to SI
  foreach flop $flops {
    [$flop findITerm SI] connect $shift_net
    set shift_net [[$flop findITerm QN] getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $shift_net
    }
  }

  # Chain output, in place of the RTL's constant
  scan_port_output $block $buffer_master [$block findBTerm "scan_out\[$chain\]"] $shift_net $chain

  puts $report "chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $report
puts [exec cat $::env(REPORTS_DIR)/scan_chains.txt]
