# Scan flop swap

# Replace every flop by its scan twin, keeping its name and connections. The
# twin adds SCD and SCE, which are tied off here and joined by the stitching
# after global placement. This runs before the power grid is built.
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $name]]
  set inst_name [$inst getName]
  set placed [odb::dbInst_create $block $twin "${inst_name}__scan"]

  # Move each connection to the twin
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    [$placed findITerm $pin] connect $net
    $iterm disconnect
  }

  odb::dbInst_destroy $inst
  $placed rename $inst_name
  incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"
