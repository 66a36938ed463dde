# Scan chain stitching

source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/setup.tcl
source flow/lib/scan.tcl

load_design 3_place.odb 3_place.sdc

set chains [setting COATI_SCAN_CHAINS]
set band [setting COATI_SCAN_BAND]
set port_buffer [setting COATI_SCAN_PORT_BUFFER]
set db [ord::get_db]

# check the swap after the floorplan
set flops [scan_flops]

set enable [[[block] findBTerm scan_en] getNet]
set off_enable 0
foreach flop $flops {
  if {[[$flop findITerm SE] getNet] ne $enable} {
    incr off_enable
  }
}
set gates 0
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    if {[[$inst findITerm SE] getNet] ne $enable} {
      incr off_enable
    }
  }
}
if {$off_enable} {
  error "$off_enable scan enables or clock gate test enables are not on scan_en"
}
say "scan_en reaches every flop's SE and the SE of all $gates clock gates"

# Flops that share a clock gate stay together in a chain, so that the
# shift path between neighbours sees little clock skew and needs no hold
# buffer. Groups are split west and east into the chains by centroid.
set groups {}
foreach flop $flops {
  dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
}
set by_x {}
dict for {clock members} $groups {
  lappend by_x [list [lindex [centroid $members] 0] $members]
}
set by_x [lsort -real -index 0 $by_x]
set total [llength $flops]
set die_top [lindex [die_box] 3]
say "[dict size $groups] clock groups"

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set master [$db findMaster $port_buffer]
if {$master eq "NULL"} {
  error "scan port buffer $port_buffer is not loaded"
}
set removed_ties 0

set next_group 0
set assigned 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set target [expr {($chain + 1) * $total / $chains}]
  set chain_groups {}
  while {$next_group < [llength $by_x]} {
    set members [lindex $by_x $next_group 1]
    set after [expr {$assigned + [llength $members]}]
    if {$chain < $chains - 1 && [llength $chain_groups]
        && abs($after - $target) > abs($assigned - $target)} {
      break
    }
    lappend chain_groups $members
    set assigned $after
    incr next_group
  }

  # Run down the groups away from the die's middle and back up the near
  # ones, so that both ends of the chain lie near the scan ports.
  set xs [lsort -real [lmap members $chain_groups {lindex [centroid $members] 0}]]
  set split [lindex $xs [expr {[llength $xs] / 2}]]
  set outer {}
  set inner {}
  foreach members $chain_groups {
    lassign [centroid $members] x y
    set away [expr {$chain == 0 ? $x < $split : $x >= $split}]
    if {$away} {
      lappend outer [list $y $members]
    } else {
      lappend inner [list $y $members]
    }
  }
  set route [concat [lsort -real -decreasing -index 0 $outer] [lsort -real -index 0 $inner]]

  set in_port [[block] findBTerm "scan_in\[$chain\]"]
  set out_port [[block] findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set in_box [$in_port getBBox]
  set point [list [to_microns [$in_box xMin]] $die_top]
  set order {}
  foreach entry $route {
    set part [group_order [lindex $entry 1] $band $point]
    lappend order {*}$part
    set point [centre [lindex $part end]]
  }

  # input port buffer to the first flop
  set in_buffer [odb::dbInst_create [block] $master "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create [block] "scan_chain_${chain}_in"]
  [$in_buffer findITerm Y] connect $previous
  place_near $in_buffer [to_microns [$in_box xMin]] [expr {$die_top - 2.0}]

  # QN of each flop into SI of the next
  lassign [link_chain $chain $order $previous [list [to_microns [$in_box xMin]] $die_top]] \
    previous ties length last_xy
  incr removed_ties $ties

  # Replace the RTL's constant on scan_out with the last flop, through
  # a buffer at the port.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
    }
    $iterm disconnect
    odb::dbInst_destroy $driver
  }
  set out_buffer [odb::dbInst_create [block] $master "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  set out_box [$out_port getBBox]
  place_near $out_buffer [to_microns [$out_box xMin]] [expr {$die_top - 2.0}]
  set length [expr {$length + abs([to_microns [$out_box xMin]] - [lindex $last_xy 0]) \
    + abs($die_top - [lindex $last_xy 1])}]

  set summary [format "chain %d: %d flops, %s to %s, about %.0f um of wire" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName] $length]
  say $summary
  puts $report $summary
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
}
close $report
say "removed $removed_ties tie cells from the scan inputs"

# Put a port buffer on scan_en and let the resizer build its tree. The
# functional constraints hold scan_en at 0, under which the resizer leaves
# the net alone, so the case analysis is lifted in this session.
set enable_buffer [odb::dbInst_create [block] $master scan_en_buffer]
set enable_tree [odb::dbNet_create [block] scan_en_tree]
foreach iterm [$enable getITerms] {
  $iterm disconnect
  $iterm connect $enable_tree
}
[$enable_buffer findITerm A] connect $enable
[$enable_buffer findITerm Y] connect $enable_tree
set enable_box [[[block] findBTerm scan_en] getBBox]
place_near $enable_buffer [to_microns [$enable_box xMin]] [expr {$die_top - 2.0}]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
say "scan_en drives [llength [$enable_tree getITerms]] pins after its port buffer"

# legalize the new buffers
detailed_placement
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/3_scan.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/3_scan.sdc
say "done"
