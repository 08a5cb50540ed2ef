source $::env(CFG)
source $::env(ROUTE_CFG)
source flow/timing.tcl

read_db $::env(IN)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN
source flow/scan_stitch.tcl
buffer_ports
detailed_placement
check_placement

# CLOCK TREES
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
detailed_placement

# CONSTRAINTS AFTER THE TREE
read_constraints
estimate_parasitics -placement

# LANE TREE
# Hold at the lane inputs binds at the slow corner and grows with the lane
# tree's insertion, so the tree is held to its own limits here.
set lane [dict get [::clock_arrival::sinks fb_clk] slow]
set latencies [dict values $lane]
set insertion [tcl::mathfunc::max {*}$latencies]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$latencies]}]
puts [format "lane tree: insertion %.3f ns (aim %.1f), skew %.3f ns, %d registers" \
  $insertion $fb_insertion_aim $skew [llength $latencies]]
if { $insertion > $fb_insertion_limit || $skew > $fb_skew_limit } {
  error "lane tree over its limits of $fb_insertion_limit ns insertion and $fb_skew_limit ns skew"
}

# TIMING REPAIR
unset_dont_use $delay_cells
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage

write_db $::env(OUT).odb
write_def $::env(OUT).def
