# Last repair on the routed top, as a scripted stage
#
# Sourced by the density-fill step (POST_DENSITY_FILL_TCL), which has loaded
# 5_route.odb with its constraints and copied it to 6_1_fill.odb. The
# routed database is timed on extracted wires, as sign-off times it, and
# what the tree and global-route repairs left is mended here:
#   * the test_mode net, which repair skips while case analysis holds the
#     port constant, gets its buffers;
#   * register clock pins with slow edges get a clock buffer beside them;
#   * the gated branches named in COATI_ECO_DELAYED_GATES, whose registers
#     are on port paths and reach their clock early, get clock buffers
#     after the gate until they are near the mean;
#   * hold misses, whose margin the extracted wires eat, get delay cells.
# Only the new cells are legalised, only the nets whose pins changed are
# routed again, and the result overwrites 6_1_fill.odb.
#
# Not in the make flow yet. Its one trial on the routed top
# (runs/coati_sme_backend.rst, section Last repair) did the repairs
# (326 cells new or resized, 647 nets to route again), but the detailed router,
# started in a session of its own, routed the whole top again (157,178
# violations at 20% of its first pass) and was stopped. The router
# reroutes only the touched nets when the repair runs in the session that
# routed the design, so the next step moves these repairs into the detailed
# routing stage.

source flow/lib/setup.tcl
source flow/lib/eco.tcl

set eco_hold_margin [setting COATI_ECO_HOLD_MARGIN]
set eco_setup_margin [setting COATI_ECO_SETUP_MARGIN]

# extracted wires for every corner: ASAP7 has one set of extraction rules
proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_eco_extracted.spef
  write_spef $spef
  read_spef $spef
}

# Clock pins at the slow corner: mean latest arrival of a set of pins
proc eco_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

proc eco_core_register_clock_pins {} {
  return [all_registers -clock core_clk -edge_triggered -clock_pins]
}

# A buffer between a net and some of its loads, at the given place
proc eco_buffer_loads {net iterms master_name name location} {
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create [block] $master $name]
  set branch [odb::dbNet_create [block] ${name}_net]
  $branch setSigType [$net getSigType]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Registers on port paths must reach their clock near the mean arrival of
# all registers. A gated branch whose registers arrive early gets clock
# buffers after its gate, one at a time, so that the gate's enable keeps
# its time.
proc eco_delay_gated_branches {gates master_name limit_ps} {
  foreach gate $gates {
    set inst [[block] findInst $gate]
    if {$inst eq "NULL"} {
      error "ECO: no clock gate $gate"
    }
    for {set step 1} {$step <= 4} {incr step} {
      set net [[$inst findITerm GCLK] getNet]
      set branch_pins {}
      foreach pin [eco_core_register_clock_pins] {
        if {[eco_fanin_gate $pin] eq $gate} {
          lappend branch_pins $pin
        }
      }
      set mean [eco_mean_arrival [eco_core_register_clock_pins]]
      set branch [eco_mean_arrival $branch_pins]
      say [format "ECO: %s: %d registers at %.1f ps, all registers at %.1f ps (slow)" \
        $gate [llength $branch_pins] $branch $mean]
      if {$mean - $branch < $limit_ps} {
        break
      }
      set location [$inst getLocation]
      eco_buffer_loads $net [eco_loads $net] $master_name "eco_delay_${step}_[string map {. _} $gate]" $location
    }
  }
}

# the clock gate above a register clock pin, following buffers up
proc eco_fanin_gate {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref]} {
      return [get_full_name $cell]
    }
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
  }
  return ""
}

# Register clock pins whose slew at the slow corner is over the limit get
# a clock buffer of their own beside them, driven from the same net.
proc eco_clock_sink_slews {master_name limit_ps} {
  set crowded [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit_ps} {
      set iterm [sta::sta_to_db_pin $pin]
      # only standard-cell registers: a macro's or a partition's clock
      # latency is balanced by the tree step
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      dict lappend crowded [[$iterm getNet] getName] $iterm
    }
  }
  set count 0
  dict for {name iterms} $crowded {
    set net [[block] findNet $name]
    set x 0
    set y 0
    foreach iterm $iterms {
      set location [[$iterm getInst] getLocation]
      incr x [lindex $location 0]
      incr y [lindex $location 1]
    }
    set n [llength $iterms]
    eco_buffer_loads $net $iterms $master_name "eco_clock_[incr count]" [list [expr {$x / $n}] [expr {$y / $n}]]
    say "ECO: $n clock pins on $name over $limit_ps ps at the slow corner get a buffer"
  }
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
remove_fillers
eco_extract
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
say [format "ECO start: setup %.1f ps (slow), hold %.1f ps (slow) and %.1f ps (fast)" \
  [worst_slack -corner slow -max] [worst_slack -corner slow -min] [worst_slack -corner fast -min]]

set before [eco_snapshot]
global_route -start_incremental

# the clock side first, since it moves hold and setup
eco_clock_sink_slews [setting COATI_ECO_CLOCK_BUFFER] [setting COATI_ECO_CLOCK_SLEW]
eco_delay_gated_branches [setting COATI_ECO_DELAYED_GATES] [setting COATI_ECO_CLOCK_BUFFER] \
  [setting COATI_ECO_PORT_SKEW]
say [format "ECO after the clock buffers: setup %.1f ps (slow), hold %.1f ps (fast)" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

# test_mode: free for repair only while its net is buffered
set test_ports [get_ports test_mode]
unset_case_analysis $test_ports
repair_design -verbose
set_case_analysis 0 $test_ports

if {[worst_slack -corner slow -max] < 0} {
  repair_timing -setup -setup_margin 0 -verbose
}
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -verbose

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
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract
say [format "ECO end: setup %.1f ps (slow), hold %.1f ps (slow) and %.1f ps (fast)" \
  [worst_slack -corner slow -max] [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
