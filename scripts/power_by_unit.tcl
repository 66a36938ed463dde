# Standard-cell power of every instance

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

# Parasitics of each level, read at the instance path of each copy
foreach {path spef} $::env(POWER_SPEF) {
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path [string map {[ \\[ ] \\]} $path] $spef
  }
  puts "power_by_unit: parasitics $spef at $path"
}
if {$::env(POWER_SPEF) ne ""} {
  report_parasitic_annotation
  puts "power_by_unit: nets [llength [get_nets -hierarchical *]]"
}

# activity of the window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation

# power by group, for the totals
report_power -digits 6

# Write each leaf instance with its group as report_power counts it, and
# its pins and nets for the attribution of unnamed cells.
set scene [sta::cmd_scene]
set out [open $::env(POWER_TABLE) w]
set registers {}
set count 0
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  set clock_only 1
  set outputs 0
  set pins {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    set direction [get_property $pin direction]
    set net [$pin net]
    set net_name [expr {$net eq "NULL" ? "-" : [get_full_name $net]}]
    set port [get_property $pin lib_pin_name]
    set density -
    if {$direction eq "output" || $port eq "CLK"} {
      set density [lindex [get_property $pin activity] 0]
    }
    lappend pins [list $port $direction $net_name $density]
    if {$direction eq "output" || $direction eq "bidirect"} {
      incr outputs
      if {![sta::is_clock $pin]} {
        set clock_only 0
      }
    }
  }
  $iterator finish
  set power [sta::instance_power $inst $scene]
  puts $out [join [list instance $name $master [expr {$outputs > 0 && $clock_only}] \
    {*}[lrange $power 0 2]] "\t"]
  foreach pin $pins {
    puts $out [join [list pin $name {*}$pin] "\t"]
  }
  if {!$clock_only && [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master]} {
    lappend registers $inst
  }
  incr count
}
puts "power_by_unit: $count leaf instances written"

# Quiet each register's clock pin, keeping its duty, so that the power
# that remains is that of its data pins and outputs. A density of one
# transition a second keeps the output power's weight on the clock pin.
# Read every duty before the first change, since each change makes the
# next read propagate the activities again.
set clock_pins {}
foreach inst $registers {
  set pin [$inst find_pin CLK]
  if {$pin eq "NULL"} {
    puts "power_by_unit: no clock pin on [get_full_name $inst]"
    continue
  }
  lappend clock_pins $pin [lindex [get_property $pin activity] 1]
}
set quieted 0
foreach {pin duty} $clock_pins {
  sta::set_power_pin_activity $pin 1.0 $duty
  incr quieted
}
puts "power_by_unit: $quieted of [llength $registers] register clock pins quieted"
foreach inst $registers {
  set power [sta::instance_power $inst $scene]
  puts $out [join [list quiet [get_full_name $inst] {*}[lrange $power 0 2]] "\t"]
}
close $out

# power by group with the register clock pins quiet
report_power -digits 6
puts "power_by_unit: done"
