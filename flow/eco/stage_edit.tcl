# ECO netlist edit, placement, scan and global routes

# Load both corners and the functional constraints
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_START_DB)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# Open an incremental session of the global router around the edit
global_route -start_incremental

set here [file dirname [info script]]
source $here/edit.tcl

# Lock every released cell
set block [ord::get_db_block]
remove_fillers
set locked 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $movable $inst] >= 0} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    incr locked
  }
}
puts "eco: $locked released cells locked"

# Legalize the new cells where they settled
detailed_placement
check_placement -verbose

# Stitch the new flops
set eco_scan_flops [dict values $new_registers]
source $here/scan.tcl

global_route -end_incremental
write_db $::env(ECO_EDIT_DB)

# Leave every released cell and unchanged net as it is
# Repairs may size and buffer the new cells and the nets that the edit touched, and
# nothing else. The clock tree stays as built.
set changed_nets {}
foreach inst $movable {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $movable $inst] < 0} {
    $inst setDoNotTouch 1
  }
}
set clock_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach pin [get_pins -of_objects [get_cells -filter "is_sequential == true"] -filter "is_clock == true"] {
  set net [get_nets -of_objects $pin]
  if {$net ne "" && [dict exists $changed_nets [get_full_name $net]]} {
    [dict get $changed_nets [get_full_name $net]] setDoNotTouch 1
    dict unset changed_nets [get_full_name $net]
    incr clock_nets
  }
}
puts "eco: [dict size $changed_nets] changed nets open to repair, $clock_nets clock nets kept"

# Repair the changed nets on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
source $::env(TOP_FLOW_DIR)/repair_limits.tcl
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Keep the new wires apart from the released ones on Metal4 and Metal5
# A new wire beside a released clock trunk adds coupling to it and spends the flat skew's
# margin: 84 um of a new net beside the leaf net of the profile control's clock gate made
# the profile SRAMs, the latest clk_core pins, 3 ps later. Every net that the ECO made or
# changed keeps twice the spacing there, which moves few released wires.
create_ndr -name eco_spacing -spacing {Metal4:Metal5 *2}
set spaced 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr eco_spacing -net [$net getName]
      incr spaced
    }
  }
}
puts "eco: $spaced new or changed nets keep twice the spacing on Metal4 and Metal5"
global_route -end_incremental
write_db $::env(ECO_REPAIR_DB)

# Report the repaired timing
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -digits 3 -through [get_nets eco_net_*]
report_checks -path_delay min -digits 3 -through [get_nets eco_net_*]
