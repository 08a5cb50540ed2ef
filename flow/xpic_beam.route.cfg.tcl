# SCAN CHAINS
# Each entry: clock port, chains, number of the first chain. The lane chain
# holds the 18 falling-edge capture flip-flops ahead of the rest.
set scan_chains {
  {core_clk 5 0}
  {fb_clk 1 5}
}
set scan_limit 1000
set scan_band 15.12
set scan_no_end {*sync.stage_1*}
set scan_buffer sg13g2_buf_2
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8

# CLOCK TREE
# Liberty limits every net to a fanout of 8, clock nets included. The skew
# bound keeps the tree from spending skew on paths and leaves the top most
# of the specification's 0.8 ns.
set cts_cluster_size 8
set cts_max_skew 0.25
set lane_clocks {fb_clk}
set fb_insertion_aim 1.5
set fb_insertion_limit 3.0
set fb_skew_limit 0.5

# TIMING REPAIR
# Hold is repaired with 0.1 ns in hand at both corners, which the SRAM inputs
# need; delay cells are free from here on for the lane inputs.
set setup_margin 0.05
set hold_margin 0.1

# In the shift mode the top's tree brings core_clk to this partition's pin
# 0.57 to 0.69 ns after fb_clk at the slow corner and about 0.26 ns after it
# at the fast one, since the lane clock comes straight from its port. Flat
# timing showed lane-to-core hold 0.05 ns short at the fast corner without it.
set shift_core_clk_latency {slow 0.70 fast 0.30}
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ROUTING
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Detailed routing starts only from a global route within this reach
set route_entry_wns -0.15
set route_entry_hold -0.05

# ECO
# Only the nets that the ECO touches are routed again, so its repair on
# sign-off's parasitics keeps less in hand than the route stage.
set eco_setup_margin 0.03
set eco_hold_margin 0.03
