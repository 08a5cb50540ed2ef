source $::env(CFG)

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)

# OUTLINE
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# TRACKS
# Metal1 to Metal5 take the cells' grid of 0.48 um across and 0.42 um up.
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

source flow/macros.tcl
source flow/pins.tcl

# UTILIZATION ESTIMATE
# From the synthesized cells, before the scan swap, which the routed area factor
# covers. Hardened partitions are left out with their strip and channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set excluded_top [$core yMin]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master getName] in $utilization_excludes } {
    set excluded_top [expr {max($excluded_top, [[$inst getBBox] yMax] + round($excluded_channel * $dbu))}]
  } elseif { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * ([$core yMax] - $excluded_top) / $dbu / $dbu}]
puts [format "floorplan: core %.0f um2, cells %.0f um2, SRAMs %.0f um2" $core_area $cell_area $macro_area]
puts [format "floorplan: utilization now %.1f%%, expected after routing %.1f%% (target %.0f%%)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * ($routed_area_factor * $cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * $target_utilization}]]

source flow/scan_swap.tcl

write_db $::env(OUT).odb
write_def $::env(OUT).def
