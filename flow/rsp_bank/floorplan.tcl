# Bank outline from the netlist

# The outline holds the standard cells and the four SRAMs at 52% after global
# placement of the scan netlist. Every flop is counted at its scan twin's area.
# Synthesis buffers are left out because the floorplan removes them. The cells
# that arrive before global placement are added as counted below: a tie cell
# for every pin that a tie drives (flops without a reset tie RESET_B high),
# one buffer per signal port, four scan-out gates, up to four lockup latches,
# and a scan enable tree of one buffer for every eight flops, with one level
# above per eight buffers. Clock tree and repair come after that measurement and add
# 15 to 20% of the cell area, which takes the bank to about 57%.
set utilization 0.52
set aspect 0.5
set margin_x 10.08
set margin_y 11.34

set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc ::bank_master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Sum cells, flops and SRAMs
set cell_area 0.0
set sram_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    set sram_area [expr {$sram_area + [bank_master_area $name]}]
  } elseif {[dict exists $scan_twins $name]} {
    incr flops
    set cell_area [expr {$cell_area + [bank_master_area [dict get $scan_twins $name]]}]
  } elseif {![string match sg13g2_buf_* $name]} {
    set cell_area [expr {$cell_area + [bank_master_area $name]}]
  }
}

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
      set tie_area [expr {$tie_area + ($loads - 1) * [bank_master_area $name]}]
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
set added_area [expr {$tie_area + ($ports + $enable_buffers) * [bank_master_area sg13g2_buf_4] \
  + 4 * [bank_master_area sg13g2_and2_1] + 4 * [bank_master_area sg13g2_dllrq_1]}]

# Add the spare cell groups, which the utilization counts
source $::env(REPOSITORY_DIR)/flow/spare/group.tcl
set spare_area [expr {[spare_group_count] * [spare_group_area]}]

# Core and die
set core_area [expr {($cell_area + $added_area + $spare_area + $sram_area) / $utilization}]
set site_master [[$db findMaster sg13g2_inv_1] getSite]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set core_height [expr {ceil(sqrt($core_area * $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "floorplan: %d flops, cells %.0f um2 with scan, added %.0f um2, spares %.0f um2, SRAMs %.0f um2" \
  $flops $cell_area $added_area $spare_area $sram_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
