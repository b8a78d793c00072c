# clk_fab padding on the routed wires

# Lengthen the clk_fab pad chain until it trails the clk_core mean by CLOCK_PAD_LEAD
# The chain is chosen behind the tree on placement estimates, and the router's extraction
# here still reads the clk_core tree about 0.35 ns shorter than sign-off at the slow corner,
# and the short clk_fab tree little shorter (runs R37 and R51). Each swap takes a delay cell
# to the longer one of the same footprint, so no wire moves.
proc ::clock_means {clock} {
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

set pad_lead $::env(CLOCK_PAD_LEAD)
set swaps 0
foreach pad [get_cells -quiet -filter "ref_name == $::env(CLOCK_PAD_CELL)" clk_fab_pad*] {
  lassign [clock_means clk_core] core_slow core_fast
  lassign [clock_means clk_fab] fab_slow fab_fast
  if {$fab_slow - $core_slow >= $pad_lead || $fab_fast - $core_fast >= $pad_lead} break
  unset_dont_touch $pad
  replace_cell $pad $::env(CLOCK_PAD_LONG_CELL)
  set_dont_touch $pad
  incr swaps
}
lassign [clock_means clk_core] core_slow core_fast
lassign [clock_means clk_fab] fab_slow fab_fast
puts [format "clk_fab padding: %d cells lengthened; clk_fab %.3f ns slow, %.3f ns fast against clk_core %.3f and %.3f ns" \
  $swaps $fab_slow $fab_fast $core_slow $core_fast]
