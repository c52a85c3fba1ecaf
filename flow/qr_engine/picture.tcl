# Placement picture, units in colours

read_db $::env(PICTURE_ODB)

# The view is drawn once the headless GUI has started
proc placement_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # Lanes 0 to 3, then qr_norm, qr_seq, qr_rate and qr_loader
  set group 0
  foreach pattern {g_lane*0*.u_lane/* g_lane*1*.u_lane/* g_lane*2*.u_lane/* g_lane*3*.u_lane/* u_norm/* u_seq/* u_rate/* u_loader/*} {
    select -type Inst -name $pattern -highlight $group
    incr group
  }
  gui::clear_selections
  gui::fit
  save_image -resolution 0.25 $::env(PICTURE_PNG)
}

gui::show placement_picture false
