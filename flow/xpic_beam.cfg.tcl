# FLOORPLAN
# The core holds the routed cells and the three SRAMs at 66%. Synthesis gives
# 401,000 um2 of logic, and the first routed partition (61.6% of a core of
# 1,123,000 um2) grew it to 499,000 um2 with scan, tree and repair, 1.25 times
# synthesis against the 1.36 first taken. With the SRAMs (192,000 um2) that
# needs 1,047,000 um2 of core. Width and height are shared with the top die,
# which takes four partitions in a row under its north band and must stay
# 2:1. The outline is a whole number of sites (0.48 um) and rows (3.78 um), so
# that copies placed on the top's grid keep their pins on its tracks.
set die_width 814.56
set die_height 1338.12
set core_margin 10.0
set site CoreSite
set target_utilization 0.66
set routed_area_factor 1.25

# Metal1 to Metal5 tracks on the cell grid, not the technology LEF's pitches
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# MACROS
# Each strip: master, core edge it stands against, end it starts from,
# orientation, halo toward the logic, keep-out on the pin side.
# The SRAMs stand upright with their pin edge facing the centre column, so
# the tap store is turned R270 (pins west) and the pilot windows R90 (pins east).
set macro_margin 0.0
set macro_channel 40.0
set macro_strips {
  {RM_IHPSG13_1P_256x64_c2_bm_bist east north R270 40.0 10.0}
  {RM_IHPSG13_1P_256x32_c2_bm_bist west south R90 40.0 10.0}
}

# PINS
# Interface pins on the north edge, over the logic column between the SRAM
# strips (170 um in from each side edge); lane pins on the south edge in the
# middle, under the lane receiver.
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_spacing_tracks 2
set centre [expr {$die_width / 2.0}]
set column_west 175
set column_east [expr {$die_width - 175}]
set pin_regions [list \
  {dsk_* scan_in* scan_out* scan_en test_mode} top:$column_west-[expr {$centre - 160}] \
  {beam_in_* beam_out_* core_clk core_rst_n core_mem_off} top:[expr {$centre - 160}]-[expr {$centre + 60}] \
  {rb_* dw_*} top:[expr {$centre + 60}]-$column_east \
  {fb_*} bottom:[expr {$centre - 30}]-[expr {$centre + 30}] \
]
set pin_follow {}

# SCAN
# Flip-flops become their scan twins of the same drive; chains are stitched after
# global placement.
set scan_cells {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# POWER
# Metal1 rails and TopMetal1 straps, which are also the partition's supply pins.
# The strap pair repeats at 30 um, so that every upright SRAM's supply-pin band
# (VDD! lies within 38.8 um of its pin edge) is crossed by both nets. Turned
# upright, the SRAM's Metal4 supply pins run east to west, so the TopMetal1
# straps cross them and join them through a via stack.
set power_net VDD
set ground_net VSS
set rail_width 0.44
set grid_pin_layers {TopMetal1}
set core_straps {
  {TopMetal1 2.2 30.0 8.0}
}
set core_connects {
  {Metal1 TopMetal1}
}
# Each macro grid: cells, stripes (layer width pitch offset), connects
set macro_grids {
  {RM_IHPSG13_.* {} {{Metal4 TopMetal1}}}
}

# PLACEMENT
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set place_density 0.72
set placement_regions {}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# SPARE CELLS
# The mix of one island and the targets of the islands, derived in
# doc/specification.rst (Spare cells). The partition's islands stand on a
# grid of three columns by six rows in the centre column, with two beside
# the tap store's south end and two above the pilot windows. The island by
# the lane receiver has its flip-flops on fb_clk. The third column's island
# at 780 um stands 20 um east of the grid, because at 586 um it put the LMS
# update's wiring one track over global routing's margin.
set spare_mix {
  sg13g2_dfrbpq_1 2
  sg13g2_mux2_1 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_xor2_1 1
  sg13g2_inv_1 2
  sg13g2_buf_4 2
  sg13g2_dlygate4sd3_1 1
}
set spare_clock core_clk
set spare_clock_pin CLK
set spare_high_pins {RESET_B}
set spare_tie_fanout 8
set spare_islands {
  {228 120} {407 120 fb_clk} {586 120}
  {228 340} {407 340} {586 340}
  {228 560} {407 560} {586 560}
  {228 780} {407 780} {606 780}
  {228 1000} {407 1000} {586 1000}
  {228 1220} {407 1220} {586 1220}
  {740 130} {740 380}
  {75 1025} {75 1230}
}
set spare_reach 205.0

# REPORTS
# Masters left out of the utilization, with their strip and channels
set utilization_excludes {}
set excluded_channel 0.0

# ABSTRACT
set abstract_corners {slow typ fast}
