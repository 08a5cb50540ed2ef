# CORNERS
# Slow and fast are timed together, so that repair sees setup and hold at both.
define_corners slow fast
foreach lib $::env(LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }

# MODES AFTER THE TREE
# Port budgets count from the mean clock arrival once the tree is built, so
# the constraints are read again then. The shift mode times the chains and
# the crossings, which one tester clock turns into real hold checks, so hold
# repair sees it at both corners too.
proc read_constraints { } {
  set ::clock_tree_built 1
  read_sdc -mode func $::env(SDC)
  if { [info exists ::output_setup_allowance] } {
    lassign $::output_setup_allowance ports budget allowance
    set_output_delay {*}[at_mean_arrival core_clk] -max [expr {$budget + $allowance}] [get_ports $ports]
  }

  # The shift mode's scenes come first, so that its port budgets find the
  # tree's arrivals. Each corner of it is a mode of its own, because a
  # partition's core_clk pin is reached later than its fb_clk pin at the top
  # by a different amount at each corner, and hold repair allows for that.
  foreach { mode scene libs corner } [list shift shift_slow $::env(LIBS) slow shift_fast shift_fast $::env(FAST_LIBS) fast] {
    set_mode $mode
    define_scene $scene -mode $mode -liberty $libs
    read_sdc $::env(SHIFT_SDC)
    if { [info exists ::shift_input_hold_allowance] } {
      lassign $::shift_input_hold_allowance ports allowance
      set_input_delay {*}[at_mean_arrival test_clk] -min [expr {-$allowance}] [get_ports $ports]
    }
    if { [info exists ::shift_core_clk_latency] } {
      set_clock_latency -source [dict get $::shift_core_clk_latency $corner] [get_ports core_clk]
    }
  }
  set_mode func

  # The tool's own repair settings, if the tools give any
  if { [info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne "" } {
    source $::env(PNR_SETTINGS)
  }
}

proc report_stage { } {
  foreach corner {slow fast shift_slow shift_fast} {
    puts "== $corner"
    report_checks -corner $corner -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
    report_checks -corner $corner -path_delay min -group_path_count 3 -digits 3
  }
  report_clock_latency -digits 3
  report_clock_skew -digits 3
  report_clock_skew -hold -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  report_design_area
  puts [format "wns %.3f ns" [sta::worst_slack -max]]
  puts [format "tns %.3f ns" [sta::total_negative_slack -max]]
  puts [format "hold %.3f ns" [sta::worst_slack -min]]
}
