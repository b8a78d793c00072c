# Phase SRAM placement

# The four phase SRAMs stand in two rows of two along the south edge. Their
# pins lie on the south edge of the macro, so every SRAM is mirrored (MX) to
# face them north, towards the logic. The lower row sits on the core's south
# edge, and a 60 um channel above it holds the lower row's fold datapath.
set channel 60.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# Find the SRAMs by master
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 4} {
  error "macros: expected 4 SRAMs of $::env(SRAM_NAME), found [llength $srams]"
}
set master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# Place both rows, flush with the west and east core edges, on the site and row grid
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set east [expr {$core_left + floor(($core_right - $sram_width - $core_left) / $site_width) * $site_width}]
set upper [expr {$core_bottom + ceil(($sram_height + $channel) / $row_height) * $row_height}]
set columns [list $core_left $east]
set rows [list $core_bottom $upper]
set index 0
foreach y $rows {
  foreach x $columns {
    set inst [lindex $srams $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %s at %.2f %.2f MX" [$inst getName] $x $y]
    incr index
  }
}
