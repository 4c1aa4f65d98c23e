# Scan stitch of mud_top's own chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give the cells first places if the flow has not yet
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -density $::env(PLACE_DENSITY)
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  for {set step 0} {$step < 32} {incr step} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach term [$driver getITerms] {
      set pin [[$term getMTerm] getName]
      if {[$term isInputSignal] && $pin in {CLK A}} {
        set next [$term getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Sort scan flops by domain
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  dict lappend flops $clock $inst
}
foreach clock [dict keys $flops] {
  puts "scan: [llength [dict get $flops $clock]] flops on $clock"
}

# Order a chain as a snake over rows of 60 um, starting at the bottom
proc snake {insts dbu} {
  set band [expr {60 * $dbu}]
  set keyed [lmap inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    list $row [expr {$row % 2 ? -$x : $x}] $inst
  }]
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lindex $item 2
  }
}

proc port_net {block name} {
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}__net"]
    $term connect $net
  }
  return $net
}

# Link one chain from its scan_in port through its flops to its scan_out port
proc stitch {block chain insts} {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $insts {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__q"]
      $q connect $previous
    }
  }

  # Free scan_out from its tie cell and join it to the last flop
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    foreach term [$old getITerms] {
      set inst [$term getInst]
      if {[string match *tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $out connect $previous
  puts "scan: chain $chain has [llength $insts] flops"
}

# Cut the clk snake into equal runs, one on each top chain but the last, which takes reg_clk.
# The chain count follows the scan ports, so that the top's chains stay as short as the lanes'.
set scan_ports 0
foreach term [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$term getName]]} {
    incr scan_ports
  }
}
set first_chain $::env(SCAN_TOP_FIRST_CHAIN)
set last_chain [expr {$scan_ports - 1}]
set clk_chains [expr {$last_chain - $first_chain}]
if {$clk_chains < 1} {
  error "scan: no scan ports for the top's chains from $first_chain"
}
set clk_order [snake [dict get $flops clk] $dbu]
set count [llength $clk_order]
for {set index 0} {$index < $clk_chains} {incr index} {
  set start [expr {$index * $count / $clk_chains}]
  set end [expr {($index + 1) * $count / $clk_chains - 1}]
  stitch $block [expr {$first_chain + $index}] [lrange $clk_order $start $end]
}
stitch $block $last_chain [snake [dict get $flops reg_clk] $dbu]

set other [lsearch -all -inline -not -regexp [dict keys $flops] {^(clk|reg_clk)$}]
if {[llength $other]} {
  error "scan: flops on no known clock: $other"
}
