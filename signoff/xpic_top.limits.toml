kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[timing]
max_delay_ns = 5.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.194]

[[timing.clock]]
name = "fb_clk*"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "tx_valid"
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "tx_data*"
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_we"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "fb_data*"
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"
both_edges = true

[[timing.port]]
name = "fb_valid*"
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"
both_edges = true

[[timing.port]]
name = "fb_frame*"
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"
both_edges = true

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_cycles_per_sample"
max = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 18

[[goal]]
figure = "die_area_um2"
max = 6000000
