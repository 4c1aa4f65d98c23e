# RC corners of the hand-off parasitics

# Capacitance of each corner against the nominal extraction, as sign-off times them
set rc_corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# Set each cut layer's resistance from the technology LEF
proc rc_corner_via_resistance {lef} {
  set file [open $lef]
  set text [read $file]
  close $file
  set tech [ord::get_db_tech]
  foreach {block name body} [regexp -all -inline {\nLAYER\s+(\S+)\s*\n(.*?)\nEND\s+\1} $text] {
    if {[regexp {TYPE\s+CUT\s*;} $body] && [regexp {RESISTANCE\s+([\d.eE+-]+)\s*;} $body -> ohms]} {
      [$tech findLayer $name] setResistance $ohms
    }
  }
}

# Copy a nominal SPEF file to a corner, scaling its capacitance unit
proc rc_corner_spef {nominal corner spef} {
  set factor [dict get $::rc_corner_capacitance $corner]
  set in [open $nominal]
  set out [open $spef w]
  set scaled 0
  while {!$scaled && [gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $factor}] $unit"
      set scaled 1
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if {!$scaled} {
    error "rc_corners: $nominal has no *C_UNIT line"
  }
}
