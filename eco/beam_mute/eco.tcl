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
# Release 1.1's own sign-off parasitics, one corner file a scene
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

proc worst { figures check } {
  set values {}
  foreach { scene corner } $::scene_corners { lappend values [dict get $figures $check $scene] }
  return [tcl::mathfunc::min {*}$values]
}

set before [measure]
report_figures before $before

# START CELLS
# Every cell of release 1.1 keeps its master and place. Repair may add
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

# The driver's place of a net with room for one more load under the
# library's fanout limit of 8, nearest to a point
proc nearest_net { nets x y } {
  set best ""
  set best_distance 0
  foreach net $nets {
    if { [loads $net] >= 8 } { continue }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "" } { continue }
    lassign [centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" } { error "no net with a free load near [expr {$x / $::dbu}] [expr {$y / $::dbu}]" }
  return $best
}

# Nets that clock, reset and scan-enable the core_clk flip-flops of a module
proc flop_nets { pattern pin } {
  set nets {}
  foreach inst [$::block getInsts] {
    if { ![string match $pattern [$inst getName]] } { continue }
    set iterm [$inst findITerm $pin]
    set clock_pin [$inst findITerm CLK]
    if { $iterm eq "NULL" || $iterm eq "" || $clock_pin eq "NULL" || $clock_pin eq "" } { continue }
    set clock [$clock_pin getNet]
    if { ![string match clknet_leaf_*_core_clk [$clock getName]] } { continue }
    set net [$iterm getNet]
    if { $net ne "NULL" && $net ne "" } { dict set nets [$net getName] $net }
  }
  return [dict values $nets]
}

# Register leaves of the core_clk tree: every load is a flip-flop's clock
# pin, so that a new flip-flop gets the latency of its neighbours and not that
# of a partition pin, a clock gate or the trunk.
proc leaf_middle { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    if { [[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]] } {
      return {}
    }
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] == 0 || [llength [$net getBTerms]] > 0 } { return {} }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set clock_leaves {}
foreach net [$block getNets] {
  if { ![string match clknet_leaf_*_core_clk [$net getName]] } { continue }
  set place [leaf_middle $net]
  if { [llength $place] == 2 } { lappend clock_leaves [list $net {*}$place] }
}
puts "eco clock: [llength $clock_leaves] register leaves of core_clk"

# A new leaf for a group of new flip-flops at a point: a copy of the driver
# of the nearest register leaf whose parent net has a free load, driven from
# that parent net, so that the group's latency matches its neighbours'.
set new_leaves 0
proc clock_leaf { x y } {
  set order [lsort -integer -index 1 [lmap leaf $::clock_leaves {
    lassign $leaf net lx ly
    list $net [expr {abs($lx - $x) + abs($ly - $y)}]
  }]]
  foreach entry $order {
    lassign $entry net distance
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "" } { continue }
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if { [llength $inputs] != 1 } { continue }
    set parent [[lindex $inputs 0] getNet]
    if { $parent eq "NULL" || $parent eq "" || [loads $parent] >= 8 } { continue }
    set master [[$driver getMaster] getName]
    set name clkbuf_eco_mute_$::new_leaves
    set buffer [cell $name $master $x $y]
    join_pin $buffer [[[lindex $inputs 0] getMTerm] getName] $parent
    set leaf [net clknet_eco_mute_${::new_leaves}_core_clk]
    foreach iterm [$buffer getITerms] {
      if { [$iterm isOutputSignal] } { join_pin $buffer [[$iterm getMTerm] getName] $leaf }
    }
    $leaf setSigType CLOCK
    incr ::new_leaves
    puts [format "eco clock: %s (%s) from %s, beside leaf %s %.1f um away" $name $master [$parent getName] \
      [$net getName] [expr {double($distance) / $::dbu}]]
    return $leaf
  }
  error "no register leaf whose parent net has a free load"
}

set scan_enables {}
foreach net [$block getNets] {
  if { [string match scan_enable_* [$net getName]] } { lappend scan_enables $net }
}
set reset_nets [concat [flop_nets u_top_regs.* RESET_B] [flop_nets u_cobeam.* RESET_B]]

# A new scan flip-flop on the nearest clock leaf, reset and scan enable net
# with a free load. Its scan input is joined when the chain is stitched.
# Names in the database escape the brackets of a bus bit.
proc escaped { name } {
  return [string map {\[ \\[ \] \\]} $name]
}

proc flop { name x y clock } {
  set inst [cell "[escaped $name]\$_DFFE_PP0P_" sg13g2_sdfrbpq_1 $x $y]
  join_pin $inst CLK $clock
  join_pin $inst RESET_B [nearest_net $::reset_nets $x $y]
  join_pin $inst SCE [nearest_net $::scan_enables $x $y]
  join_pin $inst Q [net [escaped $name]]
  return $inst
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

# CTRL WRITE AND READ DECODE
# The core makes a top register access in state DECODE (state 1). CTRL is
# address 0x0001.
set regs u_top_regs
set address {}
for { set k 0 } { $k < 16 } { incr k } {
  lappend address [register_q [bit $regs.access_addr $k]]
}
set state_0 [register_q [bit $regs.state 0]]
set state_1 [register_q [bit $regs.state 1]]
set write_enable [register_q $regs.access_we]
set address_cells {}
for { set k 0 } { $k < 16 } { incr k } {
  lappend address_cells [register [bit $regs.access_addr $k]]
}
lassign [middle $address_cells] x y
set high_0 [gate eco_mute_address_0 sg13g2_nor4_1 $x $y [list A [lindex $address 1] B [lindex $address 2] C [lindex $address 3] D [lindex $address 4]]]
set high_1 [gate eco_mute_address_1 sg13g2_nor4_1 $x $y [list A [lindex $address 5] B [lindex $address 6] C [lindex $address 7] D [lindex $address 8]]]
set high_2 [gate eco_mute_address_2 sg13g2_nor4_1 $x $y [list A [lindex $address 9] B [lindex $address 10] C [lindex $address 11] D [lindex $address 12]]]
set high_3 [gate eco_mute_address_3 sg13g2_nor4_1 $x $y [list A [lindex $address 13] B [lindex $address 14] C [lindex $address 15] D $state_1]]
set high [gate eco_mute_address_high sg13g2_and4_1 $x $y [list A $high_0 B $high_1 C $high_2 D $high_3]]
set ctrl_access [gate eco_mute_ctrl_access sg13g2_and3_1 $x $y [list A $high B [lindex $address 0] C $state_0]]
set ctrl_write [gate eco_mute_ctrl_write sg13g2_and2_1 $x $y [list A $ctrl_access B $write_enable]]
set ctrl_read [gate eco_mute_ctrl_read sg13g2_nor2b_1 $x $y [list A $write_enable B_N $ctrl_access]]

# CTRL.MUTE
# Written from data bits 7:4, held otherwise, beside CTRL's other fields
lassign [middle [list [register $regs.ctrl_enable] [register $regs.ctrl_lms_enable] [register $regs.ctrl_start_page]]] x y
set mute_flops {}
set clock [clock_leaf $x $y]
for { set b 0 } { $b < 4 } { incr b } {
  set inst [flop [bit $regs.ctrl_mute $b] $x $y $clock]
  set data [register_q [bit $regs.access_wdata [expr {4 + $b}]]]
  set next [gate eco_mute_ctrl_next_$b sg13g2_mux2_1 $x $y [list A0 [pin_net $inst Q] A1 $data S $ctrl_write]]
  join_pin $inst D $next
  lappend mute_flops $inst
}

# READ-BACK
# A CTRL read gives mute in bits 7:4, where release 1.1 read 0.
for { set b 0 } { $b < 4 } { incr b } {
  set target [register [bit $regs.rdata [expr {4 + $b}]]]
  lassign [centre $target] x y
  set old [pin_net $target D]
  set next [gate eco_mute_read_$b sg13g2_a21o_1 $x $y [list A1 $ctrl_read A2 [pin_net [lindex $mute_flops $b] Q] B1 $old]]
  join_pin $target D $next
}

# TRANSFER MUTE
# Taken from CTRL when stage 9 of a transfer is high. Each beam's flip-flop
# stands amid that beam's operand registers, on a clock leaf of its own, so
# that its fanout stays local and no new net crosses the other beams'
# multipliers.
set muted_flops {}
for { set b 0 } { $b < 4 } { incr b } {
  set names {}
  for { set k [expr {24 * $b}] } { $k < 24 * ($b + 1) } { incr k } {
    lappend names [register [bit u_cobeam.sample $k]] [register [bit u_cobeam.weight $k]]
  }
  lassign [middle $names] x y
  set inst [flop [bit u_cobeam.muted $b] $x $y [clock_leaf $x $y]]
  set next [gate eco_mute_transfer_next_$b sg13g2_mux2_1 $x $y \
    [list A0 [pin_net $inst Q] A1 [pin_net [lindex $mute_flops $b] Q] S [register_q [bit u_cobeam.stage 9]]]]
  join_pin $inst D $next
  lappend muted_flops $inst
}

# OPERAND MASKS
# Beam b's 24 sample bits and its two 12-bit weights load zero while the
# transfer is muted.
set masks 0
for { set b 0 } { $b < 4 } { incr b } {
  set muted [pin_net [lindex $muted_flops $b] Q]
  for { set k [expr {24 * $b}] } { $k < 24 * ($b + 1) } { incr k } {
    foreach register {sample weight} {
      set target [register [bit u_cobeam.$register $k]]
      lassign [centre $target] x y
      set next [gate eco_mute_${register}_$k sg13g2_nor2b_1 $x $y [list A $muted B_N [pin_net $target D]]]
      join_pin $target D $next
      incr masks
    }
  }
}
puts "eco edit: [llength $mute_flops] CTRL flip-flops, [llength $muted_flops] transfer flip-flops, $masks operand masks"

# SCAN
# Each group of new flip-flops goes into a core_clk chain link near it: the
# flip-flop whose scan input came from the link's driver now takes it from
# the group's last flip-flop. The link's driver must have 1 ns of setup slack,
# because the new scan input lengthens its functional net.
proc setup_slack { inst } {
  set pins [get_pins "[$inst getName]/Q"]
  if { [llength $pins] != 1 } { error "no timing pin [$inst getName]/Q" }
  return [get_property $pins slack_max]
}

proc stitch { group } {
  lassign [middle $group] x y
  set links {}
  foreach inst [$::block getInsts] {
    if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] || $inst in $group } { continue }
    if { ![string match clknet_leaf_*_core_clk [[[$inst findITerm CLK] getNet] getName]] } { continue }
    set link [[$inst findITerm SCD] getNet]
    if { $link eq "NULL" || $link eq "" } { continue }
    set driver ""
    foreach iterm [$link getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "" || [[$driver getMTerm] getName] ne "Q" || [$driver getInst] in $group } { continue }
    lassign [centre $inst] ix iy
    lappend links [list $inst [$driver getInst] [expr {abs($ix - $x) + abs($iy - $y)}]]
  }
  set best ""
  foreach entry [lsort -integer -index 2 $links] {
    lassign $entry inst driver distance
    set slack [setup_slack $driver]
    if { $slack >= 1.0 } {
      set best $inst
      break
    }
  }
  if { $best eq "" } { error "no chain link near the group of [[lindex $group 0] getName]" }
  set previous [pin_net $best SCD]
  foreach inst $group {
    join_pin $inst SCD $previous
    set previous [pin_net $inst Q]
  }
  join_pin $best SCD $previous
  puts [format "eco scan: %d flip-flops ahead of %s, %.1f um away, link driver %s with %.3f ns of slack" \
    [llength $group] [$best getName] [expr {double($distance) / $::dbu}] [$driver getName] $slack]
}
stitch $mute_flops
foreach inst $muted_flops { stitch [list $inst] }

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
puts $report "ECO beam_mute of $::env(IN), written to $::env(OUT).odb"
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
if { [worst $after setup] < 0 } { lappend faults "setup [ns [worst $after setup]] ns" }
if { [worst $after hold] < 0 } { lappend faults "hold [ns [worst $after hold]] ns" }
foreach check {slew capacitance fanout} {
  if { [dict get $after $check] > 0 } { lappend faults "[dict get $after $check] $check violations" }
}
if { $violations > 0 } { lappend faults "$violations router violations" }
if { $antennas > 0 } { lappend faults "$antennas antenna nets" }
if { [llength $added] > 1000 } { lappend faults "[llength $added] cells added" }
if { [llength $moved] + [llength $resized] + [llength $removed] > 0 } { lappend faults "start cells changed" }
if { [llength $faults] > 0 } {
  error "ECO beam_mute did not close: [join $faults {, }]"
}
puts "eco: closed at the sign-off corners"
