# Engine power grid

source flow/lib/setup.tcl
source flow/lib/pdn.tcl

connect_supplies

# Rails and the M5 and M6 straps as in the partition, M7 straps, and the
# M8 and M9 mesh that the bumps feed, whose M9 straps are the block's supply
# pins. The keep-out's obstructions clear it of everything below M8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
cell_rails core
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# The bumps stand on one lattice centred on the die, VDD and VSS in a
# checkerboard. The M8 and M9 straps carry one strap of each net every
# eighth of the bump pitch, VSS and VDD alternating, with a pair centred on
# every row and column of bumps, so each 16 um pad covers at least two
# straps of its own net. With one strap of each net every 25 um, the mesh
# took about 15 mV of the 31 mV read at a partition drawing 52.9 mW, and a
# strap every 6.25 um cuts its sheet resistance to a quarter.
set bump_pitch [setting COATI_BUMP_PITCH]
lassign [die_box] die_left die_bottom die_right die_top
lassign [core_box] core_left core_bottom
set bump_x [expr {$die_left + fmod($die_right - $die_left, $bump_pitch) / 2}]
set bump_y [expr {$die_bottom + fmod($die_top - $die_bottom, $bump_pitch) / 2}]
set mesh_pitch [expr {$bump_pitch / 8}]
set mesh_width 1.6
say [format "bump lattice from %.2f %.2f every %.1f um" $bump_x $bump_y $bump_pitch]

# Start the layer at the first strap of the lattice that fits in the core,
# of whichever net falls there, so that the rows along the core's edges
# keep a strap of each net nearby.
proc mesh_straps {layer bump core_edge pitch width} {
  set first_vss [expr {$bump - $pitch / 4}]
  set index [expr {int(ceil(($core_edge + $width / 2 - $first_vss) / ($pitch / 2) - 1e-6))}]
  set offset [expr {round(($first_vss + $index * $pitch / 2 - $core_edge) * 1000) / 1000.0}]
  set first_net [expr {$index % 2 == 0 ? "GROUND" : "POWER"}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
    -pitch $pitch -offset $offset -starts_with $first_net
}
mesh_straps M8 $bump_y $core_bottom $mesh_pitch $mesh_width
mesh_straps M9 $bump_x $core_left $mesh_pitch $mesh_width
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# M7 straps over each partition join its M6 pins to the mesh, one of each
# net every M6 pitch. Sign-off's drop analysis draws a partition's current
# at the middle of each of its M6 pins, so one VSS and VDD pair straddles
# the partition's middle line.
set partition_width [to_microns [[[ord::get_db] findMaster coati_matcher] getWidth]]
set m7_width 0.544
set m7_spacing 0.16
set m7_pitch 5.4
set m7_offset [expr {fmod($partition_width / 2 - ($m7_width + $m7_spacing) / 2, $m7_pitch)}]
define_pdn_grid -name partition -voltage_domains CORE -macro -cells coati_matcher \
  -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid partition -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid partition -layers {M7 M8}

sram_grid sram {fakeram_256x64 fakeram7_2048x39} 2.16
