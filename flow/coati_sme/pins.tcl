# Engine pins

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl

# Pins stay beside the band, above the partitions. Ingress, clock, reset
# and scan go on the west edge next to the distributor and the decoder.
# Egress with its clock and reset goes on the east edge, below the keep-out.
lassign [die_box] die_left die_bottom die_right die_top
set partition [[ord::get_db] findMaster coati_matcher]
set band_bottom [expr {[lindex [core_box] 1] + [to_microns [$partition getHeight]]}]
set band_from [expr {($band_bottom + 2.0) / $die_top}]
set keep_from [expr {($die_top - [setting COATI_KEEP_OUT] - 2.0) / $die_top}]
set west_split [expr {$band_from + 0.7 * (1.0 - $band_from)}]

pin_group left $band_from $west_split [ports_of s_axis_tdata s_axis_tkeep s_axis_tlast s_axis_tdest s_axis_tuser s_axis_tvalid s_axis_tready]
pin_group left $west_split 0.99 [ports_of core_clk core_rst_n scan_en test_mode scan_in scan_out]
pin_group right $band_from $keep_from [ports_of egress_clk egress_rst_n m_axis_tdata m_axis_tlast m_axis_tvalid m_axis_tready]
