set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PINS OF A RELEASED ABSTRACT
# A level whose configuration names pin_positions keeps every signal pin
# where its released abstract has it, so that chip integration can drop a
# new layout in. Each row gives the port, its layer and its shape in um.
if { [info exists pin_positions] } {
  set listed [dict create]
  set file [open $pin_positions]
  foreach line [split [read $file] "\n"] {
    if { $line eq "" || [string match "#*" $line] || [string match "port,*" $line] } { continue }
    lassign [split $line ,] port layer x1 y1 x2 y2
    if { [$block findBTerm $port] eq "NULL" } { error "$pin_positions: no port $port" }
    place_pin -pin_name $port -layer $layer \
      -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    dict set listed $port 1
  }
  close $file
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {SIGNAL CLOCK} && ![dict exists $listed [$bterm getName]] } {
      error "$pin_positions does not place [$bterm getName]"
    }
  }
  puts "pins: [dict size $listed] placed from $pin_positions"
  return
}

# PINS THAT FOLLOW A MACRO PIN
# A port listed here sits on its edge at the x of the macro pin on its net.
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
