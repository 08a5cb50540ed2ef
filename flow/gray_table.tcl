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

# PARASITICS OF THE CORNER
# The corner files differ only in the capacitance unit of their header, so a
# file of another corner is caught here and nowhere later.
if {![dict exists $::env(RC_SCALES) $corner]} {
  error "RC_SCALES ($::env(RC_SCALES)) has no scale for corner $corner"
}
set scale [dict get $::env(RC_SCALES) $corner]

proc check_spef_header {path design scale} {
  set file [open $path]
  set found {}
  for {set count 0} {$count < 200 && [gets $file line] >= 0} {incr count} {
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
      break
    }
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> name]} {
      dict set found design $name
    }
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      dict set found capacitance [list $value $unit]
    }
  }
  close $file
  if {![dict exists $found design] || [dict get $found design] ne $design} {
    error "$path: header names design [expr {[dict exists $found design] ? [dict get $found design] : {none}}], not $design"
  }
  if {![dict exists $found capacitance]} {
    error "$path: header has no *C_UNIT line"
  }
  lassign [dict get $found capacitance] value unit
  if {![string is double -strict $value] || $unit ne "PF" || abs($value - $scale) > 1e-6} {
    error "$path: header has *C_UNIT $value $unit, the $::corner corner's files have $scale PF"
  }
}
check_spef_header $::env(SPEF) $::env(DESIGN) $scale
check_spef_header $::env(PARTITION_SPEF) $::env(PARTITION) $scale

# NETLISTS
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

proc level_of {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::partitions} {
    return $head
  }
  return top
}

# PARASITICS
read_spef $::env(SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}

# A tie-off without wire may lack parasitics, but a SPEF that misses its
# netlist leaves thousands of drivers without them.
# An open output, such as a spare cell's, has no wire and is not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)} $line -> pin]} {
    if {[llength [get_nets -quiet -of_objects [get_pins $pin]]] > 0} {
      incr unannotated
    }
  }
}
if {$unannotated > 10} {
  error "$unannotated drivers lack parasitics"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARTITION EXCEPTIONS
# The top's constraints do not bound the crossings inside the partitions, so
# the partition's exceptions are set on each instance's leaf pins, as
# flow/flat_timing.tcl sets them in mode func. Without them the read pointer
# would be timed as a synchronous path from core_clk to the lane clock.
set endpoints {}
foreach pin [sta::endpoints] {
  dict set endpoints $pin 1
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
foreach partition $partitions {
  set clocks [lsort [dict keys [dict get $domains $partition]]]
  if {[llength $clocks] != 2} {
    error "$partition has registers on $clocks, two clocks expected"
  }
  foreach from $clocks {
    foreach to $clocks {
      if {$from ne $to} {
        set_max_delay 5.0 -ignore_clock_latency -from [get_clocks $from] -to $ends($partition,$to)
        set_false_path -hold -from [get_clocks $from] -to $ends($partition,$to)
      }
    }
  }
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $partition/fb_rst_n] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical] && [level_of [get_full_name $pin]] eq $partition} {
      lappend loads $pin
    }
  }
  set_max_delay 5.0 -ignore_clock_latency -through $loads
  set_false_path -hold -through $loads
}

# GRAY BUSES
# name, launch clock, capture clock, pointer register, first synchronizer stage
set gray_bits 4
set expected {}
for {set bit 0} {$bit < $gray_bits} {incr bit} {
  lappend expected $bit
}
set gray_buses {
  {{write pointer} fb_clk* core_clk {u_lane.u_elastic.write_gray\[*\]*} {u_lane.u_elastic.u_write_pointer_sync.stage_1\[*\]*}}
  {{read pointer} core_clk fb_clk* {u_lane.u_elastic.read_gray\[*\]*} {u_lane.u_elastic.u_read_pointer_sync.stage_1\[*\]*}}
}

proc cells_by_bit {pattern} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    set name [get_full_name $cell]
    if {![regexp {\[([0-9]+)\][^\[]*$} $name -> bit]} {
      error "$name has no bit index"
    }
    if {[dict exists $found $bit]} {
      error "$name and [get_full_name [dict get $found $bit]] both hold bit $bit"
    }
    dict set found $bit $cell
  }
  return $found
}

proc clock_names {pin} {
  lsort [lmap clock [get_property $pin clocks] { get_name $clock }]
}

proc pin_named {cell name} {
  set pin [get_pins -quiet -of_objects $cell -filter "name == $name"]
  if {[llength $pin] != 1} {
    error "[get_full_name $cell] has no pin $name"
  }
  return $pin
}

# MEASUREMENT
# Arrivals count from the source edge of the launching clock, through the
# top's tree and the partition's, with the derates of the constraints.
set rows {}
set measured {}
foreach partition $partitions {
  foreach bus $gray_buses {
    lassign $bus name launch_pattern capture_pattern register_pattern stage_pattern
    set where "$partition $name"
    set registers [cells_by_bit $partition/$register_pattern]
    set stages [cells_by_bit $partition/$stage_pattern]
    foreach {kind found} [list {pointer registers} $registers {first stages} $stages] {
      set bits [lsort -integer [dict keys $found]]
      if {$bits ne $expected} {
        error "$where: $kind hold bits {$bits}, a Gray pointer has bits {$expected}"
      }
    }

    set bus_clocks {}
    foreach bit $expected {
      set register [dict get $registers $bit]
      set stage [dict get $stages $bit]
      set launch_pin [pin_named $register CLK]
      set data_pin [pin_named $stage D]
      set launch_clock [clock_names $launch_pin]
      set capture_clock [clock_names [pin_named $stage CLK]]
      if {[llength $launch_clock] != 1 || ![string match $launch_pattern $launch_clock]
          || [llength $capture_clock] != 1 || ![string match $capture_pattern $capture_clock]} {
        error "$where bit $bit: clocked by {$launch_clock} and {$capture_clock}, not $launch_pattern and $capture_pattern"
      }
      lappend bus_clocks "$launch_clock $capture_clock"
      set sources [lsort [lmap clock [get_property $data_pin clock_domains] { get_name $clock }]]
      if {$sources ne $launch_clock} {
        error "$where bit $bit: [get_full_name $data_pin] is reached from {$sources}, not from $launch_clock alone"
      }

      # The bound's path leaves the launch clock's insertion out. It must match
      # the pin arrivals, because a path that missed the exception keeps it.
      set data_path 0.0
      foreach edge {rise fall} {
        set path_ends [find_timing_paths -from $register -${edge}_to $data_pin -path_delay max]
        if {[llength $path_ends] != 1} {
          error "$where bit $bit: no $edge path from [get_full_name $register] to [get_full_name $data_pin]"
        }
        set path_end [lindex $path_ends 0]
        if {![$path_end is_path_delay]} {
          error "$where bit $bit: the $edge path is in group [$path_end path_group_name], not under the 5.0 ns bound"
        }
        set arrival [get_property $path_end arrival]
        set tree [expr {[get_property $data_pin arrival_max_$edge] - [get_property $launch_pin arrival_max_rise]}]
        if {abs($arrival - $tree) > 0.002} {
          error "$where bit $bit: $edge path arrives at $arrival ns, the launch clock pin and the D pin are $tree ns apart"
        }
        set data_path [expr {max($data_path, $arrival)}]
      }

      set insertion [get_property $launch_pin arrival_max_rise]
      set late [expr {max([get_property $data_pin arrival_max_rise], [get_property $data_pin arrival_max_fall])}]
      set early [expr {min([get_property $data_pin arrival_min_rise], [get_property $data_pin arrival_min_fall])}]
      if {$insertion <= 0.0 || $early <= 0.0 || $late < $early} {
        error "$where bit $bit: clock pin at $insertion ns, arrivals $early to $late ns at [get_full_name $data_pin]"
      }

      lappend rows [list $corner $::env(NETLIST) $::env(PARTITION_NETLIST) $::env(SPEF) $::env(PARTITION_SPEF) $partition $name \
        $launch_clock $capture_clock $bit [get_full_name $register] [get_full_name $stage] \
        [format %.4f $insertion] [format %.4f $data_path] [format %.4f $late] [format %.4f $early]]
      dict set measured [get_full_name $stage] 1
    }
    if {[llength [lsort -unique $bus_clocks]] != 1} {
      error "$where: the bits are clocked by different clocks: [lsort -unique $bus_clocks]"
    }
  }
}

# UNLISTED BUSES
# A multi-bit synchronizer anywhere in the chip that is not listed above
# would be a bus that the table misses.
set unlisted {}
foreach cell [get_cells -hierarchical {*stage_1\[*\]*}] {
  if {![dict exists $measured [get_full_name $cell]]} {
    lappend unlisted [get_full_name $cell]
  }
}
if {[llength $unlisted]} {
  error "multi-bit synchronizer stages outside the Gray bus list: [join [lrange $unlisted 0 9] {, }]"
}

# TABLE
set columns {corner netlist {partition netlist} parasitics {partition parasitics} instance bus {launch clock} {capture clock} bit
  {launch register} {first stage} {launch clock arrival (ns)} {data path (ns)} {late arrival (ns)} {early arrival (ns)}}
file mkdir [file dirname $::env(OUT)]
set table [open $::env(OUT).part w]
puts $table [join $columns ,]
foreach row $rows {
  foreach field $row {
    if {[regexp {[,"]} $field]} {
      error "$field holds a comma or a quote"
    }
  }
  puts $table [join $row ,]
}
close $table
file rename -force $::env(OUT).part $::env(OUT)
puts "[llength $rows] bits of [llength $partitions] partition instances written to $::env(OUT)"
