source $::env(CFG)

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(IN)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
set_dont_use $dont_use

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach { layer adjustment } $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3
report_design_area
puts [format "wns %.3f ns" [sta::worst_slack -max]]
puts [format "tns %.3f ns" [sta::total_negative_slack -max]]

# UTILIZATION
# Cells and SRAMs over the core. Hardened partitions are left out with the
# strip that holds them and their channels, up to the channel above them.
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
    set excluded_top [expr {max($excluded_top, [[$inst getBBox] yMax] + round($macro_channel * $dbu))}]
  } elseif { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { ![$master isFiller] } {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * ([$core yMax] - $excluded_top) / $dbu / $dbu}]
puts [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

write_db $::env(OUT).odb
write_def $::env(OUT).def
