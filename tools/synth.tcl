# SETTINGS
set top $::env(DESIGN)
set netlist $::env(NETLIST)
set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner's cell library comes first and sets the units; macro views follow it.
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF) {*}$::env(MACRO_LEFS)
read_liberty {*}$::env(SYNTH_LIBS)

# Pad cells, hold-only delay cells and the spare clock gates stay out of the mapping.
# Instantiated clock gates are kept because the source names them.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner* sg13g2_dlygate* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
# Registers stay as written, in their own polarity, so that the RTL and the netlist pair one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set options [list -top $top]
foreach module $::env(BLACKBOXES) { lappend options -blackbox $module }
read_rtl {*}$options {*}$::env(RTL)
read_sdc -read_dir $::env(SDC_HELPERS) $::env(SDC)

synthesize
report_results
report_cell_usage
write_netlist $netlist

# CELL COUNT
set counts [dict create all 0 buffers 0 macros 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts all
  if { [string match sg13g2_buf_* $master] } { dict incr counts buffers }
  if { ![string match sg13g2_* $master] } { dict incr counts macros }
}
puts [format "cells %d, without buffers %d, buffers %d, macros %d" [dict get $counts all] \
  [expr { [dict get $counts all] - [dict get $counts buffers] }] [dict get $counts buffers] [dict get $counts macros]]
report_design_area
