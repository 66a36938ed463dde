# The top's hold pass by threshold voltage, with a margin of its own on
# the paths that a partition launches
#
# The top times each partition by its Liberty view, whose clock-to-output
# tables state the partition's latest arrival at each output, while hold
# needs the earliest. At FF, report_data[16] of the partition reads
# 204.6 ps at 2.88 fF in the view; the partition alone reaches it at
# 188.7 ps at the earliest and 200.9 ps at the latest (its clock tree
# 133.3 and 143.3 ps). In the builds of commits 7974bf7, b6e0898 and
# 44795a8 a path from that output that the top read at +13.3 ps missed
# hold by 1.0 ps in flat timing of both final netlists
# (runs/coati_sme_backend.rst). The top's own hold margin covers its own
# paths; the paths that a partition launches are taken on to that margin
# plus COATI_VT_PARTITION_HOLD_EXTRA, the gap that flat timing showed.
#
# The ordinary hold pass of flow/lib/vt_eco.tcl runs first, in this
# session, and leaves its swaps made here and listed. The two rounds after
# it see only hold paths that start at a partition's output, by false
# paths set in this session alone, and append their swaps to the same
# list, so that the apply and check passes take them all. Cells that the setup pass
# protected stay protected.

source flow/lib/vt_eco.tcl

set extra [setting COATI_VT_PARTITION_HOLD_EXTRA]
set partition_margin [expr {$hold_margin + $extra}]

set partitions [get_cells * -filter "ref_name == coati_matcher"]
if {[llength $partitions] != 4} {
  error "expected 4 partition instances, found [llength $partitions]"
}
set launch_pins [get_pins -of_objects $partitions -filter "is_clock == 1"]
if {[llength $launch_pins] != 4} {
  error "expected one clock pin on each partition, found [llength $launch_pins]: [get_full_name $launch_pins]"
}

# the worst hold path from a partition, as "slack start end"
proc partition_worst {} {
  set paths [find_timing_paths -path_delay min -from $::launch_pins -group_path_count 1]
  if {![llength $paths]} {
    error "no hold path from the partitions' clock pins"
  }
  set path [lindex $paths 0]
  return [format "%.1f ps, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
say "worst hold path from a partition after the hold pass: [partition_worst]"

# Only the paths that a partition launches count for the rest of this
# session: every other startpoint is false for hold here. A path from a
# partition starts at one of its output pins.
set launch_names [lmap pin $launch_pins {get_full_name $pin}]
foreach group [list [all_inputs] [all_registers -clock_pins]] {
  set others [lmap pin $group {
    if {[get_full_name $pin] in $launch_names} continue
    set pin
  }]
  if {[llength $others]} {
    set_false_path -hold -from $others
  }
}
proc from_partition {path} {
  set start [get_property $path startpoint]
  if {[catch {get_cells -of_objects $start} cell] || $cell eq ""} {
    return 0
  }
  return [expr {[get_property $cell ref_name] eq "coati_matcher"}]
}
set found 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $partition_margin] {
  if {![from_partition $path]} {
    error "a hold path under [format %.1f $partition_margin] ps starts outside the partitions:\
      [get_full_name [get_property $path startpoint]]"
  }
  incr found
}
say "$found endpoints have a hold path from a partition under [format %.1f $partition_margin] ps"

# Two rounds, since a round takes each cell one flavour slower at most:
# the second takes on cells that the first left short.
set swaps {}
foreach round {1 2} {
  set more [swap_paths min $partition_margin slower $protected]
  say "round $round on paths from the partitions: [llength $more] swaps"
  set swaps [concat $swaps $more]
}
write_lines $hold_list [concat [read_lines $hold_list] $swaps]
say [format "%d more cells to swap on paths from the partitions (margin %.1f ps): worst of them now %s" \
  [llength $swaps] $partition_margin [partition_worst]]
