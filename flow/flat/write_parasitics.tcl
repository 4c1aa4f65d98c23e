# Estimated parasitics of one level's placed database

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_DB)

# Estimate every wire from where the cells stand. No constraints are read, so that nets held
# constant in one mode (scan_en in func) still get their wires for the other.
source $::env(FLAT_KIT)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
puts "parasitics: wrote $::env(FLAT_SPEF) from $::env(FLAT_DB)"
