read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF)

# About 2,000 pixels along the longer side, unless PIXELS asks for others
set pixels 2000
if { [info exists ::env(PIXELS)] } {
  set pixels $::env(PIXELS)
}
set block [ord::get_db_block]

# SPARE ISLANDS
# Each island is marked by a Metal3 obstruction over its cells, 15 um wider on
# every side, which exists in this session only. Over a routed level it
# shows where HIDE_NETS leaves the wires out.
set dbu [$block getDbUnitsPerMicron]
set marker_layer [[[ord::get_db] getTech] findLayer Metal3]
set islands [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^(spare_[0-9]+)_} [$inst getName] -> island] } { continue }
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [dict exists $islands $island] } {
    lassign [dict get $islands $island] x1 y1 x2 y2
    set outline [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
  dict set islands $island $outline
}
set margin [expr {round(15 * $dbu)}]
dict for { island outline } $islands {
  lassign $outline x1 y1 x2 y2
  odb::dbObstruction_create $block $marker_layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
    [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}
puts "[dict size $islands] spare islands marked"

set die [$block getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
set options {}
if { [info exists ::env(HIDE_NETS)] } {
  foreach kind {Power Ground Signal Clock} {
    lappend options -display_option [list Nets/$kind false]
  }
}
save_image -resolution [expr {$longer / double($pixels)}] {*}$options $::env(IMAGE)
