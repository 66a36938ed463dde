# Last repair on the routed top

# Sourced by the detailed-routing step (POST_DETAIL_ROUTE_TCL) once the
# router has finished. The routed design is timed on extracted wires, as
# sign-off times it, and what the tree and global-route repairs left is
# mended here: register clock pins with slow edges get a clock buffer
# beside them, and slew, setup and hold misses are repaired. Only new and
# resized cells are legalised and only their nets lose their wires, but
# the router then runs its passes over the whole top again, as long as the
# first routing, so the step changes nothing unless something misses.
# Repair here removes no buffer: a removal during repair in the router's
# session crashed the router's pin access.

source flow/lib/setup.tcl
source flow/lib/clock_repair.tcl

set eco_hold_margin [setting COATI_ECO_HOLD_MARGIN]
set eco_setup_margin [setting COATI_ECO_SETUP_MARGIN]

# extracted wires for every corner: ASAP7 has one set of extraction rules
define_process_corner -ext_model_index 0 X
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_eco_extracted.spef
  write_spef $spef
  read_spef $spef
}

# instances and their masters before the repair
proc eco_snapshot {} {
  set held [dict create]
  foreach inst [[block] getInsts] {
    dict set held [$inst getName] [[$inst getMaster] getName]
  }
  return $held
}

set_propagated_clock [all_clocks]
eco_extract
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
say [format "ECO start: setup %.1f ps (slow), hold %.1f ps (slow) and %.1f ps (fast)" \
  [worst_slack -corner slow -max] [worst_slack -corner slow -min] [worst_slack -corner fast -min]]

set before [eco_snapshot]
global_route -start_incremental

# the clock side first, since it moves hold and setup
buffer_slow_clock_pins [setting COATI_ECO_CLOCK_BUFFER] [setting COATI_ECO_CLOCK_SLEW] eco_clock
repair_design -verbose
if {[worst_slack -corner slow -max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
}
if {min([worst_slack -corner slow -min], [worst_slack -corner fast -min]) < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -verbose
}

# legalise only the new and resized cells
set changed {}
set changed_names [dict create]
set added 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    lappend changed $inst
    dict set changed_names $name 1
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    dict set changed_names $name 1
  }
}
say "ECO: [llength $changed] cells new or resized ($added new)"
if {![llength $changed]} {
  global_route -end_incremental
  say "ECO: nothing to repair, the routing stands"
  return
}
set locked {}
foreach inst [[block] getInsts] {
  if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# route again every net that touches a changed cell
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
say "ECO: [dict size $nets] nets routed again"
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
global_connect
check_placement

eco_extract
say [format "ECO end: setup %.1f ps (slow), hold %.1f ps (slow) and %.1f ps (fast)" \
  [worst_slack -corner slow -max] [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
