# Engine functional mode

set core_period 1000
set egress_period 1250
source constraints/coati_sme/clocks.sdc
source constraints/coati_sme/drive.sdc

# Scan shift is off in functional operation, so the test inputs are held low.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

source constraints/coati_sme/crossings.sdc

# ingress
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set ingress [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tdest* s_axis_tuser* s_axis_tvalid}]
set_input_delay {*}$core_side -max 500 $ingress
set_input_delay {*}$core_side -min 0 $ingress
set_output_delay {*}$core_side -max 500 [get_ports s_axis_tready]
set_output_delay {*}$core_side -min 0 [get_ports s_axis_tready]

# egress
set egress_side [at_mean_arrival egress_clk]
set_input_delay {*}$egress_side -max 560 [get_ports m_axis_tready]
set_input_delay {*}$egress_side -min 0 [get_ports m_axis_tready]
set_output_delay {*}$egress_side -max 560 [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$egress_side -min 0 [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]

# test inputs and chains
set_input_delay {*}$core_side -max 500 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core_side -max 500 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_out*]
