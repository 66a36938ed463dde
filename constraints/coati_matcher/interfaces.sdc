# Matcher port budgets, functional

# Every port of the partition is registered on both sides, so each budget
# is the share of the cycle spent in the top. The figures assume, at the
# slow corner with derates, 85 ps clock-to-output, 35 ps setup and 0.75 ps
# per um of repeated M4/M5 wire, and take the worst of the four copies:
#
#   interface     top end                  wire    input      output
#   lane_in_      lane feeder above ports   60 um  85+45=130  45+150+35=230
#   handoff_      arbiter, middle of band  270 um  85+200=285 200+150+35=385
#   report_       merge, east of middle    370 um  85+280=365 280+100+35=415
#   cfg_          decoder, west end        460 um  85+345=430
#   rst_n         reset register above     100 um  85+75=160
#
# The 150 and 100 ps in the outputs are the top's logic behind the port
# (feeder enable, round-robin select, merge select). Each figure is then
# rounded up to the next 50 ps.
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
