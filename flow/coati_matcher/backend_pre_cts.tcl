# Matcher before the clock tree

source flow/lib/setup.tcl
source flow/lib/cts.tcl
source flow/lib/route.tcl

macros_on_tracks M4
clock_wire_layer
set ::coati_macro_gates [detach_macro_gates]

# A gate's tree reaches every register it clocks about equally late, so a
# gate whose registers lie far apart clocks all of them late. In a build of
# commit 512e2a5 one gathering stage's registers lay 162 um apart, at the
# level 5 SRAM and at the lane input, and its port register came 107 ps
# after the registers' mean at SS against 50 ps. Such a gate gets a copy for
# each patch, at the patch's middle.
source flow/lib/clock_gates.tcl
set spread [split_spread_gates [setting COATI_GATE_REACH]]
if {[llength $spread]} {
  detailed_placement
  check_placement
}
say "[llength $spread] clock gates and copies placed at the middle of their patches"

