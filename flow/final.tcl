source $::env(CFG)
source $::env(ROUTE_CFG)
source flow/timing.tcl

read_db $::env(IN)
read_constraints
source $::env(RC_SCRIPT)

# FILL
# Plain fill cells only, since decap cells next to routed Metal1 break M1.b.
filler_placement $fill_cells
global_connect
check_placement

set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [$iterm getNet] eq "") } {
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  error "$unconnected supply pins are on no net"
}

# UTILIZATION
# Cells (fill left out) and SRAMs over the core. Hardened partitions are left
# out with the strip that holds them and their channels, as at placement.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set fill_count 0
set excluded_top [$core yMin]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master getName] in $utilization_excludes } {
    set excluded_top [expr {max($excluded_top, [[$inst getBBox] yMax] + round($excluded_channel * $dbu))}]
  } elseif { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { [$master isFiller] } {
    incr fill_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * ([$core yMax] - $excluded_top) / $dbu / $dbu}]
puts "fill cells $fill_count"
puts [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog -remove_cells $fill_cells $::env(OUT).v

# PARASITICS AND REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef
report_stage
