# FLOORPLAN
# A 2:1 die under 7 mm2. Four partitions of 814.56 um with channels of 83
# tracks (39.84 um) between them and margins of 39.84 um west and east give
# 3457.44 um, and half that is 1728.72 um (5.98 mm2). The channel above the
# partitions is 10 rows (37.80 um), so the band starts on a row, and the band
# is 268 um high. The first routed top put its own cells at 456,000 um2, which
# with the two SRAMs fills the band's 907,000 um2 to about 66%. The core margin
# snaps to 39.84 um across (sites) and 41.58 um up (rows), so every
# partition's origin lies on the top's tracks and rows.
set die_width 3457.44
set die_height 1728.72
set core_margin 39.8
set site CoreSite
set target_utilization 0.66
set routed_area_factor 1.5

set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# MACROS
# The core edge lies at the 40 um margin, so strips stand right on it.
# Partitions in a row along the south edge, beam 0 at the west. The weight
# store lies along the north edge at the east end, over the co-beam stage and
# DAC output; the dwell schedule lies west of the middle. Both face south.
# The partitions' keep-out fills the channels between them (half the channel
# on each side) and the channel above them, which are left to the router.
set macro_margin 0.0
set macro_channel 39.84
set band_channel 37.80
set macro_strips {
  {xpic_beam south west R0 19.92 37.80}
  {RM_IHPSG13_1P_256x64_c2_bm_bist north east R0 40.0 10.0}
  {RM_IHPSG13_1P_256x32_c2_bm_bist north centre R0 40.0 10.0}
}

# PINS
# Register port and test pins on the north edge between the SRAMs, transmit
# input on the west edge and DAC output on the east edge, both beside the north
# band. Lane b's pins sit on the south edge below partition b's lane pins. The
# DAC pins stand from the top of the partitions to the weight store's
# keep-out, since pins beside the store were reached only through the 39.84 um
# margin east of it, which overflowed there.
# The pins keep the places and layers of release 1.3's hand-off abstract, from
# which flow/xpic_top.pins.csv is generated, so that the top drops into the
# chip where release 1.3's did.
set pin_positions flow/xpic_top.pins.csv

# SCAN
set scan_cells {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# POWER
# Metal1 rails, TopMetal1 straps and TopMetal2 straps, the top's supply pins.
# The partitions' TopMetal1 pins are joined from the TopMetal2 straps. The
# SRAMs' Metal4 supply pins run north to south, so Metal5 stripes cross them
# and meet the TopMetal1 straps; the pair repeats at 20 um so that VDD! (within
# 38.8 um of the pin edge) is crossed twice.
set power_net VDD
set ground_net VSS
set rail_width 0.44
set grid_pin_layers {TopMetal2}
set core_straps {
  {TopMetal1 2.2 60.0 20.0}
  {TopMetal2 4.0 60.0 20.0}
}
set core_connects {
  {Metal1 TopMetal1}
  {TopMetal1 TopMetal2}
}
set macro_grids {
  {RM_IHPSG13_.* {{Metal5 2.0 20.0 5.0}} {{Metal4 Metal5} {Metal5 TopMetal1}}}
  {xpic_beam {} {{TopMetal1 TopMetal2}}}
}

# PLACEMENT
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set place_density 0.6

# The co-beam stage, with its operand and weight registers, stays in the east
# end of the band with the DAC output and the weight store's logic. Left
# free, its operand registers follow the partition pins along the band and
# the wire to the multipliers lands inside the multiply cycle. The region's
# registers and the gates between them take 251,000 um2. The band runs from
# one channel above the partitions to the core's top row, and the region
# reaches 120 um west of the middle, which holds them at about 68% beside
# the weight store and its halo.
set partition_height 1338.12
set band_bottom [expr {41.58 + $partition_height + $band_channel}]
set core_top [expr {41.58 + floor(($die_height - $core_margin - 41.58) / 3.78) * 3.78}]
set placement_regions [list \
  [list east_end {u_cobeam.* u_dac_out.* u_weight_store.*} [expr {$die_width / 2.0 - 120.0}] $band_bottom [expr {$die_width - 39.84}] $core_top] \
]
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# SPARE CELLS
# The mix of one island and the targets of the islands, derived in
# doc/specification.rst (Spare cells). West of the co-beam stage the band
# holds them in two rows, one under the SRAMs' keep-out line and one above
# it, and in one row where an SRAM stands. Over the co-beam stage they stand
# in the band's bottom and top rows, because islands inside the multiplier
# array split it and its nets ran long. None stands between x 2592 and
# 2900 um, under the weight store's pin edge and over partition 3's deskew
# pins, where every island placed ran the global route over its margin; the
# band's top row at 2540 um serves that corner (runs/respin_2_0.rst). The
# island by the register port has its flip-flops on cfg_clk.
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
  {170 1480} {170 1625} {440 1550}
  {700 1480} {700 1625} {940 1480} {940 1625} {1160 1625 cfg_clk} {1400 1480}
  {1640 1432}
  {1860 1432} {1860 1668} {2090 1432} {2090 1668} {2320 1432} {2320 1668} {2540 1432} {2540 1668}
  {2990 1487} {3310 1487}
}
set spare_reach 320.0

# REPORTS
# Masters left out of the utilization, with their strip and the channel above
set utilization_excludes {xpic_beam}
set excluded_channel $band_channel

# ABSTRACT
set abstract_corners {slow typ fast}
