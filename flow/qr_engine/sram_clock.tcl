# SRAM clock pins onto their lane's tree

# Each SRAM stays behind its lane's clock gate, as the RTL has it, and is
# clocked QR_ENGINE_SRAM_OFFSET ps (at FF, negative is earlier) from the mean
# arrival of the bank registers that drive its inputs. Write hold at FF and
# read hold at SS bound the offset; its derivation is in the partition's run
# record.
#
# An SRAM is driven by a tap buffer of its own, placed beside the driver of
# one of the tree nets above the leaf nearest the SRAM, so that the long wire
# to the SRAM loads only the tap: a pin put straight on an upper net slowed
# that net's whole branch by about 40 ps. The gate's output and the two tree
# levels below it are tried, on the path to the leaf nearest the SRAM, and the
# one nearest the offset is kept. Lower levels come later than the bank
# registers once the tap's own delay is added.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "sram_clock: net [$net getName] has no driver"
}

proc clock_leaf_nets {net} {
  set leaves {}
  set below 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend leaves {*}[clock_leaf_nets [$output getNet]]
      set below 1
    }
  }
  if {!$below} {
    return [list $net]
  }
  return $leaves
}

proc driving_register {net} {
  set inst [[net_driver $net] getInst]
  if {[[$inst getMaster] isSequential]} {
    return $inst
  }
  if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [driving_register [$input getNet]]
      }
    }
  }
  return ""
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_min_rise]
}

proc bank_mean {banks} {
  set total 0.0
  foreach register $banks {
    set total [expr {$total + [pin_arrival $register CLK]}]
  }
  return [expr {$total / [llength $banks]}]
}

set block [ord::get_db_block]
set offset $::env(QR_ENGINE_SRAM_OFFSET)
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach {name gate_net_name} $::sram_clock_nets {
  set inst [$block findInst $name]
  set gate_net [$block findNet $gate_net_name]

  # Bank registers behind the SRAM's inputs
  set banks {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^(wd_in|addr_in|we_in|ce_in)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set register [driving_register [$iterm getNet]]
      if {$register ne "" && $register ni $banks} {
        lappend banks $register
      }
    }
  }
  if {[llength $banks] == 0} {
    error "sram_clock: no register drives the inputs of $name"
  }

  # Nearest leaf, then its tree nets up to the gate's output
  set pin_box [[$inst findITerm clk] getBBox]
  set best ""
  foreach leaf [clock_leaf_nets $gate_net] {
    lassign [[[net_driver $leaf] getInst] getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set levels [list $best]
  set net $best
  while {$net ne $gate_net} {
    set driver [[net_driver $net] getInst]
    set net [[$driver findITerm A] getNet]
    lappend levels $net
  }

  # Tap buffer, tried at each level
  set levels [lrange $levels end-2 end]
  set tap_net [odb::dbNet_create $block sram_clock_tap_net_$index]
  set tap [odb::dbInst_create $block $tap_master sram_clock_tap_$index]
  $tap setSourceType TIMING
  [$tap findITerm Y] connect $tap_net
  [$inst findITerm clk] connect $tap_net
  set choice ""
  foreach level $levels {
    lassign [[[net_driver $level] getInst] getLocation] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    set input [$tap findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $level
    estimate_parasitics -placement
    set banks_at [bank_mean $banks]
    set difference [expr {[pin_arrival $inst clk] - $banks_at}]
    puts [format "sram_clock: %s from %s, %+.1f ps at FF against its %d bank registers (%.1f ps)" \
      $name [$level getName] $difference [llength $banks] $banks_at]
    if {$choice eq "" || abs($difference - $offset) < abs($choice_difference - $offset)} {
      set choice $level
      set choice_difference $difference
    }
  }
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $choice
  lassign [[[net_driver $choice] getInst] getLocation] x y
  $tap setLocation $x $y
  puts [format "sram_clock: %s on %s through %s, %+.1f ps at FF against its bank registers, offset %+.1f" \
    $name [$choice getName] [$tap getName] $choice_difference $offset]
  incr index
}
estimate_parasitics -placement
