# Clock tree procedures

# Estimate clock wires on M5, whose resistance is far below the platform's
# default for clock nets.
proc clock_wire_layer {} {
  set_wire_rc -clock -layer M5
}

# Take the clock gates of the macros off the tree before it is built. Each
# SRAM of the partition is clocked by a gate of its own, so the gate's
# clock pin stands where the SRAM's pin stood. Returns the gate names.
proc detach_macro_gates {} {
  set detached {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set gate [$driver getInst]
        if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
          lappend detached [$gate getName]
          [$gate findITerm CLK] disconnect
        }
      }
    }
  }
  say "detached [llength $detached] macro clock gates from the tree"
  return $detached
}

# Hang each detached macro clock gate on the register tree, beside its
# macro's clock pin and sized for that pin. Every register sits behind a
# clock gate, so the leaf nets of the tree clock gates. The macro's gate is
# driven from the net one level above the leaf whose driver is nearest, so
# that a macro near that driver is clocked about when the gates are, ahead
# of the registers behind them. That serves the macros' 50 ps hold time and
# the compares behind their outputs.
proc attach_macro_gates {gates gate_name} {
  set master [[ord::get_db] findMaster $gate_name]
  if {$master eq "NULL"} {
    error "clock gate $gate_name is not loaded"
  }
  set leaves [leaf_gate_drivers]

  foreach gate_inst_name $gates {
    set gate [[block] findInst $gate_inst_name]
    set pin ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set pin $iterm
      }
    }
    if {$pin eq ""} {
      error "$gate_inst_name drives no macro"
    }
    lassign [$pin getAvgXY] found x y
    set parent [nearest_leaf_parent $leaves $x $y]

    $gate swapMaster $master
    [$gate findITerm CLK] connect $parent
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    say [format "%s/%s by %s on %s from %s" [[$pin getInst] getName] [[$pin getMTerm] getName] \
      $gate_inst_name $gate_name [$parent getName]]
  }
}

# Drivers of the leaf nets of the tree, the nets that clock the register
# gates, by net name. A gate that drives other gates or a macro is no leaf.
proc leaf_gate_drivers {} {
  set leaves {}
  foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set feeds_registers 1
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {[$master isBlock] || ([string match ICG* [$master getName]] && [$load isInputSignal])} {
        set feeds_registers 0
      }
    }
    if {!$feeds_registers} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaves [$net getName] $iterm
      }
    }
  }
  if {![dict size $leaves]} {
    error "no clock gate to take a macro clock from"
  }
  return $leaves
}

# the net one level above the leaf driver nearest to a point
proc nearest_leaf_parent {leaves x y} {
  set best ""
  set best_distance 0
  dict for {name driver} $leaves {
    lassign [$driver getAvgXY] driver_found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent ""
  foreach input [[$best getInst] getITerms] {
    if {[$input isInputSignal]} {
      set parent [$input getNet]
    }
  }
  if {$parent eq "" || $parent eq "NULL"} {
    error "leaf driver [[$best getInst] getName] has no input net"
  }
  return $parent
}
