# Ungated registers at the gated leaves' depth

# The tree builder balances the registers on clk_core itself (port registers,
# qr_seq, qr_loader) against the branches behind the clock gates through a
# chain of delay buffers. We take buffers out of that chain where that brings
# the ungated registers' mean arrival nearer the gated registers' mean at SS
# and FF together, and log both means. QR_ENGINE_UNGATED_DEPTH = 0 keeps the
# tree builder's chain.

# Register clock pins below a net, either those behind a clock gate or those
# reached through buffers only
proc clock_registers {net kind {behind 0}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend pins {*}[clock_registers [[$inst findITerm GCLK] getNet] $kind 1]
    } elseif {[$master isSequential]} {
      if {($kind eq "gated") == $behind} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pins {*}[clock_registers [$output getNet] $kind $behind]
      }
    }
  }
  return $pins
}

proc clock_mean {pins side} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_${side}_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set block [ord::get_db_block]
set root [[$block findBTerm clk_core] getNet]

# The chain: single-load buffers from the root towards the ungated registers,
# ending at the first buffer that drives more than one load
set chain {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {[llength [clock_registers $net ungated]] > 0 && [llength [clock_registers $net gated]] == 0} {
    while {[llength [[[$inst getFirstOutput] getNet] getITerms]] == 2} {
      lappend chain $inst
      set next [lindex [lmap load [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$load isInputSignal]} { $load getInst } else { continue }
      }] 0]
      if {![string match BUF* [[$next getMaster] getName]]} {
        break
      }
      set inst $next
    }
  }
}

# The tree's root buffer must stay: the ungated tree keeps one driver of its own
set chain [lrange $chain 0 end-1]
set ungated [clock_registers $root ungated]
set gated [clock_registers $root gated]
if {[llength $chain] == 0} {
  error "clock_depth: no buffer chain between clk_core and the ungated registers"
}
puts "clock_depth: [llength $ungated] ungated and [llength $gated] gated registers, [llength $chain] buffers in the ungated chain"

estimate_parasitics -placement
set miss {}
set step {}
foreach side {max min} {
  dict set miss $side [expr {[clock_mean $ungated $side] - [clock_mean $gated $side]}]
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set span [expr {[get_property [get_pins [$last getName]/Y] arrival_${side}_rise] \
    - [get_property [get_pins [$first getName]/A] arrival_${side}_rise]}]
  dict set step $side [expr {$span / [llength $chain]}]
}
puts [format "clock_depth: ungated registers %+.1f ps (SS) and %+.1f ps (FF) from the gated mean, %.1f and %.1f ps a chain buffer" \
  [dict get $miss max] [dict get $miss min] [dict get $step max] [dict get $step min]]

set remove 0
set best 1e9
for {set count 0} {$count <= [llength $chain]} {incr count} {
  set worst 0.0
  foreach side {max min} {
    set left [expr {abs([dict get $miss $side] - $count * [dict get $step $side])}]
    set worst [expr {max($worst, $left)}]
  }
  if {$worst < $best} {
    set best $worst
    set remove $count
  }
}
if {[info exists ::env(QR_ENGINE_UNGATED_DEPTH)] && $::env(QR_ENGINE_UNGATED_DEPTH) == 0} {
  set remove 0
}

# The buffer after the removed ones takes its input from the root
if {$remove > 0} {
  set keep [lindex $chain $remove]
  if {$keep eq ""} {
    set keep [lindex [lmap load [[[[lindex $chain end] getFirstOutput] getNet] getITerms] {
      if {[$load isInputSignal]} { $load getInst } else { continue }
    }] 0]
  }
  set input [$keep findITerm A]
  $input disconnect
  foreach inst [lrange $chain 0 [expr {$remove - 1}]] {
    set net [[$inst getFirstOutput] getNet]
    puts "clock_depth: removed [$inst getName]"
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  $input connect $root
  estimate_parasitics -placement
}
puts [format "clock_depth: %d of %d chain buffers removed, ungated registers now %+.1f ps (SS) and %+.1f ps (FF) from the gated mean" \
  $remove [llength $chain] \
  [expr {[clock_mean $ungated max] - [clock_mean $gated max]}] \
  [expr {[clock_mean $ungated min] - [clock_mean $gated min]}]]
