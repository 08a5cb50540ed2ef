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

# Setup repair removes buffers it finds useless, the chains' port buffers
# among them, which leaves a scan port on a flip-flop.
set_dont_touch [get_cells {scan_in_buffer_* scan_out_buffer_*}]
detailed_placement
check_placement

# The chains' new buffers join the supply nets.
global_connect

# ROOT DELAYS
# A clock whose own tree is far shorter than core_clk's can start behind a
# delay cell, so that in the shift mode, where one tester clock drives every
# clock port, its port registers stay near the others.
if { [info exists clock_root_delays] } {
  foreach { port cell } $clock_root_delays {
    insert_buffer -net $port -buffer_cell $cell -buffer_name ${port}_root_delay -net_name ${port}_delayed
  }
}

# CLOCK TREES
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
detailed_placement

# CONSTRAINTS AFTER THE TREE
read_constraints
estimate_parasitics -placement

# LANE TREES
# Hold at the lane inputs binds at the slow corner and grows with the lane
# tree's insertion, so the tree is held to its own limits here.
foreach lane_clock $lane_clocks {
  set lane [dict get [::clock_arrival::sinks $lane_clock] slow]
  set latencies [dict values $lane]
  set insertion [tcl::mathfunc::max {*}$latencies]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$latencies]}]
  puts [format "lane tree %s: insertion %.3f ns (aim %.1f), skew %.3f ns, %d sinks" \
    $lane_clock $insertion $fb_insertion_aim $skew [llength $latencies]]
  if { $insertion > $fb_insertion_limit || $skew > $fb_skew_limit } {
    error "$lane_clock tree over its limits of $fb_insertion_limit ns insertion and $fb_skew_limit ns skew"
  }
}

# PARTITION CLOCK PINS
# Arrival at the partitions' clock pins, to which their own insertion adds.
if { [info exists block_clock_pins] } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm [lindex $block_clock_pins 0]] eq "NULL" } { continue }
    foreach name $block_clock_pins {
      set pin [get_pins [$inst getName]/$name]
      with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
      if { [regexp {\((\S+) \^\) r (\S+):(\S+)} $text -> clock early late] } {
        puts [format "clock pin %s/%s: %s arrival %.3f to %.3f ns at the slow corner" [$inst getName] $name $clock $early $late]
      }
    }
  }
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
