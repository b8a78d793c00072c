# Top outline

# The core holds the four bank dies in a 2x2 and the top's own cells and SRAMs at
# TARGET_UTILIZATION of what the banks leave, at TOP_ASPECT_RATIO. Cells are counted
# as the bank outline counts them: every flop at its scan twin's area, synthesis
# buffers left out since the floorplan removes them, and the tie cells, port buffers,
# scan-out gates, lockup latches and scan enable tree that arrive before global
# placement added. The channel between the bank columns is what the width leaves.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc ::top_master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Sum cells, flops, SRAMs and banks
set cell_area 0.0
set sram_area 0.0
set bank_area 0.0
set bank_master ""
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "rsp_bank"} {
    set bank_master $master
    set bank_area [expr {$bank_area + [top_master_area $name]}]
  } elseif {[$master getType] eq "BLOCK"} {
    set sram_area [expr {$sram_area + [top_master_area $name]}]
  } elseif {[dict exists $scan_twins $name]} {
    incr flops
    set cell_area [expr {$cell_area + [top_master_area [dict get $scan_twins $name]]}]
  } elseif {![string match sg13g2_buf_* $name]} {
    set cell_area [expr {$cell_area + [top_master_area $name]}]
  }
}
if {$bank_master eq ""} {
  utl::error FLW 701 "No rsp_bank instance in the netlist."
}
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Add what tie repair, scan and port buffering bring
set tie_area 0.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      set tie_area [expr {$tie_area + ($loads - 1) * [top_master_area $name]}]
    }
  }
}
set ports 0
foreach term [$block getBTerms] {
  if {[$term getSigType] eq "SIGNAL"} {
    incr ports
  }
}
set enable_buffers 0
set level $flops
while {$level > 1} {
  set level [expr {($level + 7) / 8}]
  incr enable_buffers $level
}
set chains $::env(SCAN_CHAINS)
set added_area [expr {$tie_area + ($ports + $enable_buffers) * [top_master_area sg13g2_buf_4] \
  + $chains * [top_master_area sg13g2_and2_1] + 2 * $chains * [top_master_area sg13g2_dllrq_1]}]

# Add the spare cell groups, which the utilization counts
source [file join [file dirname [info script]] .. spare group.tcl]
set spare_area [expr {[spare_group_count] * [spare_group_area]}]
set content [expr {$cell_area + $added_area + $spare_area + $sram_area}]

# Size the core on the site grid
# The width is rounded up to a site and the height down to a row, so that the
# utilization stays at or just above the target.
set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {$content / ($::env(TARGET_UTILIZATION) / 100.0) + $bank_area}]
set aspect $::env(TOP_ASPECT_RATIO)
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {floor($core_width / $aspect / $row_height) * $row_height}]
set channel [expr {$core_width - 2 * $bank_width}]
set utilization [expr {100.0 * $content / ($core_width * $core_height - $bank_area)}]

# Bound the channel between the bank columns
# Every south port crosses the channel to the band, on the vertical routing layers,
# at CHANNEL_TRACK_SHARE of their tracks. The plan keeps plain channels at 40 um or less.
set vertical_tracks 0.0
set routing 0
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} {
    set routing 1
  }
  if {$routing && [$layer getDirection] eq "VERTICAL"} {
    set vertical_tracks [expr {$vertical_tracks + $::env(CHANNEL_TRACK_SHARE) / ([$layer getPitch] / double($dbu))}]
  }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
    set routing 0
  }
}
set south_ports 0
foreach term [$block getBTerms] {
  foreach pattern $::env(PINS_SOUTH) {
    if {[string match $pattern [$term getName]]} {
      incr south_ports
      break
    }
  }
}
set channel_least [expr {$south_ports / $vertical_tracks}]

# Widen the core where the aspect leaves the ports too narrow a channel
# The height then shrinks to keep the area. It is rounded up to a row here,
# because one row of this width moves the utilization by half a point and
# the placed netlist reads about 0.2 points over this estimate (R71, R78).
if {$channel < $channel_least} {
  set core_width [expr {ceil((2 * $bank_width + $channel_least) / $site_width) * $site_width}]
  set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
  set channel [expr {$core_width - 2 * $bank_width}]
  set utilization [expr {100.0 * $content / ($core_width * $core_height - $bank_area)}]
  puts [format "outline: width set by the channel that the south ports need, aspect %.3f" \
    [expr {$core_width / $core_height}]]
}
puts [format "outline: %d flops, cells %.0f um2 with scan, added %.0f um2, spares %.0f um2, SRAMs %.0f um2, banks %.0f um2" \
  $flops $cell_area $added_area $spare_area $sram_area $bank_area]
puts [format "outline: core %.2f x %.2f um at %.1f%%, channel %.2f um for %d south ports (at least %.2f, at most %.2f)" \
  $core_width $core_height $utilization $channel $south_ports $channel_least $::env(CHANNEL_MOST)]
if {$channel > $::env(CHANNEL_MOST)} {
  utl::error FLW 702 [format "The channel between the bank columns is %.2f um, over %.2f um." $channel $::env(CHANNEL_MOST)]
}
if {$channel < $channel_least} {
  utl::error FLW 703 [format "The channel between the bank columns is %.2f um, under the %.2f um that %d south ports need." \
    $channel $channel_least $south_ports]
}

# Keep the core's corner on the site grid, where rows and tracks start
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
puts [format "outline: die %.2f x %.2f um, band %.2f um high" \
  [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}] [expr {$core_height - 2 * $bank_height}]]
