# Timing repair once the tree is built

source [file join [file dirname [info script]] sram_clock.tcl]

# Port budgets now count from the mean clock arrival at the registers,
# so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(QR_ENGINE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
