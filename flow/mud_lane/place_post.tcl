# After global placement of mud_lane

# Move the SRAM read registers beside their pins, then stitch the chains by location
source $::env(READ_REGISTERS_TCL)
if {[info exists ::env(LANE_PORT_REGISTERS)] && $::env(LANE_PORT_REGISTERS)} {
  source [file join [file dirname [info script]] port_registers.tcl]
}
source [file join [file dirname [info script]] scan_stitch.tcl]
