# The partition's master in the top database takes the obstructions of the
# final abstract (QR_ENGINE_LEF). The top was floorplanned and placed with the
# early abstract, written from the partition's built tree, whose obstructions
# start 0.041 um further in at the west and south edges; pins and size are the same.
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
  foreach box [$master getObstructions] {
    odb::dbBox_destroy $box
  }
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "partition_abstract: no layer $layer"
    }
    if {[odb::dbBox_create $master $tech_layer $x0 $y0 $x1 $y1] eq "NULL"} {
      error "partition_abstract: $name takes no obstruction on $layer"
    }
  }
  puts "partition_abstract: $name has the [llength $boxes] obstructions of $lef_path"
}
