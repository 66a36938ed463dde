# Engine back end

include flow/coati_sme/config.mk

# partition layouts merged into the top's GDS
export ADDITIONAL_GDS = $(VIEWS)/coati_matcher.gds

# scan stitching: chains 0 to 7 through the partitions, 8 and 9 the top's
# own flops of each clock
export COATI_SCAN_BAND = 4.32
export COATI_SCAN_TILE = 20
export COATI_SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
# scan_en's tree: enable pins or buffers behind each of its buffers at most
export COATI_SCAN_ENABLE_FANOUT = 24
export COATI_SCAN_ENABLE_BUFFER = BUFx8_ASAP7_75t_L
export COATI_SCAN_PASSING_CHAINS = 8
export COATI_SCAN_DOMAINS = core_clk 8 egress_clk 9
export COATI_SCAN_SYNCHRONIZERS = u_core_reset.u_sync u_reset_bridge.u_core_sync u_reset_bridge.u_egress_reset_sync \
  u_reset_bridge.u_egress_sync u_egress_fifo.u_read_sync u_egress_fifo.u_write_sync

# clock tree
export PRE_CTS_TCL = flow/coati_sme/backend_pre_cts.tcl
export POST_CTS_TCL = flow/coati_sme/backend_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export COATI_MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
# registers behind one clock gate at most; larger gates are split
export COATI_GATE_SINKS = 48
# ungated registers are clocked at least this close, in ps, to their
# clock's mean at the slow corner
export COATI_UNGATED_WINDOW = 20
# an ungated group early by at most this much, in ps, is delayed by small
# buffers beside it rather than hung on a branch of its own
export COATI_UNGATED_DELAY_REACH = 60
# each gate's registers are clocked at least this close, in ps, to the
# mean of all registers at the slow corner
export COATI_GATE_WINDOW = 15
# a gate whose enable has this much setup slack, in ps at the slow corner,
# beyond the delay that it needs, takes that delay below it
export COATI_GATE_ENABLE_MARGIN = 30
# SRAM clock pins lead the registers' mean by this much, in ps, for the
# SRAMs' 50 ps hold time; partition and SRAM pins land within their
# tolerances of the wanted arrivals
export COATI_SRAM_CLOCK_LEAD = 40
export COATI_CLOCK_PIN_TOLERANCE = 25
export COATI_SRAM_CLOCK_TOLERANCE = 20
# clock branch repeaters stand this far apart, in um, and each is first
# taken as this delay in ps at the slow corner
export COATI_CLOCK_REPEATER_DISTANCE = 100
export COATI_CLOCK_REPEATER_DELAY = 55
# a branch whose pin lies farther than this, in um, from its feed point
# ends on a buffer beside the pin
export COATI_CLOCK_PIN_REACH = 20
export COATI_FLOW_SDC = constraints/coati_sme/func.sdc

# repair margins, in ps and percent
export HOLD_SLACK_MARGIN = 10
export COATI_SRAM_HOLD_UNCERTAINTY = 58
export SLEW_MARGIN = 20
# Routed wires came out up to 25% over the global route's estimate: in the
# build of commit af6155e an AOI21x1 (no larger AOI21 exists) drove 21.7 fF
# at global routing and 27.1 fF routed, against its 23.04 fF limit, and
# sign-off's electrical check failed on that one pin.
export CAP_MARGIN = 20

# routing; the last repair on the routed top is the final stage's
# threshold-voltage swap for hold (mk/flow_backend_top.mk)
export PRE_GLOBAL_ROUTE_TCL = flow/coati_sme/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = flow/lib/post_grt.tcl
# global-route adjustments on M2 and M3 (the platform's is 0.25 on all)
export COATI_GRT_ADJUST_M2 = 0.6
export COATI_GRT_ADJUST_M3 = 0.45
# the router's markers after every pass, to see where its time goes
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1
# Register clock pins over this slew, in ps at the slow corner on estimated
# wires, get a buffer of their own in the tree step. The estimate reads
# low: a reset register at the top had 79.1 ps at TT in sign-off, against
# its 60 ps, and a partition flop that read 65 ps had 79.3 ps.
export COATI_ECO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export COATI_ECO_CLOCK_SLEW = 60

# reports
export SKIP_REPORT_METRICS = 1
