# gre_top, functional mode (ps, fF)

# Clocks
create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name clk_fab -period 2000 [get_ports clk_fab]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# The flow leaves scan_en free so that shift paths get hold repair too; sign-off holds it low in this mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port electrical environment
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# clk_core: channel input
set core_outside [at_mean_arrival clk_core]
set channel_in [get_ports {ch_valid ch_first ch_last ch_data[*]}]
set_input_delay {*}$core_outside -max 375 $channel_in
set_input_delay {*}$core_outside -min 0 $channel_in
set_output_delay {*}$core_outside -max 375 [get_ports ch_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ch_ready]

# clk_core: results
set_input_delay {*}$core_outside -max 500 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set result_out [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}$core_outside -max 500 $result_out
set_output_delay {*}$core_outside -min 0 $result_out

# clk_fab: AHB-Lite and interrupt
set fab_outside [at_mean_arrival clk_fab]
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab_outside -max 900 $ahb_in
set_input_delay {*}$fab_outside -min 0 $ahb_in
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fab_outside -max 900 $ahb_out
set_output_delay {*}$fab_outside -min 0 $ahb_out

# Scan ports
# The chains are idle in this mode, and each scan port takes the budget of the other ports on its clock.
# Chains 0 to 15 run on clk_core, chain 16 on clk_fab.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 375 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 375 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fab_outside -max 900 [get_ports {scan_in[16]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fab_outside -max 900 [get_ports {scan_out[16]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[16]}]

# Resets
# Both reset pins are asynchronous and pass a two-flop synchronizer; the bound keeps the first stage within a core cycle.
set_max_delay -ignore_clock_latency 941 -from [get_ports {rst_core_n rst_fab_n}]
# No hold check on an asynchronous input
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# Crossings between clk_core and clk_fab
# Held data and requests cross by a four-phase handshake; the bound keeps each data bit ahead of its request's synchronizer.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_core] -to [get_clocks clk_fab]
# As above, from the fab side
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_fab] -to [get_clocks clk_core]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
# As above, from the fab side
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
