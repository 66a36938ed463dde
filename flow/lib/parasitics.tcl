# Parasitics checks shared by the views and flat timing

# Up to limit drivers whose nets have loads but no parasitics. A SPEF read
# under a wrong path, or wires extracted but never read back, leaves nets
# bare without an error, and the timer then sees only pin loads.
proc bare_loaded_drivers {limit} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [sta::redirect_string_end]
  set bare {}
  foreach line [split $unannotated \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend bare $name
    }
    if {[llength $bare] == $limit} {
      break
    }
  }
  return $bare
}
