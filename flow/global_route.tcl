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

# DIODES AT PARTITION INPUTS
# A partition input that a top port drives through its port buffer alone
# (the partitions' scan inputs) runs across the band into the partition's
# gates.
# Sign-off judged three such nets over the antenna limit on Metal4 where the
# router's own check saw none, so each gets a diode at the band's edge
# nearest the partition pin, ahead of routing.
if { [info exists block_input_diodes] } {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $antenna_cell]
  set count 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set matched 0
      foreach pattern $block_input_diodes {
        if { [string match $pattern [[$iterm getMTerm] getName]] } { set matched 1 }
      }
      set net [$iterm getNet]
      if { !$matched || $net eq "NULL" } { continue }
      # The name leaves out the bus brackets, which extraction reads as a bus.
      set name [string map {[ _ ] {}} [$inst getName]_[[$iterm getMTerm] getName]_diode]
      set cell [odb::dbInst_create $block $diode $name]
      [$cell findITerm A] connect $net
      set pin [$iterm getBBox]
      $cell setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[[$inst getBBox] yMax] + round($band_gap * [$block getDbUnitsPerMicron])}]
      $cell setPlacementStatus PLACED
      incr count
    }
  }
  global_connect
  detailed_placement
  puts "diodes at partition inputs: $count"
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
