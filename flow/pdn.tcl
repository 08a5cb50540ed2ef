source $::env(CFG)

read_db $::env(IN)

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach strap $core_straps {
  lassign $strap layer width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -extend_to_core_ring
}
foreach pair $core_connects {
  add_pdn_connect -grid core -layers $pair
}

# MACRO GRIDS
set index 0
foreach grid $macro_grids {
  lassign $grid cells stripes connects
  set name macro_[incr index]
  define_pdn_grid -name $name -macro -cells $cells -voltage_domains CORE -grid_over_boundary
  foreach stripe $stripes {
    lassign $stripe layer width pitch offset
    add_pdn_stripe -grid $name -layer $layer -width $width -pitch $pitch -offset $offset
  }
  foreach pair $connects {
    add_pdn_connect -grid $name -layers $pair
  }
}

pdngen

# Every SRAM supply pin must meet the grid.
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } { continue }
    if { [$iterm getNet] eq "NULL" } {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      incr open_pins
    }
  }
}
if { $open_pins > 0 } {
  error "$open_pins macro supply pins are on no net"
}
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $::env(OUT).odb
write_def $::env(OUT).def
