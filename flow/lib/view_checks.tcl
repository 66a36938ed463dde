# Setup and hold arcs of a partition view, as the top times them
#
# write_timing_model (flow/lib/views.tcl) states each input's setup and
# hold margin as one number, found with the derates set aside, with the
# driving cell's delay counted into the data path and with no slew at the
# clock port. The top applies no derate to a check arc, times its own
# driver, and clocks the pin through its own tree, so such a margin reads
# the top's hold better than flat timing by the derates' share of the
# partition's clock and data paths, the driving cell's delay and the
# clock pin's slew. This session, one a corner after the view's own,
# measures the margins again with the partition's derates
# (core_clock.sdc) and its functional case analysis, with no driving
# cell and no clock uncertainty, on a grid of slews at the clock port and
# at the data inputs, and writes them into the view in place of its
# check arcs, as tables on the clock pin's and the data pin's transition.
# The top interpolates them at its own slews. The session is kept apart
# from the view's own, since slews set in it changed the clock-to-output
# arcs that write_timing_model wrote after them.

source $::env(SCRIPTS_DIR)/util.tcl
source flow/lib/setup.tcl
source flow/lib/view_session.tcl
set corner $::env(COATI_VIEW_CORNER)
set stage $::env(COATI_VIEW_STAGE)
set view $::env(COATI_VIEWS)/$::env(DESIGN_NAME)_$corner.lib
say "measuring the $corner setup and hold arcs of $::env(DESIGN_NAME) from $stage"
if {![load_view_session $corner $stage]} {
  error "check arcs are measured on a routed partition only, not on $stage"
}

# The grid reaches the slews that the top's long wires give: at FF, 219 ps
# at a lane input of partition 3 and 73 ps at its clock pin.
set check_clock_slews {5 20 40 80 160}
set check_data_slews {5 20 40 80 160 320}
# Each table states 2 ps more hold and 3 ps more setup margin than
# measured. Through the tables without them, the top read paths into the
# partitions up to 0.9 ps (FF) and 1.6 ps (SS) better for hold, and 1.5 ps
# (FF) and 1.7 ps (SS) better for setup, than flat timing of the same
# layout did (commit 8982d41); the cause of that rest was not traced.
set hold_guard 2.0
set setup_guard 3.0
set core_period 1000
source constraints/$::env(DESIGN_NAME)/core_clock.sdc
# the functional case analysis of views.sdc; held inputs get no arc
set held [get_ports {scan_en test_mode}]
set_case_analysis 0 $held
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set clock_ports [get_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
set data_ports {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact [lmap p $held {get_full_name $p}] [get_full_name $port]] < 0} {
    lappend data_ports $port
  }
}
set_input_delay 0 -clock core_clk $data_ports

# {{port check rf} {margin at each clock slew, then each data slew}}
set margins {}
foreach clock_slew $check_clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $check_data_slews {
    set_input_transition $data_slew $data_ports
    foreach port $data_ports {
      set name [get_full_name $port]
      foreach {check rf property} {hold rise slack_min_rise hold fall slack_min_fall
                                   setup rise slack_max_rise setup fall slack_max_fall} {
        set slack [get_property $port $property]
        if {$slack eq "INF"} {
          continue
        }
        if {![string is double -strict $slack]} {
          error "unparsed $property of $name: $slack"
        }
        set margin [expr {$check eq "hold" ? $hold_guard - $slack : $core_period - $slack + $setup_guard}]
        dict lappend margins [list $name $check $rf] $margin
      }
    }
  }
}
say "[dict size $margins] input margins measured on [llength $check_clock_slews] x [llength $check_data_slews] slews"

# The view's setup and hold arcs become the measured tables: one template
# on the clock pin's (related) and the data pin's (constrained) transition,
# and every arc that write_timing_model wrote must get its table, and every
# measured margin its arc.
set handle [open $view]
set lines [split [read $handle] \n]
close $handle
set template coati_input_check
set written {}
set placed 0
set done {}
set pin ""
set type ""
set skip 0
foreach line $lines {
  if {$skip} {
    # the scalar's values line, then its closing brace
    set expected [expr {$skip == 2 ? {^\s*values\("[-0-9.e]+"\);$} : {^\s*\}$}}]
    if {![regexp $expected $line]} {
      error "$view: unexpected line in $pin's $rf $type scalar: $line"
    }
    incr skip -1
    continue
  }
  if {[regexp {^\s*lu_table_template\(} $line] && !$placed} {
    set placed 1
    lappend written "  lu_table_template($template) \{" \
      "    variable_1 : related_pin_transition;" \
      "    variable_2 : constrained_pin_transition;" \
      "    index_1(\"[join $check_clock_slews {, }]\");" \
      "    index_2(\"[join $check_data_slews {, }]\");" \
      "  \}"
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type : (\S+);} $line -> timing_type]} {
    set type [expr {$timing_type in {hold_rising setup_rising} ? [lindex [split $timing_type _] 0] : ""}]
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent rf]} {
    if {$type eq "" || ![dict exists $margins [list $pin $type $rf]]} {
      error "$view: $pin has a $rf $type arc with no measured margin"
    }
    set values [dict get $margins [list $pin $type $rf]]
    set count [expr {[llength $check_clock_slews] * [llength $check_data_slews]}]
    if {[llength $values] != $count} {
      error "$view: $pin $rf $type has [llength $values] margins, not $count"
    }
    set rows {}
    for {set row 0} {$row < [llength $check_clock_slews]} {incr row} {
      set first [expr {$row * [llength $check_data_slews]}]
      lappend rows "\"[join [lmap value [lrange $values $first [expr {$first + [llength $check_data_slews] - 1}]] {format %.5f $value}] {, }]\""
    }
    lappend written "$indent${rf}_constraint($template) \{" \
      "$indent  values([join $rows {, }]);" \
      "$indent\}"
    lappend done [list $pin $type $rf]
    set skip 2
    continue
  }
  lappend written $line
}
if {!$placed} {
  error "$view has no lu_table_template to put the check template beside"
}
foreach key [dict keys $margins] {
  if {[lsearch -exact $done $key] < 0} {
    error "$view: [lindex $key 0] has a measured [lrange $key 1 2] margin but no such arc"
  }
}
set handle [open $view w]
puts -nonewline $handle [join $written \n]
close $handle
say "[llength $done] setup and hold arcs of $view are tables on the clock and data pins' transitions"
say "done"
