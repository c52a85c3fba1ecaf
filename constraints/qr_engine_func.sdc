# qr_engine, functional mode (ps, fF)
#
# The partition's constraint set, with the port budgets rebudgeted once from
# flat timing (Partition port budgets, Proposed budgets). Sign-off, the
# partition's views and the ECO stage read it; the routed database of run main
# was built with the first budgets (qr_engine_func_first.sdc).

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

# Each budget moves so that the worst instance's top and partition sides keep
# equal shares of the flat slack. A negative minimum lets the data arrive
# before the mean clock arrival, where the partition had the larger share of
# the hold slack.

# Group bus from the spine registers
set_input_delay {*}$outside -max 485 [get_ports {grp_valid grp_first grp_last grp_data[*]}]
set_input_delay {*}$outside -min -10 [get_ports {grp_valid grp_first grp_last grp_data[*]}]

# Result handshake, from the collector's skid buffer in the spine
set_input_delay {*}$outside -max 425 [get_ports rate_ready]
set_input_delay {*}$outside -min -10 [get_ports rate_ready]

# Reset, from the last stage of the top's reset pipeline in the spine
set_input_delay {*}$outside -max 470 [get_ports rst_core_n]
set_input_delay {*}$outside -min -15 [get_ports rst_core_n]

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
set_input_delay {*}$outside -max 630 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -15 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 460 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -30 [get_ports {scan_out[*]}]

# Results and credit to the spine registers of the dispatcher and the collector
set_output_delay {*}$outside -max 675 [get_ports {grp_credit rate_valid rate_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {grp_credit rate_valid rate_data[*]}]

# Counter events to a spine register ahead of the counters
set_output_delay {*}$outside -max 430 [get_ports {stat_sat[*] stat_floor}]
set_output_delay {*}$outside -min -30 [get_ports {stat_sat[*] stat_floor}]
