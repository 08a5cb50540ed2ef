# CLOCKS
# The tester drives one clock into every clock port.
create_clock -name test_clk -period 40.0 [get_ports {core_clk fb_clk0 fb_clk1 fb_clk2 fb_clk3 cfg_clk}]

set_clock_uncertainty -setup 1.2 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Shift with the reset synchronizers bypassed and the clock gates open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds every reset inactive for the whole shift, and with
# test_mode set they reach the flip-flops without a synchronizer.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n fb_rst_n0 fb_rst_n1 fb_rst_n2 fb_rst_n3}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk fb_clk0 fb_clk1 fb_clk2 fb_clk3 cfg_clk}]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
set tester [at_mean_arrival test_clk]
set shift_inputs [get_ports {scan_in[*] tx_valid tx_data[*] reg_req reg_we reg_addr[*] reg_wdata[*] fb_data* fb_valid* fb_frame*}]
set shift_outputs [all_outputs]

set_input_delay {*}$tester -max 10.0 $shift_inputs
set_input_delay {*}$tester -min 0.0 $shift_inputs
set_output_delay {*}$tester -max 10.0 $shift_outputs
set_output_delay {*}$tester -min 0.0 $shift_outputs
