# Timing repair on the detailed routes

# Keep the weakest buffer out of the repairs on routes
# A buffer put in on a routed net drives the whole wire from beside its driver, and one
# with sg13g2_buf_1's 300 fF limit left such wires over it at sign-off's maximum RC.
set_dont_use sg13g2_buf_1

if {![info exists ::env(SHIFT_STAGE_DB)]} {
  # Repair the functional mode inside the routing step
  # The global-route estimates read hold into the banks about 0.15 ns better than extraction at
  # the fast corner, so hold is repaired once more on extracted wires. Setup keeps 0.3 ns in hand
  # for sign-off's maximum RC, and the capacitance limits are cut for it.
  source [file join [file dirname [info script]] .. flow rsp_top capacitance_limits.tcl]
  repair_routed_timing -setup_margin 0.3 -hold_margin 0.03 -extract_args [list -ext_model_file $::env(RCX_RULES)]
  check_antennas
} else {
  # Repair shift hold in a session of its own, on the shift constraints alone
  # The margin is wider than in functional mode, because the reset ports' removal checks at
  # clk_core read 0.1 ns worse at sign-off's fast corner, and shift has setup to spare.
  set ::env(STAGE_DB) $::env(SHIFT_STAGE_DB)
  source [file join [file dirname [info script]] .. flow rsp_top shift_load.tcl]
  # The scan outputs switch only in shift, so their capacitance is repaired here.
  source [file join [file dirname [info script]] .. flow rsp_top capacitance_limits.tcl]
  repair_routed_timing -hold_margin 0.15 -extract_args [list -ext_model_file $::env(RCX_RULES)]
  check_antennas
  write_db $::env(SHIFT_STAGE_DB)
}
