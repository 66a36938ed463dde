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

# Every sequential cell outside the macros and clock gates must be a scan
# flop after the swap. Returns the scan flops.
proc scan_flops {} {
  set flops {}
  set plain {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[string match SDF* [$master getName]]} {
      lappend flops $inst
    } else {
      lappend plain "[$inst getName] ([$master getName])"
    }
  }
  if {[llength $plain]} {
    error "sequential cells that are not scan flops: [llength $plain], first [lrange $plain 0 4]"
  }
  say "[llength $flops] flops, every one a scan flop"
  return $flops
}

# Link the flops of one chain, each QN into the next SI, from the net
# before the first. Returns the last flop's QN net, the tie cells removed
# from scan inputs, the wire length from start and the last flop's centre.
proc link_chain {chain order previous start} {
  set length 0.0
  set last_xy $start
  set removed_ties 0
  foreach flop $order {
    set si [$flop findITerm SI]
    set tie_net [$si getNet]
    $si disconnect
    incr removed_ties [drop_idle_tie $tie_net]
    $si connect $previous
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "scan_chain_${chain}_[$flop getId]_qn"]
      $qn connect $previous
    }
    set xy [centre $flop]
    set length [expr {$length + [distance $xy $last_xy]}]
    set last_xy $xy
  }
  return [list $previous $removed_ties $length $last_xy]
}
