# RC corners of the routed wires

# Sign-off extracts each level once with the kit's rules and the technology LEF's via
# resistance, then times the slow corner with 12% more wire capacitance and the fast corner
# with 12% less. Wire resistance stays nominal at every corner.
set ::rc_corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# Capacitance factor of a corner, found by its name (slow, or slow_1p08V_125C)
proc rc_corner_factor {corner} {
  foreach {key factor} $::rc_corner_capacitance {
    if {[string match $key* $corner]} {
      return $factor
    }
  }
  error "rc_corners: no RC corner for $corner"
}

# Give each cut layer the resistance per via of the technology LEF. The kit's estimate
# settings write a tenth of that into the database, and the extraction takes it from there.
proc rc_corner_via_resistance {lef} {
  set file [open $lef]
  set layer ""
  set cut 0
  set resistance [dict create]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        set layer [lindex $words 1]
        set cut 0
      }
      TYPE {
        set cut [expr {$layer ne "" && [lindex $words 1] eq "CUT"}]
      }
      RESISTANCE {
        if {$cut} {
          dict set resistance $layer [lindex $words 1]
        }
      }
      END - VIA - VIARULE - SITE - MACRO {
        set layer ""
        set cut 0
      }
    }
  }
  close $file
  if {![dict size $resistance]} {
    error "rc_corners: no cut layer with a resistance in $lef"
  }

  dict for {name ohms} $resistance {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "rc_corners: the database has no layer $name of $lef"
    }
    $layer setResistance $ohms
  }
  puts "rc_corners: via resistance of $lef on [dict keys $resistance]"
}

# Write a copy of an extracted SPEF file at a corner by scaling its capacitance unit
proc rc_corner_spef {nominal corner spef} {
  set factor [rc_corner_factor $corner]
  set in [open $nominal]
  set out [open $spef w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([\d.eE+-]+)\s+(\S+)} $line -> value unit]} {
      puts $out "*C_UNIT [expr {$value * $factor}] $unit"
      set scaled 1
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if {!$scaled} {
    file delete $spef
    error "rc_corners: $nominal has no *C_UNIT line"
  }
  puts "rc_corners: wrote $spef at $factor of the capacitance of $nominal"
}

# Read one extracted SPEF file into every corner of the session, each at its own RC corner,
# through a scaled copy in the folder given
proc rc_corner_read_spef {nominal folder} {
  foreach corner [sta::corners] {
    set name [$corner name]
    set spef [file join $folder [file rootname [file tail $nominal]]_$name.spef]
    rc_corner_spef $nominal $name $spef
    read_spef -corner $name $spef
    file delete $spef
  }
}
