# Matcher port budgets, functional

# Every port is registered on both sides, so each budget is the share of
# the cycle that the top's wire and logic behind the port take, at SS with
# derates, for the farthest of the four copies.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]

# lane input
set_input_delay {*}$core_side -max 200 [get_ports {lane_in_valid* lane_in_data* lane_in_last*}]
set_input_delay {*}$core_side -min 0 [get_ports {lane_in_valid* lane_in_data* lane_in_last*}]
set_output_delay {*}$core_side -max 300 [get_ports {lane_in_ready* lane_in_idle*}]
set_output_delay {*}$core_side -min 0 [get_ports {lane_in_ready* lane_in_idle*}]

# hand-off queue
set_output_delay {*}$core_side -max 400 [get_ports {handoff_valid handoff_data*}]
set_output_delay {*}$core_side -min 0 [get_ports {handoff_valid handoff_data*}]
set_input_delay {*}$core_side -max 300 [get_ports handoff_ready]
set_input_delay {*}$core_side -min 0 [get_ports handoff_ready]

# match reports
set_output_delay {*}$core_side -max 450 [get_ports {report_valid* report_data*}]
set_output_delay {*}$core_side -min 0 [get_ports {report_valid* report_data*}]
set_input_delay {*}$core_side -max 400 [get_ports report_ready*]
set_input_delay {*}$core_side -min 0 [get_ports report_ready*]

# configuration
set_input_delay {*}$core_side -max 450 [get_ports cfg_*]
set_input_delay {*}$core_side -min 0 [get_ports cfg_*]

# reset
set_input_delay {*}$core_side -max 200 [get_ports rst_n]
set_input_delay {*}$core_side -min 0 [get_ports rst_n]

# test inputs and chains
set_input_delay {*}$core_side -max 500 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core_side -max 500 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_out*]
