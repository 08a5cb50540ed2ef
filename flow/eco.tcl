source $::env(CFG)
source $::env(ROUTE_CFG)
source flow/timing.tcl

read_db $::env(IN)
read_constraints
source $::env(RC_SCRIPT)
set_dont_use $dont_use
unset_dont_use $delay_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ECO SETTINGS
# Margins of the repair on sign-off's own wires. Only the nets that the ECO
# touches are routed again, so less is kept in hand than at the tree and
# route stages. A level's route configuration may set them.
if { ![info exists eco_setup_margin] } { set eco_setup_margin 0.03 }
if { ![info exists eco_hold_margin] } { set eco_hold_margin 0.03 }

# Options of timing repair that only the place-and-route tool has
set eco_timing_options {}
if { [info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne "" } {
  source $::env(ECO_SETTINGS)
}

# The repaired layout is extracted by the same script and tool as sign-off's
# parasitics, so the stage cannot start without that command.
if { ![info exists ::env(RC_TOOL)] || $::env(RC_TOOL) eq "" } {
  error "RC_TOOL is not set"
}

set block [ord::get_db_block]
set scene_corners {slow slow fast fast shift_slow slow shift_fast fast}

# SIGN-OFF PARASITICS
# read_spef -corner annotates one scene only, so each of the four scenes
# reads its corner's file. A net that a file lacks would keep no wire at
# that corner, and the timer's annotation count does not tell the scenes
# apart, so each file is checked to hold every driven net of the block.
# Names are compared without their escapes, which the file and the database
# place differently, and counted, in case two nets then read alike.
proc driven_nets { } {
  set nets {}
  foreach net [$::block getNets] {
    if { [$net getSigType] in {POWER GROUND} } { continue }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } { continue }
    set sta_net [sta::find_net [$net getName]]
    if { $sta_net eq "NULL" || $sta_net eq "" } {
      error "net [$net getName] is not in the timing network"
    }
    if { [llength [sta::net_driver_pins $sta_net]] > 0 } { lappend nets [$net getName] }
  }
  return $nets
}

proc spef_nets { file } {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set names {}
  foreach { line index name } [regexp -all -inline -line {^\*([0-9]+) (\S+)$} $text] {
    dict set names $index $name
  }
  set nets {}
  foreach { line name } [regexp -all -inline -line {^\*D_NET (\S+) } $text] {
    if { [regexp {^\*([0-9]+)$} $name -> index] && [dict exists $names $index] } {
      set name [dict get $names $index]
    }
    dict incr nets [string map {\\ {}} $name]
  }
  return $nets
}

# Loads on the net of a driver pin or port, by its name in the timer's reports
proc load_count { name } {
  set slash [string last / $name]
  if { $slash < 0 } {
    set term [$::block findBTerm $name]
  } else {
    set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
    if { $inst eq "NULL" || $inst eq "" } { error "no instance for driver $name" }
    set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  }
  if { $term eq "NULL" || $term eq "" } { error "no pin for driver $name" }
  set net [$term getNet]
  if { $net eq "NULL" || $net eq "" } { return 0 }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

proc read_parasitics { folder } {
  foreach { scene corner } $::scene_corners {
    read_spef -corner $scene $folder/$corner.spef
  }

  # Drivers without a load (unused partition outputs) are not routed and
  # carry no parasitics, which does not count.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set kind ""
  set counts {}
  set listed {unannotated 0 {partially unannotated} 0}
  set faults 0
  foreach line [split $text "\n"] {
    if { [regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers} $line -> count kind] } {
      dict set counts $kind $count
      puts $line
      continue
    }
    set name [string trim $line]
    if { $name eq "" } { continue }
    if { $kind eq "" } { error "unread line in the annotation report: $line" }
    dict incr listed $kind
    if { $kind eq "unannotated" && [load_count $name] == 0 } {
      puts "  $name drives no load"
    } else {
      puts "  $name: $kind"
      incr faults
    }
  }
  if { [dict size $counts] != 2 || $counts ne $listed } {
    error "the annotation report gives counts $counts but lists $listed"
  }
  if { $faults > 0 } { error "$faults loaded drivers lack parasitics from $folder" }

  set driven [driven_nets]
  foreach corner {slow fast} {
    set nets [spef_nets $folder/$corner.spef]
    set missing 0
    set seen {}
    foreach name $driven {
      set plain [string map {\\ {}} $name]
      dict incr seen $plain
      if { ![dict exists $nets $plain] || [dict get $nets $plain] < [dict get $seen $plain] } {
        if { $missing < 10 } { puts "no parasitics in $corner.spef: net $name" }
        incr missing
      }
    }
    puts "parasitics $corner: [llength $driven] driven nets, $missing not in $folder/$corner.spef"
    if { $missing > 0 || [llength $driven] == 0 } {
      error "$missing driven nets have no parasitics in $folder/$corner.spef"
    }
  }
}

# VIOLATIONS
proc ns { value } {
  return [format %+.3f [sta::time_sta_ui $value]]
}

proc measure { } {
  set result {}
  foreach { scene corner } $::scene_corners {
    set scene_object [sta::find_scene $scene]
    dict set result setup $scene [sta::worst_slack_scene $scene_object max]
    dict set result setup_tns $scene [sta::total_negative_slack_scene_cmd $scene_object max]
    dict set result hold $scene [sta::worst_slack_scene $scene_object min]
    dict set result hold_tns $scene [sta::total_negative_slack_scene_cmd $scene_object min]
  }
  dict set result slew [sta::max_slew_violation_count]
  dict set result capacitance [sta::max_capacitance_violation_count]
  dict set result fanout [sta::max_fanout_violation_count]
  dict set result antennas [check_antennas]
  return $result
}

proc report_violations { tag figures } {
  foreach { scene corner } $::scene_corners {
    foreach check {setup hold} {
      set path_delay [expr {$check eq "setup" ? "max" : "min"}]
      if { [dict get $figures $check $scene] < 0 } {
        puts "== $check violations at $scene"
        report_checks -corner $scene -path_delay $path_delay -slack_max 0 -format end \
          -group_path_count 20 -digits 3
        report_checks -corner $scene -path_delay $path_delay -fields {slew cap fanout} -digits 3
      }
    }
  }
  if { [dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout] > 0 } {
    puts "== limit violations"
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  }
  foreach check {setup hold} {
    set line "eco $tag: $check"
    foreach { scene corner } $::scene_corners {
      append line [format " %s %s (tns %s)" $scene [ns [dict get $figures $check $scene]] \
        [ns [dict get $figures ${check}_tns $scene]]]
    }
    puts "$line ns"
  }
  puts [format "eco %s: slew %d, capacitance %d, fanout %d, antenna nets %d" $tag \
    [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout] [dict get $figures antennas]]
}

# Worst slack over the scenes, in ns like the margins
proc worst { figures check } {
  set values {}
  foreach { scene corner } $::scene_corners { lappend values [dict get $figures $check $scene] }
  return [sta::time_sta_ui [tcl::mathfunc::min {*}$values]]
}

proc clean { figures } {
  return [expr {[worst $figures setup] >= $::eco_setup_margin && [worst $figures hold] >= $::eco_hold_margin \
    && [dict get $figures slew] == 0 \
    && [dict get $figures capacitance] == 0 && [dict get $figures fanout] == 0 && [dict get $figures antennas] == 0}]
}

read_parasitics $::env(SPEF_DIR)
set before [measure]
report_violations before $before

# FAST PATH
# A routed database within the margins is passed on as it was read.
if { [clean $before] } {
  file copy -force $::env(IN) $::env(OUT).odb
  file copy -force [file rootname $::env(IN)].def $::env(OUT).def
  set report [open $::env(OUT)_changes.rpt w]
  puts $report "within the margins at the sign-off corners; $::env(IN) passed on unchanged"
  close $report
  puts "eco: within the margins at the sign-off corners, database passed on unchanged"
  puts "eco: 0 cells added, 0 resized, 0 removed, 0 moved"
  exit
}

# CHANGES
proc snapshot { } {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Added, removed, resized (master changed) and moved cells against an earlier snapshot
proc compare { old new } {
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for { name now } $new {
    if { ![dict exists $old $name] } {
      dict lappend changes added $name
    } elseif { [lindex [dict get $old $name] 0] ne [lindex $now 0] } {
      dict lappend changes resized $name
    } elseif { [dict get $old $name] ne $now } {
      dict lappend changes moved $name
    }
  }
  dict for { name was } $old {
    if { ![dict exists $new $name] } { dict lappend changes removed $name }
  }
  return $changes
}

set original [snapshot]
set dbu [$block getDbUnitsPerMicron]

proc um { value } {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# REPAIR
# Unchanged cells are locked while the new and resized ones are legalized,
# so that only those move, and every net on a changed or moved cell loses its
# wires, so that the router joins its pins afresh.
proc legalize_changes { reference } {
  set locked {}
  dict for { name was } $reference {
    set inst [$::block findInst $name]
    if { $inst eq "NULL" || $inst eq "" || [$inst getPlacementStatus] ne "PLACED" } { continue }
    if { [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] eq $was } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement

  set changes [compare $reference [snapshot]]
  set touched 0
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      foreach iterm [[$::block findInst $name] getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || $net eq "" || [$net isSpecial] } { continue }
        set wire [$net getWire]
        if { $wire ne "NULL" && $wire ne "" } {
          odb::dbWire_destroy $wire
          incr touched
        }
      }
    }
  }
  puts "nets routed again $touched"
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

global_route -start_incremental
repair_design
if { [worst $before setup] < $eco_setup_margin } {
  repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_timing_options
}
if { [worst $before hold] < $eco_hold_margin } {
  repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_timing_options

  # Hold buffers lengthen some setup paths again, which a second pass mends.
  repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_timing_options
}
if { [dict get $before antennas] > 0 } {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
}
legalize_changes $original
global_route -end_incremental
set violations [route_and_count]

# Rerouted nets can break the antenna rules again, which one more round of
# diodes and routing mends.
set antennas [check_antennas]
if { $antennas > 0 } {
  puts "antenna nets after the ECO route $antennas"
  set routed [snapshot]
  global_route -start_incremental
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  legalize_changes $routed
  global_route -end_incremental
  set violations [route_and_count]
}
puts "router violations $violations"

write_db $::env(OUT).odb
write_def $::env(OUT).def

# CHANGE REPORT
set changes [compare $original [snapshot]]
set report [open $::env(OUT)_changes.rpt w]
puts $report "ECO of $::env(IN), written to $::env(OUT).odb"
foreach name [lsort [dict get $changes added]] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $report "added $name [[$inst getMaster] getName] at [um $x] [um $y]"
}
foreach name [lsort [dict get $changes removed]] {
  puts $report "removed $name [lindex [dict get $original $name] 0]"
}
foreach name [lsort [dict get $changes resized]] {
  set inst [$block findInst $name]
  puts $report "resized $name [lindex [dict get $original $name] 0] -> [[$inst getMaster] getName]"
}
foreach name [lsort [dict get $changes moved]] {
  set inst [$block findInst $name]
  lassign [dict get $original $name] master x0 y0
  lassign [$inst getLocation] x1 y1
  puts $report "moved $name $master from [um $x0] [um $y0] to [um $x1] [um $y1]"
}
close $report
set summary [format "eco: %d cells added, %d resized, %d removed, %d moved" \
  [llength [dict get $changes added]] [llength [dict get $changes resized]] \
  [llength [dict get $changes removed]] [llength [dict get $changes moved]]]

# TIMING OF THE REPAIRED LAYOUT
# Extracted from the DEF just written, exactly as sign-off's parasitics.
set extract_log $::env(OUT)_extract.log
if { [catch { exec env DEF=$::env(OUT).def OUT=$::env(OUT)_rc {*}$::env(RC_TOOL) flow/extract.tcl >& $extract_log } message] } {
  error "extraction of $::env(OUT).def failed ($message), see $extract_log"
}
read_parasitics $::env(OUT)_rc
set after [measure]
report_violations after $after

puts $summary
foreach check {setup hold} {
  set line "eco: $check"
  foreach { scene corner } $scene_corners {
    append line " $scene [ns [dict get $before $check $scene]] -> [ns [dict get $after $check $scene]],"
  }
  puts "[string trimright $line ,] ns"
}
puts [format "eco: slew %d -> %d, capacitance %d -> %d, fanout %d -> %d, antenna nets %d -> %d, router violations %d" \
  [dict get $before slew] [dict get $after slew] [dict get $before capacitance] [dict get $after capacitance] \
  [dict get $before fanout] [dict get $after fanout] [dict get $before antennas] [dict get $after antennas] $violations]

set faults {}
if { [worst $after setup] < 0 } { lappend faults "setup [format %+.3f [worst $after setup]] ns" }
if { [worst $after hold] < 0 } { lappend faults "hold [format %+.3f [worst $after hold]] ns" }
foreach check {slew capacitance fanout antennas} {
  if { [dict get $after $check] > 0 } { lappend faults "[dict get $after $check] $check violations" }
}
if { $violations > 0 } { lappend faults "$violations router violations" }
if { [llength $faults] > 0 } {
  error "ECO of $::env(DESIGN) did not close: [join $faults {, }]"
}
puts "eco: closed at the sign-off corners"
