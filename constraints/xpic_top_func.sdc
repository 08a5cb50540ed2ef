# CLOCKS
create_clock -name core_clk -period 6.45 [get_ports core_clk]
create_clock -name fb_clk0 -period 20.0 [get_ports fb_clk0]
create_clock -name fb_clk1 -period 20.0 [get_ports fb_clk1]
create_clock -name fb_clk2 -period 20.0 [get_ports fb_clk2]
create_clock -name fb_clk3 -period 20.0 [get_ports fb_clk3]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.194 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks {fb_clk0 fb_clk1 fb_clk2 fb_clk3 cfg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fb_clk0 fb_clk1 fb_clk2 fb_clk3 cfg_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Scan shift and the reset bypass are timed in the shift mode, so both
# controls are held in their functional state here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk fb_clk0 fb_clk1 fb_clk2 fb_clk3 cfg_clk}]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl

# TRANSMIT INTERFACE
set core_outside [at_mean_arrival core_clk]
set tx_inputs [get_ports {tx_valid tx_data[*]}]
set_input_delay {*}$core_outside -max 2.6 $tx_inputs
set_input_delay {*}$core_outside -min 0.0 $tx_inputs
set_output_delay {*}$core_outside -max 2.6 [get_ports tx_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports tx_ready]

# DAC INTERFACE
set dac_outputs [get_ports {dac_valid dac_data[*]}]
set_output_delay {*}$core_outside -max 3.2 $dac_outputs
set_output_delay {*}$core_outside -min 0.0 $dac_outputs

# REGISTER PORT
set cfg_outside [at_mean_arrival cfg_clk]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 10.0 $reg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $reg_inputs
set_output_delay {*}$cfg_outside -max 10.0 $reg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $reg_outputs

# FEEDBACK LANES
# Each half of a sample is valid 1.0 to 4.5 ns after its own edge of the
# lane's forwarded clock at the pin, and is captured on the opposite edge.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "fb_data${lane}[*] fb_valid${lane} fb_frame${lane}"]
  set_input_delay -clock fb_clk$lane -max 4.5 $lane_inputs
  set_input_delay -clock fb_clk$lane -min 1.0 $lane_inputs
  set_input_delay -clock fb_clk$lane -clock_fall -max 4.5 -add_delay $lane_inputs
  set_input_delay -clock fb_clk$lane -clock_fall -min 1.0 -add_delay $lane_inputs
}

# RESET PORTS
# Every reset port is asynchronous and meets only a synchronizer in its own
# domain (the lane resets inside the partitions), so it is bounded rather
# than timed to an edge.
# Each port counts from its own clock, so that the bound has a start.
set reset_ports [get_ports {core_rst_n cfg_rst_n fb_rst_n0 fb_rst_n1 fb_rst_n2 fb_rst_n3}]
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0.0 [get_ports cfg_rst_n]
foreach lane {0 1 2 3} {
  set_input_delay -clock fb_clk$lane 0.0 [get_ports fb_rst_n$lane]
}
set_max_delay 5.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# CROSSINGS INTO core_clk
# The request toggle and the configuration reset state pass through two-flop
# synchronizers, and the held address and data are taken only after the
# toggle has crossed. The clocks are unrelated, so the paths get a bound and
# no hold check. Paths from the lane clocks are bounded as well, although
# at this level those clocks reach only the partitions' lane pins.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks {cfg_clk fb_clk0 fb_clk1 fb_clk2 fb_clk3}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks {cfg_clk fb_clk0 fb_clk1 fb_clk2 fb_clk3}] -to [get_clocks core_clk]

# CROSSINGS INTO cfg_clk
# The acknowledge toggle and the core reset state pass through two-flop
# synchronizers, and the read data is taken only after the toggle has
# crossed. Bounded, with no hold check, for the same reason as above.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks {core_clk fb_clk0 fb_clk1 fb_clk2 fb_clk3}] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks {core_clk fb_clk0 fb_clk1 fb_clk2 fb_clk3}] -to [get_clocks cfg_clk]

# SCAN PORTS
# Chains 6b to 6b+4 and 24 to 27 run on core_clk, 6b+5 on lane b's clock
# and 28 on cfg_clk. In this mode they only carry the chain ends of
# functional registers.
set core_chains {}
foreach chain {0 1 2 3 4 6 7 8 9 10 12 13 14 15 16 18 19 20 21 22 24 25 26 27} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 2.0 [get_ports $core_chains -filter "direction == input"]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_chains -filter "direction == input"]
set_output_delay {*}$core_outside -max 2.0 [get_ports $core_chains -filter "direction == output"]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_chains -filter "direction == output"]

foreach lane {0 1 2 3} {
  set chain [expr {6 * $lane + 5}]
  set lane_outside [at_mean_arrival fb_clk$lane]
  set_input_delay {*}$lane_outside -max 2.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$lane_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$lane_outside -max 2.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$lane_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

set_input_delay {*}$cfg_outside -max 2.0 [get_ports {scan_in[28]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[28]}]
set_output_delay {*}$cfg_outside -max 2.0 [get_ports {scan_out[28]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[28]}]
