# gre_top, scan shift mode (ps, fF)

# Clocks
# Both clocks shift at 100 MHz and stay asynchronous: no chain mixes them.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Every chain shifts in this mode
set_case_analysis 1 [get_ports scan_en]

# Port electrical environment
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# clk_core: channel input, results and chains 0 to 15
set core_outside [at_mean_arrival clk_core]
set core_in [list ch_valid ch_first ch_last {ch_data[*]} res_ready]
set core_out [list ch_ready res_valid res_last {res_data[*]}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_in "scan_in\[$chain\]"
  lappend core_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 4000 [get_ports $core_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_in]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_out]

# clk_fab: AHB-Lite, interrupt and chain 16
set fab_outside [at_mean_arrival clk_fab]
set fab_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[16]}]
set fab_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq scan_out[16]}]
set_input_delay {*}$fab_outside -max 4000 $fab_in
set_input_delay {*}$fab_outside -min 0 $fab_in
set_output_delay {*}$fab_outside -max 4000 $fab_out
set_output_delay {*}$fab_outside -min 0 $fab_out

# Resets
# Both reset pins are asynchronous and pass a two-flop synchronizer; the bound keeps the first stage within a core cycle.
set_max_delay -ignore_clock_latency 941 -from [get_ports {rst_core_n rst_fab_n}]
# No hold check on an asynchronous input
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# Crossings between clk_core and clk_fab
# The functional crossings keep their functional bound here, so shifting never relaxes them.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_core] -to [get_clocks clk_fab]
# As above, from the fab side
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_fab] -to [get_clocks clk_core]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
# As above, from the fab side
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
