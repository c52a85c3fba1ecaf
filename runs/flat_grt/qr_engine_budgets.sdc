# Port budgets proposed from flat run grt (partition extracted, top estimated at global route) (scripts/rebudget.py)
# grp_valid, grp_first, grp_last, grp_data[*]
set_input_delay {*}$outside -max 485 [get_ports {grp_valid grp_first grp_last grp_data[*]}]
set_input_delay {*}$outside -min -10 [get_ports {grp_valid grp_first grp_last grp_data[*]}]
# rate_ready
set_input_delay {*}$outside -max 425 [get_ports {rate_ready}]
set_input_delay {*}$outside -min -10 [get_ports {rate_ready}]
# rst_core_n
set_input_delay {*}$outside -max 470 [get_ports {rst_core_n}]
set_input_delay {*}$outside -min -15 [get_ports {rst_core_n}]
# cfg_id[*]
set_input_delay {*}$outside -max 470 [get_ports {cfg_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_id[*]}]
# scan_en
set_input_delay {*}$outside -max 0 [get_ports {scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en}]
# scan_in[*]
set_input_delay {*}$outside -max 630 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -15 [get_ports {scan_in[*]}]
# grp_credit, rate_valid, rate_data[*]
set_output_delay {*}$outside -max 675 [get_ports {grp_credit rate_valid rate_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {grp_credit rate_valid rate_data[*]}]
# stat_sat[*], stat_floor
set_output_delay {*}$outside -max 430 [get_ports {stat_sat[*] stat_floor}]
set_output_delay {*}$outside -min -30 [get_ports {stat_sat[*] stat_floor}]
# scan_out[*]
set_output_delay {*}$outside -max 460 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -30 [get_ports {scan_out[*]}]
