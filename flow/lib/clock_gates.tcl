# Clock gate procedures

# Split a list of {iterm x y} into groups of at most the given size, by
# halving along the longer side of their bounding box at the median
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_sinks [lrange $sorted $half end] $size]]
}

# the placed loads of a gate's output as {iterm x y}
proc gate_sinks {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "a load of clock gate [$inst getName] is not placed"
    }
    lappend sinks [list $iterm $x $y]
  }
  if {![llength $sinks]} {
    error "clock gate [$inst getName] drives no register"
  }
  return $sinks
}

# Make a copy of a gate for each group of its sinks after the first, each
# copy driving its group on a net of its own and standing where the gate
# stands. Returns the copies.
proc copy_gate {inst groups} {
  global coati_gate_copies
  if {![info exists coati_gate_copies]} {
    set coati_gate_copies 0
  }
  set master [$inst getMaster]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set copies {}
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create [block] $master "[$inst getName]_copy_[incr coati_gate_copies]"]
    foreach {pin net} $inputs {
      [$copy findITerm $pin] connect $net
    }
    set net [odb::dbNet_create [block] "[$copy getName]_gated_clk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    lappend copies $copy
  }
  return $copies
}

# Split every clock gate that drives more registers than the given size
# into copies, each driving one patch of them. Returns every gate.
proc split_clock_gates {largest} {
  set gates {}
  foreach inst [[block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach inst $gates {
    set groups [split_sinks [gate_sinks $inst] $largest]
    if {[llength $groups] == 1} {
      continue
    }
    set made [copy_gate $inst $groups]
    incr copies [llength $made]
    set gates [concat $gates $made]
    say "[$inst getName] split into [llength $groups] gates of at most $largest registers"
  }
  say "$copies clock gate copies made"
  return $gates
}

# Split a list of {iterm x y} into groups whose bounding box is at most the
# given reach (in database units) on its longer side, by halving at the
# median along that side
proc split_sinks_by_reach {sinks reach} {
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] < 2 || max($width, $height) <= $reach} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks_by_reach [lrange $sorted 0 [expr {$half - 1}]] $reach] \
    [split_sinks_by_reach [lrange $sorted $half end] $reach]]
}

# Split every clock gate of registers whose registers spread wider than the
# given reach in um into copies, one for each patch, and move the gate and
# its copies to the middle of their patches. A gate that drives a gate or a
# macro is left alone. Returns the gates that were split and their copies.
proc split_spread_gates {reach} {
  set moved {}
  foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set registers_only 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isBlock] || [string match ICG* [$master getName]])} {
        set registers_only 0
      }
    }
    if {!$registers_only} {
      continue
    }
    set groups [split_sinks_by_reach [gate_sinks $inst] [to_dbu $reach]]
    if {[llength $groups] == 1} {
      continue
    }
    set gates [concat [list $inst] [copy_gate $inst $groups]]
    foreach gate $gates group $groups {
      set total_x 0.0
      set total_y 0.0
      foreach sink $group {
        set total_x [expr {$total_x + [lindex $sink 1]}]
        set total_y [expr {$total_y + [lindex $sink 2]}]
      }
      set master [$gate getMaster]
      set x [expr {round($total_x / [llength $group] - [$master getWidth] / 2.0)}]
      set y [expr {round($total_y / [llength $group] - [$master getHeight] / 2.0)}]
      $gate setLocation $x $y
      lappend moved $gate
    }
    say "[$inst getName] split into [llength $groups] gates, each at the middle of registers within $reach um"
  }
  return $moved
}
