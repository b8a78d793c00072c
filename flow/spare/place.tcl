# Spare cell placement

source [file join [file dirname [info script]] group.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells [spare_group_cells]

# Create each group's cells in one row, tie their inputs and fix them in place
set area 0.0
foreach group [spare_plan $block $::env(SPARE_PIN_KEEPOUT)] {
  lassign $group prefix x y row_name
  set row ""
  foreach candidate [$block getRows] {
    if {[$candidate getName] eq $row_name} {
      set row $candidate
    }
  }
  set location [expr {round($x * $dbu)}]
  set created {}
  foreach {role name} $cells {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setOrient [$row getOrient]
    $inst setLocation $location [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    set location [expr {$location + [$master getWidth]}]
    set area [expr {$area + [spare_microns [$master getWidth]] * [spare_microns [$master getHeight]]}]
    dict set created $role $inst
  }

  # Tie every input, eight to a tie cell, the flop's first
  set ties {}
  foreach role {tielo0 tielo1 tiehi0 tiehi1} {
    set tie [dict get $created $role]
    set net [odb::dbNet_create $block ${prefix}_${role}_out]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend ties $net
  }
  set loads 0
  dict for {role inst} $created {
    if {[string match tie* $role]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [lindex $ties [expr {$loads / 8}]]
      if {$net eq ""} {
        error "spare: more than [expr {8 * [llength $ties]}] inputs in $prefix"
      }
      $iterm connect $net
      incr loads
    }
  }

  # Keep the gates and their ties from the repairs, but leave the flop to the tree builder
  dict for {role inst} $created {
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  puts [format "spare: %s at %.2f %.2f, %d inputs tied" $prefix $x $y $loads]
}
set groups [expr {int(round($area / [spare_group_area]))}]
puts [format "spare: %d groups of %d cells, %.1f um2" $groups [expr {[llength $cells] / 2}] $area]
if {$groups != [spare_group_count]} {
  error "spare: $groups groups against [spare_group_count] counted by the outline"
}
