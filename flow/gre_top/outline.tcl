# L-shaped die and core from the partition's outline
source flow/gre_top/plan.tcl

set ::env(DIE_AREA) $die_outline
set ::env(CORE_AREA) $core_outline
puts "gre_top outline: [format %.3f $die_w] x [format %.3f $die_h] um, notch from ([format %.3f $notch_x], [format %.3f $notch_y])"
