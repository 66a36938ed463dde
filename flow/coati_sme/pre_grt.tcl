# Top routing layer adjustment

# Give the global router fewer tracks on M2 and M3, so that it leaves them
# to pin access and takes the long wires to M4 to M7. On the platform's
# flat adjustment of 0.25, detailed routing left 8,349 of its 13,491
# markers on M2 and 3,213 on M3.
set_global_routing_layer_adjustment M2 $::env(COATI_GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(COATI_GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.25

# Scan-in hold margin for the repair after global routing. In trial 7
# (runs/coati_sme_backend.rst) the repair left scan_in[8]'s path to chain
# 8's first flop at +9.6 ps of hold on global-route estimates, and the
# routed layout read -11.5 ps at FF: the flop's gate branch is clocked
# 45 ps after the register at the mean that the port budget counts from,
# and the routed wires read that branch later than the estimates. The
# chain inputs' minimum input delay is set 25 ps lower for this session
# only, so that the repair leaves them 25 ps more hold than the flow's
# margin. The session's SDC carries it into the routed stages' reports;
# sign-off and the final stage's swaps read constraints/coati_sme/ports.sdc,
# which keeps 0.
source /opt/signoff/sdc.tcl
set scan_in_hold_margin 25
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}[at_mean_arrival core_clk] -min -$scan_in_hold_margin $core_chain_inputs
set_input_delay {*}[at_mean_arrival egress_clk] -min -$scan_in_hold_margin [get_ports {scan_in[9]}]
puts "coati: chain inputs' minimum input delay -$scan_in_hold_margin ps for the repair after global routing"
