# Placed bank timing at the slow corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
read_sdc $::env(REPOSITORY_DIR)/constraints/rsp_bank.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Slack and worst paths
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3

# Area, cells and utilization of the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "cells %d, cell area %.0f um2, SRAM area %.0f um2" $cells $cell_area $macro_area]
puts [format "utilization %.1f%% of a %.0f um2 core" [expr {100 * ($cell_area + $macro_area) / $core_area}] $core_area]
