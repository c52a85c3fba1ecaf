# Timing repair after the tree, in a fresh session on the written database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
# The flow's stages each set the cells that repair may not use (a session
# without it gave run trunk1 RVT hold cells, HB4xp67_ASAP7_75t_R)
set_dont_use $::env(DONT_USE_CELLS)
# Clock wires as the tree session estimated them (flow/gre_top/pre_cts.tcl);
# the platform's clock estimate is 2.7 times M5's resistance and read the
# 100 um wires to the late taps as up to 60 ps of skew that global routing
# does not show
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repeaters at most 140 um apart. Extraction puts a long run's coupling
# capacitance at its far end, so runs of 180 um and more read up to twice the
# estimated wire delay, and slews of 350 to 550 ps where the estimate had met
# the limit; runs of 140 um stayed under 280 ps on M2.
# Slews 30% and capacitance 20% inside the limits, and at most 32 sinks a
# net (in this session only; the constraints are not changed): on run trunk1
# the extracted slew of high-fanout nets in u_collector and u_sorter came out
# 1.3 to 1.6 times the estimate (a BUFx10 on 90 sinks, 219 ps estimated, 343
# extracted), so the estimate must leave that much room.
set_max_fanout 32 [current_design]
repair_design -max_wire_length 140 -slew_margin 30 -cap_margin 20 -verbose

# repair_design leaves some nets with a sink far beyond its wire length
source flow/gre_top/split_long_nets.tcl
split_long_nets
detailed_placement

# Timing repair may not remove the repeaters again (run trunk1's 190 um nets
# came partly from buffer removal)
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/4_cts.odb
