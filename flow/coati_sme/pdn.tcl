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
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# M7 straps over each partition join its M6 pins to the mesh.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells coati_matcher \
  -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid partition -layers {M7 M8}

sram_grid sram {fakeram_256x64 fakeram7_2048x39} 2.16
