# Bank clock delays behind the tree

# The tree is balanced on placement estimates, which at slow read the top's own branches
# shorter against the banks than sign-off's extraction does, while the banks' latency comes
# from their timing views. A buffer and delay cells at each bank's clock pin move the banks
# by the offset that sign-off measured on run R48.
set balance_cell $::env(CLOCK_BALANCE_CELL)

proc ::pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Add delay cells ahead of one clock pin until its late arrival has grown by the target
# A buffer at a bank's pin drives the bank's own clock wiring, which a delay cell drives slowly.
proc ::delay_clock_pin {iterm target cell buffer name} {
  set pin [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  set start [get_property $pin arrival_max_rise]
  set ahead $pin
  set cells 0
  if {$buffer ne ""} {
    set driver [insert_buffer -buffer_cell $buffer -load_pins $pin -location [pin_location $iterm] \
      -buffer_name $name -net_name $name]
    lappend ::balance_cells $driver
    set ahead [get_pins [string map {[ \\[ ] \\]} [get_full_name $driver]]/A]
    incr cells
    estimate_parasitics -placement
  }
  set added [expr {[get_property $pin arrival_max_rise] - $start}]
  set step 0.0
  while {$added + $step / 2.0 < $target && $cells < 12} {
    set delay [insert_buffer -buffer_cell $cell -load_pins $ahead -location [pin_location $iterm] \
      -buffer_name $name -net_name $name]
    lappend ::balance_cells $delay
    incr cells
    estimate_parasitics -placement
    set now [expr {[get_property $pin arrival_max_rise] - $start}]
    set step [expr {$now - $added}]
    set added $now
  }
  puts [format "clock balance: %s delayed by %.3f ns at slow with %d cells (target %.3f)" \
    [get_full_name $pin] $added $cells $target]
}

# Delay each bank's clk_core pin
# The cells are kept from the repairs once every chain stands, since none can be put in
# ahead of a kept cell.
set ::balance_cells {}
estimate_parasitics -placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "rsp_bank"} continue
  set iterm [$inst findITerm clk_core]
  ::delay_clock_pin $iterm $::env(BANK_CLOCK_DELAY) $balance_cell $::env(CLOCK_BALANCE_BUFFER) bank_clock_delay
}

foreach cell $::balance_cells {
  set_dont_touch $cell
}
detailed_placement
