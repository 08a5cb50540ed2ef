# SCAN FLIP-FLOPS
# Each flip-flop is replaced by its scan twin at the same place, with its own
# name and nets. The scan data and enable pins stay open until stitching.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_cells $master_name] } { continue }
  set scan_master [$db findMaster [dict get $scan_cells $master_name]]
  if { $scan_master eq "NULL" || $scan_master eq "" } {
    error "no scan cell [dict get $scan_cells $master_name]"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && $net ne "" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach { pin net } $connections {
    set iterm [$scan_inst findITerm $pin]
    if { $iterm eq "NULL" || $iterm eq "" } {
      error "$name: [$scan_master getName] has no pin $pin"
    }
    $iterm connect $net
  }
  if { $status ne "NONE" } {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  dict incr swapped $master_name
}
dict for { master count } $swapped {
  puts "scan swap: $count $master to [dict get $scan_cells $master]"
}
