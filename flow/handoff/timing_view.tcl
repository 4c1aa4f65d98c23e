# Timing view of mud_top at one corner and mode, with its lanes by their own views
set view $::env(HANDOFF_VIEW)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Drop the port drivers from the constraints, since the view would count their delay into
# every arc from an input
set file [open $::env(HANDOFF_SDC)]
set lines [split [read $file] \n]
close $file
set sdc $::env(HANDOFF_WORK)/$view.sdc
set file [open $sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $file

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name mud_top_$view -cell_name mud_top $::env(HANDOFF_LIB)
puts "view: wrote $::env(HANDOFF_LIB)"
