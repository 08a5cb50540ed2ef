source $::env(CFG)
source $::env(ROUTE_CFG)
source flow/timing.tcl

read_db $::env(IN)
read_constraints
source $::env(RC_SCRIPT)
set_dont_use $dont_use
unset_dont_use $delay_cells

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach { layer adjustment } $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -allow_congestion -verbose

# TIMING REPAIR
estimate_parasitics -global_routing
puts [format "before repair: wns %.3f ns, tns %.3f ns, hold %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold buffers lengthen some setup paths again, which a second pass mends.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental

# The incremental update can leave single tracks over, so the design is
# routed once more from scratch before the count, with the full number of
# rounds, because the early end stopped a crowded band short of clearing.
global_route -allow_congestion -congestion_iterations 100

source flow/congestion.tcl
if { $overflow > 0 } {
  error "global route overflows by $overflow tracks"
}

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
puts "antenna nets after repair: [check_antennas]"

# REPORTS
estimate_parasitics -global_routing
report_stage

write_db $::env(OUT).odb
write_def $::env(OUT).def
