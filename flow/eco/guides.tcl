# A net's guides saved as {layer via_layer xMin yMin xMax yMax congested
# jumper connected_to_term} lists, and put back, for the ECO scripts that
# clear guides to route (flow/eco/route_changed.tcl,
# flow/eco/droute_markers.tcl)
proc saved_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}
proc restore_guides {net guides} {
  set tech [ord::get_db_tech]
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1 congested jumper term
    set made [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
      [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $made setIsJumper $jumper
    $made setIsConnectedToTerm $term
  }
}
