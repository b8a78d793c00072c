# Bank timing, tree and area after a layout stage
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set mode $::env(SIGNOFF_MODE)

# Load one corner, as sign-off does
set corner $::env(STAGE_CORNER)
read_liberty $platform/lib/[dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner].lib
read_liberty $sram_dir/lib/${sram}_[dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner].lib
read_db $::env(ODB)

# Read the constraints as sign-off does, once the tree is built
set ::clock_tree_built 1
puts "report: $::env(STAGE), mode $mode, corner $corner"
read_sdc $::env(REPOSITORY_DIR)/constraints/rsp_bank.sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
if {$::env(PARASITICS) eq "extraction"} {
  extract_parasitics -for_timing -ext_model_file $::env(BANK_RULES_DIR)/$corner.rules
  report_parasitic_annotation
} else {
  estimate_parasitics -$::env(PARASITICS)
}

# Report slack
puts [format "setup %s %s: wns %.3f tns %.3f" $mode $corner [worst_slack -max] [total_negative_slack -max]]
puts [format "hold %s %s: wns %.3f tns %.3f" $mode $corner [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -fields {fanout cap slew} -digits 3

# Report insertion and spread at the registers and SRAM clock pins
proc ::bank_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set at [string first "($clock ^) r " $text]
  if {$at < 0} {
    return ""
  }
  scan [string range $text [expr {$at + [string length "($clock ^) r "]}] end] %f:%f early late
  return $late
}
foreach clock {clk_core clk_ring} {
  set low 1e9
  set high -1e9
  set sram_low 1e9
  set sram_high -1e9
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [bank_arrival $pin $clock]
    if {$arrival ne ""} {
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
  }
  foreach pin [get_pins -quiet u_fold.g_sram*/*_CLK] {
    set arrival [bank_arrival $pin $clock]
    if {$arrival ne ""} {
      set sram_low [expr {min($sram_low, $arrival)}]
      set sram_high [expr {max($sram_high, $arrival)}]
    }
  }
  puts [format "tree %s %s: registers %.3f to %.3f ns, spread %.3f" $clock $corner $low $high [expr {$high - $low}]]
  if {$sram_high > -1e9} {
    puts [format "tree %s %s: SRAM clock pins %.3f to %.3f ns" $clock $corner $sram_low $sram_high]
  }
}
report_clock_skew -digits 3
report_clock_skew -hold -digits 3

# Count cells, hold buffers and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set hold_cells 0
set hold_area 0.0
set tree_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      incr tree_cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "cells %d, cell area %.0f um2, SRAM area %.0f um2" $cells $cell_area $macro_area]
puts [format "hold buffers %d, %.0f um2, %.1f%% of the cell area" $hold_cells $hold_area [expr {100 * $hold_area / $cell_area}]]
puts [format "tree cells %d" $tree_cells]
puts [format "utilization %.1f%% of a %.0f um2 core" [expr {100 * ($cell_area + $macro_area) / $core_area}] $core_area]
