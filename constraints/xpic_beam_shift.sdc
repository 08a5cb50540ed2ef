# CLOCKS
# The tester drives one clock into both clock pins.
create_clock -name test_clk -period 40.0 [get_ports {core_clk fb_clk}]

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

# The tester holds both resets inactive for the whole shift, and with
# test_mode set they reach the flip-flops without a synchronizer.
set_case_analysis 1 [get_ports {core_rst_n fb_rst_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk fb_clk}]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# Chains reach the tester through the top, which adds its own route to the
# tester's 10 ns on either side.
set tester [at_mean_arrival test_clk]
set shift_inputs [get_ports {scan_in[*] core_mem_off beam_in_* rb_req rb_we rb_addr[*] rb_wdata[*] dw_tx_frame[*] dw_pf_req dw_pf_dwell[*] dw_pf_bank dw_pf_frame[*] dw_fb_* dsk_pop dsk_align dsk_drop dsk_abort fb_data[*] fb_valid fb_frame}]
set shift_outputs [all_outputs]

set_input_delay {*}$tester -max 12.0 $shift_inputs
set_input_delay {*}$tester -min 0.0 $shift_inputs
set_output_delay {*}$tester -max 12.0 $shift_outputs
set_output_delay {*}$tester -min 0.0 $shift_outputs
