set started [clock milliseconds]
set mode $::env(MODE)
set corner $::env(CORNER)

# INPUTS
foreach name {NETLIST SPEF PARTITION_NETLIST PARTITION_SPEF SDC} {
  if {![file readable $::env($name)]} {
    error "$name $::env($name) is missing"
  }
}
foreach lib $::env(LIBS) {
  if {![file readable $lib]} {
    error "Liberty $lib is missing"
  }
}
# REPORT
# The report is written beside its final name and renamed at the end, so a
# session that stops leaves none.
file mkdir [file dirname $::env(REPORT)]
file delete -force $::env(REPORT)
set report [open $::env(REPORT).part w]

proc note {args} {
  puts $::report [join $args]
}

proc ns {value} {
  format %.3f $value
}

note "FLAT TIMING $::env(DESIGN) mode $mode corner $corner"
note ""
note "INPUTS"
foreach name {NETLIST SPEF PARTITION_NETLIST PARTITION_SPEF SDC} {
  note [format "%-18s %s" [string tolower $name] $::env($name)]
}
foreach lib $::env(LIBS) {
  note [format "%-18s %s" liberty $lib]
}

# NETLISTS
# Liberty alone links the design for timing, and a partition module that is
# missing stops the link instead of leaving an empty box.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(NETLIST)
if {![link_design -no_black_boxes $::env(DESIGN)]} {
  error "$::env(DESIGN) does not link with $::env(PARTITION_NETLIST)"
}

set partitions [lsort [lmap cell [get_cells -filter "ref_name == $::env(PARTITION)"] { get_full_name $cell }]]
if {![llength $partitions]} {
  error "$::env(DESIGN) holds no instance of $::env(PARTITION)"
}
set levels [linsert $partitions 0 top]

proc level_of {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::partitions} {
    return $head
  }
  return top
}

# PARASITICS
# Nets that cross a partition pin take the top's wire and the partition's
# wire together.
read_spef $::env(SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set kind ""
set unannotated {}
foreach level $levels {
  dict set unannotated $level {}
}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    continue
  }
  if {$kind ne "" && [regexp {^\s+(\S+)} $line -> pin]} {
    dict lappend unannotated [level_of $pin] "$pin ($kind)"
  }
}

# A tie-off without wire may lack parasitics, but a SPEF that misses its
# netlist leaves thousands of drivers without them.
set unannotated_limit 10
set unannotated_count 0
note ""
note "PARASITIC ANNOTATION"
note [format "%-10s %s" level "drivers without full parasitics"]
foreach level $levels {
  set pins [dict get $unannotated $level]
  incr unannotated_count [llength $pins]
  note [format "%-10s %d" $level [llength $pins]]
}
foreach level $levels {
  foreach pin [lrange [dict get $unannotated $level] 0 19] {
    note "  $pin"
  }
}
if {$unannotated_count > $unannotated_limit} {
  close $report
  error "$unannotated_count drivers lack parasitics, more than $unannotated_limit; see $::env(REPORT).part"
}

# CONSTRAINTS
# Port budgets count from the tree's mean arrival, so the tree is declared
# built before the constraints are read.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARTITION EXCEPTIONS
# The top's constraints were written against the partition's timing views, so
# the exceptions of the partition's own constraints are set here again on the
# leaf pins of each instance. The elastic buffer's Gray pointers and the reset
# states cross between core_clk and the lane clock through two-flop
# synchronizers, and the buffer entries are read only after the write pointer
# has crossed, so each direction gets a 5.0 ns bound and no hold check.
set endpoints {}
foreach pin [sta::endpoints] {
  dict set endpoints $pin 1
}

proc inner_loads {partition port} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $partition/$port] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical] && [level_of [get_full_name $pin]] eq $partition} {
      lappend loads $pin
    }
  }
  return $loads
}

set domains {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach cell [all_registers -clock $clock -cells] {
    set level [level_of [get_full_name $cell]]
    if {$level eq "top"} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[dict exists $endpoints $pin]} {
        dict set domains $level $name 1
        lappend ends($level,$name) $pin
      }
    }
  }
}

note ""
note "PARTITION EXCEPTIONS"
foreach partition $partitions {
  set clocks [lsort [dict keys [dict get $domains $partition]]]
  if {[llength $clocks] > 2} {
    error "$partition has registers on $clocks, more clocks than its constraints know"
  }
  if {[llength $clocks] < 2} {
    note "$partition: one clock ($clocks), no crossing"
  }
  foreach from $clocks {
    foreach to $clocks {
      if {$from eq $to} {
        continue
      }
      set_max_delay 5.0 -ignore_clock_latency -from [get_clocks $from] -to $ends($partition,$to)
      set_false_path -hold -from [get_clocks $from] -to $ends($partition,$to)
      note "$partition: max delay 5.0 ns, no hold, from $from to [llength $ends($partition,$to)] endpoints on $to"
    }
  }

  # The lane reset is asserted asynchronously and meets only the lane's reset
  # synchronizer. It is held inactive in shift.
  if {$mode eq "func"} {
    set loads [inner_loads $partition fb_rst_n]
    set reset_loads($partition) $loads
    set_max_delay 5.0 -ignore_clock_latency -through $loads
    set_false_path -hold -through $loads
    note "$partition: max delay 5.0 ns, no hold, through [join [lmap pin $loads { get_full_name $pin }]]"
  }
}

# CONSTANTS AT THE PARTITION PINS
# The partition's constraints hold these pins by case analysis. Flat, the
# values must arrive from the top's ports.
set held {scan_en 0 test_mode 0}
if {$mode eq "shift"} {
  set held {scan_en 1 test_mode 1 core_rst_n 1 fb_rst_n 1}
}
# Logic values are known once the timing is updated.
sta::worst_slack -max
set mismatches 0
note ""
note "CONSTANTS AT THE PARTITION PINS"
foreach partition $partitions {
  set found {}
  dict for {port value} $held {
    foreach pin [inner_loads $partition $port] {
      set logic [sta::pin_sim_logic_value $pin]
      if {$logic ne $value} {
        incr mismatches
        note "  [get_full_name $pin] is $logic, the partition's constraints hold $port at $value"
      }
    }
    lappend found "$port=$value"
  }
  note "$partition: [join $found {, }]"
}
note "pins off their partition's value: $mismatches"

# SLACK
set rows {}

proc row {figure value limit} {
  set verdict info
  if {$limit ne ""} {
    set bound [string range $limit 2 end]
    if {[string match >=* $limit]} {
      set verdict [expr {$value >= $bound ? "pass" : "fail"}]
    } else {
      set verdict [expr {$value <= $bound ? "pass" : "fail"}]
    }
  }
  lappend ::rows [join [list $::mode $::corner $figure $value $limit $verdict] ,]
}

row unannotated_drivers $unannotated_count <=$unannotated_limit
row constant_mismatches $mismatches <=0

set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]
row setup_wns [ns $setup_wns] >=0
row setup_tns [ns $setup_tns] >=0
row setup_violations $setup_count <=0
row hold_wns [ns $hold_wns] >=0
row hold_tns [ns $hold_tns] >=0
row hold_violations $hold_count <=0

note ""
note "SLACK"
note [format "%-6s %9s %9s %10s" check wns tns violations]
note [format "%-6s %9s %9s %10d" setup [ns $setup_wns] [ns $setup_tns] $setup_count]
note [format "%-6s %9s %9s %10d" hold [ns $hold_wns] [ns $hold_tns] $hold_count]

# SLACK BY LEVEL
# Endpoints are counted where they lie, so a path from the top into a
# partition counts to the partition.
foreach level $levels {
  set endpoint_count($level) 0
  set unconstrained($level) 0
  foreach side {max min} {
    set worst($level,$side) 1e30
    set failing($level,$side) 0
  }
}
set open_cells {}
foreach pin [sta::endpoints] {
  set level [level_of [get_full_name $pin]]
  incr endpoint_count($level)
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "INF"} {
      if {$side eq "max"} {
        incr unconstrained($level)
        dict incr open_cells "$level [get_property [$pin instance] ref_name]"
      }
      continue
    }
    set worst($level,$side) [expr {min($worst($level,$side), $slack)}]
    if {$slack < 0} {
      incr failing($level,$side)
    }
  }
}

note ""
note "SLACK BY LEVEL"
note [format "%-10s %9s %10s %9s %10s %10s %14s" level setup violations hold violations endpoints unconstrained]
foreach level $levels {
  note [format "%-10s %9s %10d %9s %10d %10d %14d" $level [ns $worst($level,max)] $failing($level,max) \
    [ns $worst($level,min)] $failing($level,min) $endpoint_count($level) $unconstrained($level)]
  row setup_wns_$level [ns $worst($level,max)] >=0
  row hold_wns_$level [ns $worst($level,min)] >=0
}
note "unconstrained endpoints by cell:"
dict for {key count} $open_cells {
  note "  $key $count"
}

# BOUNDARY PATHS
proc boundary_paths {direction side pins} {
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  set ends [lsort -command {apply {{a b} { expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1} }}} $ends]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  note ""
  note "$direction, $check"
  if {![llength $ends]} {
    note "  no constrained path"
    error "no $check path $direction the partitions"
  }
  foreach end [lrange $ends 0 4] {
    note [format "  %9s  %s -> %s (%s)" [ns [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [$end path_group_name]]
  }
  set worst [lindex $ends 0]
  with_output_to_variable text {
    report_checks -through [get_property $worst startpoint] -through $pins -to [get_property $worst endpoint] \
      -path_delay $side -fields {slew cap} -digits 3
  }
  note $text
  return [get_property [lindex $ends 0] slack]
}

set inputs {}
set outputs {}
foreach partition $partitions {
  lappend inputs {*}[get_pins $partition/* -filter "direction == input"]
  lappend outputs {*}[get_pins $partition/* -filter "direction == output"]
}
note ""
note "BOUNDARY PATHS"
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  row boundary_in_$check [ns [boundary_paths "into" $side $inputs]] >=0
  row boundary_out_$check [ns [boundary_paths "out of" $side $outputs]] >=0
}

# CROSSINGS WITHIN THE PARTITIONS
# The worst path of each pair shows which bound now applies to it.
note ""
note "CROSSINGS WITHIN THE PARTITIONS"
foreach partition $partitions {
  set clocks [lsort [dict keys [dict get $domains $partition]]]
  if {[llength $clocks] < 2} {
    note "$partition: one clock ($clocks), no crossing"
  }
  foreach from $clocks {
    foreach to $clocks {
      if {$from eq $to} {
        continue
      }
      foreach end [find_timing_paths -from [get_clocks $from] -to $ends($partition,$to) -path_delay max] {
        note [format "%s: %s to %s, worst %s ns (%s) at %s" $partition $from $to [ns [get_property $end slack]] \
          [$end path_group_name] [get_full_name [get_property $end endpoint]]]
      }
    }
  }
  if {[info exists reset_loads($partition)]} {
    foreach end [find_timing_paths -through $reset_loads($partition) -path_delay max] {
      note [format "%s: lane reset, worst %s ns (%s) at %s" $partition [ns [get_property $end slack]] \
        [$end path_group_name] [get_full_name [get_property $end endpoint]]]
    }
  }
}

# CLOCK ARRIVALS
# Each register and SRAM clock pin gets the arrival of its active edge from
# the clock's source, early and late, with the constraints' derates. The late
# arrival is the insertion delay, and skew is the spread of the late arrivals
# over every pin of the clock. report_clock_skew, quoted below for reference,
# takes late launch against early capture with uncertainty, which reads far
# wider than the arrivals spread.
proc active_edge {vertex} {
  set edges [$vertex out_edge_iterator]
  set active rise
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

proc clock_arrivals {clock} {
  set name [get_name $clock]
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp { (\S+) ([v^]) \(clock prop\)} [$path tag] -> source mark] || $source ne $name} {
          continue
        }
        set at [sta::time_sta_ui [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]]
        dict lappend times $side $at
      }
      $paths finish
    }
    if {![dict exists $times max] || ![dict exists $times min]} {
      continue
    }
    set cell [$pin instance]
    dict set found [get_full_name $pin] [list \
      [tcl::mathfunc::min {*}[dict get $times min]] \
      [tcl::mathfunc::max {*}[dict get $times max]] \
      [get_property $cell is_memory]]
  }
  return $found
}

proc spread {arrivals} {
  set low {}
  set high {}
  set early 1e30
  dict for {pin times} $arrivals {
    lassign $times first last
    if {$low eq "" || $last < [lindex [dict get $arrivals $low] 1]} {
      set low $pin
    }
    if {$high eq "" || $last > [lindex [dict get $arrivals $high] 1]} {
      set high $pin
    }
    set early [expr {min($early, $first)}]
  }
  set min [lindex [dict get $arrivals $low] 1]
  set max [lindex [dict get $arrivals $high] 1]
  set mean [expr {[tcl::mathop::+ {*}[lmap times [dict values $arrivals] { lindex $times 1 }]] / [dict size $arrivals]}]
  list $min $max [expr {$max - $min}] $early $low $high $mean
}

# Limits by clock name: insertion delay and skew
set clock_limits {core_clk {5.9 0.8} fb_clk* {3.0 0.5}}

note ""
note "CLOCK ARRIVALS"
note "Late arrival of the active edge at every register and SRAM clock pin (ns)."
foreach name [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set arrivals [clock_arrivals [lindex [get_clocks $name] 0]]
  note ""
  if {![dict size $arrivals]} {
    note "$name: no register"
    continue
  }
  lassign [spread $arrivals] min max skew early low high mean
  note "$name: [dict size $arrivals] pins, insertion [ns $max], skew [ns $skew], earliest early arrival [ns $early], mean late arrival [ns $mean]"
  note "  min [ns $min] $low"
  note "  max [ns $max] $high"

  set insertion_limit ""
  set skew_limit ""
  foreach {pattern limits} $clock_limits {
    if {[string match $pattern $name]} {
      set insertion_limit <=[lindex $limits 0]
      set skew_limit <=[lindex $limits 1]
    }
  }
  row ${name}_insertion [ns $max] $insertion_limit
  row ${name}_skew [ns $skew] $skew_limit

  set groups {}
  dict for {pin times} $arrivals {
    dict set groups [level_of $pin] $pin $times
    dict set groups [expr {[lindex $times 2] ? "SRAM" : "registers"}] $pin $times
  }
  note [format "  %-10s %6s %8s %8s %8s %8s  %s" group pins min max spread mean "min pin, max pin"]
  foreach group [concat $levels SRAM registers] {
    if {![dict exists $groups $group]} {
      continue
    }
    set part [dict get $groups $group]
    lassign [spread $part] part_min part_max part_skew part_early part_low part_high part_mean
    note [format "  %-10s %6d %8s %8s %8s %8s  %s, %s" $group [dict size $part] [ns $part_min] [ns $part_max] \
      [ns $part_skew] [ns $part_mean] $part_low $part_high]
  }
  if {[dict exists $groups registers]} {
    row ${name}_skew_registers [ns [lindex [spread [dict get $groups registers]] 2]] ""
  }
  if {[dict exists $groups SRAM]} {
    dict for {pin times} [dict get $groups SRAM] {
      note [format "  SRAM %s late, %s early, %+.3f from the mean  %s" [ns [lindex $times 1]] [ns [lindex $times 0]] [expr {[lindex $times 1] - $mean}] $pin]
    }
  }
}

note ""
note "report_clock_skew, for reference"
with_output_to_variable text { report_clock_skew -digits 3 }
note $text

# WORST PATHS
note ""
note "WORST PATHS"
with_output_to_variable text { report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 3 }
note $text
with_output_to_variable text { report_checks -path_delay min -group_path_count 1 -fields {slew cap} -digits 3 }
note $text

# SUMMARY
# Rows of this mode and corner replace those of an earlier session.
set kept {}
if {[file exists $::env(SUMMARY)]} {
  set file [open $::env(SUMMARY)]
  foreach line [lrange [split [string trimright [read $file] \n] \n] 1 end] {
    if {[lrange [split $line ,] 0 1] ne [list $mode $corner]} {
      lappend kept $line
    }
  }
  close $file
}
set file [open $::env(SUMMARY).part w]
puts $file "mode,corner,figure,value,limit,verdict"
foreach line [list {*}$kept {*}$rows] {
  puts $file $line
}
close $file
file rename -force $::env(SUMMARY).part $::env(SUMMARY)

note ""
note "run time [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
note "END OF REPORT"
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
puts "flat timing $mode $corner: setup [ns $setup_wns] ns ($setup_count), hold [ns $hold_wns] ns ($hold_count), report $::env(REPORT)"
