# Matcher power grid

source flow/lib/setup.tcl
source flow/lib/pdn.tcl

connect_supplies

# Rails with M5 and M6 straps. The top joins the M6 straps from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
cell_rails core
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

sram_grid sram {fakeram7_256x32 fakeram_256x64} 2.16
