# Flat timing across the hierarchy
#
# Scopes: flat (top and partition netlists, each partition copy's wires
# under its instance), partition (the partition alone), and views (the top
# with the partitions as their Liberty views, as the top's flow and
# sign-off time it, for scripts/view_bounds.py).

set scope $::env(COATI_SCOPE)
set mode $::env(COATI_MODE)
set corner $::env(COATI_CORNER)
set label "flat_timing: $scope $mode $corner"
set report $::env(COATI_OUT)/${scope}_${mode}_${corner}.rpt
file mkdir $::env(COATI_OUT)
file delete $report
puts "$label: report in $report"

# Read the corner's Liberty, the platform's files for three flavours. They
# have timing groups on output ports, which OpenSTA warns about by the
# thousand.
suppress_msg 1212
source flow/lib/parasitics.tcl
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set files {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
foreach flavour {RVT LVT SLVT} {
  foreach file $files {
    read_liberty $nldm/asap7sc7p5t_[format $file $flavour $corner]
  }
}

# The SRAMs have a typical view only, read at both corners.
foreach ram {fakeram7_256x32 fakeram_256x64 fakeram7_2048x39} {
  read_liberty $nldm/$ram.lib
}
if {$scope eq "views"} {
  puts "$label: reading $::env(COATI_VIEW_LIB)"
  read_liberty $::env(COATI_VIEW_LIB)
}

# read the partition as a module, then the top
if {$scope ne "views"} {
  puts "$label: reading $::env(COATI_PARTITION_NETLIST)"
  read_verilog $::env(COATI_PARTITION_NETLIST)
}
if {$scope in {flat views}} {
  puts "$label: reading $::env(COATI_TOP_NETLIST)"
  read_verilog $::env(COATI_TOP_NETLIST)
  link_design coati_sme
  set partitions [lsort [lmap cell [get_cells * -filter "ref_name == coati_matcher"] {get_full_name $cell}]]
  if {[llength $partitions] != 4} {
    error "expected 4 partition instances, found [llength $partitions]: $partitions"
  }
  puts "$label: partitions $partitions"
  set sdc constraints/coati_sme/$mode.sdc
} else {
  link_design coati_matcher
  set partitions {}
  set sdc constraints/coati_matcher/$mode.sdc
}

# Read the parasitics, each partition copy's under its instance.
if {$::env(COATI_SPEF) eq "none"} {
  puts "$label: note: no parasitics read, so wires have no load or delay"
} else {
  if {$scope in {flat views}} {
    puts "$label: reading $::env(COATI_TOP_SPEF)"
    read_spef $::env(COATI_TOP_SPEF)
  }
  if {$scope eq "flat"} {
    foreach partition $partitions {
      puts "$label: reading $::env(COATI_PARTITION_SPEF) for $partition"
      read_spef -path $partition $::env(COATI_PARTITION_SPEF)
    }
  } elseif {$scope eq "partition"} {
    puts "$label: reading $::env(COATI_PARTITION_SPEF)"
    read_spef $::env(COATI_PARTITION_SPEF)
  }

  # Find loaded nets without parasitics, since a copy read under a wrong
  # path leaves its nets bare without an error.
  set bare [bare_loaded_drivers 10]
  if {[llength $bare]} {
    error "loaded drivers have no parasitics, such as [lrange $bare 0 2]"
  }
  puts "$label: every loaded driver has parasitics"
}

# Read the mode's constraints as after the clock tree, so that port delays
# count from the mean clock arrival.
set ::clock_tree_built 1
puts "$label: reading $sdc"
source $sdc
set_propagated_clock [all_clocks]

# Show how many scan enables shift mode holds. Its constraints hold the
# flops' SE pins and leave the clock gates' free.
if {$mode eq "scan_shift"} {
  set enables [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
  puts "$label: scan enables held on [llength $enables] flops' SE pins, not on the clock gates'"
}

# The top's constraints don't name the root-table SRAM, which sits only in
# the partitions, so derate it here as the partition's constraints do.
if {$scope eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
}

# the worst path of one kind, as "slack start end"
proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [format %.1f [sta::time_sta_ui [$end slack]]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

proc show {line figures} {
  if {![llength $figures]} {
    puts "$line: no constrained path"
  } else {
    lassign $figures slack start end
    puts "$line: $slack ps, $start to $end"
  }
}

# the worst paths, setup and hold
set failed 0
set checks {max setup min hold}
foreach {delay check} $checks {
  set figures [worst $delay]
  show "$label: worst $check slack" $figures
  if {$scope ne "views" && (![llength $figures] || [lindex $figures 0] < 0)} {
    set failed 1
  }
  report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 >> $report
}

# the worst paths at each partition copy's own endpoints and through its
# ports; a view has no endpoints inside
foreach partition [expr {$scope eq "flat" ? $partitions : {}}] {
  set inside {}
  foreach pin [all_registers -data_pins] {
    if {[string first $partition/ [get_full_name $pin]] == 0} {
      lappend inside $pin
    }
  }
  set ports [get_pins -of_objects [get_cells $partition]]
  foreach {delay check} $checks {
    show "$label: $partition worst $check slack inside" [worst $delay -to $inside]
    show "$label: $partition worst $check slack across its edge" [worst $delay -through $ports]
    set handle [open $report a]
    puts $handle "\nWorst $check paths through the ports of $partition"
    close $handle
    report_checks -path_delay $delay -through $ports -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
  }
}

# The worst hold and setup slack through each input pin of each partition
# copy, for the comparison of the top timed on the partitions' views with
# flat timing (scripts/view_bounds.py). On a view the pin is the check's
# own; a hierarchical pin has no slack of its own, so in flat timing each
# is read at the pins that the net inside the copy drives. A pin whose
# worst path starts at a top input port is marked: the port's delays count
# from the mean clock arrival of the registers that the session sees,
# which differs between the two scopes. Such a pin's slack changes once
# paths from the top's inputs are cut, which is done last.
proc pin_slacks {scope partition name} {
  if {$scope eq "views"} {
    set pin [get_pins $name]
    return [list [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "no net inside $partition at its pin $name"
  }
  set slacks {INF INF}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[string first $partition/ [get_full_name $load]] != 0} {
      continue
    }
    set index 0
    foreach property {slack_min slack_max} {
      set slack [get_property $load $property]
      if {$slack ne "INF" && ([lindex $slacks $index] eq "INF" || $slack < [lindex $slacks $index])} {
        lset slacks $index $slack
      }
      incr index
    }
  }
  return $slacks
}
if {$scope in {flat views}} {
  set slacks {}
  foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
      if {[get_property $pin direction] eq "input"} {
        set name [get_full_name $pin]
        dict set slacks $name [pin_slacks $scope $partition $name]
      }
    }
  }
}

# Take the late arrival at every register clock pin, by clock, level and kind.
set arrivals {}
set untimed {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set level top
  if {$scope eq "partition"} {
    set level coati_matcher
  }
  foreach partition $partitions {
    if {[string first $partition/ $name] == 0} {
      set level $partition
    }
  }
  set kind [expr {[string match fakeram* [[[$pin instance] cell] name]] ? "SRAMs" : "flops"}]
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {![llength $clocks] || $arrival eq "-INF"} {
    dict lappend untimed $level $name
    continue
  }
  foreach clock $clocks {
    dict lappend arrivals "[get_name $clock] $level $kind" $arrival
    if {$scope eq "flat"} {
      dict lappend arrivals "[get_name $clock] all $kind" $arrival
    }
  }
}

# A register whose clock pin never rises is not timed in this mode, at
# either level.
dict for {level names} $untimed {
  puts "$label: FAIL ([llength $names] register clock pins in $level get no rising clock edge, such as [lindex $names 0])"
}

# insertion delay and skew
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock level kind
  set values [dict get $arrivals $key]
  set early [tcl::mathfunc::min {*}$values]
  set late [tcl::mathfunc::max {*}$values]
  puts [format "%s: clock %s %s %s: %d pins, insertion %.1f to %.1f ps, skew %.1f ps" \
    $label $clock $level $kind [llength $values] $early $late [expr {$late - $early}]]
}

# the table, once paths from the top's inputs are cut
if {$scope in {flat views}} {
  set_false_path -from [all_inputs -no_clocks]
  set table [open $::env(COATI_OUT)/${scope}_${mode}_${corner}.ports.csv w]
  puts $table "pin,hold_ps,setup_ps,port_fed"
  dict for {name figures} $slacks {
    set partition [lindex [split $name /] 0]
    set port_fed [expr {[pin_slacks $scope $partition $name] ne $figures}]
    puts $table "$name,[join $figures ,],$port_fed"
  }
  close $table
  puts "$label: slack through each partition input in ${scope}_${mode}_${corner}.ports.csv"
}

if {[dict size $untimed]} {
  puts "$label: FAIL (untimed registers)"
  exit 1
}
if {$scope eq "partition"} {
  puts "$label: done (the partition alone is shown for comparison, and sign-off judges its slack)"
  exit 0
}
if {$scope eq "views"} {
  puts "$label: done (the top on the partitions' views is shown for the comparison, and sign-off judges its slack)"
  exit 0
}
if {$failed} {
  puts "$label: FAIL (negative or missing slack)"
  exit 1
}
puts "$label: PASS"
exit 0
