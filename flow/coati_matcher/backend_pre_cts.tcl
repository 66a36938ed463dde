# Matcher before the clock tree

source flow/lib/setup.tcl
source flow/lib/cts.tcl
source flow/lib/route.tcl

macros_on_tracks M4
clock_wire_layer
set ::coati_macro_gates [detach_macro_gates]
