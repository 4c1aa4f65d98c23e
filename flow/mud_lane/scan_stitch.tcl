# Scan stitch of mud_lane by location

set block [ord::get_db_block]
set chains 4

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  set term [$inst findITerm SCD]
  if {$term eq "NULL" || $term eq ""} continue
  lappend flops $inst
}
puts "scan: [llength $flops] scan flops"

# Cut the lane into upright strips of equal flop count, one for each chain
proc center_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}
proc center_y {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}
set by_x [lsort -command {apply {{a b} { expr {[center_x $a] - [center_x $b]} }}} $flops]
set size [expr {int(ceil([llength $by_x] / double($chains)))}]

# Order each strip as a U: up its left half and down its right half, so that both ends of
# the chain lie at the pin edge
proc u_order {strip} {
  set xs [lsort -integer [lmap inst $strip { center_x $inst }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach inst $strip {
    if {[center_x $inst] < $middle} {
      lappend up [list [center_y $inst] $inst]
    } else {
      lappend down [list [center_y $inst] $inst]
    }
  }
  set order [lmap item [lsort -integer -index 0 $up] { lindex $item 1 }]
  lappend order {*}[lmap item [lsort -integer -decreasing -index 0 $down] { lindex $item 1 }]
  return $order
}

proc port_net {block name} {
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $term connect $net
  }
  return $net
}

# Remove tie cells that are left with no load
proc drop_unloaded_ties {net} {
  if {$net eq "NULL"} return
  set loads 0
  set ties {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    } elseif {[string match *tie* [[[$term getInst] getMaster] getName]]} {
      lappend ties [$term getInst]
    }
  }
  if {$loads || [llength [$net getBTerms]]} return
  foreach inst $ties {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# Put a buffer beside a port, between the port's net and the given net. New names carry no
# brackets, which the database keeps unescaped and the netlist and SPEF then write apart.
proc port_buffer {block name inside_net direction} {
  set term [$block findBTerm $name]
  set plain [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${plain}_scan_buffer"]
  set pin_box [$term getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 4000}]
  $buffer setPlacementStatus PLACED
  set port_net [$term getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "${plain}_port"]
    $term connect $port_net
  }
  if {$direction eq "in"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inside_net
  } else {
    [$buffer findITerm A] connect $inside_net
    [$buffer findITerm X] connect $port_net
  }
}

# Drive a long hop of the chain from a buffer beside its flop, so that the hop's wire does not
# load the flop's functional output
set ::scan_hop [expr {80 * [$block getDbUnitsPerMicron]}]
proc distance {a b} {
  expr {abs([center_x $a] - [center_x $b]) + abs([center_y $a] - [center_y $b])}
}
proc hop_buffer {block inst net} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "[$inst getName]_hop_buffer"]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set hop [odb::dbNet_create $block "[$inst getName]_scan_hop"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $hop
  return $hop
}

# Link one chain from its scan_in port through its flops to its scan_out port
proc stitch {block chain insts} {
  set in_name "scan_in\[$chain\]"
  set previous [odb::dbNet_create $block "scan_chain${chain}_in"]
  port_buffer $block $in_name $previous in
  set hops 0
  set from ""
  foreach inst $insts {
    if {$from ne "" && [distance $from $inst] > $::scan_hop} {
      set previous [hop_buffer $block $from $previous]
      incr hops
    }
    [$inst findITerm SCD] connect $previous
    set from $inst
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $previous
    }
  }

  # Free scan_out from the tie that the RTL gives it, and drive it from the last flop
  set out_name "scan_out\[$chain\]"
  set out [$block findBTerm $out_name]
  set old [$out getNet]
  if {$old ne "NULL"} {
    foreach term [$old getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
        if {[string match *buf* [[$driver getMaster] getName]]} {
          set before [[$driver findITerm A] getNet]
          odb::dbInst_destroy $driver
          drop_unloaded_ties $before
        }
      }
    }
    $out disconnect
    drop_unloaded_ties $old
  }
  port_buffer $block $out_name $previous out

  set last [lindex $insts end]
  if {[string match *first_stage* [$last getName]]} {
    error "scan: chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "scan: chain $chain has [llength $insts] flops and $hops hop buffers, from [[lindex $insts 0] getName] to [$last getName]"
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $by_x [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
  stitch $block $chain [u_order $strip]
}
