# One corner a session, with the corner's extracted wires
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(IN)
read_spef $::env(SPEF)

# CONSTRAINTS
# Port budgets count from the tree's mean arrival, so the tree is declared
# built before the constraints are read. Each budget is then written with
# the reference pin that the sign-off helper chose at this corner, and the
# file reads without the helper.
set ::clock_tree_built 1
read_sdc $::env(SDC)

file delete -force $::env(OUT)
write_sdc -digits 6 $::env(OUT).part

set file [open $::env(OUT).part]
set text [read $file]
close $file
if { [regexp -line {^\s*(source|include)\s} $text line] } {
  error "$::env(OUT).part still reads another file: $line"
}
foreach word {at_mean_arrival mean_clock_arrival clock_tree_built} {
  if { [string first $word $text] >= 0 } {
    error "$::env(OUT).part still names $word"
  }
}
file rename -force $::env(OUT).part $::env(OUT)
puts "constraints $::env(OUT): [llength [split [string trim $text] \n]] lines"
