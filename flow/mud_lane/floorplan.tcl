# Floorplan of mud_lane after the die is made
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

# Keep the SRAM read nets from repair
source $::env(READ_NETS_TCL)
