# Matcher outline

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl

# The SRAM block sets the least core: four columns of 256x64 width and two
# logic channels of the least width across, three SRAMs and two gaps up,
# and the northern band for the queues above it.
set ram_width 16.72
set ram_height 42.0
set min_width [expr {4 * $ram_width + 2 * [setting COATI_MIN_CHANNEL]}]
set min_height [expr {3 * $ram_height + 2 * [setting COATI_SRAM_GAP] + [setting COATI_NORTH_BAND]}]

derive_outline [expr {[setting COATI_UTILIZATION] / 100.0}] [setting COATI_ASPECT] \
  $min_width $min_height [setting COATI_CORE_MARGIN]
