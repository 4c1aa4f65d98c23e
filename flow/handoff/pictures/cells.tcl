# Cell table of a routed layout
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set table [open $::env(PICTURE_TABLE) w]
puts $table "units\t[$block getDbUnitsPerMicron]"
puts $table "design\t[$block getName]"
puts $table "source\t[file tail $::env(PICTURE_DB)]"

# Write the outline
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lappend outline {*}$point
}
puts $table "outline\t$outline"

# Write the pins
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $table "pin\t[$bterm getName]\t[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# Write every cell except fill, taps and diodes
set skipped {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $skipped [$master getType]] >= 0} {
    continue
  }
  set box [$inst getBBox]
  puts $table "cell\t[$inst getName]\t[$master getName]\t[$master getType]\t[$inst getOrient]\t[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  incr cells
}
puts "pictures: $cells cells"

# Write the signal nets with the cells on them
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]
  }
  if {[llength $names] > 1} {
    puts $table "net\t[$net getName]\t[join $names \t]"
    incr nets
  }
}
puts "pictures: $nets signal nets"
close $table
puts "pictures: wrote $::env(PICTURE_TABLE)"
