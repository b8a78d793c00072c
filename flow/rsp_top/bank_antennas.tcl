# Antenna diodes at the banks' edges

# The bank's abstract states no antenna areas, so the router cannot see the gates behind its
# inputs or the gates that its outputs drive. Put a diode beside each of them before routing,
# the clock pins included, whose leaf nets reach them on Metal4.
set block [ord::get_db_block]
set db [ord::get_db]
set diode_master [$db findMaster sg13g2_antennanp]
set diode_count 0

proc ::bank_diode {block master net location count} {
  set inst [odb::dbInst_create $block $master "bank_antenna_$count"]
  [$inst findITerm A] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "rsp_bank"} continue
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue

    # Protect the bank's own input gate at its pin
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      bank_diode $block $diode_master $net [list $x $y] $diode_count
      incr diode_count
      continue
    }

    # Protect each top gate that the bank drives
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$bank getMaster]} continue
      bank_diode $block $diode_master $net [[$load getInst] getLocation] $diode_count
      incr diode_count
    }
  }
}
puts "Bank antennas: $diode_count diodes"

# Connect their supplies and legalize them beside their pins
global_connect
detailed_placement
check_placement -verbose
