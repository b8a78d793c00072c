# Timing repair on the detailed routes

# The global-route estimates read hold into the banks about 0.15 ns better than extraction at
# the fast corner, so hold is repaired once more on extracted wires. Setup keeps 0.3 ns in hand
# for sign-off's maximum RC.
repair_routed_timing -setup_margin 0.3 -hold_margin 0.03 -extract_args [list -ext_model_file $::env(RCX_RULES)]
check_antennas
