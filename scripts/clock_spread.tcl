# Clock sinks of the top

proc say {message} {
  puts "clock_spread: $message"
  flush stdout
}

set clock $::env(COATI_CLOCK)
set database $::env(COATI_DB)
set spef $::env(COATI_SPEF)
set sdc $::env(COATI_SDC)
set partition_view $::env(COATI_PARTITION_LIB)
set records $::env(COATI_RECORDS)

# check the inputs before reading anything
foreach file [list $database $sdc $partition_view] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
if {$spef ne "estimate" && ![file readable $spef]} {
  error "cannot read $spef"
}

# Read the slow corner's Liberty, the platform's files for three flavours.
# They have timing groups on output ports, which OpenSTA warns about by the
# thousand.
suppress_msg 1212
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set nldm $::env(PLATFORM_DIR)/lib/NLDM
set files {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
  SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib}
foreach flavour {RVT LVT SLVT} {
  foreach file $files {
    read_liberty $nldm/asap7sc7p5t_[format $file $flavour]
  }
}

# The SRAMs have a typical view only, read at the slow corner too.
foreach ram {fakeram_256x64 fakeram7_2048x39} {
  read_liberty $nldm/$ram.lib
}
read_liberty $partition_view

say "reading $database"
read_db $database
set block [ord::get_db_block]
set port [$block findBTerm $clock]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "$database has no connected port $clock"
}
source flow/coati_sme/rc.tcl

# Read the mode's constraints as after the clock tree.
set ::clock_tree_built 1
say "reading $sdc"
source $sdc
if {![llength [get_clocks -quiet $clock]]} {
  error "$sdc defines no clock $clock"
}
set_propagated_clock [all_clocks]

# The partition's own insertion delay at the slow corner, from its view
set handle [open $partition_view]
set text [read $handle]
close $handle
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> inside]} {
  error "no max_clock_tree_path in $partition_view"
}
say [format "partition's own tree %.1f ps" $inside]

# Estimate clock wires on M5, as the flow's clock tree step does.
if {$spef eq "estimate"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  say "parasitics estimated from placement, clock wires on M5"
} else {
  say "reading $spef"
  read_spef $spef
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no location"
  }
  return [list $x $y]
}

proc microns {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "$pin_name has no clock arrival ($value)"
  }
  return $value
}

set registers {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
say "[dict size $registers] register clock pins on $clock"
set output [open $records w]
puts $output "partition_tree [format %.2f $inside]"

# Walk the tree from the port. Each entry holds a net, the buffers, gates
# and the tree builder's delay buffers above it, the nearest gate and the
# driver's location.
set tree_nets {}
set tree_drivers {}
set found {}
set counts {buffer 0 gate 0 flop 0 sram 0 partition 0 dummy 0}
set port_location [list [[$port getBBox] xCenter] [[$port getBBox] yCenter]]
set queue [list [list [$port getNet] 0 0 0 - $port_location]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net buffers gates delays gate driver_location
  if {[dict exists $tree_nets [plain [$net getName]]]} {
    error "clock net [$net getName] reached twice"
  }
  dict set tree_nets [plain [$net getName]] 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver_name $clock
    set driver_arrival 0.0
    dict set tree_drivers $clock 1
  } else {
    set driver_name [[$driver getInst] getName]
    set driver_arrival [arrival $driver_name/[[$driver getMTerm] getName]]
    dict set tree_drivers [plain $driver_name/[[$driver getMTerm] getName]] 1
  }

  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin_name $name/[[$iterm getMTerm] getName]
    set here [location $iterm]
    set outputs {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend outputs $other
      }
    }

    # classify the load
    set library_cell [get_lib_cells -quiet */$master]
    if {[string match fakeram* $master]} {
      set kind sram
    } elseif {$master eq "coati_matcher"} {
      set kind partition
    } elseif {[string match ICG* $master]} {
      set kind gate
    } elseif {[dict exists $registers [plain $pin_name]]} {
      set kind flop
    } elseif {[llength $library_cell]
              && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
      set kind [expr {[llength $outputs] ? "buffer" : "dummy"}]
    } else {
      error "unclassified load $pin_name ($master) on clock net [$net getName]"
    }
    dict incr counts $kind

    # pass through buffers and gates
    if {$kind eq "buffer"} {
      set delay [expr {$delays + [string match delaybuf_* $name]}]
      foreach next $outputs {
        lappend queue [list [$next getNet] [expr {$buffers + 1}] $gates $delay $gate [location $next]]
      }
      continue
    }
    if {$kind eq "dummy"} {
      continue
    }
    if {$kind eq "gate"} {
      set gclk [$inst findITerm GCLK]
      if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
        error "clock gate $name drives nothing"
      }
      lappend queue [list [$gclk getNet] $buffers [expr {$gates + 1}] $delays $name [location $gclk]]
      puts $output [format "gate %s %.2f %.2f" [plain $name] [arrival $pin_name] [arrival $name/GCLK]]
    }

    # one line per sink
    set gate_arrival -
    set gate_distance -
    if {$gate ne "-"} {
      set gate_arrival [format %.2f [arrival $gate/CLK]]
      set gate_distance [format %.1f [microns [location [[$block findInst $gate] findITerm GCLK]] $here]]
    }
    set sink_arrival [arrival $pin_name]
    set slew [get_property [get_pins $pin_name] slew_max]
    puts $output [format "sink %s %s %s %.2f %.2f %s %s %s %d %d %d %s %.1f %.2f" $kind [plain $pin_name] $master \
      $sink_arrival $slew [plain $gate] $gate_arrival $gate_distance $buffers $gates $delays [plain $driver_name] \
      [microns $driver_location $here] [expr {$sink_arrival - $driver_arrival}]]
    dict set found [plain $pin_name] 1
  }
}
say "tree of $clock: [dict size $tree_nets] nets, [dict get $counts buffer] buffers, [dict get $counts gate] gates,\
  [dict get $counts dummy] dummy loads"
say "sinks: [dict get $counts flop] flops, [dict get $counts gate] gates, [dict get $counts sram] SRAMs,\
  [dict get $counts partition] partitions"
puts $output "tree [dict size $tree_nets] [dict get $counts buffer] [dict get $counts dummy]"

# Every register on the clock must have been reached through the tree.
set missed {}
dict for {pin_name _} $registers {
  if {![dict exists $found $pin_name]} {
    lappend missed $pin_name
  }
}
if {[llength $missed]} {
  error "[llength $missed] registers on $clock not reached through buffers and gates, such as [lrange $missed 0 2]"
}
if {![dict get $counts flop]} {
  error "no register sink found on $clock"
}

# Read parasitics must cover every clock net.
if {$spef ne "estimate"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [sta::redirect_string_end]
  set bare 0
  foreach line [split $unannotated \n] {
    if {[dict exists $tree_drivers [string trim $line]]} {
      incr bare
    }
  }
  if {$bare} {
    error "$bare clock tree drivers have no parasitics in $spef"
  }
  say "every clock tree net has parasitics"
}

# The endpoint classes behind each net, through logic, cached by net. An
# SRAM or partition is also named, as class@instance.
set register_cells {}
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
set behind {}
set visiting {}
proc endpoint_classes {net} {
  global behind visiting register_cells
  set name [$net getName]
  if {[dict exists $behind $name]} {
    return [dict get $behind $name]
  }
  if {[dict exists $visiting $name]} {
    return {}
  }
  dict set visiting $name 1
  set classes {}
  if {[llength [$net getBTerms]]} {
    lappend classes port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match fakeram* $master]} {
      lappend classes sram sram@[plain [$inst getName]]
    } elseif {$master eq "coati_matcher"} {
      lappend classes [expr {[string match scan_* $pin] ? "scan" : "partition"}] partition@[plain [$inst getName]]
    } elseif {[string match ICG* $master]} {
      lappend classes gate
    } elseif {[dict exists $register_cells [plain [$inst getName]]]} {
      lappend classes [expr {$pin in {SI SE} ? "scan" : "flop"}]
    } else {
      set outputs 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend classes {*}[endpoint_classes [$other getNet]]
          incr outputs
        }
      }
      if {!$outputs} {
        error "load $master [$inst getName]/$pin drives nothing"
      }
    }
  }
  set classes [lsort -unique $classes]
  dict set behind $name $classes
  return $classes
}

# Count the hold repair's buffers, which the repair names hold<N>.
set holds 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set classes [expr {$net eq "NULL" ? {} : [endpoint_classes $net]}]
  if {![llength $classes]} {
    error "hold buffer [$inst getName] reaches no endpoint"
  }
  puts $output "hold [plain [$inst getName]] [[$inst getMaster] getName] [join $classes +]"
  incr holds
}
say "$holds hold buffers"
puts $output "done"
close $output
say "records in $records"
