# Stage timing, clock and area report

# Read the extraction procedure
source [file join [file dirname [info script]] .. .. tools timing_extraction.tcl]

# Load one corner, as sign-off does
set corner $::env(STAGE_CORNER)
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(STAGE_DB)

# Read the mode's constraints behind the built tree
set mode $::env(STAGE_MODE)
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(TOP_FUNC_SDC) : $::env(TOP_SHIFT_SDC)}]
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
switch $::env(STAGE_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction { extract_for_timing $::env(CORNER_RULES_DIR)/$corner.rules }
}

# Report setup and hold
puts "stage $::env(STAGE_DB) mode $mode corner $corner"
foreach kind {max min} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [get_property [lindex [find_timing_paths -path_delay $kind -sort_by_slack] 0] slack]
  puts [format "%s %s %s: wns %.3f ns, tns %.3f ns" $mode $corner [expr {$kind eq "max" ? "setup" : "hold"}] $worst $total]
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -digits 3

if {$mode eq "func"} {
  # Report insertion and spread of each clock, bank pins with their internal latency
  report_clock_latency -include_internal_latency -digits 3
  report_clock_skew -include_internal_latency -digits 3
}

if {$mode eq "func" && $corner eq "slow"} {
  # Count cells, hold buffers and utilization
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set bank_area 0.0
  set sram_area 0.0
  set cell_area 0.0
  set cell_count 0
  set hold_area 0.0
  set hold_count 0
  set clock_count 0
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
      if {[string match "hold*" [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
      }
      if {[string match "clkbuf*" [$inst getName]] || [string match "clk_fab_pad*" [$inst getName]]} {
        incr clock_count
      }
    }
  }
  set own_area [expr {$core_area - $bank_area}]
  puts [format "standard cells %d, %.0f um2; SRAMs %.0f um2; utilization %.1f%%" \
    $cell_count $cell_area $sram_area [expr {100.0 * ($cell_area + $sram_area) / $own_area}]]
  puts [format "hold buffers %d, %.0f um2, %.2f%% of the standard-cell area" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
  puts "clock tree cells $clock_count"
}
