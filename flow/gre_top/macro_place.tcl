# Partitions in facing pairs around the spines, pins toward the spine
source flow/gre_top/plan.tcl

foreach placement $partitions {
  lassign $placement name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
