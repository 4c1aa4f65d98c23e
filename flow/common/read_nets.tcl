# SRAM read nets kept from repair

# Keep placement and repair from buffering any SRAM data output: each must drive its read
# register alone, over one short net, as the SRAM's output capacitance limit needs
set read_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend read_nets [$net getName]
    }
  }
}
set_dont_touch [get_nets $read_nets]
puts "read nets: [llength $read_nets] SRAM data outputs kept from repair"
