# Placed timing and area

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set key "[string toupper $corner]_LIB_FILES"
  foreach file $::env($key) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TOP_FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Utilization of the top's own area: cells and SRAMs over the core less the banks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set bank_area 0.0
set sram_area 0.0
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "rsp_bank"} {
    set bank_area [expr {$bank_area + $area}]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set own_area [expr {$core_area - $bank_area}]
puts [format "core %.0f um2, banks %.0f um2, top's own area %.0f um2" $core_area $bank_area $own_area]
puts [format "standard cells %d, %.0f um2; SRAMs %.0f um2" $cell_count $cell_area $sram_area]
puts [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $sram_area) / $own_area}]]

# Setup at the slow corner
puts "wns [sta::format_time [sta::worst_slack_cmd max] 3] ns"
report_tns
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 10 -fields {fanout cap slew} -digits 3
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 3 -digits 3
