# CONGESTION REPORT AND MAP
# Use over capacity of every gcell on the signal layers, from the global
# routes: a table by layer, the fullest gcells, and a PNG of the gcells (grey:
# macros, green to red: 50 to 100% of the tracks summed over the layers,
# white: overflow on some layer). Use here includes the tracks that the power
# grid and the macros' obstructions take.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set dbu [$block getDbUnitsPerMicron]
set xs [$grid getGridX]
set ys [$grid getGridY]
lassign [split $signal_layers -] bottom top
set layers {}
set inside 0
foreach layer [$tech getLayers] {
  if { [$layer getName] eq $bottom } { set inside 1 }
  if { $inside && [$layer getType] eq "ROUTING" } { lappend layers $layer }
  if { [$layer getName] eq $top } { set inside 0 }
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macro_boxes [$inst getBBox] }
}
proc in_macro { x y } {
  foreach box $::macro_boxes {
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } { return 1 }
  }
  return 0
}

set overflow 0
set overflowed {}
set fullest {}
set pixels [dict create]
set totals [dict create]
for { set column 0 } { $column < [llength $xs] } { incr column } {
  for { set row 0 } { $row < [llength $ys] } { incr row } {
    set sum_capacity 0.0
    set sum_usage 0.0
    set full 0
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $column $row]
      set usage [$grid getUsage $layer $column $row]
      dict incr totals [$layer getName],capacity [expr {int($capacity)}]
      dict incr totals [$layer getName],usage [expr {int($usage)}]
      if { $usage > $capacity } {
        incr overflow [expr {int($usage - $capacity)}]
        lappend overflowed [list [$layer getName] $column $row [expr {int($usage - $capacity)}]]
        set full 1
      }
      set sum_capacity [expr {$sum_capacity + $capacity}]
      set sum_usage [expr {$sum_usage + $usage}]
    }
    set x [lindex $xs $column]
    set y [lindex $ys $row]
    set step [expr {$row + 1 < [llength $ys] ? [lindex $ys $row+1] - $y : 0}]
    if { [in_macro [expr {$x + $step / 2}] [expr {$y + $step / 2}]] || $sum_capacity == 0 } {
      set use -1.0
    } elseif { $full } {
      set use 2.0
    } else {
      set use [expr {$sum_usage / $sum_capacity}]
      lappend fullest [list $use $x $y]
    }
    dict set pixels $column,$row $use
  }
}

set report [open $::env(OUT)_congestion.rpt w]
puts $report [format "%-8s %10s %10s %8s" layer capacity usage use]
foreach layer $layers {
  set name [$layer getName]
  set capacity [dict get $totals $name,capacity]
  set usage [dict get $totals $name,usage]
  puts $report [format "%-8s %10d %10d %7.1f%%" $name $capacity $usage [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0}]]
}
puts $report "overflow $overflow tracks"
foreach entry [lrange $overflowed 0 19] {
  lassign $entry name column row tracks
  puts $report [format "  %d over on %s at %.1f %.1f" $tracks $name \
    [expr {double([lindex $xs $column]) / $dbu}] [expr {double([lindex $ys $row]) / $dbu}]]
}
puts $report "fullest gcells outside the macros (use over all layers, lower left corner in um):"
foreach entry [lrange [lsort -real -decreasing -index 0 $fullest] 0 9] {
  lassign $entry use x y
  puts $report [format "  %5.1f%% at %.1f %.1f" [expr {100.0 * $use}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report
puts "overflow $overflow tracks"

# PNG, north up, four pixels a gcell
proc png_chunk { type data } {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set scale 4
set width [expr {[llength $xs] * $scale}]
set height [expr {[llength $ys] * $scale}]
set raw {}
for { set line [expr {$height - 1}] } { $line >= 0 } { incr line -1 } {
  set row [expr {$line / $scale}]
  append raw [binary format c 0]
  for { set x 0 } { $x < $width } { incr x } {
    set use [dict get $pixels [expr {$x / $scale}],$row]
    if { $use < 0 } {
      set colour {96 96 96}
    } elseif { $use > 1.0 } {
      set colour {255 255 255}
    } else {
      set level [expr {max(0.0, 2.0 * $use - 1.0)}]
      set colour [list [expr {int(255 * $level)}] [expr {int(255 * (1.0 - $level))}] 0]
    }
    append raw [binary format ccc {*}$colour]
  }
}
set image [open $::env(OUT)_congestion.png wb]
puts -nonewline $image "\x89PNG\r\n\x1a\n"
puts -nonewline $image [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $image [png_chunk IDAT [zlib compress $raw]]
puts -nonewline $image [png_chunk IEND {}]
close $image
