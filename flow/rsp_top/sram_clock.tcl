# Profile SRAM clock pins

# Bring each profile SRAM's clock pin to the registers that capture its read data
# The tree builder gives each SRAM a leaf of its own at the end of the profile gate's branch,
# and the pin arrives later than the capturing registers. Each late pin moves up its own
# chain to the net of the same polarity whose driver's output arrives nearest their mean,
# and the leaf cells left without a load are removed.
set block [ord::get_db_block]
estimate_parasitics -placement

proc ::sram_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ::sram_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match $::env(PROFILE_SRAM_PATTERN) [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm $::env(PROFILE_SRAM_CLOCK_PIN)]
  set name [$inst getName]

  # Mean arrival of the capturing registers
  set captures {}
  foreach pin [get_pins -quiet [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat]] {
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -quiet [get_full_name $cell]/CLK] {
      lappend captures [get_property $clock_pin arrival_max_rise]
    }
  }
  if {![llength $captures]} {
    utl::error FLW 731 "No register captures the read data of $name."
  }
  set target [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
  set arrival [get_property [sram_pin $clock] arrival_max_rise]

  # Walk up the chain for nets of the pin's polarity
  set net [$clock getNet]
  set inversions 0
  set best $net
  set best_gap [expr {abs($arrival - $target)}]
  while {1} {
    set driver [sram_driver $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} break
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    }
    set net [[$cell findITerm A] getNet]
    set source [sram_driver $net]
    if {$inversions % 2 || $source eq "" || [llength [$net getITerms]] > 7} continue
    set gap [expr {abs([get_property [sram_pin $source] arrival_max_rise] - $target)}]
    if {$gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  puts [format "sram_clock: %s pin at %.3f ns, its %d capturing registers' mean %.3f ns" $name $arrival [llength $captures] $target]
  if {$best eq [$clock getNet]} continue

  # Move the pin and remove the cells left without a load
  set old [$clock getNet]
  $clock disconnect
  $clock connect $best
  incr moved
  while {[llength [$old getITerms]] == 1} {
    set driver [sram_driver $old]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set input [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $old
    set old $input
  }
  puts [format "sram_clock: %s pin moved to %s" $name [$best getName]]
}
detailed_placement
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![string match $::env(PROFILE_SRAM_PATTERN) [[$inst getMaster] getName]]} continue
  puts [format "sram_clock: %s pin at %.3f ns after the move" [$inst getName] \
    [get_property [sram_pin [$inst findITerm $::env(PROFILE_SRAM_CLOCK_PIN)]] arrival_max_rise]]
}
puts "sram_clock: $moved pins moved"
