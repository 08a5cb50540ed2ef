source $::env(CFG)
source $::env(ROUTE_CFG)
source flow/timing.tcl

read_db $::env(IN)
read_constraints
source $::env(RC_SCRIPT)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ENTRY CHECK
# Detailed routing takes most of the run, so it starts only from a global
# route that has timing within reach.
estimate_parasitics -global_routing
set entry_wns [sta::worst_slack -max]
set entry_hold [sta::worst_slack -min]
puts [format "global route: wns %.3f ns, hold %.3f ns" $entry_wns $entry_hold]
if { $entry_wns < $route_entry_wns || $entry_hold < $route_entry_hold } {
  error "timing at global route is not within reach of routing"
}

# DETAILED ROUTE
proc route_and_count { } {
  detailed_route -output_drc $::env(OUT)_drc.rpt -verbose 1
  set violations 0
  set report [open $::env(OUT)_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if { [string match "violation type*" [string trim $line]] } { incr violations }
  }
  close $report
  return $violations
}
set violations [route_and_count]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# REPAIR ON THE ROUTED WIRES
# Long wires across the top can come out slower than the global routes
# foretold. Such paths, and edges over the configuration's slew limit, are
# repaired on the extracted wires, and only the nets that the repair touched
# are routed again. The repair keeps the tree stage's setup margin, or the
# level's own margin for this stage, because routing the touched nets again
# takes some of it back.
if { ![info exists route_setup_margin] } { set route_setup_margin $setup_margin }
if { [sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 || [info exists repair_max_slew] } {
  puts [format "routed, before repair: wns %.3f ns, tns %.3f ns, hold %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  global_route -start_incremental
  if { [info exists repair_max_slew] } {
    foreach mode {shift shift_fast} {
      set_mode $mode
      set_max_transition $repair_max_slew [current_design]
    }
    set_mode func
    set_max_transition $repair_max_slew [current_design]
  }
  repair_design
  repair_timing -setup -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $hold_margin

  # Hold buffers lengthen some setup paths again, which a second pass mends.
  repair_timing -setup -setup_margin $route_setup_margin
  detailed_placement
  global_route -end_incremental
  set violations [route_and_count]
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}
puts "router violations $violations"
puts "antenna nets [check_antennas]"

# The router's patches go with extraction, so the layout is written first.
write_db $::env(OUT).odb
write_def $::env(OUT).def

# REPORTS
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage
