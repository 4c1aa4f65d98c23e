# SRAM read nets of a routed level
set database $::env(SRAMCHECK_DB)
set report $::env(SRAMCHECK_REPORT)

# Read the slow corner's libraries, then the layout
foreach library $::env(SRAMCHECK_LIBS) {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Extract the routed wires into the timing graph
source $::env(SRAMCHECK_RC)
extract_parasitics -for_timing -ext_model_file $::env(SRAMCHECK_RCX)
set corner [sta::cmd_corner]

# Collect every register's data pins
# A scan flop lists its scan data and enable here too, so those are told apart by
# their Liberty scan type below.
set register_data [dict create]
foreach pin [all_registers -data_pins] {
  dict set register_data [sta::sta_to_db_pin $pin] 1
}

proc femtofarads {farads} {
  format %.3f [expr {$farads * 1e15}]
}

set out [open $report w]
puts $out "database $database"
foreach library $::env(SRAMCHECK_LIBS) {
  puts $out "liberty $library"
}

# Find the SRAMs by their master
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams [list [$inst getName] $inst]
  }
}
puts "sramcheck: [llength $srams] SRAMs in $database"

set outputs 0
foreach entry [lsort -dictionary -index 0 $srams] {
  set inst [lindex $entry 1]
  set name [$inst getName]

  # Take the read data pins in bit order
  set data_pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "OUTPUT" && [string match {A_DOUT\[*\]} [$mterm getName]]} {
      lappend data_pins [list [$mterm getName] $iterm]
    }
  }
  puts $out "sram $name [[$inst getMaster] getName] [llength $data_pins]"

  foreach pin_entry [lsort -dictionary -index 0 $data_pins] {
    lassign $pin_entry pin iterm
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts $out [join [list read $name $pin - 0 - - - -] \t]
      continue
    }

    # Describe each sink with its kind and input capacitance
    set sinks {}
    foreach sink [$net getITerms] {
      if {$sink eq $iterm || [[$sink getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set sink_inst [$sink getInst]
      set port [[sta::db_to_sta_pin $sink] liberty_port]
      set kind other
      set capacitance -
      if {$port ne "NULL"} {
        set capacitance [femtofarads [$port capacitance $corner max]]
        if {[dict exists $register_data $sink] && [$port scan_signal_type] eq "none"} {
          set kind flop_data
        } elseif {[[[$port cell] liberty_cell] is_buffer]} {
          set kind buffer
        }
      }
      lappend sinks [$sink_inst getName] [[$sink_inst getMaster] getName] [[$sink getMTerm] getName] \
        $kind $capacitance
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [$bterm getName] port [$bterm getName] other -
    }

    # Measure the wire and the extracted load
    set wire [$net getWire]
    set length -
    if {$wire ne "NULL"} {
      set length [format %.2f [expr {[$wire getLength] / double($microns)}]]
    }
    set sta_net [sta::db_to_sta_net $net]
    puts $out [join [list read $name $pin [$net getName] [expr {[llength $sinks] / 5}] $length \
      [femtofarads [$sta_net wire_capacitance $corner max]] \
      [femtofarads [$sta_net pin_capacitance $corner max]] \
      [femtofarads [$sta_net capacitance $corner max]] {*}$sinks] \t]
  }
}

puts $out "done $outputs"
close $out
puts "sramcheck: wrote $outputs read data pins to $report"
