# Scan chain trace of a layout database

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out [open $::env(SCAN_CHAINS_OUT) w]

# Read the chain lengths of a hardened block placed inside this one
set block_chains {}
if {[info exists ::env(SCAN_BLOCK_CHAINS)] && $::env(SCAN_BLOCK_CHAINS) ne ""} {
  set file [open $::env(SCAN_BLOCK_CHAINS)]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "chain"} {
      dict set block_chains [lindex $line 1] [lindex $line 3]
    }
  }
  close $file
}
set block_master $::env(SCAN_BLOCK_MASTER)

proc is_scan_flop {inst} {
  set term [$inst findITerm SCD]
  expr {$term ne "NULL" && $term ne ""}
}

# Single-input cells that a chain or a clock may pass through, and whether they invert
proc pass_through {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} {
    return 0
  }
  if {[regexp {^sg13g2_inv_} $master]} {
    return 1
  }
  return ""
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return NULL
}

# Find the next stop of a chain from a net: the scan input of a flop, a block's scan input or
# a scan output port, searched through buffers and inverters
proc next_stops {net inverted} {
  set stops {}
  set queue [list [list $net $inverted]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match {scan_out*} [$term getName]]} {
        lappend stops [list port [$term getName] $inverted]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      if {[is_scan_flop $inst]} {
        if {$pin eq "SCD"} {
          lappend stops [list flop $inst $inverted]
        }
        continue
      }
      if {[[$inst getMaster] getName] eq $::block_master} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          lappend stops [list block $inst $index $inverted]
        }
        continue
      }
      set flips [pass_through $inst]
      if {$flips eq ""} continue
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend queue [list $next [expr {$inverted ^ $flips}]]
      }
    }
  }
  return $stops
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set step 0} {$step < 64} {incr step} {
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
      return unclocked
    }
    set next NULL
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
        set next [$term getNet]
      }
    }
    if {$next eq "NULL"} {
      return unclocked
    }
    set net $next
  }
  return unclocked
}

# Tell a flop that takes its data from a memory macro, straight or through buffers
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    set next NULL
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set driver [$term getInst]
      if {[$driver isBlock] && [[$driver getMaster] getName] ne $::block_master} {
        return memory
      }
      if {[pass_through $driver] ne ""} {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return logic
}

# Count the scan flops
set all_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set all_flops [$inst getName] 0
  }
}
puts "scan: [dict size $all_flops] scan flops in [$block getName]"

# Trace each chain from its scan input port
set ports [lsort -dictionary [lmap term [$block getBTerms] {
  if {![regexp {^scan_in\[\d+\]$} [$term getName]]} continue
  $term getName
}]]
set errors 0
foreach port $ports {
  regexp {\[(\d+)\]} $port -> chain
  set net [[$block findBTerm $port] getNet]
  set length 0
  set inverted 0
  set domains {}
  set steps {}
  set end ""
  while {$net ne "NULL"} {
    set stops [next_stops $net $inverted]
    if {[llength $stops] != 1} {
      puts "scan: chain $chain forks or breaks after $length flops: [llength $stops] next stops"
      incr errors
      break
    }
    set stop [lindex $stops 0]
    switch [lindex $stop 0] {
      port {
        lassign $stop kind end inverted
        set net NULL
      }
      flop {
        lassign $stop kind inst inverted
        set name [$inst getName]
        if {[dict get $all_flops $name]} {
          puts "scan: chain $chain passes $name twice"
          incr errors
          break
        }
        dict set all_flops $name 1
        incr length
        dict set domains [clock_port [[$inst findITerm CLK] getNet]] 1
        lappend steps [list flop $name [data_source $inst]]
        set net [[$inst findITerm Q] getNet]
      }
      block {
        lassign $stop kind inst index inverted
        if {![dict exists $block_chains $index]} {
          puts "scan: chain $chain enters [$inst getName] chain $index, whose length is not known"
          incr errors
          break
        }
        set inner [dict get $block_chains $index]
        incr length $inner
        dict set domains [clock_port [[$inst findITerm clk] getNet]] 1
        lappend steps [list block [$inst getName] $index $inner]
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "scan: chain $chain from $port ends at '$end', not at scan_out\[$chain\]"
    incr errors
  }
  if {$inverted} {
    puts "scan: chain $chain inverts"
    incr errors
  }
  set domain [join [dict keys $domains] +]
  if {[dict size $domains] != 1} {
    puts "scan: chain $chain mixes clock domains: $domain"
    incr errors
  }
  puts "scan: chain $chain from $port to $end, $length flops on $domain"
  puts $out "chain $chain $domain $length"
  foreach step $steps {
    puts $out [join $step " "]
  }
}

# Every scan flop must sit on a chain
set loose [lmap {name used} $all_flops { if {$used} continue; set name }]
if {[llength $loose]} {
  puts "scan: [llength $loose] scan flops on no chain, for example [lrange $loose 0 4]"
  incr errors
}
close $out
if {$errors} {
  puts "scan: $errors faults in the chains of [$block getName]"
  exit 1
}
puts "scan: [llength $ports] chains traced into $::env(SCAN_CHAINS_OUT)"
