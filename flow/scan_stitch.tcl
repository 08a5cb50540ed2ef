# SCAN CHAINS
# Flip-flops are sorted by the clock port that reaches them and ordered by
# location. Each domain's flip-flops are cut into strips across the core, and
# a chain runs down the west half of its strip and back up the east half, so
# that both of its ends lie near the scan pins on the north edge.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock port, inversions and clock gates between the port and a clock pin
proc clock_source { iterm } {
  set inversions 0
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq "NULL" || $net eq "" } { return [list {} 0] }
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $inversions] }
    set driver {}
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } { set driver $candidate }
    }
    if { $driver eq {} } { return [list {} 0] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match *inv* $master] } { incr inversions }
    set iterm [$inst findITerm CLK]
    if { $iterm eq "NULL" || $iterm eq "" } {
      set iterm [$inst findITerm A]
    }
    if { $iterm eq "NULL" || $iterm eq "" } { return [list {} 0] }
  }
}

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through bands of rows, north to south or south to north
proc serpentine { entries band downward } {
  set bands [dict create]
  foreach entry $entries {
    dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
  }
  set keys [lsort -integer [dict keys $bands]]
  if { $downward } { set keys [lreverse $keys] }
  set order {}
  set east 0
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if { $east } { set row [lreverse $row] }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

proc new_net { block name } {
  set net [odb::dbNet_create $block $name]
  if { $net eq "NULL" || $net eq "" } { error "net $name exists" }
  return $net
}

proc new_cell { block master name x y } {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# DOMAINS
set domains [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCE] eq "NULL" || [$master findMTerm SCD] eq "NULL" } { continue }
  if { [string match *gcp* [$master getName]] } { continue }
  lassign [clock_source [$inst findITerm CLK]] port inversions
  lassign [centre_of $inst] x y
  dict lappend domains $port [list $inst $x $y [expr {$inversions % 2}]]
}

set band [expr {round($scan_band * $dbu)}]
set buffer [$db findMaster $scan_buffer]
set chains {}
foreach entry $scan_chains {
  lassign $entry port count first
  if { ![dict exists $domains $port] } { error "no scan flip-flop on $port" }
  set flops [lsort -integer -index 1 [dict get $domains $port]]
  dict unset domains $port
  set size [expr {int(ceil(double([llength $flops]) / $count))}]
  if { $size > $scan_limit } {
    error "$port: $size flip-flops a chain, over $scan_limit"
  }

  # Falling-edge flip-flops go first in each chain, so that every bit moves
  # once a cycle without a lockup latch.
  for { set index 0 } { $index < $count } { incr index } {
    set strip [lrange $flops [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
      [serpentine [lrange $strip $half end] $band 0]]
    set falling [lsearch -all -inline -index 3 $order 1]
    set rising [lsearch -all -inline -index 3 $order 0]
    set order [lmap entry [concat $falling $rising] { lindex $entry 0 }]

    # A chain must not end on a synchronizer's first stage.
    set last [expr {[llength $order] - 1}]
    while { $last > 0 && [string match $scan_no_end [[lindex $order $last] getName]] } {
      incr last -1
    }
    if { $last < [llength $order] - 1 } {
      set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]
    }
    if { [string match $scan_no_end [[lindex $order end] getName]] } {
      error "chain [expr {$first + $index}] can only end on a synchronizer's first stage"
    }
    lappend chains [list [expr {$first + $index}] $order]
  }
}
if { [dict size $domains] > 0 } {
  error "scan flip-flops on clocks without chains: [dict keys $domains]"
}

# STITCHING
foreach chain $chains {
  lassign $chain index order
  set in_net [[$block findBTerm scan_in\[$index\]] getNet]
  set out_bterm [$block findBTerm scan_out\[$index\]]
  set out_net [$out_bterm getNet]

  # The tie cell that held the output low goes.
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if { [string match *tie* [[$inst getMaster] getName]] } { odb::dbInst_destroy $inst }
  }

  lassign [centre_of [lindex $order 0]] x y
  set head [new_cell $block $buffer scan_in_buffer_$index $x $y]
  [$head findITerm A] connect $in_net
  set previous [new_net $block scan_in_$index]
  [$head findITerm X] connect $previous
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if { [$q getNet] eq "NULL" || [$q getNet] eq "" } {
      $q connect [new_net $block [$inst getName]_scan_q]
    }
    set previous [$q getNet]
  }
  lassign [centre_of [lindex $order end]] x y
  set tail [new_cell $block $buffer scan_out_buffer_$index $x $y]
  [$tail findITerm A] connect $previous
  [$tail findITerm X] connect $out_net
  puts [format "scan chain %d: %d flip-flops from %s to %s" $index [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# SCAN ENABLE TREE
# Every scan input and the existing loads of scan_en are grouped by location
# and driven by one buffer a group, level by level, up to the port.
proc split_groups { entries size } {
  if { [llength $entries] <= $size } { return [list $entries] }
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
  lassign [centre_of [$iterm getInst]] x y
  lappend loads [list $iterm $x $y]
  $iterm disconnect
}
foreach chain $chains {
  foreach inst [lindex $chain 1] {
    lassign [centre_of $inst] x y
    lappend loads [list [$inst findITerm SCE] $x $y]
  }
}
set enable_buffer [$db findMaster $scan_enable_buffer]
set level 0
set buffers 0
while { [llength $loads] > $scan_enable_fanout } {
  incr level
  set next {}
  set number 0
  foreach group [split_groups $loads $scan_enable_fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / double([llength $group]))}]
    set inst [new_cell $block $enable_buffer scan_enable_buffer_${level}_$number $x $y]
    set net [new_net $block scan_enable_${level}_$number]
    [$inst findITerm X] connect $net
    foreach entry $group { [lindex $entry 0] connect $net }
    lappend next [list [$inst findITerm A] $x $y]
    incr number
    incr buffers
  }
  set loads $next
}
foreach entry $loads { [lindex $entry 0] connect $enable_net }
puts "scan enable tree: $buffers buffers in $level levels"
