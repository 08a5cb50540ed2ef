# CLOCKS
create_clock -name core_clk -period 6.45 [get_ports core_clk]
create_clock -name fb_clk -period 20.0 [get_ports fb_clk]

set_clock_uncertainty -setup 0.194 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fb_clk}]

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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk fb_clk}]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE INTERFACE
# Every core pin is registered at the partition edge, so the top's wire gets
# most of the cycle. The reset and the SRAM disable fan out to the whole
# partition and keep the larger share inside.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {beam_in_* rb_req rb_we rb_addr[*] rb_wdata[*] dw_tx_frame[*] dw_pf_req dw_pf_dwell[*] dw_pf_bank dw_pf_frame[*] dw_fb_* dsk_pop dsk_align dsk_drop dsk_abort}]
set core_outputs [get_ports {beam_out_* rb_ack rb_rdata[*] dw_pf_busy dsk_level[*] dsk_head_* dsk_popped_header dsk_restart}]
set core_controls [get_ports {core_rst_n core_mem_off}]

set_input_delay {*}$core_outside -max 4.5 $core_inputs
set_input_delay {*}$core_outside -min 0.1 $core_inputs
set_input_delay {*}$core_outside -max 2.5 $core_controls
set_input_delay {*}$core_outside -min 0.1 $core_controls
set_output_delay {*}$core_outside -max 4.5 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# LANE INTERFACE
# Each half of a sample is valid 1.0 to 4.5 ns after its own fb_clk edge at
# the pin, and is captured on the opposite edge.
set lane_inputs [get_ports {fb_data[*] fb_valid fb_frame}]
set_input_delay -clock fb_clk -max 4.5 $lane_inputs
set_input_delay -clock fb_clk -min 1.0 $lane_inputs
set_input_delay -clock fb_clk -clock_fall -max 4.5 -add_delay $lane_inputs
set_input_delay -clock fb_clk -clock_fall -min 1.0 -add_delay $lane_inputs

# LANE RESET
# fb_rst_n is asserted asynchronously and meets only the lane's reset
# synchronizer, so it is bounded rather than timed to an edge.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports fb_rst_n]
set_false_path -hold -from [get_ports fb_rst_n]

# CROSSINGS BETWEEN core_clk AND fb_clk
# The elastic buffer's Gray pointers and reset states pass through two-flop
# synchronizers, and its entries are read only once the write pointer has
# crossed. The clocks are unrelated, so each direction gets a bound that
# keeps the pointer bits within one capture window and no hold check.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks fb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fb_clk] -to [get_clocks core_clk]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fb_clk]

# SCAN PORTS
# Chains 0 to 4 shift on core_clk and chain 5 on fb_clk. In func the scan
# inputs still reach the scan flops' test inputs, so they keep a budget like
# the other partition inputs.
set_input_delay {*}$core_outside -max 4.5 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_outside -min 0.1 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$core_outside -max 4.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set lane_outside [at_mean_arrival fb_clk]
set_output_delay {*}$lane_outside -max 4.5 [get_ports {scan_out[5]}]
set_output_delay {*}$lane_outside -min 0.0 [get_ports {scan_out[5]}]
set_input_delay {*}$lane_outside -max 4.5 [get_ports {scan_in[5]}]
set_input_delay {*}$lane_outside -min 0.1 [get_ports {scan_in[5]}]
