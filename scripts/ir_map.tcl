# Static IR drop of one level at full load

# Only the standard cells get their power from Liberty. The SRAMs and
# partitions are given theirs below, and a Liberty model of them would add
# its own power on top, since PDNSim adds both.
foreach library $::env(IR_LIBERTY) {
  read_liberty $library
}
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
if {$::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
}

# M8 and M9 have no resistance in the platform.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# full-load activity
read_vcd -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
report_power

# macro outlines for the picture, and each SRAM at its figure times its enable duty
set block [ord::get_db_block]
set sram_power [dict create {*}$::env(IR_SRAM_POWER)]
set sram_total 0.0
set units [$block getDbUnitsPerMicron]
set layout [open $::env(IR_OUT)/layout.txt w]
set die [$block getDieArea]
puts $layout "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}]\
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $layout "macro [$inst getName] $master [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]\
      [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
  }
  if {![dict exists $sram_power $master]} {
    continue
  }
  set pin [get_pins [$inst getName]/ce_in]
  lassign [get_property $pin activity] density duty origin
  if {$origin ne "vcd"} {
    error "ir_map: [$inst getName] has no enable activity"
  }
  set watts [expr {[dict get $sram_power $master] * $duty}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set sram_total [expr {$sram_total + $watts}]
}
close $layout
puts [format "ir_map: SRAM estimate %.3f mW" [expr {$sram_total * 1000}]]

# partitions at the power that the level's own run measured for each copy
foreach {name watts} $::env(IR_INSTANCE_POWER) {
  set_pdnsim_inst_power -inst [string map {[ \\[ ] \\]} $name] -power $watts
  puts [format "ir_map: %s at %.3f mW" $name [expr {$watts * 1000}]]
}

# Draw each partition's current where its own run drew it from its pins,
# through a small instance at each point. Its pins become plain wires of
# the net and its supply pins are let go, since PDNSim would otherwise tie
# all its pins to one node and draw the whole current there.
proc draw_at_pins {inst index net_name points master volts} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set iterm [$inst findITerm $net_name]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    error "ir_map: [$inst getName] is placed $orient, not R0 or MY"
  }
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set units [$block getDbUnitsPerMicron]
  set wire [odb::dbSWire_create $net ROUTED]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set x0 [$geometry xMin]
      set x1 [$geometry xMax]
      if {$orient eq "MY"} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      set shape [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + [$geometry yMin]}] \
        [expr {[$box xMin] + $x1}] [expr {[$box yMin] + [$geometry yMax]}]]
      odb::dbSBox_create $wire [$geometry getTechLayer] {*}$shape STRIPE
      lappend shapes $shape
    }
  }
  $iterm disconnect

  set handle [open $points]
  set count 0
  set total 0.0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] x y amps
    set x [expr {round($x * $units)}]
    if {$orient eq "MY"} {
      set x [expr {$width - $x}]
    }
    set x [expr {[$box xMin] + $x}]
    set y [expr {[$box yMin] + round($y * $units)}]
    set inside 0
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      error [format "ir_map: a %s point of %s at %.3f %.3f um lies off its pins" $net_name [$inst getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
    set name ir_pin_${index}_${net_name}_$count
    set sink [odb::dbInst_create $block $master $name]
    $sink setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $sink setPlacementStatus PLACED
    [$sink findITerm $net_name] connect $net
    set_pdnsim_inst_power -inst $name -power [expr {$amps * $volts}]
    set total [expr {$total + $amps * $volts}]
    incr count
  }
  close $handle
  puts [format "ir_map: %s %s drawn at %d points, %.3f mW" [$inst getName] $net_name $count [expr {$total * 1000}]]
}

# every copy of the partition
if {$::env(IR_PIN_MASTER) ne ""} {
  read_lef -library $::env(IR_PIN_LEF)
  set db [ord::get_db]
  set copies [open $::env(IR_OUT)/pin_copies.txt w]
  set index 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(IR_PIN_MASTER)} {
      continue
    }
    puts $copies "$index [$inst getName]"
    foreach net_name {VDD VSS} {
      draw_at_pins $inst $index $net_name $::env(IR_PIN_POINTS_$net_name) \
        [$db findMaster ir_pin_$net_name] $::env(IR_VOLTS)
    }
    incr index
  }
  close $copies
  if {$index == 0} {
    error "ir_map: no instance of $::env(IR_PIN_MASTER)"
  }
}

# each supply net, fed at its sources or else at its block pins
foreach net {VDD VSS} {
  set sources $::env(IR_SOURCES_$net)
  if {$sources eq ""} {
    analyze_power_grid -net $net -voltage_file $::env(IR_OUT)/$net.csv
  } else {
    analyze_power_grid -net $net -vsrc $sources -voltage_file $::env(IR_OUT)/$net.csv
  }
}
puts "ir_map: done"
