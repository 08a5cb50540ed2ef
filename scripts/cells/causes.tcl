# Each cell that layout added, with the register or port behind it, its
# fanout and, for hold cells, the pins at the end of its chain. Written as a
# table to $::env(OUT).
read_db $::env(IN)
set block [ord::get_db_block]
set added {^(rebuffer|hold|fanout|load_slew|remap|max_length|max_cap|split|partition_diode)}

proc signal_net { inst direction } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL" } { continue }
    if { $direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal] } { return $net }
  }
  return ""
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getInst] }
  }
  return ""
}

# Root driver: the first cell or port behind a chain of added cells
proc root_of { net } {
  for { set step 0 } { $step < 100 && $net ne "" } { incr step } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      foreach bterm [$net getBTerms] { return "port:[$bterm getName]" }
      return ""
    }
    if { ![regexp $::added [$driver getName]] } { return [$driver getName] }
    set net [signal_net $driver in]
  }
  return ""
}

# Pins at the end of a hold chain
proc hold_sinks { net } {
  set sinks {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      if { [string match hold* [$inst getName]] } {
        set next [signal_net $inst out]
        if { $next ne "" } { lappend queue $next }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] { lappend sinks "port:[$bterm getName]" }
  }
  return $sinks
}

set out [open $::env(OUT) w]
puts $out "class\tcell\tmaster\troot\tfanout\tx\ty\tsinks"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp $added $name -> class] } { continue }
  set input [signal_net $inst in]
  set output [signal_net $inst out]
  set root [expr {$input eq "" ? "" : [root_of $input]}]
  set fanout 0
  set sinks {}
  if { $output ne "" } {
    set fanout [expr {[llength [$output getITerms]] + [llength [$output getBTerms]] - 1}]
    if { $class eq "hold" } {
      set source [driver_of $input]
      if { $source eq "" || ![string match hold* [$source getName]] } {
        set sinks [hold_sinks $output]
      }
    }
  }
  lassign [$inst getLocation] x y
  puts $out [format "%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f\t%s" $class $name [[$inst getMaster] getName] \
    $root $fanout [expr {$x / 1000.0}] [expr {$y / 1000.0}] [join $sinks " "]]
}
close $out
