# Timing repair behind the clock tree

# Read the constraints again, so that the port delays follow the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]

# Pad clk_fab to the clk_core insertion
# The two trees share no cells, and paths between them are timed both ways, so a delay chain
# at the clk_fab port moves its registers to the mean clk_core arrival at the slow corner.
proc ::mean_clock_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

estimate_parasitics -placement
set core_arrival [mean_clock_arrival clk_core]
set block [ord::get_db_block]
set fab_net [[$block findBTerm clk_fab] getNet]
set box [[$block findBTerm clk_fab] getBBox]
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
set fab_arrival [mean_clock_arrival clk_fab]
puts [format "clk_core mean arrival %.3f ns, clk_fab %.3f ns before padding" $core_arrival $fab_arrival]
set stage_delay 0.0
set pads 0
while {$core_arrival - $fab_arrival > 0.5 * $stage_delay && $pads < 40} {
  set pad [insert_buffer -buffer_cell $::env(CLOCK_PAD_CELL) -net [$fab_net getName] -location $location \
    -buffer_name clk_fab_pad -net_name clk_fab_pad]
  set_dont_touch $pad
  incr pads
  estimate_parasitics -placement
  set arrival [mean_clock_arrival clk_fab]
  set stage_delay [expr {$arrival - $fab_arrival}]
  set fab_arrival $arrival
}
puts [format "clk_fab padded by %d cells to %.3f ns" $pads $fab_arrival]
detailed_placement

# Buffer the scan outputs
# The chains are stitched after the ports were buffered, so each scan_out port gets a buffer of
# its own, and each bank's scan_out pin one beside it to drive the wire to its lockup latch.
foreach term [$block getBTerms] {
  if {[string match "scan_out*" [$term getName]]} {
    insert_buffer -buffer_cell $::env(SCAN_BUFFER_CELL) -net [[$term getNet] getName] \
      -buffer_name scan_out_buffer -net_name scan_out_buffer
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rsp_bank"} continue
  foreach iterm [$inst getITerms] {
    if {![string match "scan_out*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $::env(SCAN_BUFFER_CELL) -net [[$iterm getNet] getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name bank_scan_buffer -net_name bank_scan_buffer
  }
}
detailed_placement

# Repair setup and hold at both corners
estimate_parasitics -placement
puts "Tree setup before repair: wns [sta::format_time [sta::worst_slack_cmd max] 3] ns"
puts "Tree hold before repair: wns [sta::format_time [sta::worst_slack_cmd min] 3] ns"
repair_timing_helper
detailed_placement
check_placement -verbose

# Repair hold in shift as well
# The shift constraints are read over the functional ones, which puts every clock at the shift
# period and scan_en at 1. The functional crossings' exceptions stay, so the scan hops between
# asynchronous domains are left to sign-off's shift timing.
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Shift hold before repair: wns [sta::format_time [sta::worst_slack_cmd min] 3] ns"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Return to the functional constraints for the later stages
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Tree setup after repair: wns [sta::format_time [sta::worst_slack_cmd max] 3] ns"
puts "Tree hold after repair: wns [sta::format_time [sta::worst_slack_cmd min] 3] ns"
