# Matcher scan flops

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl

swap_scan_flops scan_en
