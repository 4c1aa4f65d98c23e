# Timing repair of a routed level

# Repair what the extracted wires still miss, on the routed and filled database: hold at the
# fast corner into the SRAMs' inputs moved by up to 0.17 ns from global route to extraction,
# and a hold buffer left on a long wire drove an SRAM input at 1.4 ns of slew. Slew,
# capacitance and fanout are judged with the scan enable free, as in shift mode. New and
# resized cells alone move, and only their nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Macro input pins over their slew limit on the extracted wires
proc eco_macro_slews {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend pins $name
      }
    }
  }
  return [lsort -unique $pins]
}

# Time the routed wires at sign-off's RC corners
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  rc_corner_read_spef $::env(RESULTS_DIR)/$name.spef $::env(RESULTS_DIR)
  file delete $::env(RESULTS_DIR)/$name.spef
  unset_case_analysis [get_ports scan_en]
  set ::eco_electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  set ::eco_macro_slews [eco_macro_slews]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "eco: %s, setup %.3f ns, hold %.3f ns, %d slew, capacitance or fanout violations" $name \
    [worst_slack -max] [worst_slack -min] $::eco_electrical]
}
eco_extract before

set ::hold_margin $::env(ECO_HOLD_MARGIN)
set hold_margin $::hold_margin
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set electrical_before $::eco_electrical
# One round of repair: lock every placed cell, run the repair script, legalize, and route again
# the nets of every new or resized cell
proc eco_round {repair} {
  set block [ord::get_db_block]
  remove_fillers
  global_route -start_incremental
  set masters {}
  set locked {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  uplevel #0 $repair
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $changed cells new or resized, [dict size $nets] nets to route again"
  global_route -end_incremental

  source_env_var_if_exists PRE_DETAIL_ROUTE_TCL
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
  source_env_var_if_exists POST_DETAIL_ROUTE_TCL
  filler_placement $::env(FILL_CELLS)
  global_connect
}

if {$hold_before < $hold_margin || $setup_before < 0 || $electrical_before > 0} {
  eco_round {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -hold -setup_margin 0 -hold_margin $::hold_margin

    # Repair the slews of the hold buffers just added, which the SRAMs' inputs limit to 0.6 ns
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
  }
  eco_extract after

  # Drive each macro input that the extracted wires leave over its slew limit from a stronger
  # buffer, in a round of its own. Repair judges these wires by estimate, and left a hold
  # buffer 300 um from an SRAM's data pin at 1.26 ns of slew.
  if {[llength $::eco_macro_slews]} {
    eco_round {
      foreach name $::eco_macro_slews {
        set net [get_nets -of_objects [get_pins $name]]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          set inst [get_cells -of_objects $driver]
          set master [get_property $inst ref_name]
          if {[regexp {^sg13g2_buf_[12]$} $master]} {
            [sta::sta_to_db_inst $inst] setPlacementStatus PLACED
            replace_cell $inst sg13g2_buf_4
            puts "eco: [get_full_name $inst] from $master to sg13g2_buf_4 for the slew at $name"
          } else {
            puts "eco: [get_full_name $inst] ($master) drives $name over its slew limit"
          }
        }
      }
    }
    eco_extract after_macro_slews
  }

  # Keep the routed database as it was where the repair left either check worse
  if {[worst_slack -max] < min($setup_before, 0.0) - 0.01 || [worst_slack -min] < min($hold_before, $hold_margin) - 0.01
      || $::eco_electrical > $electrical_before} {
    puts "eco: the repair left timing worse, so the routed database stands as it was"
    file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
    exit
  }
}

write_db $::env(RESULTS_DIR)/5_4_eco.odb
