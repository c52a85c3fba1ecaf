# Timing repair once the tree is built

# Port budgets now count from the mean clock arrival at the registers, so
# the constraints are read again here, and once more after the ungated
# registers and the SRAMs have moved.
set ::clock_tree_built 1
source $::env(QR_ENGINE_SDC)
source [file join [file dirname [info script]] clock_depth.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]
source $::env(QR_ENGINE_SDC)
estimate_parasitics -placement

# The tree before repair, for the hold account's prediction
write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb

repair_timing_helper
detailed_placement
check_placement -verbose
