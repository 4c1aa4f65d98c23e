# After global placement of mud_lane

# Move the SRAM read registers beside their pins, then stitch the chains by location
source $::env(READ_REGISTERS_TCL)
source [file join [file dirname [info script]] scan_stitch.tcl]
