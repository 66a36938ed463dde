# Matcher pins

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl

# Every port is on the north edge, facing the top's band. Lane 0 keeps the
# west part and lane 1 the east part, each with its reports outermost, since
# the merge lies further along the band than the lane feeders. The shared
# ports sit in the middle: configuration from the west, the hand-off queue
# towards the arbiter, with clock, reset and test between them.
pin_group top 0.00 0.24 [lane_ports 0 {report_valid 1} {report_data 82} {report_ready 1}]
pin_group top 0.24 0.32 [lane_ports 0 {lane_in_valid 1} {lane_in_data 8} {lane_in_last 1} {lane_in_ready 1} {lane_in_idle 1}]
pin_group top 0.32 0.50 [ports_of cfg_valid cfg_table cfg_addr cfg_data cfg_fence]
pin_group top 0.50 0.53 [ports_of core_clk rst_n scan_en test_mode scan_in scan_out]
pin_group top 0.53 0.68 [ports_of handoff_valid handoff_data handoff_ready]
pin_group top 0.68 0.76 [lane_ports 1 {lane_in_valid 1} {lane_in_data 8} {lane_in_last 1} {lane_in_ready 1} {lane_in_idle 1}]
pin_group top 0.76 1.00 [lane_ports 1 {report_valid 1} {report_data 82} {report_ready 1}]
