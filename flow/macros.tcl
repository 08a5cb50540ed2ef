# MACRO STRIPS
# Macros are found by master and stacked along a core edge in name order,
# starting from one end of that edge ("centre" ends the strip at the middle).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]

proc instances_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } { lappend found [list [$inst getName] $inst] }
  }
  return [lmap entry [lsort -index 0 -dictionary $found] { lindex $entry 1 }]
}

# Side of the placed macro that holds its signal pins
proc pin_side { inst } {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {SIGNAL CLOCK} } { continue }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distance [dict create \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -real $distance] 0]
}

foreach strip $macro_strips {
  lassign $strip master_name edge start orientation halo pin_keepout
  set insts [instances_of $block $master_name]
  if { [llength $insts] == 0 } {
    error "no instance of $master_name to place"
  }
  set master [[lindex $insts 0] getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if { $orientation in {R90 R270 MXR90 MYR90} } {
    lassign [list $height $width] width height
  }

  # first position
  switch $edge {
    north { set y [expr {$core_y2 - $macro_margin - $height}] }
    south { set y [expr {$core_y1 + $macro_margin}] }
    east { set x [expr {$core_x2 - $macro_margin - $width}] }
    west { set x [expr {$core_x1 + $macro_margin}] }
  }
  switch $start {
    north { set y [expr {$core_y2 - $macro_margin - $height}]; set step [list 0 [expr {-($height + $macro_channel)}]] }
    south { set y [expr {$core_y1 + $macro_margin}]; set step [list 0 [expr {$height + $macro_channel}]] }
    east { set x [expr {$core_x2 - $macro_margin - $width}]; set step [list [expr {-($width + $macro_channel)}] 0] }
    west { set x [expr {$core_x1 + $macro_margin}]; set step [list [expr {$width + $macro_channel}] 0] }
    centre {
      set x [expr {($core_x1 + $core_x2 - $macro_channel) / 2.0 - $width}]
      set step [list [expr {-($width + $macro_channel)}] 0]
    }
  }

  foreach inst $insts {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

    # The placer rounds the origin up to its grid, which can push a macro
    # flush with the core's east or north edge just past it.
    set box [$inst getBBox]
    set over_x [expr {max([$box xMax] - [$core xMax], 0)}]
    set over_y [expr {max([$box yMax] - [$core yMax], 0)}]
    if { $over_x > 0 || $over_y > 0 } {
      set pitch [[[lindex [$block getRows] 0] getSite] getWidth]
      set step_x [expr {int(ceil(double($over_x) / $pitch)) * $pitch}]
      set step_y [expr {int(ceil(double($over_y) / $pitch)) * $pitch}]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[$box xMin] - $step_x}] [expr {[$box yMin] - $step_y}]
    }
    $inst setPlacementStatus FIRM

    # keep-out: the halo toward the logic, a narrow band on the pin side
    set box [$inst getBBox]
    set margin [dict create west $halo east $halo south $halo north $halo]
    dict set margin [pin_side $inst] $pin_keepout
    set x1 [expr {max([$box xMin] - round([dict get $margin west] * $dbu), [$core xMin])}]
    set y1 [expr {max([$box yMin] - round([dict get $margin south] * $dbu), [$core yMin])}]
    set x2 [expr {min([$box xMax] + round([dict get $margin east] * $dbu), [$core xMax])}]
    set y2 [expr {min([$box yMax] + round([dict get $margin north] * $dbu), [$core yMax])}]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    puts [format "macro %s (%s) at %.2f %.2f %s, pins %s" [$inst getName] $master_name \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orientation [pin_side $inst]]

    set x [expr {$x + [lindex $step 0]}]
    set y [expr {$y + [lindex $step 1]}]
  }
}

# Rows under the macros go, so that no cell is legalized beneath them.
cut_rows
