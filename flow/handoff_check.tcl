set design $::env(DESIGN)
set corner $::env(CORNER)
set mode $::env(MODE)
set role $::env(ROLE)
set views $::env(VIEWS)
set netlist $views/$design.v
set lef $views/$design.lef
set liberty $views/${design}_$corner.lib
set spef $views/${design}_$corner.spef

# Slacks of the written constraints may differ from the source's by the
# rounding of write_sdc, and by nothing else.
set tolerance 1e-4
set faults 0

proc fault { text } {
  puts "FAULT $text"
  incr ::faults
}

proc compare_pins { view pins reference against } {
  set missing [lmap name [dict keys $reference] { if { [dict exists $pins $name] } continue; set name }]
  set extra [lmap name [dict keys $pins] { if { [dict exists $reference $name] } continue; set name }]
  set turned [lmap name [dict keys $pins] {
    if { ![dict exists $reference $name] || [dict get $reference $name] eq [dict get $pins $name] } continue
    set name
  }]
  if { [llength $missing] } {
    fault "$view lacks [llength $missing] pins of $against: [lrange $missing 0 9]"
  }
  if { [llength $extra] } {
    fault "$view has [llength $extra] pins that $against lacks: [lrange $extra 0 9]"
  }
  if { [llength $turned] } {
    fault "$view gives [llength $turned] pins another direction than $against: [lrange $turned 0 9]"
  }
  puts "$view: [dict size $pins] pins"
}

proc signal_pins { master } {
  set pins {}
  foreach term [$master getMTerms] {
    if { [$term getSigType] in {POWER GROUND} } continue
    dict set pins [$term getName] [string map {INPUT input OUTPUT output INOUT bidirect} [$term getIoType]]
  }
  return $pins
}

proc liberty_pins { cell } {
  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    dict set pins [get_property $pin name] [get_property $pin direction]
  }
  return $pins
}

proc differs { first second } {
  if { $first eq $second } {
    return 0
  }
  if { ![string is double -strict $first] || ![string is double -strict $second] || [string match -nocase *inf* "$first $second"] } {
    return [expr { $first ne $second }]
  }
  expr { abs($first - $second) > $::tolerance }
}

# INPUTS
set inputs [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS) {*}$::env(LIBS) $netlist $lef $liberty $spef $::env(SDC)]
if { $role eq "handoff" } {
  lappend inputs $::env(REFERENCE)
}
foreach file $inputs {
  if { ![file readable $file] } {
    error "$file is missing"
  }
}

# LINK
# Every instance must find its layout and its timing model, the
# partition's instances among them.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach file $::env(MACRO_LEFS) { read_lef $file }
foreach file $::env(LIBS) { read_liberty $file }
read_verilog $netlist
if { ![link_design -no_black_boxes $design] } {
  error "$netlist does not link"
}
set cells [get_cells *]
set untimed [lmap cell $cells { if { [get_property $cell liberty_cell] ne "" } continue; get_full_name $cell }]
if { [llength $untimed] } {
  fault "[llength $untimed] instances have no timing model: [lrange $untimed 0 9]"
}

# MACROS
# The linker drops an instance pin that the LEF lacks without a message, so
# the LEF of every block in the netlist is held against its Liberty.
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    dict set blocks [$master getName] $master
  }
}
dict for {name master} $blocks {
  set cell [get_lib_cells -quiet */$name]
  if { [llength $cell] != 1 } {
    fault "$name has [llength $cell] timing models"
    continue
  }
  compare_pins "LEF of $name" [signal_pins $master] [liberty_pins $cell] "its Liberty"
}

# OWN VIEWS
# The LEF and Liberty of the level must carry exactly the netlist's ports,
# each with the netlist's direction. Supply pins stand in the LEF alone.
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}

read_lef $lef
set master [[ord::get_db] findMaster $design]
if { $master eq "NULL" || $master eq "" } {
  error "$lef holds no macro $design"
}
compare_pins $lef [signal_pins $master] $ports "the netlist"

read_liberty $liberty
set model [get_lib_cells -quiet ${design}_$corner/$design]
if { [llength $model] != 1 } {
  error "$liberty holds no cell $design in a library ${design}_$corner"
}
compare_pins $liberty [liberty_pins $model] $ports "the netlist"

# PARASITICS
# A driver may lack parasitics only where its net reaches no other pin or
# port, or where it has no net at all: an unused output of a partition and
# a spare cell's open output have no wire to extract.
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts {}
set kind ""
set unloaded 0
foreach line [split $annotation \n] {
  if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind] } {
    dict set counts $kind $count
    continue
  }
  if { ![regexp {^\s+(\S+)\s*$} $line -> name] } {
    continue
  }
  if { $kind ne "unannotated" } {
    fault "$spef annotates the net of $name in part"
    continue
  }
  set pin [get_pins -quiet $name]
  if { ![llength $pin] } {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if { [llength $net] == 0 || ([llength $net] == 1 && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1) } {
    incr unloaded
  } else {
    fault "$spef has no parasitics for the net of $name"
  }
}
if { ![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"] } {
  error "report_parasitic_annotation gave no counts: $annotation"
}
puts "$spef: [dict get $counts unannotated] drivers without parasitics, $unloaded of them with no load;\
  [dict get $counts {partially unannotated}] in part"

# CONSTRAINTS
# The source constraints need the sign-off helper and a built tree. The
# written ones are read in a session that has neither, and must read with
# no warning.
if { $role eq "source" } {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
} else {
  with_output_to_variable messages { read_sdc $::env(SDC) }
  puts -nonewline $messages
  foreach line [split $messages \n] {
    if { [regexp {WARNING|Warning|ERROR|Error} $line] } {
      fault "$::env(SDC) reads with a message: $line"
    }
  }
  if { [info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne "" } {
    fault "$::env(SDC) loads the sign-off helper"
  }
}

# SLACK
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slacks {}
foreach pin [sta::endpoints] {
  dict set slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

set file [open $::env(RESULT).part w]
puts $file "worst\tsetup\t$setup"
puts $file "worst\thold\t$hold"
dict for {name values} $slacks {
  puts $file "endpoint\t$name\t[join $values \t]"
}
close $file
file rename -force $::env(RESULT).part $::env(RESULT)

# AGAINST THE SOURCE CONSTRAINTS
set changed 0
if { $role eq "handoff" } {
  set file [open $::env(REFERENCE)]
  set reference {}
  foreach line [split [string trimright [read $file] \n] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      worst { dict set worst [lindex $fields 1] [lindex $fields 2] }
      endpoint { dict set reference [lindex $fields 1] [lrange $fields 2 3] }
      default { error "$::env(REFERENCE): unread line $line" }
    }
  }
  close $file
  if { ![info exists worst] || ![dict exists $worst setup] || ![dict exists $worst hold] || ![dict size $reference] } {
    error "$::env(REFERENCE) holds no slacks"
  }

  foreach { check value } [list setup $setup hold $hold] {
    if { [differs $value [dict get $worst $check]] } {
      fault "worst $check slack $value ns, [dict get $worst $check] ns with the source constraints"
    }
  }
  set listed {}
  dict for {name values} $reference {
    if { ![dict exists $slacks $name] } {
      lappend listed "$name (missing)"
      incr changed
      continue
    }
    lassign [dict get $slacks $name] late early
    if { [differs $late [lindex $values 0]] || [differs $early [lindex $values 1]] } {
      lappend listed "$name ($late/$early ns against [join $values /])"
      incr changed
    }
  }
  foreach name [dict keys $slacks] {
    if { ![dict exists $reference $name] } {
      lappend listed "$name (new)"
      incr changed
    }
  }
  if { $changed } {
    fault "$changed endpoints time otherwise than with the source constraints: [lrange $listed 0 4]"
  }
}

puts [format "read-back %s %s %s %s: setup %.4f ns, hold %.4f ns, %d endpoints, %d differ, %d faults" \
  $design $mode $corner $role $setup $hold [dict size $slacks] $changed $faults]
if { $faults } {
  error "$faults faults in the $role read-back of $design, mode $mode, $corner corner"
}
