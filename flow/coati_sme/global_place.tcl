# Engine checks after global placement

source flow/lib/setup.tcl
source flow/lib/pdn.tcl
source flow/lib/place.tcl

# The partitions tie their scan outputs low until the chains are stitched,
# so their timing models give the top's scan outputs no arc yet.
check_global_placement {constraints/coati_sme/scan_shift.sdc constraints/coati_sme/func.sdc} {R0 MY} \
  {scan_out*}
