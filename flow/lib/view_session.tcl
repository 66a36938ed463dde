# A partition loaded at one corner, for its views and their check arcs

source flow/lib/parasitics.tcl

# Reads the corner's Liberty, the stage's database and, for a routed stage,
# its extracted wires. Returns 1 for a routed stage and 0 for a placed one.
# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
proc load_view_session {corner stage} {
  set libraries [dict get [dict create \
    SS $::env(SLOW_LIB_FILES) \
    TT $::env(COATI_TYPICAL_LIB_FILES) \
    FF $::env(FAST_LIB_FILES)] $corner]
  uplevel #0 [list source $::env(PLATFORM_TCL)]
  foreach library $libraries {
    read_liberty $library
  }
  read_db $::env(RESULTS_DIR)/$stage.odb
  uplevel #0 [list source $::env(PLATFORM_DIR)/setRC.tcl]

  # A routed level is timed through its own clock tree on extracted wires.
  # The timer uses them only once they are written and read back:
  # parasitics left in the session by extract_parasitics time every net as
  # a bare pin load, and the partition's views written that way stated its
  # tree as 202 ps at SS for 285 ps. The wires are read before the
  # constraints, since the port budgets measure the registers' clock
  # arrival as they are read. The database is not written: extraction
  # drops the router's patches.
  set routed [expr {![string match 3_* $stage]}]
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(COATI_VIEWS)/$::env(DESIGN_NAME)_$corner.[pid].spef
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
  return $routed
}
