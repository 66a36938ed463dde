# Threshold-voltage repair on the routed level

# Swap cells to another flavour of the same footprint, so that no wire
# moves and the router does not run again. The passes run in this order:
# setup at SS, hold at FF, apply, and check at SS.

source $::env(SCRIPTS_DIR)/util.tcl
source flow/lib/setup.tcl

set pass $::env(COATI_ECO_PASS)
set setup_list $::env(RESULTS_DIR)/5_setup_eco.swaps
set protect_list $::env(RESULTS_DIR)/5_setup_eco.protected
set setup_result $::env(RESULTS_DIR)/5_setup_eco.worst
set hold_list $::env(RESULTS_DIR)/5_hold_eco.swaps

proc read_lines {path} {
  set handle [open $path]
  set lines [lmap line [split [string trim [read $handle]] \n] {
    if {$line eq ""} continue
    set line
  }]
  close $handle
  return $lines
}

proc write_lines {path lines} {
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
}

# Make both lists' swaps on 5_route.odb into 5_route_eco.odb.
if {$pass eq "apply"} {
  read_db $::env(RESULTS_DIR)/5_route.odb
  set count 0
  foreach list [list $setup_list $hold_list] {
    foreach line [read_lines $list] {
      lassign $line name from to
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
        error "swap $name from $from: no such cell in the routed database"
      }
      $inst swapMaster [[ord::get_db] findMaster $to]
      incr count
    }
  }
  write_db $::env(RESULTS_DIR)/5_route_eco.odb
  say "$count swaps made in 5_route_eco.odb"
  exit
}

# Load one corner and extract the wires before the functional constraints
# are read, as sign-off does, since the port budgets count from the clock
# arrival as they are read. Extraction drops the wires' patches, so a
# timing pass writes no database.
set corner [dict get {setup SS hold FF check SS} $pass]
set input [dict get {setup 5_route.odb hold 5_route.odb check 5_route_eco.odb} $pass]
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
foreach library [dict get [dict create SS $::env(SLOW_LIB_FILES) FF $::env(FAST_LIB_FILES)] $corner] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$input
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_vt_eco_$pass.spef
write_spef $spef

# Scan enable is free, as in the flow, so that shift paths are timed too.
# The constraints' loads are timed right only once the parasitics are
# read again after them.
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $spef

set hold_margin [setting COATI_VT_HOLD_MARGIN]
set setup_margin [setting COATI_VT_SETUP_MARGIN]
set setup_target [setting COATI_VT_SETUP_TARGET]
proc worst {side} {
  return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}
say [format "%s pass at %s: setup %.1f ps, hold %.1f ps" $pass $corner [worst max] [worst min]]

# Stop the stage if hold misses at SS, or if setup is more than 1 ps worse
# than the setup pass left it or than the setup margin: hold swaps must not
# cost setup.
if {$pass eq "check"} {
  set reached [string trim [lindex [read_lines $setup_result] 0]]
  set floor [expr {min($setup_margin, $reached) - 1.0}]
  if {[worst max] < $floor || [worst min] < 0} {
    error [format "after the swaps, setup %.1f ps (at least %.1f: the setup pass reached %.1f, margin %.1f) and hold %.1f ps at SS" \
      [worst max] $floor $reached $setup_margin [worst min]]
  }
  say [format "after the swaps at SS: setup %.1f ps (the setup pass reached %.1f), hold %.1f ps" \
    [worst max] $reached [worst min]]
  exit
}

# the flavour of a cell one step slower or faster, or ""
proc flavour {master direction} {
  set steps [dict get {
    slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
    faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  } $direction]
  foreach {from to} $steps {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $name] ne "NULL"} {
        return $name
      }
    }
  }
  return ""
}

# the cells of a path's data part, from the launching cell to the cell
# ahead of the endpoint, each with its delay on the path in ps
proc path_cells {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set cells {}
  set on_path 0
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [get_property $point arrival]
    if {$name eq $start} {
      set on_path 1
    }
    if {$on_path && $name ne $end && [get_property $pin direction] eq "output" \
          && ![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
      set delay [expr {$last eq "" ? 0.0 : $arrival - $last}]
      lappend cells [list $cell $delay]
    }
    set last $arrival
  }
  return $cells
}

# Times are in the libraries' unit, ps, except where worst converts.
# Swap cells of the worst paths beyond the threshold, one a round, and
# return the swaps. side is max or min; the chosen cell is the one of
# largest delay (setup) or the first from the start (hold) that has the
# flavour wanted and is neither tried nor protected.
proc swap_paths {side threshold direction protected} {
  set swaps {}
  set tried $protected
  set skipped [dict create]
  for {set round 0} {$round < 400} {incr round} {
    set path ""
    foreach candidate [find_timing_paths -path_delay $side -group_path_count 100 -slack_max $threshold] {
      if {![dict exists $skipped [get_full_name [get_property $candidate endpoint]]]} {
        set path $candidate
        break
      }
    }
    if {$path eq ""} {
      break
    }
    set end [get_full_name [get_property $path endpoint]]
    say [format "%s %.1f ps, %s to %s" [dict get {max setup min hold} $side] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] $end]
    set choice ""
    set choice_delay -1.0
    foreach entry [path_cells $path] {
      lassign $entry cell delay
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $tried [$inst getName]]} {
        continue
      }
      set target [flavour [[$inst getMaster] getName] $direction]
      if {$target eq ""} {
        continue
      }
      if {$side eq "min"} {
        set choice [list $cell $inst $target]
        break
      }
      if {$delay > $choice_delay} {
        set choice [list $cell $inst $target]
        set choice_delay $delay
      }
    }
    if {$choice eq ""} {
      say "$end: no cell left to swap on its worst path"
      dict set skipped $end 1
      continue
    }
    lassign $choice cell inst target
    set master [[$inst getMaster] getName]
    dict set tried [$inst getName] 1
    replace_cell $cell $target
    say "[$inst getName]: $master to $target"
    lappend swaps [list [$inst getName] $master $target]
  }
  if {[dict size $skipped]} {
    say "[dict size $skipped] endpoints under [format %.1f $threshold] ps have no cell left to swap: [dict keys $skipped]"
  }
  return $swaps
}

# Swap the worst setup paths to faster flavours up to the setup target,
# and protect every swapped cell and every cell on a path under the margin.
if {$pass eq "setup"} {
  set swaps [swap_paths max $setup_target faster [dict create]]
  write_lines $setup_list $swaps
  write_lines $setup_result [list [format %.3f [worst max]]]
  # protected: the swapped cells and every cell on a path under the margin.
  # With COATI_VT_PROTECT_PATHS at 0 that is every cell with an output pin
  # whose setup slack is under the margin, whatever path it lies on;
  # otherwise the cells of that many of each endpoint's worst paths.
  set protected [dict create]
  foreach swap $swaps {
    dict set protected [lindex $swap 0] 1
  }
  set per_endpoint [setting COATI_VT_PROTECT_PATHS]
  if {$per_endpoint == 0} {
    foreach pin [get_pins -hierarchical * -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack eq "INF" || $slack >= $setup_margin} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![[$inst getMaster] isBlock]} {
        dict set protected [$inst getName] 1
      }
    }
  } else {
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 \
                    -endpoint_path_count $per_endpoint -slack_max $setup_margin] {
      foreach entry [path_cells $path] {
        dict set protected [[sta::sta_to_db_inst [lindex $entry 0]] getName] 1
      }
    }
  }
  write_lines $protect_list [dict keys $protected]
  say [format "%d cells to swap: setup %.1f ps, hold %.1f ps at SS with them; %d cells protected from the hold swaps" \
    [llength $swaps] [worst max] [worst min] [dict size $protected]]
  exit
}

# Swap unprotected cells of the worst hold paths to slower flavours up to
# the hold margin, with the setup swaps made first.
foreach line [read_lines $setup_list] {
  lassign $line name from to
  replace_cell [get_cells $name] $to
}
set protected [dict create]
foreach name [read_lines $protect_list] {
  dict set protected $name 1
}
set swaps [swap_paths min $hold_margin slower $protected]
write_lines $hold_list $swaps
# Sign-off judges what is left.
say [format "%d cells to swap: setup %.1f ps, hold %.1f ps at FF with them" [llength $swaps] [worst max] [worst min]]
