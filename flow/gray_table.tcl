set corner $::env(CORNER)

# One corner a session, cells and SRAMs
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(IN)
read_spef $::env(SPEF)

# The constraints' port budgets look for the tree, and the arrivals below
# must come through it, so every clock is propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# GRAY BUSES
# name, launch clock, capture clock, pointer register, first synchronizer stage
set gray_bits 4
set gray_buses {
  {{write pointer} fb_clk core_clk {*u_elastic.write_gray\[*\]*} {*u_elastic.u_write_pointer_sync.stage_1\[*\]*}}
  {{read pointer} core_clk fb_clk {*u_elastic.read_gray\[*\]*} {*u_elastic.u_read_pointer_sync.stage_1\[*\]*}}
}

proc cells_by_bit { pattern } {
  set found {}
  foreach cell [get_cells -quiet -hierarchical $pattern] {
    set name [get_full_name $cell]
    if { ![regexp {\[([0-9]+)\][^\[]*$} $name -> bit] } {
      error "$name has no bit index"
    }
    if { [dict exists $found $bit] } {
      error "$name and [get_full_name [dict get $found $bit]] both hold bit $bit"
    }
    dict set found $bit $cell
  }
  return $found
}

proc clock_names { pin } {
  lsort [lmap clock [get_property $pin clocks] { get_property $clock name }]
}

proc pin_named { cell name } {
  set pin [get_pins -quiet -of_objects $cell -filter "name == $name"]
  if { [llength $pin] != 1 } {
    error "[get_full_name $cell] has no pin $name"
  }
  return $pin
}

# MEASUREMENT
set rows {}
foreach bus $gray_buses {
  lassign $bus name launch_clock capture_clock register_pattern stage_pattern
  set registers [cells_by_bit $register_pattern]
  set stages [cells_by_bit $stage_pattern]
  if { [dict size $registers] != $gray_bits || [dict size $stages] != $gray_bits } {
    error "$name: [dict size $registers] pointer registers and [dict size $stages] first stages, $gray_bits of each expected"
  }

  set worst_delay 0.0
  set latest {}
  set earliest {}
  foreach bit [lsort -integer [dict keys $stages]] {
    if { ![dict exists $registers $bit] } {
      error "$name: no pointer register for bit $bit"
    }
    set register [dict get $registers $bit]
    set stage [dict get $stages $bit]
    set launch_pin [pin_named $register CLK]
    set capture_pin [pin_named $stage CLK]
    set data_pin [pin_named $stage D]
    if { [clock_names $launch_pin] ne $launch_clock || [clock_names $capture_pin] ne $capture_clock } {
      error "$name bit $bit: clocked by [clock_names $launch_pin] and [clock_names $capture_pin], not $launch_clock and $capture_clock"
    }
    set domains [lsort [lmap clock [get_property $data_pin clock_domains] { get_property $clock name }]]
    if { $domains ne $launch_clock } {
      error "$name bit $bit: [get_full_name $data_pin] is reached from $domains, not from $launch_clock alone"
    }

    # Launch to first stage, per edge of the data. The bound's path leaves the
    # launch clock's latency out, which is checked against the pin arrivals,
    # because a path that missed the exception would keep it.
    set delay 0.0
    foreach edge {rise fall} {
      set ends [find_timing_paths -from $register -${edge}_to $data_pin -path_delay max]
      if { [llength $ends] != 1 } {
        error "$name bit $bit: no $edge path from [get_full_name $register] to [get_full_name $data_pin]"
      }
      set end [lindex $ends 0]
      set arrival [get_property $end arrival]
      set tree [expr {[get_property $data_pin arrival_max_$edge] - [get_property $launch_pin arrival_max_rise]}]
      if { abs($arrival - $tree) > 0.002 } {
        error "$name bit $bit: $edge path arrives at $arrival ns, the launch clock pin and the D pin are $tree ns apart"
      }
      set delay [expr {max($delay, $arrival)}]
    }

    # Arrival from the launch clock's source edge
    set late [expr {max([get_property $data_pin arrival_max_rise], [get_property $data_pin arrival_max_fall])}]
    set early [expr {min([get_property $data_pin arrival_min_rise], [get_property $data_pin arrival_min_fall])}]
    if { $early <= 0.0 || $late < $early } {
      error "$name bit $bit: arrivals $early to $late ns at [get_full_name $data_pin]"
    }

    set worst_delay [expr {max($worst_delay, $delay)}]
    lappend latest $late
    lappend earliest $early
    lappend rows [list $corner $::env(IN) $::env(SPEF) $name $launch_clock $capture_clock $bit \
      [get_full_name $register] [get_full_name $stage] \
      [format %.4f $delay] [format %.4f $late] [format %.4f $early]]
  }

  set skew [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}]
  puts [format "%s, %s: launch to first stage %.3f ns, skew %.3f ns" $name $corner $worst_delay $skew]
}

# TABLE
set columns {corner database parasitics bus {launch clock} {capture clock} bit {launch register} {first stage}
  {launch to first stage (ns)} {late arrival (ns)} {early arrival (ns)}}
file mkdir [file dirname $::env(OUT)]
set table [open $::env(OUT).part w]
puts $table [join $columns ,]
foreach row $rows {
  foreach field $row {
    if { [regexp {[,"]} $field] } {
      error "$field holds a comma or a quote"
    }
  }
  puts $table [join $row ,]
}
close $table
file rename -force $::env(OUT).part $::env(OUT)
puts "[llength $rows] bits written to $::env(OUT)"
