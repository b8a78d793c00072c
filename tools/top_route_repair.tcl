# Timing repair on the detailed routes

# Keep the weakest buffer out of the repairs on routes
# A buffer put in on a routed net drives the whole wire from beside its driver, and one
# with sg13g2_buf_1's 300 fF limit left such wires over it at sign-off's maximum RC.
set_dont_use sg13g2_buf_1

if {![info exists ::env(SHIFT_STAGE_DB)]} {
  # Repair the functional mode inside the routing step
  # Each corner is timed on its own extraction: setup at slow on maximum RC, then hold at fast
  # on minimum RC. The capacitance limits keep a little for what this extraction and sign-off's differ by.
  set ::env(CAP_LIMIT_SCALE) $::env(ROUTED_CAP_LIMIT_SCALE)
  source [file join [file dirname [info script]] .. flow rsp_top repair_limits.tcl]

  # Hold every net's slew to 1 ns on the routes
  # On maximum RC a net of 0.5 pF behind sg13g2_buf_2 reached a slew of 1.4 ns and a delay
  # 0.6 ns longer than this repair read (res_data[26], run R38). Before routing the same
  # limit strung a dozen more buffers along the reset net (run R39), so it holds here alone,
  # where the repair upsizes drivers.
  set_max_transition 1.0 [current_design]

  # Balance the clock branches and trim the clk_fab padding on extracted wires, ahead of the repairs that they move
  set ::env(CLOCK_BALANCE_STAGE) routes
  source [file join [file dirname [info script]] .. flow rsp_top clock_balance.tcl]
  source [file join [file dirname [info script]] .. flow rsp_top clock_pad_trim.tcl]
  repair_routed_timing -skip_hold -setup_margin $::env(ROUTED_SETUP_MARGIN) \
    -extract_args [list -ext_model_file $::env(CORNER_RULES_DIR)/slow.rules]
  repair_routed_timing -hold_margin 0.03 -extract_args [list -ext_model_file $::env(CORNER_RULES_DIR)/fast.rules]
  check_antennas
} else {
  # Repair shift hold in a session of its own, on the shift constraints alone
  set ::env(STAGE_DB) $::env(SHIFT_STAGE_DB)
  source [file join [file dirname [info script]] .. flow rsp_top shift_load.tcl]
  # The scan outputs switch only in shift, so their capacitance is repaired here.
  set ::env(CAP_LIMIT_SCALE) $::env(ROUTED_CAP_LIMIT_SCALE)
  source [file join [file dirname [info script]] .. flow rsp_top repair_limits.tcl]
  repair_routed_timing -hold_margin 0.05 -extract_args [list -ext_model_file $::env(CORNER_RULES_DIR)/fast.rules]
  check_antennas
  write_db $::env(SHIFT_STAGE_DB)
}
