# Engine outline

source flow/lib/setup.tcl

# Four partitions side by side fix the width, the partition and the band
# above it the height.
set partition [[ord::get_db] findMaster coati_matcher]
if {$partition eq "NULL"} {
  error "the partition's abstract is not loaded"
}
set partition_width [to_microns [$partition getWidth]]
set partition_height [to_microns [$partition getHeight]]
set channel [setting COATI_PARTITION_CHANNEL]
set margin [setting COATI_CORE_MARGIN]
set core_width [expr {4 * $partition_width + 3 * $channel}]
set core_height [expr {$partition_height + [setting COATI_BAND]}]
set core_width [expr {ceil($core_width / 0.054) * 0.054}]
set core_height [expr {ceil($core_height / 0.27) * 0.27}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

say [format "partition %.3f x %.3f um, die %.3f x %.3f um" \
  $partition_width $partition_height $die_width $die_height]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
