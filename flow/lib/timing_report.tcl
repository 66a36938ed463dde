# Placed timing report

source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/setup.tcl

# load the stage with the level's own constraints
load_design $::env(COATI_STAGE).odb $::env(COATI_STAGE).sdc
read_sdc $::env(COATI_SDC)
estimate_parasitics -placement

set report [file join $::env(REPORTS_DIR) placed_timing.rpt]
say "writing $report"
set handle [open $report w]
puts $handle "$::env(DESIGN_NAME) at $::env(COATI_STAGE), constraints $::env(COATI_SDC)"
puts $handle "setup at the slow corner, hold at the fast corner, placement parasitics\n"
close $handle

# worst slack of each capturing clock, setup at the slow corner and hold
# at the fast one, over the worst path of every path group
proc worst_by_clock {delay corner} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
  }
  return $worst
}
set setup [worst_by_clock max slow]
set hold [worst_by_clock min fast]
set handle [open $report a]
foreach clock [lsort [dict keys $setup]] {
  set line [format "clock %-11s setup WNS %7.1f ps" $clock [dict get $setup $clock]]
  if {[dict exists $hold $clock]} {
    append line [format ", hold WNS %7.1f ps" [dict get $hold $clock]]
  }
  puts $handle $line
  say $line
}
close $handle
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# threshold voltage mix of the placed standard cells
set flavours {R 0 L 0 SL 0}
set cells 0
foreach inst [[block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
    incr cells
  }
}
set handle [open $report a]
puts $handle [format "cells %d: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $flavours R] / $cells}] [expr {100.0 * [dict get $flavours L] / $cells}] \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]
close $handle

# the worst endpoints with their start points
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -format summary >> $report

# the worst path of each clock in full
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $report
say "done"
