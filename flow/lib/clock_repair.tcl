# Clock repair procedures

# A buffer between a net and some of its loads, at the given place
proc buffer_loads {net iterms master_name name location} {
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

# Register clock pins whose slew at the slow corner is over the limit get
# a clock buffer of their own beside them, driven from the same net.
proc buffer_slow_clock_pins {master_name limit_ps prefix} {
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
    buffer_loads $net $iterms $master_name "${prefix}_[incr count]" [list [expr {$x / $n}] [expr {$y / $n}]]
    say "$n clock pins on $name over $limit_ps ps at the slow corner get a buffer"
  }
}

# Registers whose clock comes from a clock port through buffers and
# inverters only, with no clock gate above them, grouped by the net that
# clocks them, as a dict of net name to clock pins
proc ungated_register_pins {} {
  set groups [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getInst] getMaster]
      if {[string match ICG* [$master getName]]} {
        set gated 1
        break
      }
      if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
        error "clock of [get_full_name $pin] passes [[$driver getInst] getName], not a buffer, inverter or gate"
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {!$gated} {
      dict lappend groups [[$iterm getNet] getName] $pin
    }
  }
  return $groups
}
