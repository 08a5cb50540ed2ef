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
foreach name {REPORT SUMMARY PATHS RC_SCALES} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

# SPEF HEADERS
# Each corner reads its own extraction, whose capacitance scale is written
# only in the *C_UNIT line (1 PF times the corner's entry in RC_SCALES). A
# file from another corner or level would time without complaint, so the
# header is checked before anything is read.
proc spef_header {path} {
  set header {}
  set file [open $path]
  set count 0
  while {[gets $file line] >= 0 && [incr count] <= 100} {
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET|POWER_NETS|GROUND_NETS)} $line]} {
      break
    }
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} {
      dict set header design $design
    }
    if {[regexp {^\*([CRT])_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> kind value unit]} {
      dict set header $kind [list $value [string toupper $unit]]
    }
  }
  close $file
  return $header
}

if {[catch { dict get $::env(RC_SCALES) $corner } expected_c_unit]} {
  error "RC_SCALES '$::env(RC_SCALES)' gives no scale for the $corner corner"
}
if {![string is double -strict $expected_c_unit] || $expected_c_unit <= 0} {
  error "RC_SCALES gives '$expected_c_unit' for the $corner corner, not a scale"
}
set spef_headers {}
foreach {name design} [list SPEF $::env(DESIGN) PARTITION_SPEF $::env(PARTITION)] {
  set path $::env($name)
  set header [spef_header $path]
  if {![dict exists $header design]} {
    error "$path has no *DESIGN line in its header"
  }
  if {[dict get $header design] ne $design} {
    error "$path is a SPEF of [dict get $header design], not of $design"
  }
  if {![dict exists $header C]} {
    error "$path has no *C_UNIT line in its header, so its corner is unknown"
  }
  lassign [dict get $header C] value unit
  if {![string is double -strict $value] || $unit ni {PF FF}} {
    error "$path: unparsed *C_UNIT $value $unit"
  }
  set c_unit [expr {$unit eq "PF" ? $value : $value / 1000.0}]
  if {abs($c_unit - $expected_c_unit) > 1e-6 * $expected_c_unit} {
    error "$path has *C_UNIT $value $unit, the $corner corner expects $expected_c_unit PF"
  }
  dict set spef_headers $name [list $design "$value $unit" $c_unit]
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
note ""
note "SPEF headers, expected *C_UNIT $expected_c_unit PF at the $corner corner:"
dict for {name header} $spef_headers {
  lassign $header design unit
  note [format "  %-16s *DESIGN %-10s *C_UNIT %-8s %s" [string tolower $name] $design $unit $::env($name)]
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
set open_outputs 0
set unannotated {}
foreach level $levels {
  dict set unannotated $level {}
}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    continue
  }
  if {$kind ne "" && [regexp {^\s+(\S+)} $line -> pin]} {
    # An open output, such as a spare cell's, has no wire to annotate.
    if {[llength [get_nets -quiet -of_objects [get_pins $pin]]] == 0} {
      incr open_outputs
      continue
    }
    dict lappend unannotated [level_of $pin] "$pin ($kind)"
  }
}

# A tie-off without wire may lack parasitics, but a SPEF that misses its
# netlist leaves thousands of drivers without them.
set unannotated_limit 10
set unannotated_count 0
note ""
note "PARASITIC ANNOTATION"
note "open outputs, left out: $open_outputs"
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
row spef_c_unit_top [lindex [dict get $spef_headers SPEF] 2] ""
row spef_c_unit_partition [lindex [dict get $spef_headers PARTITION_SPEF] 2] ""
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
# the clock's source, early and late, with the constraints' derates. The
# latest late arrival is the insertion delay. Clock gate pins are tree nodes
# and are left out.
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
  set first {}
  dict for {pin times} $arrivals {
    lassign $times early late
    if {$low eq "" || $late < [lindex [dict get $arrivals $low] 1]} {
      set low $pin
    }
    if {$high eq "" || $late > [lindex [dict get $arrivals $high] 1]} {
      set high $pin
    }
    if {$first eq "" || $early < [lindex [dict get $arrivals $first] 0]} {
      set first $pin
    }
  }
  set min [lindex [dict get $arrivals $low] 1]
  set max [lindex [dict get $arrivals $high] 1]
  set early [lindex [dict get $arrivals $first] 0]
  set mean [expr {[tcl::mathop::+ {*}[lmap times [dict values $arrivals] { lindex $times 1 }]] / [dict size $arrivals]}]
  list $min $max [expr {$max - $min}] $early $low $high $mean $first [expr {$max - $early}]
}

# The earliest early and the latest late pin share the tree down to one pin,
# where their early and late arrivals differ by the derates alone. No check
# between the two sees that part of the derated spread, and it is reported
# as their CRPR.
proc tree_path {pin name side} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set best {}
  set paths [$vertex path_iterator [active_edge $vertex] $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp { (\S+) ([v^]) \(clock prop\)} [$path tag] -> source mark] || $source ne $name} {
      continue
    }
    set at [$path arrival]
    if {$best eq "" || ($side eq "max" ? $at > [lindex $best 0] : $at < [lindex $best 0])} {
      set best [list $at $mark [lreverse [$path pins]]]
    }
  }
  $paths finish
  return $best
}

proc common_credit {name early_pin late_pin} {
  lassign [tree_path $early_pin $name min] -> early_mark early_nodes
  lassign [tree_path $late_pin $name max] -> late_mark late_nodes
  set common ""
  foreach early $early_nodes late $late_nodes {
    if {$early eq "" || $late eq "" || [get_full_name $early] ne [get_full_name $late]} {
      break
    }
    set common $early
  }
  if {$common eq ""} {
    return [list 0.0 none]
  }

  # Pins of opposite active edges meet the common tree on opposite source
  # edges, so the smaller credit of the two is taken.
  set vertex [lindex [$common vertices] 0]
  set credit ""
  foreach edge_mark [lsort -unique [list $early_mark $late_mark]] {
    set at {}
    foreach edge {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp { (\S+) ([v^]) \(clock prop\)} [$path tag] -> source mark] && $source eq $name && $mark eq $edge_mark} {
            dict lappend at $side,$edge [$path arrival]
          }
        }
        $paths finish
      }
      if {[dict exists $at min,$edge] && [dict exists $at max,$edge]} {
        set value [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}[dict get $at max,$edge]] - [tcl::mathfunc::min {*}[dict get $at min,$edge]]}]]
        if {$credit eq "" || $value < $credit} {
          set credit $value
        }
      }
    }
  }
  if {$credit eq ""} {
    error "$name has no early and late arrival at [get_full_name $common], where its earliest and latest pins part"
  }
  list $credit [get_full_name $common]
}

# Limits by clock name: insertion delay and skew
set clock_limits {core_clk {5.9 0.8} fb_clk* {3.0 0.5}}

note ""
note "CLOCK ARRIVALS"
note "Arrivals of the active edge at every register and SRAM clock pin (ns). Late arrivals"
note "carry the 5% late derate, early arrivals the 5% early derate."
set clock_figures {}
foreach name [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set arrivals [clock_arrivals [lindex [get_clocks $name] 0]]
  note ""
  if {![dict size $arrivals]} {
    note "$name: no register"
    continue
  }
  lassign [spread $arrivals] min max skew early low high mean first derated
  lassign [common_credit $name $first $high] credit common
  dict set clock_figures $name [list $skew $derated $credit $common $arrivals]
  note "$name: [dict size $arrivals] pins, insertion [ns $max], late spread [ns $skew], derated spread [ns $derated], mean late arrival [ns $mean]"
  note "  earliest late  [ns $min] $low"
  note "  latest late    [ns $max] $high"
  note "  earliest early [ns $early] $first"
  note "  common tree to the earliest early and latest late pins ends at $common, [ns $credit] of derates"

  set insertion_limit ""
  set skew_limit ""
  foreach {pattern limits} $clock_limits {
    if {[string match $pattern $name]} {
      set insertion_limit <=[lindex $limits 0]
      set skew_limit <=[lindex $limits 1]
    }
  }
  row ${name}_insertion [ns $max] $insertion_limit
  row ${name}_skew [ns $derated] $skew_limit
  row ${name}_skew_late [ns $skew] ""
  row ${name}_skew_crpr [ns $credit] ""

  set groups {}
  dict for {pin times} $arrivals {
    dict set groups [level_of $pin] $pin $times
    dict set groups [expr {[lindex $times 2] ? "SRAM" : "registers"}] $pin $times
  }
  note [format "  %-10s %6s %8s %8s %8s %8s %8s %8s  %s" group pins min max spread mean early derated "min pin, max pin"]
  foreach group [concat $levels SRAM registers] {
    if {![dict exists $groups $group]} {
      continue
    }
    set part [dict get $groups $group]
    lassign [spread $part] part_min part_max part_skew part_early part_low part_high part_mean part_first part_derated
    note [format "  %-10s %6d %8s %8s %8s %8s %8s %8s  %s, %s" $group [dict size $part] [ns $part_min] [ns $part_max] \
      [ns $part_skew] [ns $part_mean] [ns $part_early] [ns $part_derated] $part_low $part_high]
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

# CLOCK SKEW
# The specification's skew limits are judged on the derated spread (Mimas-XPIC
# constraints, section Clock skew). report_clock_skew pairs a launch with a
# capture joined by a data path, clock gates included, and adds the
# uncertainty, so it is parsed and quoted but not judged.
proc clock_skew_report {check} {
  with_output_to_variable text { report_clock_skew -$check -digits 3 }
  set number {(-?\d+\.\d+)}
  set found {}
  set clock ""
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      dict set found $clock {uncertainty 0.0 internal 0.0}
    } elseif {$clock ne "" && [regexp "^\\s*$number (source|target) latency (\\S+) (\[v^\])$" $line -> value end pin edge]} {
      dict set found $clock $end $value
      dict set found $clock ${end}_pin $pin
    } elseif {$clock ne "" && [regexp "^\\s*$number (source|target) internal clock delay$" $line -> value]} {
      dict set found $clock internal [expr {[dict get $found $clock internal] + $value}]
    } elseif {$clock ne "" && [regexp "^\\s*$number clock uncertainty$" $line -> value]} {
      dict set found $clock uncertainty $value
    } elseif {$clock ne "" && [regexp "^\\s*$number CRPR$" $line -> value]} {
      dict set found $clock crpr $value
    } elseif {$clock ne "" && [regexp "^\\s*$number $check skew$" $line -> value]} {
      dict set found $clock skew $value
    } elseif {$clock ne "" && $line eq "No launch/capture paths found."} {
      dict unset found $clock
    } else {
      error "unparsed line of report_clock_skew -$check: '$line'"
    }
  }
  dict for {clock figures} $found {
    foreach key {source target crpr skew} {
      if {![dict exists $figures $key]} {
        error "report_clock_skew -$check gives no $key for $clock"
      }
    }
    set sum [expr {[dict get $figures source] + [dict get $figures target] + [dict get $figures internal] \
      + [dict get $figures uncertainty] + [dict get $figures crpr]}]
    if {abs($sum - [dict get $figures skew]) > 0.003} {
      error "report_clock_skew -$check for $clock does not add up: [ns $sum] against [dict get $figures skew]"
    }
  }
  list $found $text
}

note ""
note "CLOCK SKEW"
note "late spread     latest minus earliest late arrival"
note "derated spread  latest late minus earliest early arrival, which the specification's limit bounds"
note "CRPR            derates on the tree common to the two pins of the derated spread"
note "report setup    report_clock_skew -setup: late launch minus early capture, less CRPR, plus setup uncertainty"
note "report hold     report_clock_skew -hold: early launch minus late capture, plus CRPR, less hold uncertainty"
note ""
lassign [clock_skew_report setup] setup_skews setup_text
lassign [clock_skew_report hold] hold_skews hold_text
note [format "%-10s %8s %8s %8s %8s %8s %8s" clock late derated CRPR setup hold limit]
dict for {name figures} $clock_figures {
  lassign $figures skew derated credit
  set limit ""
  foreach {pattern limits} $clock_limits {
    if {[string match $pattern $name]} {
      set limit [lindex $limits 1]
    }
  }
  set reported {}
  foreach check {setup hold} {
    set skews [set ${check}_skews]
    if {[dict exists $skews $name]} {
      lappend reported [dict get $skews $name skew]
      row ${name}_skew_report_$check [dict get $skews $name skew] ""
    } else {
      lappend reported none
    }
  }
  note [format "%-10s %8s %8s %8s %8s %8s %8s" $name [ns $skew] [ns $derated] [ns $credit] {*}$reported $limit]
}

note ""
note "Pairs of report_clock_skew (latencies in ns, the capture's negated as reported):"
dict for {name figures} $clock_figures {
  set arrivals [lindex $figures 4]
  foreach check {setup hold} {
    set skews [set ${check}_skews]
    if {![dict exists $skews $name]} {
      note "$name $check: no launch and capture pair"
      continue
    }
    set pair [dict get $skews $name]
    set kinds {}
    foreach end {source target} {
      set pin [dict get $pair ${end}_pin]
      set kind "register"
      if {![dict exists $arrivals $pin]} {
        set kind "[get_property [[get_pins $pin] instance] ref_name], not a register or SRAM clock pin"
      } elseif {[lindex [dict get $arrivals $pin] 2]} {
        set kind SRAM
      }
      lappend kinds [format "%s %s %s (%s)" [expr {$end eq "source" ? "launch" : "capture"}] [dict get $pair $end] $pin $kind]
    }
    note "$name $check: [join $kinds {, }]"
    note [format "  uncertainty %s, CRPR %s, skew %s, %s without the uncertainty" [dict get $pair uncertainty] \
      [dict get $pair crpr] [dict get $pair skew] [ns [expr {[dict get $pair skew] - [dict get $pair uncertainty]}]]]
  }
}

note ""
note "report_clock_skew -setup"
note [string trimright $setup_text]
note ""
note "report_clock_skew -hold"
note [string trimright $hold_text]

# WORST ENDPOINTS
# A path is placed by where it starts and ends. A bound between unrelated
# clocks is a crossing wherever it lies.
proc path_class {end clocks} {
  set from [level_of [get_full_name [get_property $end startpoint]]]
  set to [level_of [get_full_name [get_property $end endpoint]]]
  if {[$end path_group_name] eq "path delay" && [lindex $clocks 0] ne [lindex $clocks 1]} {
    return crossing
  }
  if {$from eq $to} {
    return [expr {$from eq "top" ? "top" : "partition"}]
  }
  if {$from eq "top"} {
    return "top to partition"
  }
  if {$to eq "top"} {
    return "partition to top"
  }
  return "partition to partition"
}

proc csv_field {text} {
  if {[regexp {[,"\n]} $text]} {
    return "\"[string map {\" \"\"} $text]\""
  }
  return $text
}

set worst_count 10
set path_rows {}
note ""
note "WORST ENDPOINTS"
note "The $worst_count worst endpoints of each check. Classes: partition (start and end in one instance),"
note "top, top to partition, partition to top, crossing (a bound between unrelated clocks). The last"
note "column lists the levels that the path passes, in order."
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set path_ends [find_timing_paths -path_delay $side -group_path_count $worst_count -endpoint_path_count 1 -sort_by_slack]
  set path_ends [lrange [lsort -real -index 0 [lmap end $path_ends { list [get_property $end slack] $end }]] 0 [expr {$worst_count - 1}]]
  if {[llength $path_ends] < $worst_count} {
    error "only [llength $path_ends] $check endpoints have a constrained path"
  }
  note ""
  note "$check"
  note [format "%4s %8s  %-18s %-9s %-13s %-20s %s" rank slack class check group clocks "startpoint -> endpoint (levels)"]
  set rank 0
  set first_of_class {}
  foreach item $path_ends {
    lassign $item slack end
    incr rank
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]

    # An unclocked start has no clock to name.
    set clocks {}
    foreach property {startpoint_clock endpoint_clock} {
      set clock ""
      catch { set clock [get_name [get_property $end $property]] }
      lappend clocks $clock
    }
    set class [path_class $end $clocks]
    set nodes [lmap node [lreverse [[$end path] pins]] { get_full_name $node }]
    set through {}
    foreach node [lrange $nodes [lsearch -exact $nodes $start] end] {
      set level [level_of $node]
      if {[lindex $through end] ne $level} {
        lappend through $level
      }
    }
    set role [$end check_role]
    note [format "%4d %8s  %-18s %-9s %-13s %-20s %s -> %s (%s)" $rank [ns $slack] $class $role [$end path_group_name] \
      [join $clocks " to "] $start $finish [join $through " "]]
    lappend path_rows [join [lmap field [list $mode $corner $check $rank [ns $slack] $class $role [$end path_group_name] \
      {*}$clocks $start $finish [join $through " "]] { csv_field $field }] ,]
    if {![dict exists $first_of_class $class]} {
      dict set first_of_class $class [list $start $finish]
    }
  }
  dict for {class pins} $first_of_class {
    lassign $pins start finish
    set ports [get_ports -quiet $start]
    set from [expr {[llength $ports] ? [list -from $ports] : [list -through [get_pins $start]]}]
    set ports [get_ports -quiet $finish]
    set to [expr {[llength $ports] ? $ports : [get_pins $finish]}]
    with_output_to_variable text {
      report_checks {*}$from -to $to -path_delay $side -fields {slew cap} -digits 3
    }
    note ""
    note "worst $check path of class $class"
    note [string trimright $text]
  }
}

# WORST PATHS
note ""
note "WORST PATHS"
with_output_to_variable text { report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 3 }
note $text
with_output_to_variable text { report_checks -path_delay min -group_path_count 1 -fields {slew cap} -digits 3 }
note $text

# SUMMARY
# Rows of this mode and corner replace those of an earlier session.
proc merge_rows {path header rows} {
  set kept {}
  if {[file exists $path]} {
    set file [open $path]
    foreach line [lrange [split [string trimright [read $file] \n] \n] 1 end] {
      if {[lrange [split $line ,] 0 1] ne [list $::mode $::corner]} {
        lappend kept $line
      }
    }
    close $file
  }
  set file [open $path.part w]
  puts $file $header
  foreach line [list {*}$kept {*}$rows] {
    puts $file $line
  }
  close $file
  file rename -force $path.part $path
}

merge_rows $::env(SUMMARY) "mode,corner,figure,value,limit,verdict" $rows
merge_rows $::env(PATHS) "mode,corner,check,rank,slack,class,role,path_group,start_clock,end_clock,startpoint,endpoint,levels" $path_rows

note ""
note "run time [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
note "END OF REPORT"
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
puts "flat timing $mode $corner: setup [ns $setup_wns] ns ($setup_count), hold [ns $hold_wns] ns ($hold_count), report $::env(REPORT)"
