source $::env(CFG)
set corner $::env(CORNER)

# One corner a session: with several loaded, a fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(IN)

# A routed database is timed with its tree and its extracted wires.
if { [info exists ::env(SPEF)] } {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
} else {
  read_sdc $::env(SDC)
  source $::env(RC_SCRIPT)
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(OUT)_$corner.lib
if { $corner eq [lindex $abstract_corners 0] } {
  write_abstract_lef -bloat_occupied_layers $::env(OUT).lef
}
