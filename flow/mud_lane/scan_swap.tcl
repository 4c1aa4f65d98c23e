# Scan swap of mud_lane's flops

set block [ord::get_db_block]
set db [ord::get_db]
set scan_of {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_en [[$block findBTerm scan_en] getNet]

# Keep the reset synchronizer out of the chains, so that no chain passes a metastable stage
# and its first stage feeds only its second. test_mode bypasses it during test.
set excluded $::env(SCAN_EXCLUDE)

set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_of $master]} continue
  set name [$inst getName]
  if {[llength [lmap pattern $excluded { if {![string match $pattern $name]} continue; set pattern }]]} {
    incr skipped
    continue
  }

  # Replace the flop by its scan twin, pin by pin
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_of $master]] "${name}__scan"]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$term getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_en
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops, $skipped synchronizer stages left out"
