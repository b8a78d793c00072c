# Timing repair behind the clock tree

# Read the constraints again, so that the port delays follow the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]

# Bring the profile SRAMs' clock pins to their capturing registers
source [file join [file dirname [info script]] sram_clock.tcl]

# Balance the banks and gated branches against the top's registers
set ::env(CLOCK_BALANCE_STAGE) tree
source [file join [file dirname [info script]] clock_balance.tcl]

# Pad clk_fab to the clk_core insertion
# The two trees share no cells, and paths between them are timed both ways, so a chain at the
# clk_fab port moves its registers to the mean clk_core arrival. Delay cells and buffers scale
# differently between the corners, so the chain mixes the two until the gap is least at both.
proc ::mean_clock_arrivals {clock} {
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    incr count
  }
  list [expr {$late / $count}] [expr {$early / $count}]
}

proc ::pad_gap {slow fast} {
  expr {max(abs($slow), abs($fast))}
}

estimate_parasitics -placement
lassign [mean_clock_arrivals clk_core] core_slow core_fast
lassign [mean_clock_arrivals clk_fab] fab_slow fab_fast
puts [format "clk_core mean arrival %.3f ns slow, %.3f ns fast; clk_fab %.3f and %.3f ns before padding" \
  $core_slow $core_fast $fab_slow $fab_fast]
set block [ord::get_db_block]
set fab_net [[$block findBTerm clk_fab] getNet]
set box [[$block findBTerm clk_fab] getBBox]
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

# Start from rough stage delays, and replace them by those measured
set stage_delays [dict create $::env(CLOCK_PAD_CELL) {0.30 0.12} $::env(CLOCK_PAD_BUFFER) {0.10 0.05}]
set counts [dict create $::env(CLOCK_PAD_CELL) 0 $::env(CLOCK_PAD_BUFFER) 0]
set pads 0
while {$pads < 40} {
  set gap_slow [expr {$core_slow - $fab_slow}]
  set gap_fast [expr {$core_fast - $fab_fast}]
  set choice ""
  set best [pad_gap $gap_slow $gap_fast]
  dict for {cell delays} $stage_delays {
    lassign $delays slow fast
    set gap [pad_gap [expr {$gap_slow - $slow}] [expr {$gap_fast - $fast}]]
    if {$gap < $best} {
      set choice $cell
      set best $gap
    }
  }
  if {$choice eq ""} break
  set pad [insert_buffer -buffer_cell $choice -net [$fab_net getName] -location $location \
    -buffer_name clk_fab_pad -net_name clk_fab_pad]
  set_dont_touch $pad
  dict incr counts $choice
  incr pads
  estimate_parasitics -placement
  lassign [mean_clock_arrivals clk_fab] slow fast
  if {$slow > $fab_slow && $fast > $fab_fast} {
    dict set stage_delays $choice [list [expr {$slow - $fab_slow}] [expr {$fast - $fab_fast}]]
  }
  set fab_slow $slow
  set fab_fast $fast
}
puts [format "clk_fab padded by %d cells (%s) to %.3f ns slow, %.3f ns fast" $pads $counts $fab_slow $fab_fast]
detailed_placement

# Buffer the scan outputs
# The chains are stitched after the ports were buffered, so each scan_out port gets a buffer of
# its own, and each bank's scan_out pin one beside it to drive the wire to its lockup latch.
# The buffers are kept at their size: the functional constraints hold these nets constant, so
# the repairs there may shrink a buffer that must drive over 1 mm in shift.
foreach term [$block getBTerms] {
  if {[string match "scan_out*" [$term getName]]} {
    set_dont_touch [insert_buffer -buffer_cell $::env(SCAN_BUFFER_CELL) -net [[$term getNet] getName] \
      -buffer_name scan_out_buffer -net_name scan_out_buffer]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rsp_bank"} continue
  foreach iterm [$inst getITerms] {
    if {![string match "scan_out*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set_dont_touch [insert_buffer -buffer_cell $::env(SCAN_BUFFER_CELL) -net [[$iterm getNet] getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name bank_scan_buffer -net_name bank_scan_buffer]
  }
}
detailed_placement

# Repair setup and hold at both corners
estimate_parasitics -placement
puts "Tree setup before repair: wns [sta::format_time [sta::worst_slack_cmd max] 3] ns"
puts "Tree hold before repair: wns [sta::format_time [sta::worst_slack_cmd min] 3] ns"
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "Tree setup after repair: wns [sta::format_time [sta::worst_slack_cmd max] 3] ns"
puts "Tree hold after repair: wns [sta::format_time [sta::worst_slack_cmd min] 3] ns"
