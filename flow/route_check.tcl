source $::env(CFG)
source flow/timing.tcl

read_db $::env(IN)
read_constraints
set block [ord::get_db_block]
set faults {}

proc fault { text } {
  lappend ::faults $text
  puts "FAULT: $text"
}

# CONSTRAINTS
# A constraint that names no object only warns in the log of the stage.
set stage_log [open $::env(LOG)]
set unmatched 0
foreach line [split [read $stage_log] "\n"] {
  if { [regexp {WARNING STA-[0-9]+.*not found} $line] } {
    incr unmatched
    puts $line
  }
}
close $stage_log
if { $unmatched > 0 } { fault "$unmatched constraints match nothing" }

foreach mode {func shift shift_fast} {
  set_mode $mode
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  if { $text ne "" } {
    puts $text
    fault "timing setup of mode $mode is incomplete"
  }
}
set_mode func

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    fault "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fault "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      fault "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "macros [llength $macros]"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || $net eq "" || ![$net isSpecial] } { incr unconnected }
  }
}
puts "unconnected supply pins $unconnected"
if { $unconnected > 0 } { fault "$unconnected supply pins are not on a supply net" }
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } { continue }
  if { [llength [$net getSWires]] == 0 } { fault "supply net [$net getName] has no grid" }
}

# ROUTING
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } { continue }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } { continue }
  if { [$net getWire] eq "NULL" || [$net getWire] eq "" } {
    incr unrouted
    if { $unrouted <= 10 } { puts "unrouted net [$net getName]" }
  }
}
puts "unrouted nets $unrouted"
if { $unrouted > 0 } { fault "$unrouted nets are not routed" }

set drc [open $::env(DRC)]
set violations 0
foreach line [split [read $drc] "\n"] {
  if { [string match "violation type*" [string trim $line]] } { incr violations }
}
close $drc
puts "router violations $violations"
if { $violations > 0 } { fault "$violations router violations" }

# SLACK
# The routed slack is the stage's own figure, taken after extraction. A miss
# fails unless signoff/pending lists the level's slack.
set stage_log [open $::env(LOG)]
set text [read $stage_log]
close $stage_log
if { ![regexp -line {^wns (-?[0-9.]+) ns$} $text -> wns] || ![regexp -line {^hold (-?[0-9.]+) ns$} $text -> hold] } {
  fault "no routed slack in $::env(LOG)"
} else {
  puts "routed slack: setup $wns ns, hold $hold ns"
  if { $wns < 0 || $hold < 0 } {
    set pending [open $::env(PENDING)]
    set listed [regexp -line "^$::env(DESIGN):slack\\s" [read $pending]]
    close $pending
    if { $listed } {
      puts "negative slack is listed in $::env(PENDING)"
    } else {
      fault "negative slack (setup $wns ns, hold $hold ns) that $::env(PENDING) does not list"
    }
  }
}

if { [llength $faults] > 0 } {
  error "route check of $::env(DESIGN): [llength $faults] faults"
}
puts "route check of $::env(DESIGN): clean"
