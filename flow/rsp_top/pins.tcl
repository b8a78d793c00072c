# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the band and the channel from the placed banks
set band_bottom -1e9
set band_top 1e9
set channel_left -1e9
set channel_right 1e9
set middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2.0 / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rsp_bank"} continue
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}] x0 y0 x1 y1
  if {[string match "*MX" [$inst getOrient]]} {
    set band_top [expr {min($band_top, $y0)}]
  } else {
    set band_bottom [expr {max($band_bottom, $y1)}]
  }
  if {$x1 <= $middle} {
    set channel_left [expr {max($channel_left, $x1)}]
  } else {
    set channel_right [expr {min($channel_right, $x0)}]
  }
}
puts [format "Band %.2f to %.2f um, channel %.2f to %.2f um" $band_bottom $band_top $channel_left $channel_right]

proc ports_matching {block patterns} {
  set names {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Put samples west and the MAC and fabric ports east, facing the band
set band_region "$band_bottom-$band_top"
set_io_pin_constraint -pin_names [ports_matching $block $::env(PINS_WEST)] -region left:$band_region
set_io_pin_constraint -pin_names [ports_matching $block $::env(PINS_EAST)] -region right:$band_region

# Put the ring, its clock and the scan ports south, at the mouth of the channel
set channel_width [expr {$channel_right - $channel_left}]
set channel_region "[expr {$channel_left - $channel_width}]-[expr {$channel_right + $channel_width}]"
set_io_pin_constraint -pin_names [ports_matching $block $::env(PINS_SOUTH)] -region bottom:$channel_region
