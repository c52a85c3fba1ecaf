# The partitions in the top database take the master of the final abstract
# (QR_ENGINE_LEF). The top was floorplanned and placed with the early abstract,
# written from the partition's built tree, whose obstructions start 0.041 um
# further in at the west and south edges, and whose supply straps are single
# rectangles (the final abstract draws them as abutting segments,
# flow/qr_engine/supply_segments.tcl). Signal pins and size are the same.
# The final abstract is read as a library of its own, since the database
# already holds a master of that name and odb can't delete a pin's shapes.
proc gre_top_partition_abstract {lef_path name} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set library ${name}_final
  # Not beside the final DEF: the GDS step reads every LEF in that folder
  set copy $::env(OBJECTS_DIR)/$library.lef
  file copy -force $lef_path $copy
  read_lef -library $copy
  set final [[$db findLib $library] findMaster $name]
  if {$final eq "NULL"} {
    error "partition_abstract: no master $name in $lef_path"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $name || $master eq $final} {
      continue
    }
    if {![$inst swapMaster $final]} {
      error "partition_abstract: [$inst getName] does not take the master of $lef_path"
    }
    incr swapped
  }
  if {$swapped == 0} {
    error "partition_abstract: no instance of $name"
  }
  global_connect
  puts "partition_abstract: $swapped instances of $name take the master of $lef_path"
}
