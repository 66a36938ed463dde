# Matcher back end

include flow/coati_matcher/config.mk

# scan stitching
export COATI_SCAN_CHAINS = 2
export COATI_SCAN_BAND = 4.32
export COATI_SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# clock tree
export PRE_CTS_TCL = flow/coati_matcher/backend_pre_cts.tcl
export POST_CTS_TCL = flow/coati_matcher/backend_post_cts.tcl
# register clock pins over this slew, in ps at the slow corner on estimated
# wires, get a buffer of their own
export COATI_ECO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export COATI_ECO_CLOCK_SLEW = 60
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# A gate whose registers spread over more than this, in um, gets a copy
# for each patch. The partition is about 190 um tall; its gates' registers
# otherwise span 71 um at most.
export COATI_GATE_REACH = 100
# Every sink of the tree is a clock gate, so the tree builder does not
# weigh each gate by the depth below it. Weighed, it hung delay buffers
# over the shallow gates, and level 1's registers landed 55.6 ps after the
# mean at sign-off.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -no_insertion_delay
# each SRAM's own gate drives its 25 fF clock pin
export COATI_MACRO_CLOCK_GATE = ICGx2_ASAP7_75t_R
export COATI_FLOW_SDC = constraints/coati_matcher/func.sdc

# repair margins, in ps and percent
export HOLD_SLACK_MARGIN = 10
export COATI_SRAM_HOLD_UNCERTAINTY = 58
export SLEW_MARGIN = 20

# routing
export POST_GLOBAL_ROUTE_TCL = flow/lib/post_grt.tcl

# reports
export SKIP_REPORT_METRICS = 1
