# End of an ECO on a routed top, after its edits (eco/start.tcl): the
# registers against the patched netlist, legal placement of the new cells,
# repair, routing of the changed nets in rounds on their own extraction,
# fill, the written database, DEF and netlist, the change report, the scan
# chains, and the timing at the sign-off corners, which must close.
# REGISTERS AGAINST THE PATCHED NETLIST
# The database must hold exactly the registers of the synthesized patched
# RTL, under the same names.
set channel [open $::env(NETLIST)]
set text [read $channel]
close $channel
set wanted {}
foreach { line master name } [regexp -all -inline -line {^\s*(sg13g2_\w*df\w*)\s+(\S+)\s*\(} $text] {
  dict set wanted [string map {\\ {}} $name] 1
}
set present {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_*df* [[$inst getMaster] getName]] } {
    dict set present [string map {\\ {}} [$inst getName]] 1
  }
}
set missing [lmap name [dict keys $wanted] { expr {[dict exists $present $name] ? [continue] : $name} }]
set extra [lmap name [dict keys $present] { expr {[dict exists $wanted $name] ? [continue] : $name} }]
puts "eco registers: [dict size $wanted] in $::env(NETLIST), [dict size $present] in the database"
if { [llength $missing] > 0 || [llength $extra] > 0 } {
  error "registers differ from the patched netlist: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
}

# PLACEMENT OF THE NEW CELLS
# Start cells are locked, so that only the new ones are legalized.
proc legalize { reference } {
  set locked {}
  foreach inst [$::block getInsts] {
    if { [dict exists $reference [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}

legalize $original
global_connect

# REPAIR
# Fanout of the new nets first, then timing. Start cells are held, so that
# repair can only size the new cells and add buffers.
proc hold_start_cells { value } {
  dict for { name state } $::original {
    [$::block findInst $name] setDoNotTouch $value
  }
}

proc repair { } {
  hold_start_cells 1
  repair_design
  legalize $::original
  set figures [measure]
  if { [worst $figures setup] < $::eco_setup_margin } {
    repair_timing -setup -setup_margin $::eco_setup_margin {*}$::eco_timing_options
  }
  if { [worst $figures hold] < $::eco_hold_margin } {
    repair_timing -hold -hold_margin $::eco_hold_margin {*}$::eco_timing_options
    repair_timing -setup -setup_margin $::eco_setup_margin {*}$::eco_timing_options
  }
  hold_start_cells 0
  legalize $::original
  global_connect
}

# ROUTING
# Every net that the ECO touched, and every net on a cell that is new or
# changed since a snapshot, loses its wires and is routed again. Other nets
# keep theirs.
proc changed_nets { reference } {
  set nets {}
  foreach net $::touched {
    if { [catch { $net getName } name] } { continue }
    dict set nets $name $net
  }
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isFiller] } { continue }
    set name [$inst getName]
    if { [dict exists $reference $name] && [dict get $reference $name] eq \
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || $net eq "" || [$net isSpecial] } { continue }
      dict set nets [$net getName] $net
    }
  }
  set ::touched {}
  return [dict values $nets]
}

proc route_and_count { } {
  detailed_route -output_drc $::env(OUT)_drc.rpt -verbose 1
  set violations 0
  set report [open $::env(OUT)_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if { [string match "violation type*" [string trim $line]] } { incr violations }
  }
  close $report
  return $violations
}

# Rerouted nets can break the antenna rules again, which diodes and one more
# route mend.
set rerouted {}
proc reroute { reference } {
  foreach net [changed_nets $reference] {
    set wire [$net getWire]
    if { $wire ne "NULL" && $wire ne "" } { odb::dbWire_destroy $wire }
    dict set ::rerouted [$net getName] 1
  }
  global_route -end_incremental
  set ::violations [route_and_count]
  set ::antennas [check_antennas]
  set round 0
  while { $::antennas > 0 && $round < 3 } {
    incr round
    puts "eco antennas: $::antennas nets, repair $round"
    set routed [snapshot]
    global_route -start_incremental
    repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
    legalize $::original
    global_connect
    foreach net [changed_nets $routed] {
      set wire [$net getWire]
      if { $wire ne "NULL" && $wire ne "" } { odb::dbWire_destroy $wire }
      dict set ::rerouted [$net getName] 1
    }
    global_route -end_incremental
    set ::violations [route_and_count]
    set ::antennas [check_antennas]
  }
  puts "eco route: router violations $::violations, antenna nets $::antennas"
}

proc extracted_figures { tag } {
  write_def $::env(OUT)_work.def
  set log $::env(OUT)_work_extract.log
  if { [catch { exec env DEF=$::env(OUT)_work.def OUT=$::env(OUT)_work_rc {*}$::env(RC_TOOL) flow/extract.tcl >& $log } message] } {
    error "extraction of $::env(OUT)_work.def failed ($message), see $log"
  }
  foreach { scene corner } $::scene_corners {
    read_spef -corner $scene $::env(OUT)_work_rc/$corner.spef
  }
  set figures [measure]
  report_figures $tag $figures
  return $figures
}

proc closed { figures } {
  return [expr {[worst $figures setup] >= 0 && [worst $figures hold] >= 0 && [dict get $figures slew] == 0 \
    && [dict get $figures capacitance] == 0 && [dict get $figures fanout] == 0}]
}

proc report_misses { figures } {
  foreach { scene corner } $::scene_corners {
    foreach check {setup hold} {
      if { [dict get $figures $check $scene] < 0 } {
        report_checks -corner $scene -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
          -group_path_count 5 -format end -digits 3
        report_checks -corner $scene -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
          -fields {slew cap fanout} -digits 3
      }
    }
  }
  if { [dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout] > 0 } {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  }
}

# ROUNDS
# The first repair sees the new nets without wires. Each later round times
# the routed layout on its own extraction, repairs what that shows, and
# routes the changed nets again.
repair
reroute $original
set round 0
while { 1 } {
  set figures [extracted_figures "round $round"]
  if { [closed $figures] || $round == 3 } { break }
  report_misses $figures
  incr round
  set reference [snapshot]
  global_route -start_incremental
  repair
  reroute $reference
}

# FILL
hold_start_cells 0
filler_placement $fill_cells
global_connect
check_placement

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [$iterm getNet] eq "") } {
      incr unconnected
    }
  }
}
if { $unconnected > 0 } { error "$unconnected supply pins are on no net" }

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog -remove_cells $fill_cells $::env(OUT).v

# CHANGE REPORT
set now [snapshot]
set added {}
set removed {}
set resized {}
set moved {}
dict for { name state } $now {
  if { ![dict exists $original $name] } {
    lappend added $name
  } elseif { [lindex [dict get $original $name] 0] ne [lindex $state 0] } {
    lappend resized $name
  } elseif { [dict get $original $name] ne $state } {
    lappend moved $name
  }
}
dict for { name state } $original {
  if { ![dict exists $now $name] } { lappend removed $name }
}
set report [open $::env(OUT)_changes.rpt w]
puts $report "ECO $::eco_name of $::env(IN), written to $::env(OUT).odb"
foreach name [lsort $added] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $report [format "added %s %s at %.2f %.2f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name [lsort $removed] { puts $report "removed $name" }
foreach name [lsort $resized] { puts $report "resized $name" }
foreach name [lsort $moved] { puts $report "moved $name" }
foreach name [lsort [dict keys $rerouted]] { puts $report "rerouted $name" }
close $report
puts [format "eco cells: %d added, %d resized, %d removed, %d moved; %d nets routed again" \
  [llength $added] [llength $resized] [llength $removed] [llength $moved] [dict size $rerouted]]

# SCAN CHAINS OF THE ECO'D TOP
# Each chain is followed from its scan input through buffers, delay cells and
# inverter pairs to the next scan input, and reported as the stitching step
# does. A scan input behind an odd number of inverters is an error.
proc next_scan_pins { net } {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    if { [dict exists $seen [$current getName]] } { continue }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        if { $inverted } { error "scan input of [$inst getName] is inverted" }
        lappend found [list flop $inst]
      } elseif { [regexp {^sg13g2_(buf|dlygate)} $master] } {
        set output [[$inst findITerm X] getNet]
        if { $output ne "NULL" && $output ne "" } { lappend queue [list $output $inverted] }
      } elseif { [regexp {^sg13g2_inv_} $master] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" && $output ne "" } { lappend queue [list $output [expr {!$inverted}]] }
      }
    }
    foreach bterm [$current getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        if { $inverted } { error "[$bterm getName] is inverted" }
        lappend found [list port $bterm]
      }
    }
  }
  return $found
}

foreach { clock count first } [concat {*}$scan_chains] {
  for { set index $first } { $index < $first + $count } { incr index } {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set order {}
    while { 1 } {
      set next [next_scan_pins $net]
      if { [llength $next] != 1 } { error "chain $index splits or breaks after [llength $order] flip-flops" }
      lassign [lindex $next 0] kind object
      if { $kind eq "flop" } {
        lappend order $object
        set net [pin_net $object Q]
      } else {
        if { [$object getName] ne "scan_out\[$index\]" } { error "chain $index ends on [$object getName]" }
        break
      }
      if { [llength $order] > $scan_limit } { error "chain $index has more than $scan_limit flip-flops" }
    }
    puts [format "scan chain %d: %d flip-flops from %s to %s" $index [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

# TIMING AFTER
# The written DEF, extracted as sign-off's parasitics
set extract_log $::env(OUT)_extract.log
if { [catch { exec env DEF=$::env(OUT).def OUT=$::env(OUT)_rc {*}$::env(RC_TOOL) flow/extract.tcl >& $extract_log } message] } {
  error "extraction of $::env(OUT).def failed ($message), see $extract_log"
}
foreach { scene corner } $scene_corners {
  read_spef -corner $scene $::env(OUT)_rc/$corner.spef
}
set after [measure]
report_figures after $after
foreach check {setup hold} {
  set line "eco: $check"
  foreach { scene corner } $scene_corners {
    append line " $scene [ns [dict get $before $check $scene]] -> [ns [dict get $after $check $scene]],"
  }
  puts "[string trimright $line ,] ns"
}
puts [format "wns %.3f ns" [sta::worst_slack -max]]
puts [format "tns %.3f ns" [sta::total_negative_slack -max]]
puts [format "hold %.3f ns" [sta::worst_slack -min]]

set faults {}
if { [worst $after setup] < 0 } { lappend faults "setup [format %+.3f [worst $after setup]] ns" }
if { [worst $after hold] < 0 } { lappend faults "hold [format %+.3f [worst $after hold]] ns" }
foreach check {slew capacitance fanout} {
  if { [dict get $after $check] > 0 } { lappend faults "[dict get $after $check] $check violations" }
}
if { $violations > 0 } { lappend faults "$violations router violations" }
if { $antennas > 0 } { lappend faults "$antennas antenna nets" }
if { [llength $added] > 1000 } { lappend faults "[llength $added] cells added" }
if { [llength $moved] + [llength $resized] + [llength $removed] > 0 } { lappend faults "start cells changed" }
if { [llength $faults] > 0 } {
  error "ECO $::eco_name did not close: [join $faults {, }]"
}
puts "eco: closed at the sign-off corners"
