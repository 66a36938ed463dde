# Partition views for the top

source $::env(SCRIPTS_DIR)/util.tcl
source flow/lib/setup.tcl
source flow/lib/parasitics.tcl

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
set corner $::env(COATI_VIEW_CORNER)
set libraries [dict get [dict create \
  SS $::env(SLOW_LIB_FILES) \
  TT $::env(COATI_TYPICAL_LIB_FILES) \
  FF $::env(FAST_LIB_FILES)] $corner]
set stage $::env(COATI_VIEW_STAGE)
say "writing the $corner views of $::env(DESIGN_NAME) from $stage"

# load the partition
source $::env(PLATFORM_TCL)
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed level is timed through its own clock tree on extracted wires.
# The timer uses them only once they are written and read back:
# parasitics left in the session by extract_parasitics time every net as a
# bare pin load, and the partition's views written that way stated its
# tree as 202 ps at SS for 285 ps. The wires are read before the
# constraints, since the port budgets measure the registers' clock arrival
# as they are read. The database is not written: extraction drops the
# router's patches.
set routed [expr {![string match 3_* $stage]}]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(COATI_VIEWS)/$::env(DESIGN_NAME)_$corner.views.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set bare [bare_loaded_drivers 10]
  if {[llength $bare]} {
    error "loaded drivers have no parasitics, such as [lrange $bare 0 2]"
  }
  say "every loaded driver has parasitics"
  set ::clock_tree_built 1
}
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
