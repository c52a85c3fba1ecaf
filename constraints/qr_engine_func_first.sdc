# qr_engine, functional mode (ps, fF), with the first port budgets
#
# The partition's run main was built with these budgets, set from the worst
# placed context, up to its routed database. The rebudgeted set in
# qr_engine_func.sdc replaced them from the ECO stage on, and is the one that
# sign-off, the views and the top read (Partition port budgets, First budgets).

# clk_core
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# Scan enable
# The flow leaves scan_en free, so the shift paths get hold repair too.
# Signoff's functional mode holds it low.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Scan shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Abstract views are written without drivers, because write_timing_model
# would count the clock port's driver into every arc.
if {![info exists ::env(ABSTRACT_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets, from the mean clock arrival at the partition's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Group bus and result handshake from the spine registers
set spine_inputs [get_ports {grp_valid grp_first grp_last grp_data[*] rate_ready}]
set_input_delay {*}$outside -max 470 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Reset, from the last stage of the top's reset pipeline in the spine
set_input_delay {*}$outside -max 470 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 [get_ports rst_core_n]

# Instance number
# cfg_id is tied by the top and never changes, but it is timed like the
# other inputs rather than excepted.
set_input_delay {*}$outside -max 470 [get_ports {cfg_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_id[*]}]

# Scan ports
# scan_en only changes at the shift rate, and sign-off holds it low here.
# It takes no share of the functional cycle, so its tree to every scan flop
# and clock gate may use the whole period; its hold bound stays.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 470 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Results, credit and counter events to the spine registers
set spine_outputs [get_ports {grp_credit rate_valid rate_data[*] stat_sat[*] stat_floor}]
set_output_delay {*}$outside -max 470 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
