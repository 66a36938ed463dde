# Engine scan chain stitching

source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/setup.tcl
source flow/lib/scan.tcl

load_design 3_place.odb 3_place.sdc

# Split the large clock gates ahead of the clock tree, here, so that the
# chains keep each copy's registers together. A chain that ran over a gate
# split later crossed between its copies at every band: 840 of its steps
# joined registers of different gates, and 633 of them needed hold buffers
# (runs/coati_sme_clock_tree.rst).
source flow/lib/clock_gates.tcl
split_clock_gates [setting COATI_GATE_SINKS]

set band [setting COATI_SCAN_BAND]
set tile [setting COATI_SCAN_TILE]
set port_buffer [setting COATI_SCAN_PORT_BUFFER]
set passing [setting COATI_SCAN_PASSING_CHAINS]
set domains [setting COATI_SCAN_DOMAINS]
set synchronizers [setting COATI_SCAN_SYNCHRONIZERS]
set db [ord::get_db]

# A point 2 um inside the die from a port, and the port's edge
proc inside_port {bterm} {
  lassign [die_box] left bottom right top
  set box [$bterm getBBox]
  set x [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set gaps [list [list left [expr {$x - $left}]] [list right [expr {$right - $x}]] \
    [list bottom [expr {$y - $bottom}]] [list top [expr {$top - $y}]]]
  set edge [lindex [lsort -real -index 1 $gaps] 0 0]
  switch $edge {
    left {set x [expr {$left + 2.0}]}
    right {set x [expr {$right - 2.0}]}
    bottom {set y [expr {$bottom + 2.0}]}
    top {set y [expr {$top - 2.0}]}
  }
  return [list $x $y $edge]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

# Clock port and count of inversions behind a clock pin, through clock
# gates, buffers and inverters
proc clock_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName] has an open clock"
    }
    set port [input_port_of $net]
    if {$port ne ""} {
      return [list $port $inversions]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      incr inversions [is_inverter $inst]
      set net [[single_input $inst] getNet]
    } else {
      error "clock net [$net getName] is driven by [$inst getName], not a gate, buffer or inverter"
    }
  }
}

# Input port behind a net through buffers only, or ""
proc buffered_port {net} {
  while {$net ne "NULL"} {
    set port [input_port_of $net]
    if {$port ne ""} {
      return $port
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    set net [[single_input [$driver getInst]] getNet]
  }
  return ""
}

# Flop whose QN reaches a pin through buffers and inverters, or ""
proc feeding_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_buffer $inst] && ![is_inverter $inst]} {
      return ""
    }
    set net [[single_input $inst] getNet]
  }
  return ""
}

# Follow a net through single buffers to the one pin or port that it
# drives. Returns {object buffers}, the object an ITerm or a BTerm.
proc buffered_path {net} {
  set buffers 0
  while {1} {
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set iterm
    }]
    set ports [lmap bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} { continue }
      set bterm
    }]
    if {[llength $loads] + [llength $ports] != 1} {
      return [list "" $buffers]
    }
    if {[llength $ports]} {
      return [list [lindex $ports 0] $buffers]
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer $inst]} {
      return [list [lindex $loads 0] $buffers]
    }
    set net [[driver_of_inst $inst] getNet]
    incr buffers
  }
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# check the swap after the floorplan
set flops [scan_flops]

# check scan_en on every SE and on the partitions
set enable [[[block] findBTerm scan_en] getNet]
set off_enable {}
set gates 0
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name] || [string match ICG* $name]} {
    incr gates [string match ICG* $name]
    if {[buffered_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend off_enable [$inst getName]
    }
  }
}
set partitions [macro_instances]
set partitions [lmap inst $partitions {
  if {[$inst findITerm scan_en] eq "NULL"} { continue }
  set inst
}]
foreach inst $partitions {
  foreach pin {scan_en test_mode} {
    if {[buffered_port [[$inst findITerm $pin] getNet]] ne $pin} {
      lappend off_enable "[$inst getName]/$pin"
    }
  }
}
if {[llength $off_enable]} {
  error "[llength $off_enable] scan enables, clock gate test enables or partition test pins\
    are not on their ports, first [lrange $off_enable 0 4]"
}
say "scan_en reaches every flop's SE, the SE of all $gates clock gates and\
  the scan_en and test_mode pins of [llength $partitions] partitions"

# Check that each chain through a partition is a plain connection at the
# top, with buffers only from scan_in to the partition and from the
# partition to scan_out.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
if {$passing} {
  if {![llength $partitions]} {
    error "$passing chains should pass through partitions, but there are none"
  }
  set partition_pins [lmap mterm [[[lindex $partitions 0] getMaster] getMTerms] {$mterm getName}]
  set per_partition [llength [lsearch -all -glob $partition_pins "scan_in\\\[*"]]
}
set used {}
for {set chain 0} {$chain < $passing} {incr chain} {
  set bit [expr {$chain % $per_partition}]
  lassign [buffered_path [[[block] findBTerm "scan_in\[$chain\]"] getNet]] iterm in_buffers
  if {$iterm eq "" || ![string match *dbITerm $iterm] || ![[[$iterm getInst] getMaster] isBlock]
      || [[$iterm getMTerm] getName] ne "scan_in\[$bit\]"} {
    error "scan_in\[$chain\] does not reach a partition's scan_in\[$bit\] through buffers only"
  }
  set inst [$iterm getInst]
  if {$bit > 0 && [$inst getName] ne [lindex $used end]} {
    error "chains [expr {$chain - 1}] and $chain pass through different partitions"
  }
  if {$bit == 0 && [$inst getName] in $used} {
    error "chain $chain passes through [$inst getName] again"
  }
  lappend used [$inst getName]

  lassign [buffered_path [[$inst findITerm "scan_out\[$bit\]"] getNet]] bterm out_buffers
  if {$bterm eq "" || ![string match *dbBTerm $bterm] || [$bterm getName] ne "scan_out\[$chain\]"} {
    error "[$inst getName]/scan_out\[$bit\] does not reach scan_out\[$chain\] through buffers only"
  }
  set summary "chain $chain: [$inst getName] scan_in\[$bit\] to scan_out\[$bit\],\
    with $in_buffers and $out_buffers buffers before and after it and no top flops"
  say $summary
  puts $report $summary
}

# Pair each synchronizer's first stage with the flop that its QN feeds.
# A first stage is a flop under the synchronizer's name whose D comes from
# no other flop under that name.
set next_stage {}
set stages {}

# Synchronizer instances are named u_sync or u_*_sync, so a flop under an
# unlisted one shows that the setting has fallen behind the RTL.
foreach flop $flops {
  set path [split [$flop getName] .]
  if {[llength $path] > 1 && [regexp {^u_([a-z_]*_)?sync$} [lindex $path end-1]]} {
    set prefix [join [lrange $path 0 end-1] .]
    if {$prefix ni $synchronizers} {
      error "[$flop getName] lies under $prefix, which is not in COATI_SCAN_SYNCHRONIZERS"
    }
  }
}

foreach prefix $synchronizers {
  set members [lmap flop $flops {
    if {![string match "$prefix.*" [$flop getName]]} { continue }
    set flop
  }]
  set firsts [lmap flop $members {
    if {[feeding_flop [$flop findITerm D]] in $members} { continue }
    set flop
  }]
  if {![llength $firsts]} {
    error "synchronizer $prefix has no first stage among [llength $members] flops"
  }
  foreach first $firsts {
    set seconds [lmap flop $flops {
      if {[feeding_flop [$flop findITerm D]] ne $first} { continue }
      set flop
    }]
    if {[llength $seconds] != 1} {
      error "[$first getName] feeds [llength $seconds] flops, not one second stage"
    }
    set second [lindex $seconds 0]
    if {[clock_source [$first findITerm CLK]] ne [clock_source [$second findITerm CLK]]} {
      error "[$first getName] and [$second getName] are on different clocks"
    }
    dict set next_stage $first $second
    lappend stages $first $second
  }
  foreach flop $members {
    if {$flop ni $stages} {
      error "[$flop getName] lies under synchronizer $prefix but is no stage of it"
    }
  }
  set summary "synchronizer $prefix: [llength $firsts] first stages, each followed by its second"
  say $summary
  puts $report $summary
}
set seconds [dict values $next_stage]

# sort the flops into the chains by clock, on the rising edge only
set members {}
foreach flop $flops {
  lassign [clock_source [$flop findITerm CLK]] port inversions
  if {![dict exists $domains $port]} {
    error "[$flop getName] is clocked by $port, which has no chain"
  }
  if {$inversions % 2} {
    error "[$flop getName] is clocked on the falling edge of $port, which its chain would reach\
      only through a lockup latch"
  }
  dict lappend members [dict get $domains $port] $flop
}
set summary "every flop is clocked on the rising edge of [join [dict keys $domains] { or }],\
  so no chain changes clock or edge and no lockup latch is needed"
say $summary
puts $report $summary

# Replace the RTL's constant on a scan output with a port buffer. The tie
# cell goes, and so does any buffer between it and the port.
proc free_scan_output {port master chain} {
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      error "[$port getName] shares its net with [[$iterm getInst] getName]"
    }
  }
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {![string match TIE* $cell] && ![is_buffer $inst]} {
      error "[$port getName] is driven by [$inst getName] ($cell), not a tie cell"
    }
    set upstream ""
    if {[is_buffer $inst]} {
      set upstream [[single_input $inst] getNet]
    }
    odb::dbInst_destroy $inst
    if {$net ne [$port getNet]} {
      odb::dbNet_destroy $net
    }
    if {$upstream eq "" || $upstream eq "NULL" || [llength [$upstream getITerms]] > 1} {
      break
    }
    set net $upstream
  }
  set buffer [odb::dbInst_create [block] $master "scan_out_buffer_$chain"]
  [$buffer findITerm Y] connect [$port getNet]
  lassign [inside_port $port] x y
  place_near $buffer $x $y
  return $buffer
}

# Stitch one chain from its ports through the given flops. Flops that
# share a clock net stay together, so that the shift path between
# neighbours sees little clock skew. Flops straight on the clock port are
# grouped by tile instead, since they spread over the whole band. The
# chain runs out from the port edge along the half of the groups farther
# from the ports and back along the nearer half.
proc stitch_chain {chain flops} {
  global band tile next_stage seconds report master
  set in_port [[block] findBTerm "scan_in\[$chain\]"]
  set out_port [[block] findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  lassign [inside_port $in_port] in_x in_y edge
  set along [expr {$edge in {left right} ? 0 : 1}]
  set across [expr {1 - $along}]
  set outward [expr {$edge in {left bottom} ? 1 : -1}]

  # group by clock net, or by tile on the clock port
  set groups {}
  foreach flop $flops {
    if {$flop in $seconds} {
      continue
    }
    set net [[$flop findITerm CLK] getNet]
    set key [$net getName]
    if {[input_port_of $net] ne ""} {
      lassign [centre $flop] x y
      append key [format "/%d_%d" [expr {int(floor($x / $tile))}] [expr {int(floor($y / $tile))}]]
    }
    dict lappend groups $key $flop
  }

  # out along the far half, back along the near half
  set entries {}
  dict for {key group} $groups {
    lappend entries [list [centroid $group] $group]
  }
  set middle [lindex [lsort -real [lmap entry $entries {lindex $entry 0 $across}]] \
    [expr {[llength $entries] / 2}]]
  set near_side [expr {[lindex [list $in_x $in_y] $across] >= $middle}]
  set out {}
  set back {}
  foreach entry $entries {
    set position [expr {$outward * [lindex $entry 0 $along]}]
    if {([lindex $entry 0 $across] >= $middle) == $near_side} {
      lappend back [list $position [lindex $entry 1]]
    } else {
      lappend out [list $position [lindex $entry 1]]
    }
  }
  set route [concat [lsort -real -index 0 $out] [lsort -real -decreasing -index 0 $back]]

  # serpentine through each group, each second stage after its first
  set point [list $in_x $in_y]
  set order {}
  foreach entry $route {
    set part [group_order [lindex $entry 1] $band $point]
    foreach flop $part {
      lappend order $flop
      if {[dict exists $next_stage $flop]} {
        lappend order [dict get $next_stage $flop]
      }
    }
    set point [centre [lindex $part end]]
  }
  if {[llength $order] != [llength $flops]} {
    error "chain $chain orders [llength $order] of [llength $flops] flops"
  }

  # Move the last flop that is no synchronizer stage to the end, so that
  # scan_out never comes from a synchronizer.
  set synchronizer_stages [concat [dict keys $next_stage] $seconds]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $order $index] ni $synchronizer_stages} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer stages"
  }
  set moved [expr {[llength $order] - 1 - $index}]
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  # input port buffer to the first flop
  set in_buffer [odb::dbInst_create [block] $master "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create [block] "scan_chain_${chain}_in"]
  [$in_buffer findITerm Y] connect $previous
  place_near $in_buffer $in_x $in_y

  # QN of each flop into SI of the next
  lassign [link_chain $chain $order $previous [list $in_x $in_y]] previous removed_ties length last_xy

  # last flop to the output port buffer
  set out_buffer [free_scan_output $out_port $master $chain]
  [$out_buffer findITerm A] connect $previous
  set length [expr {$length + [distance [lrange [inside_port $out_port] 0 1] $last_xy]}]

  set summary [format "chain %d: %d flops in %d groups, %s to %s, about %.0f um of wire" \
    $chain [llength $order] [dict size $groups] [[lindex $order 0] getName] \
    [[lindex $order end] getName] $length]
  say $summary
  say "chain $chain: $removed_ties tie cells removed from scan inputs,\
    $moved synchronizer stages stepped over at the end"
  puts $report $summary
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
}

# stitch the top's own chains
set master [$db findMaster $port_buffer]
if {$master eq "NULL"} {
  error "scan port buffer $port_buffer is not loaded"
}
dict for {chain chain_flops} [lsort -stride 2 -integer -index 0 $members] {
  stitch_chain $chain $chain_flops
}
close $report

# Put a port buffer on scan_en and build its tree: a buffer beside each
# patch of at most COATI_SCAN_ENABLE_FANOUT enable pins, then a buffer over
# each patch of those, up to the port buffer. The resizer's own repair drew
# a chain of 35 buffers across the top, 3.7 ns long, for the 8,700 pins
# (runs/coati_sme_backend.rst). Repair then sizes the tree. The functional
# constraints hold scan_en at 0, under which the resizer leaves the net
# alone, so the case analysis is lifted in this session. The written
# constraints keep it lifted, as the partition's do, so that repair after
# the clock tree sees the shift paths.
set enable_port [[block] findBTerm scan_en]
set enable_buffer [odb::dbInst_create [block] $master scan_en_buffer]
set enable_tree [odb::dbNet_create [block] scan_en_tree]
foreach iterm [$enable getITerms] {
  $iterm disconnect
  $iterm connect $enable_tree
}
[$enable_buffer findITerm A] connect $enable
[$enable_buffer findITerm Y] connect $enable_tree
lassign [inside_port $enable_port] x y
place_near $enable_buffer $x $y

set fanout [setting COATI_SCAN_ENABLE_FANOUT]
set tree_master [$db findMaster [setting COATI_SCAN_ENABLE_BUFFER]]
set loads {}
foreach iterm [$enable_tree getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found load_x load_y
  lappend loads [list $iterm $load_x $load_y]
}
set level 0
set tree_buffers 0
while {[llength $loads] > $fanout} {
  incr level
  set next {}
  foreach patch [split_sinks $loads $fanout] {
    set buffer [odb::dbInst_create [block] $tree_master "scan_en_tree_${level}_[incr tree_buffers]"]
    set net [odb::dbNet_create [block] "[$buffer getName]_net"]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_tree
    set patch_x 0.0
    set patch_y 0.0
    foreach sink $patch {
      lassign $sink iterm load_x load_y
      $iterm disconnect
      $iterm connect $net
      set patch_x [expr {$patch_x + $load_x}]
      set patch_y [expr {$patch_y + $load_y}]
    }
    set patch_x [expr {round($patch_x / [llength $patch])}]
    set patch_y [expr {round($patch_y / [llength $patch])}]
    $buffer setLocation $patch_x $patch_y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $patch_x $patch_y]
  }
  say "scan_en tree level $level: [llength $next] buffers over [llength $loads] pins"
  set loads $next
}

unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
say "scan_en drives [llength $loads] pins after its port buffer, through $tree_buffers tree buffers in $level levels"

# legalize the new buffers
detailed_placement
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/3_scan.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/3_scan.sdc
say "done"
