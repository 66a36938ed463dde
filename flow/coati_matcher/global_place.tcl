# Matcher checks after global placement

source flow/lib/setup.tcl
source flow/lib/pdn.tcl
source flow/lib/place.tcl

check_global_placement {constraints/coati_matcher/scan_shift.sdc constraints/coati_matcher/func.sdc} {R0 MY}
