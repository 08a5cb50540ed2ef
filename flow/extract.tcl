# LIBRARIES AND LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF)

# EXTRACTION
# Sign-off reads each corner from one extraction with the kit's rules, its
# capacitance scaled at the slow and fast corners (signoff help timing). The
# same is written here for every project check, so that none reads kinder
# wires than sign-off.
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir $::env(OUT)
write_spef $::env(OUT)/nominal.spef

# CORNER FILES
# Only the capacitance unit of the header changes.
foreach { corner scale } $::env(RC_SCALES) {
  set source [open $::env(OUT)/nominal.spef]
  set target [open $::env(OUT)/$corner.spef.part w]
  set replaced 0
  while { [gets $source line] >= 0 } {
    if { !$replaced && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit] } {
      set line [format "*C_UNIT %s %s" [format %g [expr {$value * $scale}]] $unit]
      set replaced 1
    }
    puts $target $line
  }
  close $source
  close $target
  if { !$replaced } {
    error "$::env(OUT)/nominal.spef has no C_UNIT line"
  }
  file rename -force $::env(OUT)/$corner.spef.part $::env(OUT)/$corner.spef
  puts "parasitics $corner: capacitance x $scale"
}
file delete $::env(OUT)/nominal.spef
