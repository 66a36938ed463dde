# Timing views of a routed level, on its extracted wires

source $::env(SCRIPTS_DIR)/util.tcl
source flow/lib/setup.tcl

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
set corner $::env(COATI_VIEW_CORNER)
set libraries [dict get [dict create \
  SS $::env(SLOW_LIB_FILES) \
  TT $::env(COATI_TYPICAL_LIB_FILES) \
  FF $::env(FAST_LIB_FILES)] $corner]
set stage $::env(COATI_VIEW_STAGE)
say "writing the $corner views of $::env(DESIGN_NAME) from $stage on extracted wires"

source $::env(PLATFORM_TCL)
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The timer uses extracted wires only once they are written and read back:
# parasitics left in the session by extract_parasitics time every net as a
# bare pin load. Views written that way were 80 ps short on the partition's
# clock tree and 120 ps short on its report_valid outputs at the slow
# corner. The wires are read before the constraints, since the port budgets
# measure the registers' clock arrival as they are read. The database is
# not written: extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(COATI_VIEWS)/$::env(DESIGN_NAME)_$corner.views.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)/views.sdc

# Every loaded driver must carry parasitics, or the view is a bare-pin one.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set bare 0
foreach line [split $unannotated \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr bare
  }
}
if {$bare > 0} {
  error "$bare loaded drivers have no parasitics"
}
say "every loaded driver has parasitics"

# The model must not add the top's clock latency again.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(COATI_VIEWS)/$::env(DESIGN_NAME)_$corner.lib
file delete $spef

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(COATI_VIEWS)/$::env(DESIGN_NAME).lef
}
say "done"
