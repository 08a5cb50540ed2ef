source $::env(CFG)

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(IN)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
set_dont_use $dont_use

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach { layer adjustment } $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# SPARE CELLS
source flow/spares.tcl

# PLACEMENT REGIONS
# Each region: name, patterns of register names, box in um. Gates lose their
# module's name in synthesis, so a region also takes every gate that lies
# between two of its registers, and each time it is formed again it takes the
# buffers that placement has put on those paths.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sequential {^sg13g2_(s?df|dl[hl]|s?lgcp)}

proc stops_cone { inst } {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp $::sequential [$master getName]]}]
}

# Gates reached from the pins of the given direction, through gates only
proc cone { starts direction } {
  set reached [dict create]
  set queue $starts
  while { [llength $queue] > 0 } {
    set iterm [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set net [$iterm getNet]
    if { $net eq "NULL" || $net eq "" || [$net getSigType] ni {SIGNAL CLOCK} } { continue }
    foreach next [$net getITerms] {
      if { $direction eq "forward" ? ![$next isInputSignal] : ![$next isOutputSignal] } { continue }
      set inst [$next getInst]
      if { [stops_cone $inst] || [dict exists $reached [$inst getName]] } { continue }
      dict set reached [$inst getName] $inst
      foreach onward [$inst getITerms] {
        if { $direction eq "forward" ? [$onward isOutputSignal] : [$onward isInputSignal] } {
          lappend queue $onward
        }
      }
    }
  }
  return $reached
}

proc form_regions { block dbu } {
  foreach entry $::placement_regions {
    lassign $entry name patterns x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]

    set registers {}
    set outputs {}
    set inputs {}
    foreach inst [$block getInsts] {
      if { ![stops_cone $inst] || [[$inst getMaster] isBlock] } { continue }
      foreach pattern $patterns {
        if { [string match $pattern [$inst getName]] } {
          lappend registers $inst
          foreach iterm [$inst getITerms] {
            if { [$iterm isOutputSignal] } { lappend outputs $iterm }
            if { [$iterm isInputSignal] } { lappend inputs $iterm }
          }
          break
        }
      }
    }
    if { [llength $registers] == 0 } {
      error "region $name: no register matches $patterns"
    }
    set after [cone $outputs forward]
    set before [cone $inputs backward]
    set gates 0
    foreach inst $registers { $group addInst $inst }
    dict for { gate inst } $after {
      if { [dict exists $before $gate] } {
        $group addInst $inst
        incr gates
      }
    }
    puts [format "region %s: %d registers, %d gates in %.1f %.1f %.1f %.1f" \
      $name [llength $registers] $gates $x1 $y1 $x2 $y2]
  }
}

proc drop_regions { block } {
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# GLOBAL PLACEMENT
# Buffers that the placer adds join no region and are pushed out of it. So
# the regions are formed again after the first pass, with those buffers, and
# a second pass brings them in. Repair buffers then go where their wires run,
# and legalization moves cells little, so the regions are dropped for it.
form_regions $block $dbu
global_placement -timing_driven -routability_driven -density $place_density
if { [llength $placement_regions] > 0 } {
  drop_regions $block
  form_regions $block $dbu
  global_placement -incremental -timing_driven -routability_driven -density $place_density
  drop_regions $block
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement

# Long bus wires to and from the partition pins need buffers sized for
# timing, which the limits alone don't give them.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3
report_design_area
puts [format "wns %.3f ns" [sta::worst_slack -max]]
puts [format "tns %.3f ns" [sta::total_negative_slack -max]]

# UTILIZATION
# Cells and SRAMs over the core. Hardened partitions are left out with the
# strip that holds them and their channels, up to the channel above them.
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set excluded_top [$core yMin]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master getName] in $utilization_excludes } {
    set excluded_top [expr {max($excluded_top, [[$inst getBBox] yMax] + round($excluded_channel * $dbu))}]
  } elseif { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { ![$master isFiller] } {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * ([$core yMax] - $excluded_top) / $dbu / $dbu}]
puts [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

write_db $::env(OUT).odb
write_def $::env(OUT).def
