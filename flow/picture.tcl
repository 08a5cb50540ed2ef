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
set die [$block getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$longer / double($pixels)}] $::env(IMAGE)
