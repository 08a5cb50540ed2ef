# SCAN CHAINS
# Each entry: clock port, chains, number of the first chain. The partitions'
# chains take scan_in and scan_out 0 to 23 through the RTL.
set scan_chains {
  {core_clk 4 24}
  {cfg_clk 1 28}
}
set scan_limit 1000
set scan_band 15.12
set scan_no_end {*sync.stage_1*}
set scan_buffer sg13g2_buf_2
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8

# CLOCK TREE
# The tree builder balances the partitions' core_clk pins against the
# insertion in their timing models, so their registers land with the top's.
# The lane clocks run from their ports on the south edge straight into the
# partition above and get no tree.
set cts_cluster_size 8
set cts_max_skew 0.25
set lane_clocks {}

# The cfg_clk tree reaches its registers at 0.6 ns against 1.9 ns for
# core_clk's, which broke the test clock's port skew by 0.06 ns in the shift
# mode. A delay cell at its root closes most of the gap.
set clock_root_delays {cfg_clk sg13g2_dlygate4sd3_1}
set block_clock_pins {core_clk fb_clk}
set core_insertion_limit 5.9
set core_skew_limit 0.8

# TIMING REPAIR
# The band's broadcast nets to the four partitions are long. Left at the
# library's limit, their buffers drove edges of 0.9 ns, and sign-off's
# extraction read such a path 0.4 ns slower than the flow's. The repair on
# the routed wires holds every edge under 0.6 ns. Set from the tree on, the
# same limit took the global route back into overflow.
set repair_max_slew 0.6
set setup_margin 0.05
set hold_margin 0.1

# Sign-off's extraction read the top's worst paths, the co-beam multipliers
# and DAC outputs, 0.11 ns slower than the route stage's own in release 2.0's
# builds (+0.094 against -0.012 ns, +0.017 against -0.098 ns), and flat
# timing's bar is +0.10 ns. The repair on the routed wires therefore keeps
# 0.20 ns in hand. Earlier stages keep 0.05 ns, because a larger margin
# there took the global route into overflow.
set route_setup_margin 0.20

# FLAT REFERENCE
# The port budgets count from the mean clock arrival at the level's
# registers. Over the whole chip the partitions' registers move that mean, and
# flat timing of release 1.0 read the DAC outputs 0.34 ns worse at the slow
# corner (dac_data[82]: +0.347 ns here, +0.004 ns flat) and the shift-mode
# inputs 0.13 ns worse for hold at the fast corner (scan_in[26]: +0.140 ns,
# +0.006 ns). Repair therefore works to budgets tighter by about these
# amounts. Sign-off's constraints keep the specification's budgets.
set output_setup_allowance {{dac_valid dac_data*} 3.2 0.35}
set shift_input_hold_allowance {{scan_in* tx_valid tx_data*} 0.15}
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ROUTING
# The north band's buses run east to west on Metal3 and Metal5. With the
# placement's reserve (0.5 on Metal3) the global route overflowed by 1,208
# tracks under the SRAMs' pin edges, every one on a free track, so the
# router keeps less in reserve here.
set layer_adjustments {Metal2 0.4 Metal3 0.05 Metal4 0.1 Metal5 0.0 TopMetal1 0.0}
# The partition's LEF carries the gate, diffusion and metal areas behind each
# pin, so the router's antenna check judges the nets across its edge and
# repair puts diodes only where a ratio is over the limit.
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Partition inputs that get a diode at the band's edge, above the channel
set block_input_diodes {scan_in*}
set band_gap 37.80
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Detailed routing starts only from a global route within this reach. The
# co-beam multiplies read about 0.2 ns short on the global routes at the top,
# where the estimate for the long band wires is pessimistic, so the gate
# stands lower here and the extracted slack decides.
set route_entry_wns -0.25
set route_entry_hold -0.05

# ECO
# Only the nets that the ECO touches are routed again. The top's own paths
# are the chip's worst in flat timing, whose bar is +0.10 ns of setup, and
# the ECO's repair stopped 0.02 ns short of a margin of 0.10 ns, so it aims
# at 0.15 ns.
set eco_setup_margin 0.15
set eco_hold_margin 0.03
