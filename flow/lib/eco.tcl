# ECO procedures

# Read a routed database with sign-off's parasitics, one file per corner.
proc eco_load {odb spef_by_corner} {
  read_db $odb
  dict for {corner spef} $spef_by_corner {
    read_spef -corner $corner $spef
  }
}

# Reroute only the nets that an ECO touched: their wires are destroyed and
# routed again inside an incremental global route.
proc eco_reroute {nets} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route
}
