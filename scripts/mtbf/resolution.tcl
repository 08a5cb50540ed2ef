set corner $::env(CORNER)

# INPUTS
foreach name {NETLIST SPEF PARTITION_NETLIST PARTITION_SPEF SDC CROSSINGS} {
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
# The corner files differ only in the capacitance unit of their header.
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

# CROSSINGS
set file [open $::env(CROSSINGS)]
set lines [split [string trimright [read $file] \n] \n]
close $file
set header [split [lindex $lines 0] ,]
foreach column {crossing level synchronizer {destination clock} stages} {
  if {[lsearch -exact $header $column] < 0} {
    error "$::env(CROSSINGS) has no column $column"
  }
}
set crossings {}
foreach line [lrange $lines 1 end] {
  set fields [split $line ,]
  if {[llength $fields] != [llength $header]} {
    error "$::env(CROSSINGS): cannot parse $line"
  }
  set crossing {}
  foreach column $header field $fields {
    dict set crossing $column [string trim $field]
  }
  if {[dict get $crossing level] ni [list $::env(DESIGN) $::env(PARTITION)]} {
    error "[dict get $crossing crossing]: level [dict get $crossing level] is neither $::env(DESIGN) nor $::env(PARTITION)"
  }
  lappend crossings $crossing
}
if {![llength $crossings]} {
  error "$::env(CROSSINGS) lists no crossing"
}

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

# PARASITICS
read_spef $::env(SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}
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
# The partition's exceptions are left out. They bound paths between two
# clocks and through the lane reset's loads, and no stage-to-stage path is
# one of them, which the path group below confirms.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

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

proc ns {seconds} {
  format %.4f [sta::time_sta_ui $seconds]
}

# Stage cells of one synchronizer by bit, "-" for a single bit
proc stages_of {prefix synchronizer stage} {
  set found {}
  foreach cell [get_cells -quiet "$prefix$synchronizer.stage_$stage*"] {
    set name [get_full_name $cell]
    set tail [string range $name [string length "$prefix$synchronizer"] end]
    if {![regexp [format {^\.stage_%d(\[([0-9]+)\])?(\$[^/]*)?$} $stage] $tail -> - bit]} {
      continue
    }
    if {$bit eq ""} {
      set bit -
    }
    if {[dict exists $found $bit]} {
      error "$name and [get_full_name [dict get $found $bit]] both hold stage $stage of bit $bit"
    }
    dict set found $bit $cell
  }
  return $found
}

# RESOLUTION TIME
# The setup slack from the first stage's clock pin to the second stage's D
# pin: the destination period less the clock-to-Q, wire and cells between
# the stages, the setup and the uncertainty, with the clock skew between the
# two stages and the reconvergence credit counted.
set rows {}
set measured {}
foreach crossing $crossings {
  set name [dict get $crossing crossing]
  set synchronizer [dict get $crossing synchronizer]
  set destination [dict get $crossing {destination clock}]
  if {[dict get $crossing stages] != 2} {
    error "$name: [dict get $crossing stages] stages, only the first to second stage path is measured"
  }
  set instances top
  if {[dict get $crossing level] eq $::env(PARTITION)} {
    set instances $partitions
  }
  foreach instance $instances {
    set prefix [expr {$instance eq "top" ? "" : "$instance/"}]
    set where "$name, $prefix$synchronizer"
    set firsts [stages_of $prefix $synchronizer 1]
    set seconds [stages_of $prefix $synchronizer 2]
    if {![dict size $firsts]} {
      error "$where: no first synchronizer stage $prefix$synchronizer.stage_1"
    }
    if {[lsort [dict keys $firsts]] ne [lsort [dict keys $seconds]]} {
      error "$where: first stages of bits {[dict keys $firsts]}, second stages of bits {[dict keys $seconds]}"
    }
    foreach bit [lsort [dict keys $firsts]] {
      set first [dict get $firsts $bit]
      set second [dict get $seconds $bit]
      set clock [clock_names [pin_named $first CLK]]
      if {[llength $clock] != 1 || ![string match "$destination*" $clock] || [clock_names [pin_named $second CLK]] ne $clock} {
        error "$where bit $bit: stages clocked by {$clock} and {[clock_names [pin_named $second CLK]]}, not by one $destination"
      }
      set data_pin [pin_named $second D]
      set path_ends [find_timing_paths -from $first -to $data_pin -path_delay max]
      if {[llength $path_ends] != 1} {
        error "$where bit $bit: no path from [get_full_name $first] to [get_full_name $data_pin]"
      }
      set path_end [lindex $path_ends 0]
      if {[$path_end is_path_delay] || [$path_end path_group_name] ne $clock || ![$path_end is_check]} {
        error "$where bit $bit: the stage-to-stage path is in group [$path_end path_group_name], not a setup check on $clock"
      }
      set start [get_full_name [get_property $path_end startpoint]]
      if {[get_property [get_property $path_end startpoint] direction] ne "output" || [string first "[get_full_name $first]/" $start] != 0} {
        error "$where bit $bit: the path starts at $start"
      }

      set launch [sta::time_ui_sta [get_property [pin_named $first CLK] arrival_max_rise]]
      set arrival [$path_end data_arrival_time]
      set capture [expr {[$path_end target_clk_arrival] - [$path_end target_clk_time]}]
      set crpr [$path_end check_crpr]
      set setup [$path_end margin]
      set uncertainty [expr {[$path_end target_clk_arrival] + $crpr - $setup - [$path_end data_required_time]}]
      set period [get_property [lindex [get_clocks $clock] 0] period]
      set slack [$path_end slack]
      if {[sta::time_sta_ui $uncertainty] < -0.0005 || [sta::time_sta_ui $setup] <= 0.0} {
        error "$where bit $bit: setup [ns $setup] ns and uncertainty [ns $uncertainty] ns"
      }

      lappend rows [list $corner $name $instance $bit [get_full_name $first] [get_property $first ref_name] \
        $clock [format %.4f $period] [ns $launch] [ns [expr {$arrival - $launch}]] [ns $capture] [ns $crpr] \
        [ns $setup] [ns $uncertainty] [ns $slack]]
      dict set measured [get_full_name $first] 1
      puts [format "%-44s %-8s %2s  t_a %s ns" $name $instance $bit [ns $slack]]
    }
  }
}

# UNLISTED SYNCHRONIZERS
foreach cell [get_cells -hierarchical *.stage_1*] {
  set name [get_full_name $cell]
  if {[regexp {\.stage_1(\[[0-9]+\])?(\$[^/]*)?$} $name] && ![dict exists $measured $name]} {
    error "$name is a first synchronizer stage of no crossing in $::env(CROSSINGS)"
  }
}

# TABLE
set columns {corner crossing instance bit {first stage} cell clock {period (ns)} {launch clock arrival (ns)}
  {stage to stage (ns)} {capture clock arrival (ns)} {reconvergence (ns)} {setup (ns)} {uncertainty (ns)}
  {resolution time (ns)}}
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
puts "[llength $rows] synchronizer bits written to $::env(OUT)"
