# Parasitics of a routed level at one RC corner
source $::env(HANDOFF_RC_CORNERS)
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)

# Extract at nominal RC, with the cut resistances of the technology LEF
read_db $::env(HANDOFF_DB)
rc_corner_via_resistance $::env(HANDOFF_TECH_LEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $spef.nominal

# Scale to the corner
rc_corner_spef $spef.nominal $corner $spef
file delete $spef.nominal
puts "extract: wrote $spef at the $corner corner"
