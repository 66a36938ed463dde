# Engine after the clock tree

source flow/lib/setup.tcl

# The partition's own insertion delay at the slow corner, from its view
set view [lsearch -inline $::env(SLOW_LIB_FILES) *coati_matcher_SS.lib]
set handle [open $view]
set text [read $handle]
close $handle
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> inside]} {
  error "no max_clock_tree_path in $view"
}

# mean arrival of the top's registers at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set total 0.0
set count 0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean [expr {$total / $count}]
set partition_target [expr {$mean - $inside}]
set sram_target [expr {$mean - [setting COATI_SRAM_CLOCK_LEAD]}]
say [format "registers' mean arrival %.1f ps, partition tree %.1f ps: partition pins wanted at %.1f ps, SRAM pins at %.1f ps" \
  $mean $inside $partition_target $sram_target]

# The feed points for the new branches as {net x y arrival}: every buffer
# of the ungated core_clk tree, from the port down, offers its input net
# and its output net at its own place, so that a branch can also start
# from the trunk ahead of the tree's root.
set drivers {}
set nets [list [[[block] findBTerm core_clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    set output [$inst findITerm Y]
    # the tree builder's dummy loads drive nothing
    if {[$output getNet] eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] found x y
    lappend drivers [list $net $x $y [get_property [get_pins $name/A] arrival_max_rise]]
    lappend drivers [list [$output getNet] $x $y [get_property [get_pins $name/Y] arrival_max_rise]]
    lappend nets [$output getNet]
  }
}
if {![llength $drivers]} {
  error "no core_clk tree buffer to feed the partitions and SRAMs from"
}
say "[expr {[llength $drivers] / 2}] core_clk tree buffers to feed the partitions and SRAMs from"

proc pin_arrival {pin} {
  estimate_parasitics -placement
  return [get_property [get_pins $pin] arrival_max_rise]
}

# A new clock buffer between a net and one pin, at the given place
proc branch_buffer {feed iterm master name location} {
  set buffer [odb::dbInst_create [block] $master $name]
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Take a branch out again and put the pin back on the tree net
proc remove_branch {iterm buffers feed} {
  $iterm disconnect
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  $iterm connect $feed
}

# Build a branch from a tree net to a clock pin. Its buffers stand along
# the way to the pin, one at the driver, one every repeater distance,
# first across, then up or down, and one beside a pin farther than the
# reach, in dbu, so that the tree net keeps its delay and no wire is
# long. Small buffers beside the pin are then added one at a time until
# the pin is no longer early, and the last one is sized, or taken out, to
# land nearest the wanted arrival. Returns the buffers.
proc build_branch {iterm driver wanted prefix reach} {
  lassign [$iterm getAvgXY] found x y
  lassign $driver feed driver_x driver_y
  set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  set large [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set small [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set step [to_dbu [setting COATI_CLOCK_REPEATER_DISTANCE]]
  set count [expr {max(1, int(ceil(double($distance) / $step)))}]
  set buffers {}
  set across [expr {abs($x - $driver_x)}]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$distance * $index / $count}]
    if {$along <= $across} {
      set point_x [expr {$driver_x + ($x >= $driver_x ? $along : -$along)}]
      set point_y $driver_y
    } else {
      set point_x $x
      set point_y [expr {$driver_y + ($y >= $driver_y ? 1 : -1) * ($along - $across)}]
    }
    set buffer [branch_buffer $feed $iterm $large ${prefix}_$index [list [expr {int($point_x)}] [expr {int($point_y)}]]]
    lappend buffers $buffer
    set feed [[$buffer findITerm Y] getNet]
  }

  # One more stands beside a pin that is not beside the feed point. The
  # last repeater drove up to 100 um of wire to an SRAM's clock pin
  # otherwise, 198 ps of slew at the slow corner.
  set last ""
  set removable 1
  if {$distance > $reach} {
    set last [branch_buffer $feed $iterm $large ${prefix}_$count [list [expr {int($x)}] [expr {int($y)}]]]
    lappend buffers $last
    set removable 0
  }

  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set now [pin_arrival $pin]
  set before $now

  # One buffer beside the pin shows what a stage adds. The rest that the
  # pin still lacks go in at once, then one at a time.
  if {$now < $wanted} {
    set last [branch_buffer [$iterm getNet] $iterm $small ${prefix}_[llength $buffers] [list [expr {int($x)}] [expr {int($y)}]]]
    lappend buffers $last
    set removable 1
    set now [pin_arrival $pin]
    set stage [expr {max(5.0, $now - $before)}]
    set more [expr {int(($wanted - $now) / $stage)}]
    for {set index 0} {$index < $more && [llength $buffers] < 24} {incr index} {
      set last [branch_buffer [$iterm getNet] $iterm $small ${prefix}_[llength $buffers] [list [expr {int($x)}] [expr {int($y)}]]]
      lappend buffers $last
    }
    if {$more > 0} {
      set now [pin_arrival $pin]
      set before [expr {$now - $stage}]
    }
  }
  while {$now < $wanted && [llength $buffers] < 24} {
    set before $now
    set last [branch_buffer [$iterm getNet] $iterm $small ${prefix}_[llength $buffers] [list [expr {int($x)}] [expr {int($y)}]]]
    lappend buffers $last
    set removable 1
    set now [pin_arrival $pin]
  }
  if {$last eq ""} {
    return $buffers
  }
  set choice ""
  foreach name {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} {
    $last swapMaster [[ord::get_db] findMaster $name]
    set error [expr {abs([pin_arrival $pin] - $wanted)}]
    if {$choice eq "" || $error < [lindex $choice 0]} {
      set choice [list $error $name]
    }
  }
  if {$removable && abs($before - $wanted) < [lindex $choice 0]} {
    set feed [[$last findITerm A] getNet]
    remove_branch $iterm [list $last] $feed
    set buffers [lrange $buffers 0 end-1]
  } else {
    $last swapMaster [[ord::get_db] findMaster [lindex $choice 1]]
  }
  return $buffers
}

# Give a clock pin a branch of its own whose arrival at the slow corner is
# within the tolerance of the wanted one. Tree buffers early enough for
# the repeaters that their distance needs are
# tried with the least time to make up first, so that a branch has few
# buffers of its own, and a branch that lands late sends the search on to
# feed points with that much more time in hand. Without one in the
# tolerance, the nearest miss is built again.
proc hang_clock_pin {inst_name pin_name wanted drivers tolerance reach} {
  set iterm [[[block] findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set step [to_dbu [setting COATI_CLOCK_REPEATER_DISTANCE]]
  set candidates {}
  set earliest ""
  foreach driver $drivers {
    lassign $driver net driver_x driver_y arrival
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set count [expr {max(1, int(ceil(double($distance) / $step)))}]
    if {$distance > $reach} {
      incr count
    }
    set short [expr {$wanted - $arrival - [setting COATI_CLOCK_REPEATER_DELAY] * $count}]
    if {$short >= 0} {
      lappend candidates [list $short $distance $driver]
    }
    if {$earliest eq "" || $short > [lindex $earliest 0]} {
      set earliest [list $short $distance $driver]
    }
  }
  set candidates [lsort -real -index 0 $candidates]

  # With none early enough, the branch from the feed point that promises
  # the earliest arrival is tried too.
  if {[lindex $earliest 0] < 0} {
    lappend candidates $earliest
  }
  set prefix [string map {. _ [ _ ] _ \\ {}} $inst_name]_clock
  set pin $inst_name/$pin_name
  set nearest ""
  set least -1e9
  set tries 0
  foreach candidate $candidates {
    lassign $candidate short distance driver
    if {$short < $least} {
      continue
    }
    if {[incr tries] > 6} {
      break
    }
    lassign $driver net driver_x driver_y arrival
    set buffers [build_branch $iterm $driver $wanted $prefix $reach]
    set error [expr {[pin_arrival $pin] - $wanted}]
    say [format "%s fed from %s (%.1f ps, %.0f um away) through %d buffers: %.1f ps off" \
      $pin [$net getName] $arrival [to_microns $distance] [llength $buffers] $error]
    if {abs($error) <= $tolerance} {
      return $error
    }
    if {$nearest eq "" || abs($error) < abs([lindex $nearest 0])} {
      set nearest [list $error $driver]
    }
    remove_branch $iterm $buffers $net

    # A late branch asks the next feed point for that much more time.
    if {$error > 0} {
      set least [expr {max($least, $short + $error)}]
    }
  }
  lassign $nearest error driver
  build_branch $iterm $driver $wanted $prefix $reach
  set error [expr {[pin_arrival $pin] - $wanted}]
  say [format "%s fed again from %s: %.1f ps off" $pin [[lindex $driver 0] getName] $error]
  return $error
}

# the mean latest arrival of a list of pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Registers behind each core_clk clock gate, as a dict of gate name to
# clock pins
proc gated_register_pins {} {
  set groups [dict create]
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        dict lappend groups [$inst getName] $pin
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return $groups
}

# Balance the gated branches. The tree builder balances the gates with
# delay buffers above them, coarsely, and their registers' means spread over
# about 100 ps. A gate whose registers are more than the window before the
# mean of all registers gets small buffers, as many as the time it lacks
# calls for at about 18 ps each, all such gates at once. They go below the
# gate, between its output and its loads, where they are still while the
# gate is shut, if the gate's enable keeps the margin of setup slack at the
# slow corner once its clock comes that much earlier. Otherwise they go
# above it, at its clock pin, beside it. Above the gates, 103 such buffers
# drew 0.32 mW at a clock activity of 1 in every cycle of random payload and
# idle (runs/coati_sme_power.rst). A gate whose registers are later than the
# window loses one such buffer if it has one, below it first, or moves one
# level up the tree, onto the net that feeds its buffer. A level is 30 to
# 40 ps, so a move that overshoots the window takes small buffers back at
# once for the time that the level's buffer gave over the gate's lateness.
# The mean is taken once, before the first round, so that the rounds close
# in on one arrival; four rounds at most, each measured afresh.
set gate_window [setting COATI_GATE_WINDOW]
set enable_margin [setting COATI_GATE_ENABLE_MARGIN]
set small [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
source flow/lib/clock_repair.tcl

# A delay buffer below a gate, between its output and all of its loads,
# beside the gate
proc gate_delay_below {gate name} {
  set inst [[block] findInst $gate]
  set net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  buffer_loads $net $loads BUFx4_ASAP7_75t_L $name [$inst getLocation]
}

# The delay buffer right below a gate, or "" if it has none
proc gate_below_buffer {gate} {
  set net [[[[block] findInst $gate] findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match *_below_* [[[lindex $loads 0] getInst] getName]]} {
    return [[lindex $loads 0] getInst]
  }
  return ""
}

# Take a delay buffer below a gate out again
proc gate_remove_below {buffer} {
  set feed [[$buffer findITerm A] getNet]
  set branch [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$branch getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  odb::dbNet_destroy $branch
}

# distance in dbu from the driver of a net to a pin
proc feed_distance {net iterm} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$iterm getAvgXY] found x y
  return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
}

# A gate's clock pin whose slew at the slow corner is over the limit gets a
# buffer of its own beside it, before the balance, which then counts its
# delay. The tree builder drove one gate from a leaf buffer 128 um away,
# 115 ps of slew, hidden until then by the balance buffer beside the gate.
estimate_parasitics -placement
set slow_gates {}
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && \
      [get_property [get_pins [$inst getName]/CLK] slew_max] > [setting COATI_ECO_CLOCK_SLEW]} {
    lappend slow_gates $inst
  }
}
set count 0
foreach inst $slow_gates {
  set clock [$inst findITerm CLK]
  buffer_loads [$clock getNet] [list $clock] [setting COATI_ECO_CLOCK_BUFFER] "gate_clock_[incr count]" [$inst getLocation]
}
say "[llength $slow_gates] clock gate pins over [setting COATI_ECO_CLOCK_SLEW] ps at the slow corner get a buffer each"

set groups [gated_register_pins]
estimate_parasitics -placement
set all_mean [mean_arrival [all_registers -clock core_clk -edge_triggered -clock_pins]]
set below_count 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set early 0
  set late 0
  set worst 0.0
  dict for {gate pins} $groups {
    set error [expr {[mean_arrival $pins] - $all_mean}]
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) <= $gate_window} {
      continue
    }
    set clock [[[block] findInst $gate] findITerm CLK]
    set location [[$clock getInst] getLocation]
    set prefix [string map {. _ [ _ ] _ \\ {}} $gate]
    if {$error < 0} {
      set count [expr {max(1, int(round(-$error / 18.0)))}]
      set slack [get_property [get_pins $gate/ENA] slack_max]
      if {$slack - 18.0 * $count >= $enable_margin} {
        for {set index 0} {$index < $count} {incr index} {
          gate_delay_below $gate ${prefix}_below_${round}_$index
          incr below_count
        }
      } else {
        for {set index 0} {$index < $count} {incr index} {
          branch_buffer [$clock getNet] $clock $small ${prefix}_delay_${round}_$index $location
        }
      }
      incr early
    } else {
      set below [gate_below_buffer $gate]
      if {$below ne ""} {
        gate_remove_below $below
        incr below_count -1
        incr late
        continue
      }
      set driver [[$clock getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set feed [[[$driver getInst] findITerm A] getNet]
      if {[string match *_delay_* [[$driver getInst] getName]]} {
        remove_branch $clock [list [$driver getInst]] $feed
      } elseif {[llength [$feed getBTerms]]} {
        continue
      } elseif {[feed_distance $feed $clock] > [to_dbu [setting COATI_CLOCK_PIN_REACH]]} {
        # A gate moved up onto a driver 128 um away had 115 ps of slew at
        # its clock pin in a trial; such a gate stays late.
        continue
      } else {
        set level [expr {[get_property [get_pins $gate/CLK] arrival_max_rise] \
          - [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]}]
        $clock disconnect
        $clock connect $feed
        set count [expr {int(round(($level - $error) / 18.0))}]
        if {$level - $error > $gate_window} {
          for {set index 0} {$index < $count} {incr index} {
            branch_buffer [$clock getNet] $clock $small ${prefix}_delay_${round}_$index $location
          }
        }
      }
      incr late
    }
  }
  say [format "gate balance, round %d: gated branches within %.1f ps of %.1f ps, %d early and %d late moved, %d delay buffers below gates" \
    $round $worst $all_mean $early $late $below_count]
  if {!$early && !$late} {
    break
  }
}

# the registers' mean and the wanted arrivals once the gates are balanced
estimate_parasitics -placement
set mean [mean_arrival [all_registers -clock core_clk -edge_triggered -clock_pins]]
set partition_target [expr {$mean - $inside}]
set sram_target [expr {$mean - [setting COATI_SRAM_CLOCK_LEAD]}]
say [format "registers' mean arrival %.1f ps after the gate balance: partition pins wanted at %.1f ps, SRAM pins at %.1f ps" \
  $mean $partition_target $sram_target]

# Partitions, then SRAMs. A partition's pin drives the buffer at the root
# of its own tree, and its branch gets no buffer beside the pin: the far
# partitions' pins are wanted about 260 ps after the port, and one more
# stage left partition 3's pin 43.6 ps late on commit 7528c43.
# A partition pin that no feed point reaches in time keeps the earliest
# branch found, and the tree step says how late it is: the core_clk port
# stands at the west edge, about 510 um of wire from partition 3's pin, and
# the partition's own tree takes 285 ps at the slow corner. Its registers
# are then that much after the top's, which the timing repair after the
# tree sees through the partition's views. An early pin is an error.
set pin_reach [to_dbu [setting COATI_CLOCK_PIN_REACH]]
set no_pin_buffer [to_dbu 1e6]
set worst 0.0
set worst_late 0.0
foreach entry $::coati_partition_clocks {
  lassign $entry inst_name pin_name
  set error [hang_clock_pin $inst_name $pin_name $partition_target $drivers [setting COATI_CLOCK_PIN_TOLERANCE] $no_pin_buffer]
  if {$error < -[setting COATI_CLOCK_PIN_TOLERANCE]} {
    error "partition clock pin $inst_name/$pin_name is [format %.1f [expr {-$error}]] ps early"
  }
  if {$error > [setting COATI_CLOCK_PIN_TOLERANCE]} {
    say [format "partition clock pin %s/%s is %.1f ps late: no feed point reaches it earlier" $inst_name $pin_name $error]
    set worst_late [expr {max($worst_late, $error)}]
  } else {
    set worst [expr {max($worst, abs($error))}]
  }
}
foreach entry $::coati_macro_clocks {
  lassign $entry inst_name pin_name
  set error [hang_clock_pin $inst_name $pin_name $sram_target $drivers [setting COATI_SRAM_CLOCK_TOLERANCE] $pin_reach]
  if {abs($error) > [setting COATI_SRAM_CLOCK_TOLERANCE]} {
    error "SRAM clock pin $inst_name/$pin_name is $error ps off"
  }
  set worst [expr {max($worst, abs($error))}]
}
say [format "partition and SRAM clock pins within %.1f ps of their wanted arrivals, partition pins that no feed point reaches in time at most %.1f ps late" $worst $worst_late]

# Registers on the ungated core_clk tree hang on the tree builder's own
# register tree, whose long leaf wires clocked the ingress's capture
# register from 55 ps before the registers' mean to 63 ps after it. Each
# group of them on one net whose mean lies outside the window gets a
# buffer beside it, hung on a branch of its own as the partitions' pins
# are, so that the group lands at the mean.
source flow/lib/clock_repair.tcl
set window [setting COATI_UNGATED_WINDOW]

# Slow register clock pins get a buffer of their own first, so that the
# groups below also bring those buffers' registers to the mean. A buffer
# added after them had clocked three of the ingress's capture registers
# 70 ps after the mean, and their port paths took the most hold buffers.
estimate_parasitics -placement
buffer_slow_clock_pins [setting COATI_ECO_CLOCK_BUFFER] [setting COATI_ECO_CLOCK_SLEW] tree_clock

set of_clock [dict create]
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  dict set of_clock [get_full_name $pin] 1
}
set master [[ord::get_db] findMaster [setting COATI_MACRO_CLOCK_BUFFER]]
set count 0
estimate_parasitics -placement
dict for {name pins} [ungated_register_pins] {
  set clocked {}
  foreach pin $pins {
    if {[dict exists $of_clock [get_full_name $pin]]} {
      lappend clocked $pin
    }
  }
  if {![llength $clocked]} {
    continue
  }
  set arrival [mean_arrival $clocked]
  if {abs($arrival - $mean) <= $window} {
    continue
  }
  set iterms [lmap pin $clocked {sta::sta_to_db_pin $pin}]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set n [llength $iterms]
  set center [list [expr {$x / $n}] [expr {$y / $n}]]
  incr count

  # A group that is early by little gets small delay buffers beside it, one
  # at a time until it is less than half a buffer's delay early. A branch of
  # its own costs repeaters all the way from its feed point, and 37 such
  # repeaters drew 0.30 mW in every cycle (runs/coati_sme_power.rst).
  if {$arrival < $mean && $mean - $arrival <= [setting COATI_UNGATED_DELAY_REACH]} {
    set net [[lindex $iterms 0] getNet]
    set loads $iterms
    set index 0
    set before [mean_arrival $clocked]
    while {[mean_arrival $clocked] < $mean - 9.0 && $index < 8} {
      set before [mean_arrival $clocked]
      set buffer [buffer_loads $net $loads BUFx4_ASAP7_75t_L "ungated_delay_${count}_$index" $center]
      set loads [list [$buffer findITerm A]]
      incr index
      estimate_parasitics -placement
    }
    # The last buffer is sized, or taken out, to land nearest the mean: one
    # BUFx4 beside ten registers gave 42 ps.
    if {$index} {
      set choice ""
      foreach size {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set error [expr {abs([mean_arrival $clocked] - $mean)}]
        if {$choice eq "" || $error < [lindex $choice 0]} {
          set choice [list $error $size]
        }
      }
      if {abs($before - $mean) < [lindex $choice 0]} {
        set feed [[$buffer findITerm A] getNet]
        set branch [[$buffer findITerm Y] getNet]
        set below {}
        foreach iterm [$branch getITerms] {
          if {![$iterm isOutputSignal]} {
            lappend below $iterm
          }
        }
        odb::dbInst_destroy $buffer
        foreach iterm $below {
          $iterm disconnect
          $iterm connect $feed
        }
        odb::dbNet_destroy $branch
        incr index -1
      } else {
        $buffer swapMaster [[ord::get_db] findMaster [lindex $choice 1]]
      }
      estimate_parasitics -placement
    }
    say [format "%d ungated registers on %s delayed from %.1f to %.1f ps against a mean of %.1f ps by %d buffers" \
      $n $name $arrival [mean_arrival $clocked] $mean $index]
    continue
  }
  set buffer [buffer_loads [[lindex $iterms 0] getNet] $iterms [$master getName] "ungated_clock_$count" $center]
  estimate_parasitics -placement
  set input [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
  set wanted [expr {$input + $mean - [mean_arrival $clocked]}]
  hang_clock_pin [$buffer getName] A $wanted $drivers $window $pin_reach
  estimate_parasitics -placement
  say [format "%d ungated registers on %s moved from %.1f to %.1f ps against a mean of %.1f ps" \
    $n $name $arrival [mean_arrival $clocked] $mean]
}

# Remove clock buffers that drive nothing. A slow pins' buffer whose
# registers all moved to a branch is one, and so is a tree buffer whose
# gates all moved up a level in the gate balance. Those still toggle in
# every cycle, idle too. A buffer emptied by a removal goes in the next pass.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [[block] getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
say "removed $removed clock buffers without loads"

# Every register clock pin whose edge is still slow gets a buffer of its own.
estimate_parasitics -placement
buffer_slow_clock_pins [setting COATI_ECO_CLOCK_BUFFER] [setting COATI_ECO_CLOCK_SLEW] late_clock

# The shared step below hangs nothing more.
set ::coati_macro_gates {}
source flow/lib/post_cts.tcl

# Test mode is constant in every mode, and the constraints hold it by case
# analysis, which makes the global-route repair skip its net. It is freed
# here, with no timing, so that repair buffers it. Sign-off holds it again.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
