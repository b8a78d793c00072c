# Bank repair after the clock tree

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
source $::env(BANK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Pad the clk_ring tree to the clk_core insertion. Shift runs both clocks in
# phase from the tester, and an early clk_ring tree fails hold on every path
# from the ring node into clk_core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm clk_ring] getBPins] 0] getBBox]
set pad_x [expr {double([$port_box xMin]) / $dbu}]
set pad_y [expr {double([[$block getCoreArea] yMax]) / $dbu - 10.0}]
set pad 0
while {$pad < 16} {
  set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_ring slow]}]
  puts [format "cts: clk_ring %.3f ns ahead of clk_core at slow" $gap]
  if {$gap < 0.06} {
    break
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -net clk_ring -location [list $pad_x $pad_y] \
    -buffer_name ring_pad_$pad -net_name ring_pad_net_$pad
  estimate_parasitics -placement
  incr pad
}
detailed_placement

# Report the tree before repair
report_clock_skew -digits 3
report_clock_skew -hold -digits 3

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
