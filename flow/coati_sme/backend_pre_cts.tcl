# Engine before the clock tree

source flow/lib/setup.tcl
source flow/lib/cts.tcl

clock_wire_layer

# Take the SRAMs' and the partitions' clock pins off the clock port's net.
# Left on it, they get a macro tree of their own, and the tree builder
# delays the whole register tree to balance the partitions' own insertion
# delay. After the tree is built, each gets a branch of its own whose
# arrival is set from the registers' mean.
set ::coati_macro_clocks {}
set ::coati_partition_clocks {}
set clock_net [[[block] findBTerm core_clk] getNet]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    lappend ::coati_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  } elseif {$master eq "coati_matcher"} {
    lappend ::coati_partition_clocks [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
say "detached [llength $::coati_macro_clocks] SRAM and [llength $::coati_partition_clocks] partition clock pins from core_clk"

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

# Split every clock gate that drives more registers than the setting into
# copies, each driving one patch of them. The gated branches then have
# about the same small insertion delay, which the tree builder can balance
# at the gates' clock pins; a gate over 1,397 registers had a branch of its
# own 284 ps deep, and balancing the rest against it spread the registers
# over 166 ps (runs/coati_sme_clock_tree.rst).
set largest [setting COATI_GATE_SINKS]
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
  set master [$inst getMaster]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create [block] $master "[$inst getName]_copy_[incr copies]"]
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
    lappend gates $copy
  }
  say "[$inst getName] split into [llength $groups] gates of at most $largest registers"
}

# Move each clock gate to the middle of the registers it drives, so that
# the gated branches stay short and the tree builder balances the gates'
# own clock pins. Every register at the top sits behind a gate.
foreach inst $gates {
  set sinks [gate_sinks $inst]
  set total_x 0.0
  set total_y 0.0
  foreach sink $sinks {
    set total_x [expr {$total_x + [lindex $sink 1]}]
    set total_y [expr {$total_y + [lindex $sink 2]}]
  }
  set master [$inst getMaster]
  set x [expr {round($total_x / [llength $sinks] - [$master getWidth] / 2.0)}]
  set y [expr {round($total_y / [llength $sinks] - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
}
say "[llength $gates] clock gates placed at the middle of their registers, $copies of them new copies"
detailed_placement
check_placement
