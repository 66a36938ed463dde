# Flow procedures

proc block {} {
  return [ord::get_db_block]
}

proc to_dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

# a level setting from config.mk, with its default
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "setting $name is not given in the level's config.mk"
  }
  return $default
}

proc macro_instances {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc core_box {} {
  set core [[block] getCoreArea]
  return [list [to_microns [$core xMin]] [to_microns [$core yMin]] \
    [to_microns [$core xMax]] [to_microns [$core yMax]]]
}

proc die_box {} {
  set die [[block] getDieArea]
  return [list [to_microns [$die xMin]] [to_microns [$die yMin]] \
    [to_microns [$die xMax]] [to_microns [$die yMax]]]
}

# snap down to a grid given in microns
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc say {message} {
  puts "coati: $message"
}
