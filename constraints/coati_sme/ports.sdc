# Engine port budgets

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

# test inputs and chains, chain 9 holding the egress flops
set_input_delay {*}$core_side -max 500 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_en test_mode}]

# The chip holds scan_in still in functional operation, where scan_en keeps
# every flop off its scan input. Its long wires to the far partitions then
# get most of the cycle, so scan_in has only 50 ps of external delay here.
# The shift mode times the chains at the shift period.
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$core_side -max 50 $core_chain_inputs
set_input_delay {*}$core_side -min 0 $core_chain_inputs
set_input_delay {*}$egress_side -max 50 [get_ports {scan_in[9]}]
set_input_delay {*}$egress_side -min 0 [get_ports {scan_in[9]}]

# Each scan_out bit follows the last flop of its chain, so in functional
# operation it changes and carries nothing that the chip may sample. Like
# scan_in, its wires from the far partitions get most of the cycle here,
# and the shift mode times the chains at the shift period. With 500 ps,
# partition 3's chain ends, 330 um from the west edge, missed by 45 ps at
# SS in the build of commit affc6c4 and met by a few ps before it.
set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core_side -max 50 $core_chains
set_output_delay {*}$core_side -min 0 $core_chains
set_output_delay {*}$egress_side -max 50 [get_ports {scan_out[9]}]
set_output_delay {*}$egress_side -min 0 [get_ports {scan_out[9]}]
