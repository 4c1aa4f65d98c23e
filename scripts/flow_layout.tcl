# Layout facts of a level's last database for the flow check
set out $::env(FLOWCHECK_OUT)
file mkdir $out
set database $::env(FLOWCHECK_DB)

# Read the first corner's libraries, for the extraction
set first [lindex $::env(FLOWCHECK_LIBS) 0]
foreach {corner library} $::env(FLOWCHECK_LIBS) {
  if {$corner eq $first} {
    read_liberty $library
  }
}
read_db $database
set block [ord::get_db_block]
set summary [open $out/layout.rpt w]
puts $summary "database $database"

# Check the placement of every cell
file delete $out/placement.rpt
if {[catch {check_placement -verbose -report_file_name $out/placement.rpt} message]} {
  puts $summary "placement illegal $message"
} else {
  puts $summary "placement legal"
}

# List the die and the macros, for overlap, outline and grid
set die [$block getDieArea]
puts $summary "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lappend outline {*}$point
}
puts $summary "outline $outline"
puts $summary "grid [[ord::get_db_tech] getManufacturingGrid]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $summary "macro [$inst getPlacementStatus] [$inst getOrient] [join [$inst getLocation]]\
 [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$inst getMaster] getName] [$inst getName]"
}

# Check that each supply net is one connected whole
foreach net [$block getNets] {
  set kind [$net getSigType]
  if {$kind ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[catch {check_power_grid -net $name -error_file $out/grid_$name.rpt} message]} {
    puts $summary "supply $name $kind open $message"
  } else {
    puts $summary "supply $name $kind connected"
  }
}

# Find supply pins that are on no net of their own kind
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      puts $summary "supply_pin $kind [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $summary "supply_pins $supply_pins"

# Find signal nets that join pins and carry no wire
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    puts $summary "unrouted [$net getName]"
  } else {
    incr routed_nets
  }
}
puts $summary "signal_nets $signal_nets routed $routed_nets"

# Extract the wires for the timing sessions once the router has run, with the technology LEF's
# via resistance as sign-off takes it. A wire that misses its pins stops the extraction, so its
# failure counts against the routing.
file delete $out/parasitics.spef
if {$routed_nets == 0} {
  puts $summary "parasitics none"
} elseif {[catch {
  source [file dirname [file normalize [info script]]]/../flow/common/rc_corners.tcl
  rc_corner_via_resistance [file dirname $::env(FLOWCHECK_RCX)]/lef/sg13g2_tech.lef
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(FLOWCHECK_RCX)
  write_spef $out/parasitics.spef
} message]} {
  file delete $out/parasitics.spef
  puts $summary "parasitics failed $message"
} else {
  puts $summary "parasitics extracted"
}

puts $summary "done"
close $summary
puts "flowcheck: wrote $out/layout.rpt"
