# Start of an ECO on a routed top: the level below is read with its sign-off
# parasitics and timed, its cells are recorded, and the helpers that the
# ECO's edits use are defined. Sourced by eco/NAME/eco.tcl, which sets
# eco_name, makes its edits and then sources eco/finish.tcl.
source $::env(CFG)
source $::env(ROUTE_CFG)
source flow/timing.tcl

read_db $::env(IN)
read_constraints
source $::env(RC_SCRIPT)
set_dont_use $dont_use
unset_dont_use $delay_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scene_corners {slow slow fast fast shift_slow slow shift_fast fast}

# Options of timing repair that only the place-and-route tool has
set eco_timing_options {}
if { [info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne "" } {
  source $::env(ECO_SETTINGS)
}

# TIMING BEFORE
# The sign-off parasitics of the level below, one corner file a scene
foreach { scene corner } $scene_corners {
  read_spef -corner $scene $::env(SPEF_DIR)/$corner.spef
}

proc ns { value } {
  return [format %+.3f [sta::time_sta_ui $value]]
}

proc measure { } {
  set result {}
  foreach { scene corner } $::scene_corners {
    set scene_object [sta::find_scene $scene]
    dict set result setup $scene [sta::worst_slack_scene $scene_object max]
    dict set result hold $scene [sta::worst_slack_scene $scene_object min]
  }
  dict set result slew [sta::max_slew_violation_count]
  dict set result capacitance [sta::max_capacitance_violation_count]
  dict set result fanout [sta::max_fanout_violation_count]
  return $result
}

proc report_figures { tag figures } {
  foreach check {setup hold} {
    set line "eco $tag: $check"
    foreach { scene corner } $::scene_corners {
      append line " $scene [ns [dict get $figures $check $scene]]"
    }
    puts "$line ns"
  }
  puts [format "eco %s: slew %d, capacitance %d, fanout %d" $tag \
    [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]]
}

# Worst slack over the scenes, in ns like the margins
proc worst { figures check } {
  set values {}
  foreach { scene corner } $::scene_corners { lappend values [dict get $figures $check $scene] }
  return [sta::time_sta_ui [tcl::mathfunc::min {*}$values]]
}

set before [measure]
report_figures before $before

# START CELLS
# Every cell of the level below keeps its master and place. Repair may add
# buffers on their nets but may not size, move or remove them.
proc snapshot { } {
  set cells {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isFiller] } { continue }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

set original [snapshot]
remove_fillers
global_route -start_incremental

# EDIT HELPERS
set touched {}

proc cell { name master x y } {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if { $inst eq "NULL" || $inst eq "" } { error "cell $name ($master) not created" }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc net { name } {
  set net [odb::dbNet_create $::block $name]
  if { $net eq "NULL" || $net eq "" } { error "net $name not created" }
  lappend ::touched $net
  return $net
}

proc instance { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" || $inst eq "" } { error "no cell $name in $::env(IN)" }
  return $inst
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" || $net eq "" } { error "[$inst getName]/$pin is on no net" }
  return $net
}

proc join_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || $iterm eq "" } { error "[$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if { $old ne "NULL" && $old ne "" } {
    $iterm disconnect
    lappend ::touched $old
  }
  $iterm connect $net
  lappend ::touched $net
}

# Registers by their name in the RTL, as synthesis names their cells
set registers {}
foreach inst [$block getInsts] {
  if { [regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> base] } { dict set registers $base $inst }
}

proc register { name } {
  if { ![dict exists $::registers $name] } { error "no register $name in $::env(IN)" }
  return [dict get $::registers $name]
}

proc register_q { name } {
  return [pin_net [register $name] Q]
}

proc loads { net } {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A gate whose output drives a new net
proc gate { name master x y inputs } {
  set inst [cell $name $master $x $y]
  foreach { pin input } $inputs { join_pin $inst $pin $input }
  set out [expr {[[$inst getMaster] findMTerm X] ne "NULL" ? "X" : "Y"}]
  set output [net ${name}_y]
  join_pin $inst $out $output
  return $output
}

# Places as the middle of a group of cells
proc middle { insts } {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc bit { name index } {
  return "$name\[$index\]"
}
