# PINS THAT FOLLOW A MACRO PIN
# A port listed here sits on its edge at the x of the macro pin on its net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach { pattern edge } $pin_follow {
  foreach port [get_ports $pattern] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set target {}
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } { set target $iterm }
    }
    if { $target eq {} } {
      error "[$bterm getName] reaches no macro pin"
    }
    set box [$target getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$edge eq "bottom" ? [$die yMin] / double($dbu) : [$die yMax] / double($dbu)}]
    place_pin -pin_name [$bterm getName] -layer $pin_layer_vertical -location [list $x $y] -force_to_die_boundary
  }
}

# PIN REGIONS
foreach { patterns region } $pin_regions {
  set ports [get_ports $patterns]
  if { [llength $ports] == 0 } {
    error "no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $ports -region $region
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks
