# Parasitics of one level at each RC corner

source $::env(FLAT_RC_CORNERS)
read_db $::env(FLAT_DB)
set nominal $::env(FLAT_SPEF_DIR)/$::env(FLAT_LEVEL)_nominal.spef

# Extract the routed wires as sign-off does, with the technology LEF's via resistance.
# A placed database has no wires yet, so its wires are estimated from the placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  rc_corner_via_resistance $::env(FLAT_KIT)/lef/sg13g2_tech.lef
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(FLAT_KIT)/rcx_patterns.rules
  write_spef $nominal
  set source "extracted"
} else {
  # No constraints are read, so that nets held constant in one mode (scan_en in func) still
  # get their wires for the other.
  foreach library $::env(FLAT_LIBS) {
    read_liberty $library
  }
  source $::env(FLAT_KIT)/setRC.tcl
  estimate_parasitics -placement -spef_file $nominal
  set source "estimated from the placement"
}

# Scale the capacitance to each corner
foreach corner $::env(FLAT_RC) {
  rc_corner_spef $nominal $corner $::env(FLAT_SPEF_DIR)/$::env(FLAT_LEVEL)_$corner.spef
}
set file [open $::env(FLAT_SPEF_DIR)/$::env(FLAT_LEVEL)_parasitics.txt w]
foreach corner $::env(FLAT_RC) {
  puts $file "$corner $source from $::env(FLAT_DB), wire capacitance at [rc_corner_factor $corner] of nominal"
}
close $file
puts "parasitics: $::env(FLAT_LEVEL) $source from $::env(FLAT_DB)"
