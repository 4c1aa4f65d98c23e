# Functional ECO on a routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts "eco: $text"
  puts $::report $text
  flush $::report
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_filler {inst} {
  string match sg13g2_fill_* [[$inst getMaster] getName]
}

# Take out every fill cell, and remember each one
proc lift_fillers {} {
  set ::fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_filler $inst]} {
      lappend ::fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
}

# Put back every fill cell that no cell now overlaps, under its own name, and fill the gaps
# that are left with new fill cells. Fill keeps its names so that the frozen check sees the
# frozen layout's fill where nothing changed.
proc lower_fillers {} {
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set dropped {}
  foreach filler $::fillers {
    lassign $filler name master x y orient
    set master [[ord::get_db] findMaster $master]
    set x1 [expr {$x + [$master getWidth]}]
    set overlap 0
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        lassign $span left right
        if {$left < $x1 && $right > $x} {
          set overlap 1
          break
        }
      }
    }
    if {$overlap} {
      lappend dropped $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix ${::prefix}fill_ $::env(FILL_CELLS)
  global_connect
  return $dropped
}

# Every cell of the frozen layout keeps its place
set start_places {}
foreach inst [$block getInsts] {
  if {![is_filler $inst]} {
    dict set start_places [$inst getName] [$inst getLocation]
  }
}
proc check_places {step} {
  set block [ord::get_db_block]
  set moved {}
  dict for {name place} $::start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $place} {
      lappend moved "$name ([$inst getPlacementStatus], from $place to [$inst getLocation])"
    }
  }
  if {[llength $moved]} {
    error "eco: $step moved [llength $moved] cells of the frozen layout: [join [lrange $moved 0 9] {, }]"
  }
}

# Read the patch
set nets {}
set cells {}
set flops {}
set pins {}
set reconnects {}
set file [open $::env(ECO_PATCH)]
foreach line [split [read $file] \n] {
  switch [lindex $line 0] {
    flop {lappend flops [lrange $line 1 2]}
    cell {lappend cells [lrange $line 1 2]}
    pin {lappend pins [lrange $line 1 3]}
    connect {lappend reconnects [lrange $line 1 3]}
  }
}
close $file
note "patch: [llength $flops] flops, [llength $cells] cells, [llength $reconnects] pins reconnected"

proc patch_net {reference} {
  lassign [split $reference :] kind name
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$kind eq "old"} {
    if {$net eq "NULL"} {
      error "eco: no net $name in the routed database"
    }
    return $net
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Start an incremental route before the netlist changes, so that it follows them
lift_fillers
global_route -start_incremental
set touched {}

# Create the new flops as scan flops, and the new gates
set added {}
# A register keeps its name, with its brackets escaped as the database holds escaped names
proc register_name {name} {
  regsub -all {[][]} $name {\\&}
}
foreach flop $flops {
  lassign $flop name master
  regsub {^sg13g2_dfrbpq_} $master sg13g2_sdfrbpq_ master
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [register_name $name]]
  lappend added $inst
}
set new_flops [lmap flop $flops {$block findInst [register_name [lindex $flop 0]]}]
set added_names {}
foreach cell $cells {
  lassign $cell name master
  lappend added [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
}
foreach inst $added {
  dict set added_names [$inst getName] 1
}
foreach pin $pins {
  lassign $pin name term reference
  set net [patch_net $reference]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [register_name $name]]
  }
  [$inst findITerm $term] connect $net
  dict set touched [$net getName] 1
}

# Reconnect the changed pins of kept gates and registers
foreach reconnect $reconnects {
  lassign $reconnect name term reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [register_name $name]]
  }
  set iterm [$inst findITerm $term]
  set old_net [$iterm getNet]
  dict set touched [$old_net getName] 1
  $iterm disconnect
  set net [patch_net $reference]
  $iterm connect $net
  dict set touched [$net getName] 1
}

# Remove the gates that the reconnections left without a load, and the diodes on their nets
proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set removed {}
set queue [lmap reconnect $reconnects {lindex $reconnect 0}]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      lappend queue [$driver getName]
    }
  }
}
while {[llength $queue]} {
  set queue [lassign $queue name]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  if {[regexp {^sg13g2_(s?df|dl|lgcp|slgcp|tie)} [[$inst getMaster] getName]]} continue
  set outputs {}
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
      incr live [live_loads [$iterm getNet]]
    }
  }
  if {$live || ![llength $outputs]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach net $outputs {
    foreach iterm [$net getITerms] {
      if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend removed [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
      }
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
  foreach net $outputs {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    dict set touched [$net getName] 1
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      lappend queue [$driver getName]
    }
  }
}
note "removed [llength $removed] cells left without a load"

# Place each new cell at the centre of the cells that it joins, new cells taking their places
# from the old ones over a few passes, then legalize them with every other cell locked
set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] [inst_center $inst]
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {$name ne [$inst getName] && [dict exists $placed $name]} {
          lassign [dict get $placed $name] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach term [$net getBTerms] {
        lassign [$term getFirstPinLocation] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      dict set placed [$inst getName] [list $x $y]
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: no place found for [$inst getName]"
  }
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_places "placement of the new cells"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set farthest 0
foreach inst $added {
  lassign [dict get $placed [$inst getName]] x y
  lassign [inst_center $inst] cx cy
  set farthest [expr {max($farthest, abs($cx - $x) + abs($cy - $y))}]
}
note [format "placed %d new cells, at most %.1f um from their targets" [llength $added] \
  [expr {$farthest / double([$block getDbUnitsPerMicron])}]]

# Clock the new flops from a leaf buffer of their own. The tree builder filled the leaves near
# them to the fanout limit, so the new buffer is a sibling of the nearest leaf buffer whose
# parent net has room, of the same cell, and its latency is that leaf's.
proc clock_sinks {net} {
  llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]
}
set max_fanout $::env(ECO_CLOCK_FANOUT)
set xs {}
set ys {}
foreach flop $new_flops {
  lassign [inst_center $flop] x y
  lappend xs $x
  lappend ys $y
}
set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set sibling ""
set nearest ""
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]]} continue
  set buffer [net_driver $net]
  set parent [[$buffer findITerm A] getNet]
  if {[clock_sinks $parent] >= $max_fanout} continue
  lassign [inst_center $buffer] bx by
  set distance [expr {abs($bx - $x) + abs($by - $y)}]
  if {$nearest eq "" || $distance < $nearest} {
    set nearest $distance
    set sibling $buffer
  }
}
if {$sibling eq ""} {
  error "eco: no leaf buffer of the clk tree has a parent with room for another"
}
set parent [[$sibling findITerm A] getNet]
set clock_buffer [odb::dbInst_create $block [$sibling getMaster] ${prefix}clock_leaf]
dict set added_names [$clock_buffer getName] 1
set clock [odb::dbNet_create $block ${prefix}clknet_leaf]
$clock setSigType CLOCK
[$clock_buffer findITerm A] connect $parent
[$clock_buffer findITerm X] connect $clock
foreach flop $new_flops {
  [$flop findITerm CLK] connect $clock
}
dict set touched [$parent getName] 1
dict set touched [$clock getName] 1
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
$clock_buffer setLocation [expr {$x - [[$clock_buffer getMaster] getWidth] / 2}] $y
$clock_buffer setPlacementStatus PLACED
detailed_placement
check_places "placement of the clock buffer"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
note [format "new flops clocked from %s, a sibling of %s on %s (now %d sinks), %.1f um from it" \
  [$clock_buffer getName] [$sibling getName] [$parent getName] [clock_sinks $parent] \
  [expr {$nearest / double([$block getDbUnitsPerMicron])}]]

# Stitch the new flops into the top's clk chain that they lengthen least, each between the
# two neighbours of that chain nearest to it
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc chain_links {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set links {}
  set previous ""
  while {1} {
    # Follow buffers, delay cells and inverters to the next scan input. The delay cells'
    # names go on without an underscore (sg13g2_dlygate4sd3_1), as hold repair puts them.
    set next ""
    set search [list $net]
    while {$next eq "" && [llength $search]} {
      set search [lassign $search current]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next $inst
        } elseif {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf_|dlygate|dlyb|inv_)} $master]} {
          lappend search [output_net $inst]
        }
      }
    }
    if {$next eq ""} break
    if {$previous ne ""} {
      lappend links [list $previous $next]
    }
    set previous $next
    set net [[$next findITerm Q] getNet]
  }
  return $links
}
proc link_cost {link flop} {
  lassign $link a b
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  lassign [inst_center $flop] fx fy
  expr {abs($ax - $fx) + abs($ay - $fy) + abs($fx - $bx) + abs($fy - $by) - abs($ax - $bx) - abs($ay - $by)}
}
set best_chain ""
set best_cost ""
foreach chain $::env(ECO_SCAN_CHAINS) {
  set links [chain_links scan_in\[$chain\]]
  set cost 0
  foreach flop $new_flops {
    set cost [expr {$cost + [tcl::mathfunc::min {*}[lmap link $links {link_cost $link $flop}]]}]
  }
  note "chain $chain: [expr {[llength $links] + 1}] flops linked directly, added length [expr {$cost / 1000.0}] um"
  if {$best_cost eq "" || $cost < $best_cost} {
    set best_chain $chain
    set best_cost $cost
  }
}
foreach flop $new_flops {
  set links [chain_links scan_in\[$best_chain\]]
  set best [lindex $links 0]
  foreach link $links {
    if {[link_cost $link $flop] < [link_cost $best $flop]} {
      set best $link
    }
  }
  lassign $best a b
  set scan_in [[$b findITerm SCD] getNet]
  [$b findITerm SCD] disconnect
  [$flop findITerm SCD] connect $scan_in
  set scan_out [[$flop findITerm Q] getNet]
  [$b findITerm SCD] connect $scan_out
  [$flop findITerm SCE] connect [[$b findITerm SCE] getNet]
  foreach net [list $scan_in $scan_out [[$b findITerm SCE] getNet]] {
    dict set touched [$net getName] 1
  }
  note "[$flop getName] stitched into chain $best_chain between [$a getName] and [$b getName]"
}

# Put the fill cells back, then route the touched nets again
set dropped [lower_fillers]
check_places "fill"
note "fill cells taken out where new cells stand: [llength $dropped]"
proc reroute {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  global_route -end_incremental
  source_env_var_if_exists PRE_DETAIL_ROUTE_TCL
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
  source_env_var_if_exists POST_DETAIL_ROUTE_TCL
  return $count
}
note "nets routed again: [reroute [dict keys $touched]]"

# Time the routed wires at sign-off's RC corners, with the scan enable free for slew,
# capacitance and fanout as in shift mode
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  rc_corner_read_spef $::env(RESULTS_DIR)/$name.spef $::env(RESULTS_DIR)
  file delete $::env(RESULTS_DIR)/$name.spef
  unset_case_analysis [get_ports scan_en]
  set ::eco_electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  note [format "%s: setup %.3f ns, hold %.3f ns, %d slew, capacitance or fanout violations" $name \
    [worst_slack -max] [worst_slack -min] $::eco_electrical]
}
eco_extract routed

# Repair on the new cells and the nets that the patch touched, with every other cell and net
# left as it is, then route what the repair changed
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
if {[worst_slack -max] < $setup_margin || [worst_slack -min] < $hold_margin || $::eco_electrical > 0} {
  set frozen {}
  foreach inst [$block getInsts] {
    if {![dict exists $added_names [$inst getName]] && ![is_filler $inst]} {
      $inst setDoNotTouch 1
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend frozen $inst
      }
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
      $net setDoNotTouch 1
    }
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  lift_fillers
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design
  check_places "design repair"
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
  check_places "timing repair"
  detailed_placement
  check_places "repair"
  foreach inst $frozen {
    $inst setPlacementStatus PLACED
  }
  set repaired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    if {![dict exists $masters $name]} {
      dict set added_names $name 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set repaired [$net getName] 1
        dict set touched [$net getName] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  set dropped [lsort -unique [concat $dropped [lower_fillers]]]
  note "repair: [dict size $repaired] nets routed again: [reroute [dict keys $repaired]]"
  eco_extract repaired
}

# Figures and the names that the frozen check must let through
set new_count 0
foreach name [dict keys $added_names] {
  if {[$block findInst $name] ne "NULL"} {
    incr new_count
  }
}
note "new cells: $new_count, removed cells: [llength $removed], fill cells dropped: [llength $dropped]"
set names [open $::env(ECO_EXCEPT) w]
foreach name [lsort $removed] {
  puts $names "removed $name"
}
foreach inst $new_flops {
  puts $names "flop [$inst getName]"
}
puts $names "clock [$clock_buffer getName]"

foreach name [lsort $dropped] {
  if {![string match ${prefix}* $name]} {
    puts $names "fill $name"
  }
}
close $names

# Worst paths after the ECO
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
close $report
write_db $::env(RESULTS_DIR)/5_route.odb
