# Supply pins of the abstract drawn as segments of the M5 straps
#
# The rails join each M5 strap at every row, so the partition's current enters
# the strap along its whole length. A drop analysis at the top feeds a block's
# current at the middle of each pin rectangle, so one rectangle a strap puts all
# of it at mid-height (60 mV more at the top than the segments give). Each
# strap keeps its own rectangle, which the top's database already holds, and
# the abutting segments follow it, so the pins cover exactly the straps.
proc qr_engine_supply_segments {lef_path step} {
  set file [open $lef_path]
  set lines [split [read $file] "\n"]
  close $file

  set out {}
  set pin ""
  set segments 0
  if {[regexp {PIN VDD\s.*?RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)\s*;\s*RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)\s*;} [join $lines "\n"] -> a0 a1 b0 b1]
      && $b1 - $b0 <= $step + 1e-6 && $a1 - $a0 > $step} {
    puts "supply_segments: $lef_path has its segments"
    return
  }
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
    if {$pin in {VDD VSS} && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      if {$y1 - $y0 <= $x1 - $x0} {
        error "supply_segments: $pin rectangle $x0 $y0 $x1 $y1 is no vertical strap"
      }
      lappend out $line
      for {set y $y0} {$y < $y1 - 1e-6} {set y [expr {$y + $step}]} {
        set top [expr {min($y + $step, $y1)}]
        lappend out [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x0 $y $x1 $top]
        incr segments
      }
      continue
    }
    lappend out $line
  }
  if {$segments == 0} {
    error "supply_segments: no supply strap in $lef_path"
  }

  set file [open $lef_path w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "supply_segments: $segments segments of $step um in $lef_path"
}
