# Shift hold repair behind the clock tree

source [file join [file dirname [info script]] shift_load.tcl]

# Repair hold at both corners
estimate_parasitics -placement
puts "Shift hold before repair: wns [sta::format_time [sta::worst_slack_cmd min] 3] ns"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "Shift hold after repair: wns [sta::format_time [sta::worst_slack_cmd min] 3] ns"
write_db $::env(STAGE_DB)
