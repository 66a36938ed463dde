# Partition views for the top

source $::env(SCRIPTS_DIR)/util.tcl
source flow/lib/setup.tcl

# load the partition at one corner
source flow/lib/view_session.tcl
set corner $::env(COATI_VIEW_CORNER)
set stage $::env(COATI_VIEW_STAGE)
say "writing the $corner views of $::env(DESIGN_NAME) from $stage"
set routed [load_view_session $corner $stage]
read_sdc constraints/$::env(DESIGN_NAME)/views.sdc
if {!$routed} {
  estimate_parasitics -placement
}

# The model must not add the top's clock latency again.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(COATI_VIEWS)/$::env(DESIGN_NAME)_$corner.lib

# List the earliest and latest arrival at each output beside the view.
# The view states the latest only, so hold on a path that the level
# launches reads better by their difference wherever the view is used.
set arrivals [open $::env(COATI_VIEWS)/$::env(DESIGN_NAME)_$corner.arrivals.csv w]
puts $arrivals "port,earliest_ps,latest_ps"
foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
  set times {}
  foreach delay {min max} {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
      lappend times [format %.1f [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]]
    }
  }
  if {[llength $times] == 2} {
    puts $arrivals "$port,[join $times ,]"
  } else {
    puts $arrivals "$port,,"
  }
}
close $arrivals
say "arrivals at the outputs in $::env(DESIGN_NAME)_$corner.arrivals.csv"

# the abstract, once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(COATI_VIEWS)/$::env(DESIGN_NAME).lef
}
say "done"
