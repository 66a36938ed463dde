# Power grid procedures

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Rails on M1 and M2 under every row of cells, as the platform draws them.
proc cell_rails {grid} {
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_connect -grid $grid -layers {M1 M2}
}

# SRAM supply pins run across the macro on M4. M5 straps over each macro
# join them and reach the M6 straps above.
proc sram_grid {name masters pitch} {
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $masters \
    -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 1.0
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
}

# Fail on any supply pin that is off its net or that the grid does not
# reach. Before detailed placement the cells' own rails do not line up with
# the rows yet, so the grid is then checked as a floorplan, macros included.
proc check_supplies {{floorplan 0}} {
  set open {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not connected, first: [lrange $open 0 4]"
  }
  set mode [expr {$floorplan ? "-floorplanning" : ""}]
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$mode -error_file $::env(REPORTS_DIR)/grid_$net.rpt
  }
  say "every supply pin is connected and both grids are whole"
}
