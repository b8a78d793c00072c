# Bank and profile SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc instances_of {block master_pattern} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
      regexp {[0-9]+} [$inst getName] index
      lappend found [list $index [$inst getName] $master]
    }
  }
  return [lsort -integer -index 0 $found]
}

# Round down onto the track grid, which keeps every macro inside the core
proc snap {value origin pitch} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

# Place banks in a 2x2 with the northern row mirrored
# Banks 0 and 1 form the southern row, 2 and 3 the northern one, west to east.
set banks [instances_of $block rsp_bank]
if {[llength $banks] != 4} {
  utl::error FLW 711 "Expected four rsp_bank instances, found [llength $banks]."
}
set bank_master [lindex $banks 0 2]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
foreach entry $banks {
  lassign $entry index name
  set column [expr {$index % 2}]
  set north [expr {$index / 2}]
  set x [expr {$column ? $core_right - $bank_width : $core_left}]
  set y [expr {$north ? $core_top - $bank_height : $core_bottom}]
  set orientation [expr {$north ? "MX" : "R0"}]
  set x [snap $x 0 0.48]
  set y [snap $y 0 0.42]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Place the profile SRAMs in a 2x2 at the east end of the band
# Their pins lie on the south edge, so the southern row is mirrored and both rows face
# a central channel that opens west towards the search.
set srams [instances_of $block RM_IHPSG13_1P_256x64*]
if {[llength $srams] != 4} {
  utl::error FLW 712 "Expected four profile SRAMs, found [llength $srams]."
}
set sram_master [lindex $srams 0 2]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set band_middle [expr {($core_bottom + $core_top) / 2.0}]
set east_edge [expr {$core_right - $::env(PROFILE_EAST_GAP)}]
foreach entry $srams {
  lassign $entry index name
  set column [expr {$index % 2}]
  set north [expr {$index / 2}]
  set x [expr {$east_edge - (2 - $column) * $sram_width - (1 - $column) * $::env(PROFILE_COLUMN_GAP)}]
  if {$north} {
    set y [expr {$band_middle + $::env(PROFILE_CHANNEL) / 2.0}]
    set orientation R0
  } else {
    set y [expr {$band_middle - $::env(PROFILE_CHANNEL) / 2.0 - $sram_height}]
    set orientation MX
  }
  set x [snap $x 0 0.48]
  set y [snap $y $core_bottom $row_height]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Report the macro placement
foreach entry [concat $banks $srams] {
  set inst [$block findInst [lindex $entry 1]]
  set box [$inst getBBox]
  puts [format "%-40s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
