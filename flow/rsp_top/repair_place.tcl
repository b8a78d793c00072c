# Setup repair after detailed placement

# Read the constraints again, so that the exceptions on the stitched lockup latches apply.
read_sdc $::env(TOP_FUNC_SDC)

# Hold is left to the clock tree stage, where the clocks are propagated.
estimate_parasitics -placement
puts "Placed setup before repair: wns [sta::format_time [sta::worst_slack_cmd max] 3] ns"
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement
puts "Placed setup after repair: wns [sta::format_time [sta::worst_slack_cmd max] 3] ns"
utl::info FLW 713 "Placement violations [check_placement -verbose]."
