# Scan chain procedures

proc centre {inst} {
  set box [$inst getBBox]
  return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Serpentine over horizontal bands, taking bands from the top when
# downward, else from the bottom, and turning at each band.
proc serpentine {flops band downward leftward} {
  set rows {}
  foreach flop $flops {
    lassign [centre $flop] x y
    dict lappend rows [expr {int(floor($y / $band))}] [list $x $flop]
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set row [lsort -real -index 0 [dict get $rows $key]]
    if {$leftward} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 1]
    }
    set leftward [expr {!$leftward}]
  }
  return $order
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The serpentine through one group that starts nearest to a point
proc group_order {flops band from} {
  set best {}
  foreach downward {1 0} {
    foreach leftward {0 1} {
      set order [serpentine $flops $band $downward $leftward]
      set gap [distance $from [centre [lindex $order 0]]]
      if {![llength $best] || $gap < [lindex $best 0]} {
        set best [list $gap $order]
      }
    }
  }
  return [lindex $best 1]
}

proc centroid {flops} {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [centre $flop] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# Remove a tie cell once its net has no load left.
proc drop_idle_tie {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    return 0
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
  return [llength $ties]
}

proc place_near {inst x y} {
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
}
