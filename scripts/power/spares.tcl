# SPARE CELL POWER
# The spares' inputs are tied, so their power does not depend on the
# workload: the flip-flops' clock pins switch every cycle, and every spare
# leaks. It is reported at the typical corner, with the level's extracted
# wires, beside the level's whole power at default activity.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(IN)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set spares [get_cells spare_*]
if { [llength $spares] == 0 } { error "no spare cells in $::env(IN)" }
with_output_to_variable whole { report_power -digits 6 }
with_output_to_variable part { report_power -instances $spares -digits 6 }

# Total line of each report, in watts: internal, switching, leakage, total
proc total_of { text } {
  foreach line [split $text "\n"] {
    if { [regexp {^\s*Total\s+([-+0-9.e]+)\s+([-+0-9.e]+)\s+([-+0-9.e]+)\s+([-+0-9.e]+)} $line -> internal switching leakage total] } {
      return [list $internal $switching $leakage $total]
    }
  }
  error "no total in the power report"
}
puts $part
lassign [total_of $whole] - - - level_total
set instance_total 0.0
foreach line [split $part "\n"] {
  if { [regexp {^\s*([-+0-9.e]+)\s+([-+0-9.e]+)\s+([-+0-9.e]+)\s+([-+0-9.e]+)\s+spare_} $line -> internal switching leakage total] } {
    set instance_total [expr {$instance_total + $total}]
  }
}
puts [format "spares: %d cells, %.4f mW at the typical corner; the level %.3f mW at default activity" \
  [llength $spares] [expr {$instance_total * 1e3}] [expr {$level_total * 1e3}]]
