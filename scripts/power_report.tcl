# Standard-cell power of one activity window

# libraries and netlists
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)

# functional constraints of the level
read_sdc $::env(POWER_SDC)
puts "power_report: clock [get_property [get_clocks $::env(POWER_CLOCK)] period] ps"

# Parasitics of each level, read at the instance path of each copy
foreach {path spef} $::env(POWER_SPEF) {
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path [string map {[ \\[ ] \\]} $path] $spef
  }
  puts "power_report: parasitics $spef at $path"
}
if {$::env(POWER_SPEF) ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts "power_report: nets [llength [get_nets -hierarchical *]]"

  # Sort the drivers without parasitics by kind and connection. Only a
  # driver with loads can lose switching power, since a net with no
  # loads has no wire to extract.
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
      puts $line
      set section [expr {$partial eq "" ? "bare" : "partial"}]
      continue
    }
    if {$section ne "bare" || ![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {[$pin is_top_level_port]} {
      set kind port
      set net [[$pin term] net]
    } else {
      set master [get_property [$pin instance] ref_name]
      if {[lsearch -exact $::env(POWER_SRAMS) $master] >= 0} {
        set kind sram
      } elseif {[string match TIE* $master]} {
        set kind tie
      } elseif {[sta::is_clock $pin]} {
        set kind clock
      } else {
        set kind cell
      }
      set net [$pin net]
    }
    if {$net eq "NULL"} {
      set connection open
    } elseif {[llength [sta::net_load_pins $net]] == 0} {
      set connection unloaded
    } else {
      set connection loaded
    }
    set copy [string map {\\ {}} [lindex [split $name /] 0]]
    set place [expr {[lsearch -exact $::env(POWER_COPIES) $copy] >= 0 ? "copy" : "level"}]
    incr unannotated($place,$kind,$connection)
  }
  foreach key [lsort [array names unannotated]] {
    puts "power_report: unannotated [split $key ,] $unannotated($key)"
  }
}

# activity of the window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation

# power by group
report_power -digits 6

# enable duty of each SRAM
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[lsearch -exact $::env(POWER_SRAMS) $master] < 0} {
    continue
  }
  set activity [get_property [get_pins -of_objects $cell -filter "name == ce_in"] activity]
  puts "power_report: sram [get_full_name $cell] $master [lindex $activity 1] [lindex $activity 2]"
}

# standard-cell power of each partition copy
if {$::env(POWER_COPIES) ne ""} {
  foreach copy $::env(POWER_COPIES) {
    set copy_power($copy) 0.0
  }
  set scene [sta::cmd_scene]
  foreach inst [sta::network_leaf_instances] {
    if {[lsearch -exact $::env(POWER_SRAMS) [get_property $inst ref_name]] >= 0} {
      continue
    }
    set copy [string map {\\ {}} [lindex [split [get_full_name $inst] /] 0]]
    if {[info exists copy_power($copy)]} {
      set copy_power($copy) [expr {$copy_power($copy) + [lindex [sta::instance_power $inst $scene] 3]}]
    }
  }
  foreach copy $::env(POWER_COPIES) {
    puts "power_report: copy $copy $copy_power($copy)"
  }
}
puts "power_report: done"
