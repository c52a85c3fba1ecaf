# The partition's master in the top database takes the obstructions and the
# supply pin segments of the final abstract (QR_ENGINE_LEF). The top was
# floorplanned and placed with the early abstract, written from the partition's
# built tree, whose obstructions start 0.041 um further in at the west and
# south edges, and whose supply straps have no segments
# (flow/qr_engine/supply_segments.tcl); signal pins and size are the same.
# The master is changed in place: a second master of the same name would
# leave tools that look the master up by name reading the first. A top built
# from the final views from the start (make signoff) needs none of this.
proc gre_top_partition_abstract {lef_path name} {
  set db [ord::get_db]
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "partition_abstract: no master $name"
  }
  set tech [$db getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set text [read [set file [open $lef_path]]]
  close $file
  if {![regexp "MACRO $name\\s.*?\\n\\s*OBS\\s*\\n(.*?)\\n\\s*END\\s*\\n" $text -> obs]} {
    error "partition_abstract: no OBS of $name in $lef_path"
  }
  set boxes {}
  set layer ""
  foreach line [split $obs "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      continue
    }
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $layer {*}[lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $dbu)}}]]
    } elseif {[string trim $line] ne ""} {
      error "partition_abstract: unread OBS line '$line'"
    }
  }
  if {[llength $boxes] == 0} {
    error "partition_abstract: no obstruction read from $lef_path"
  }
  # odb deletes none of a master's shapes, so the early abstract's stay
  # beside the final ones (each lies inside a final one)
  set have {}
  foreach box [$master getObstructions] {
    dict set have [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
  set added 0
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {[dict exists $have $box]} {
      continue
    }
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "partition_abstract: no layer $layer"
    }
    if {[odb::dbBox_create $master $tech_layer $x0 $y0 $x1 $y1] eq "NULL"} {
      error "partition_abstract: $name takes no obstruction on $layer"
    }
    incr added
  }
  set kept [expr {[dict size $have] + $added - [llength $boxes]}]
  puts "partition_abstract: $name takes $added obstructions of $lef_path and keeps $kept of its own"

  # Supply pins: the segments that the master lacks are added; odb can't
  # delete a pin's shapes, so a shape that the abstract no longer has stops it
  foreach supply {VDD VSS} {
    if {![regexp "\\n\\s*PIN $supply\\s*\\n(.*?)\\n\\s*END $supply\\s*\\n" $text -> pin_text]} {
      error "partition_abstract: no pin $supply in $lef_path"
    }
    set wanted {}
    foreach line [split $pin_text "\n"] {
      if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        continue
      }
      if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        dict set wanted [list $layer {*}[lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $dbu)}}]] 1
      }
    }
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL" || [dict size $wanted] == 0} {
      error "partition_abstract: no $supply shapes to take from $lef_path"
    }
    set mpin [lindex [$mterm getMPins] 0]
    set have {}
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![dict exists $wanted $shape]} {
          error "partition_abstract: $supply shape $shape is not in $lef_path"
        }
        dict set have $shape 1
      }
    }
    set added 0
    dict for {shape one} $wanted {
      if {[dict exists $have $shape]} {
        continue
      }
      lassign $shape layer x0 y0 x1 y1
      odb::dbBox_create $mpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
      incr added
    }
    puts "partition_abstract: $name takes $added $supply segments of $lef_path"
  }
}
