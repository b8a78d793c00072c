# ECO 2 timing of one corner on the extracted wires

set corner $::env(STAGE_CORNER)
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(ECO_MODE)
foreach sdc $::env(ECO_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(ECO_RULES)
puts "report: ECO 2 $::env(ECO_LEVEL), mode $::env(ECO_MODE), corner $corner"

# Worst paths of the design and through the changed nets
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set changed [get_nets eco2_*]
report_checks -path_delay max -through $changed -digits 3 -format full_clock_expanded
report_checks -path_delay min -through $changed -digits 3 -format full_clock_expanded

# Hold on the changed paths against the release's aim
set hold [get_property [lindex [find_timing_paths -path_delay min -through $changed] 0] slack]
puts "eco2: $::env(ECO_MODE) $corner hold through the changed nets [format %.3f $hold] ns"
if {$hold < $::env(ECO_HOLD_AIM)} {
  error "eco2: hold through the changed nets misses [format %.3f $::env(ECO_HOLD_AIM)] ns; give the path the group's delay cell"
}
