# clk_fab padding on the routed wires

# Read the extraction procedure
source [file join [file dirname [info script]] .. .. tools timing_extraction.tcl]

# Lengthen the clk_fab pad chain until it reaches the clk_core mean
# The chain is chosen behind the tree on placement estimates. Here each corner's mean is read
# on that corner's extraction: late arrivals at slow on maximum RC, early ones at fast on
# minimum RC. Each swap takes a delay cell to the longer one of the same footprint, so no
# wire moves.
proc ::clock_means {clock kind} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_${kind}_rise]}]
    incr count
  }
  expr {$total / $count}
}

proc ::corner_gaps {} {
  extract_for_timing $::env(CORNER_RULES_DIR)/slow.rules
  set slow [expr {[clock_means clk_fab max] - [clock_means clk_core max]}]
  extract_for_timing $::env(CORNER_RULES_DIR)/fast.rules
  set fast [expr {[clock_means clk_fab min] - [clock_means clk_core min]}]
  list $slow $fast
}

set swaps 0
lassign [corner_gaps] gap_slow gap_fast
puts [format "clk_fab padding: clk_fab mean %+.3f ns from clk_core at slow, %+.3f ns at fast" $gap_slow $gap_fast]
foreach pad [get_cells -quiet -filter "ref_name == $::env(CLOCK_PAD_CELL)" clk_fab_pad*] {
  if {$gap_slow >= 0.0 || $gap_fast >= 0.0} break
  unset_dont_touch $pad
  replace_cell $pad $::env(CLOCK_PAD_LONG_CELL)
  set_dont_touch $pad
  incr swaps
  lassign [corner_gaps] gap_slow gap_fast
}
puts [format "clk_fab padding: %d cells lengthened; clk_fab mean %+.3f ns from clk_core at slow, %+.3f ns at fast" \
  $swaps $gap_slow $gap_fast]
