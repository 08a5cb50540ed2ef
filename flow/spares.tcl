# SPARE CELL ISLANDS
# Each island is set down as fixed cells in two abutting rows, at the free
# place nearest its target in the level's configuration (spare_islands, in
# um). Every input is tied by the island's own tie cells, at most
# spare_tie_fanout pins to a tie cell, and every output is left open. Reset
# pins are tied inactive. The flip-flops' clock pins join the root net of
# spare_clock, or of the clock that the island's entry names, so that the
# tree builder balances them with the other sinks.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Rows, blockages and fixed cells as boxes in database units
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
}
set site_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]

set taken {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} } { continue }
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free stretches of one row, as x intervals
proc free_intervals { row } {
  lassign $row x1 y1 x2 y2
  set intervals [list [list $x1 $x2]]
  foreach box $::taken {
    lassign $box bx1 by1 bx2 by2
    if { $by2 <= $y1 || $by1 >= $y2 || $bx2 <= $x1 || $bx1 >= $x2 } { continue }
    set next {}
    foreach interval $intervals {
      lassign $interval a b
      if { $bx2 <= $a || $bx1 >= $b } {
        lappend next $interval
        continue
      }
      if { $bx1 > $a } { lappend next [list $a $bx1] }
      if { $bx2 < $b } { lappend next [list $bx2 $b] }
    }
    set intervals $next
  }
  return $intervals
}

# Place nearest the target for a block of the given width over two rows
proc island_place { target_x target_y width } {
  set best {}
  set best_cost {}
  foreach lower $::rows {
    foreach upper $::rows {
      if { [lindex $upper 1] != [lindex $lower 3] } { continue }
      set centre_y [lindex $lower 3]
      set site [lindex $lower 5]
      set origin [lindex $lower 6]
      foreach a [free_intervals $lower] {
        foreach b [free_intervals $upper] {
          set left [expr {max([lindex $a 0], [lindex $b 0])}]
          set right [expr {min([lindex $a 1], [lindex $b 1])}]
          if { $right - $left < $width } { continue }
          set x [expr {$target_x - $width / 2}]
          set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
          set low [expr {$origin + int(ceil(double($left - $origin) / $site)) * $site}]
          set high [expr {$origin + int(floor(double($right - $width - $origin) / $site)) * $site}]
          if { $high < $low } { continue }
          set x [expr {min(max($x, $low), $high)}]
          set cost [expr {abs($x + $width / 2 - $target_x) + abs($centre_y - $target_y)}]
          if { $best_cost eq {} || $cost < $best_cost } {
            set best_cost $cost
            set best [list $x $lower $upper]
          }
        }
      }
    }
  }
  if { $best eq {} } { error "no free place for a spare island near [expr {$target_x / $dbu}] [expr {$target_y / $dbu}]" }
  return $best
}

# Tie cells an island needs: one tie-high a spare_tie_fanout pins, the same for low
proc tie_count { pins } {
  return [expr {max(1, int(ceil(double($pins) / $::spare_tie_fanout)))}]
}

# ISLAND CONTENTS
set masters {}
set low_pins 0
set high_pins 0
foreach { name count } $spare_mix {
  set master [$db findMaster $name]
  if { $master eq "NULL" || $master eq "" } { error "no master $name" }
  for { set index 0 } { $index < $count } { incr index } {
    lappend masters $master
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" } { continue }
      if { [$mterm getName] eq $spare_clock_pin } { continue }
      if { [$mterm getName] in $spare_high_pins } { incr high_pins } else { incr low_pins }
    }
  }
}
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
for { set index 0 } { $index < [tie_count $high_pins] } { incr index } { lappend masters $tie_high }
for { set index 0 } { $index < [tie_count $low_pins] } { incr index } { lappend masters $tie_low }

# Widest first, each into the shorter row
set rows_of_cells [list {} {}]
set widths [list 0 0]
foreach master [lsort -command { apply {{a b} { expr {[$b getWidth] - [$a getWidth]}} }} $masters] {
  set row [expr {[lindex $widths 1] < [lindex $widths 0] ? 1 : 0}]
  lset rows_of_cells $row [concat [lindex $rows_of_cells $row] [list $master]]
  lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
}
set island_width [tcl::mathfunc::max {*}$widths]

# PLACEMENT AND TIES
set number 0
foreach target $spare_islands {
  lassign $target x y clock
  if { $clock eq "" } { set clock $spare_clock }
  set clock_net [[$block findBTerm $clock] getNet]
  lassign [island_place [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $island_width] left lower upper
  set island [format "spare_%02d" $number]

  set cells {}
  set ties [dict create low {} high {}]
  set counts [dict create]
  foreach row {0 1} place [list $lower $upper] {
    set cell_x $left
    foreach master [lindex $rows_of_cells $row] {
      set kind [string map {sg13g2_ {}} [$master getName]]
      dict incr counts $kind
      set inst [odb::dbInst_create $block $master ${island}_${kind}_[expr {[dict get $counts $kind] - 1}]]
      $inst setOrient [lindex $place 4]
      $inst setLocation $cell_x [lindex $place 1]
      $inst setPlacementStatus FIRM
      set cell_x [expr {$cell_x + [$master getWidth]}]
      lappend taken [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
      switch [$master getName] {
        sg13g2_tielo { dict lappend ties low $inst }
        sg13g2_tiehi { dict lappend ties high $inst }
        default { lappend cells $inst }
      }
    }
  }

  # One net a tie cell, filled in turn
  set nets [dict create low {} high {}]
  foreach level {low high} pin {L_LO L_HI} {
    set tie_index 0
    foreach tie [dict get $ties $level] {
      set net [odb::dbNet_create $block ${island}_${level}_$tie_index]
      [$tie findITerm $pin] connect $net
      dict lappend nets $level [list $net 0]
      incr tie_index
    }
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" } { continue }
      if { [$mterm getName] eq $spare_clock_pin } {
        $iterm connect $clock_net
        continue
      }
      set level [expr {[$mterm getName] in $spare_high_pins ? "high" : "low"}]
      set list [dict get $nets $level]
      set slot [lsearch -index 1 -integer -exact -not $list $spare_tie_fanout]
      lassign [lindex $list $slot] net used
      $iterm connect $net
      lset list $slot [list $net [expr {$used + 1}]]
      dict set nets $level $list
    }
    # Flip-flops stay free of the flag, since the tree builder moves their
    # clock pins to the leaf nets.
    if { [[$inst getMaster] findMTerm $spare_clock_pin] eq "NULL" } {
      $inst setDoNotTouch 1
    }
  }
  foreach level {low high} {
    foreach entry [dict get $nets $level] { [lindex $entry 0] setDoNotTouch 1 }
    foreach tie [dict get $ties $level] { $tie setDoNotTouch 1 }
  }
  puts [format "spare island %s: %d cells at %.2f %.2f, target %.1f %.1f, clock %s" $island \
    [expr {[llength $cells] + [llength [dict get $ties low]] + [llength [dict get $ties high]]}] \
    [expr {double($left) / $dbu}] [expr {double([lindex $lower 1]) / $dbu}] $x $y $clock]
  incr number
}
global_connect
