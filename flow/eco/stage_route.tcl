# ECO detailed routing, antennas and fill

# Read the extraction procedure
source [file join [file dirname [info script]] .. .. tools timing_extraction.tcl]

# Load both corners and the functional constraints
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_REPAIR_DB)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# Route the nets that the edit and the repairs touched
set route_args [list -output_drc $::env(ECO_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Cure antennas as the flow does
for {set pass 0} {$pass < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(ECO_DIR)/antennas.log

# Give the released cells back their placement state
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "eco: $open_pins supply pins are on no net"
}
check_placement -verbose

write_db $::env(ECO_ROUTE_DB)
write_def $::env(ECO_DEF)

# Report timing on the extracted wires
extract_for_timing $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -digits 3 -through [get_nets eco_net_*]
report_checks -path_delay min -digits 3 -through [get_nets eco_net_*]
