# Antenna repair on the global routes

# Keep 30% under each ratio, because detailed routes come out longer than the guides.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
puts "Global route setup: wns [sta::format_time [sta::worst_slack_cmd max] 3] ns"
puts "Global route hold: wns [sta::format_time [sta::worst_slack_cmd min] 3] ns"


# Repair hold in shift on the global routes
# The shift constraints are read over the functional ones, which puts scan_en at 1 and opens
# the paths to scan_out. The functional hold exceptions stay, so the reset ports' removal in
# shift is left to sign-off.
set ::clock_tree_built 1
global_route -start_incremental
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Global route shift hold: wns [sta::format_time [sta::worst_slack_cmd min] 3] ns"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 2 -verbose
detailed_placement
global_route -end_incremental

# Return to the functional constraints for detailed routing
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Global route after shift repair: setup wns [sta::format_time [sta::worst_slack_cmd max] 3] ns, hold wns [sta::format_time [sta::worst_slack_cmd min] 3] ns"
