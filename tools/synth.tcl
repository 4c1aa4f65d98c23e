# Synthesis of a hardened level with gatesyn
# Words: top, file list, SDC, output folder. The make include sets the rest in env.

lassign $argv top file_list sdc out_dir

set_thread_count $::env(SYNTH_THREADS)

# Libraries: standard cells first, since they set the units, then the SRAMs
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the text, so that sign-off's RTL comparison pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set handle [open $file_list]
set files [split [string trim [read $handle]]]
close $handle
read_rtl -top $top {*}$files
link_design $top

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_cell_usage
report_design_area
report_checks -path_count 20 -group_path_count 20
report_wns
report_tns
write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/cell_counts.txt
