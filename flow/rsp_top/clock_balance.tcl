# Clock branch balance

# Read the extraction procedure
source [file join [file dirname [info script]] .. .. tools timing_extraction.tcl]

# Bring each clock gate's branch and each bank to the mean of the top's clk_core registers
# The tree builder balances a bank by the early end of its own tree, and the placement estimate
# reads a branch up to 0.3 ns short where its wires detour through crowded channels. Behind the
# tree the slow corner is read on the placement estimate, and on the routes on its extraction.
# A late branch loses buffers of the single-fanout chain ahead of its gate, and an early branch
# or bank gains delay cells at its root. A bank counts with the middle of its own tree, from
# the clock tree path delays of its timing view at the pin's slew.
set tolerance $::env(CLOCK_BRANCH_TOLERANCE)
set routed [expr {$::env(CLOCK_BALANCE_STAGE) eq "routes"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::tree_cell {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc ::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc ::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Arrival at a root, a bank's with the middle of its own tree at the pin's slew
proc ::root_time {iterm} {
  set pin [pin_of $iterm]
  set time [get_property $pin arrival_max_rise]
  if {[[[$iterm getInst] getMaster] getName] eq "rsp_bank"} {
    set slew [get_property $pin slew_max_rise]
    set time [expr {$time + ([table_value $::bank_min $slew] + [table_value $::bank_max $slew]) / 2.0}]
  }
  return $time
}

# Take a buffer out of its net, handing its loads to its input net
# The tree stage's own delay cells are dont_touch against the repairs, and may go here.
proc ::bypass_buffer {inst} {
  $inst setDoNotTouch 0
  set input [[$inst findITerm A] getNet]
  set output [output_net $inst]
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst} {
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $held
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc ::root_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::pin_of {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::clock_gate {inst} {
  string match sg13g2_*lgcp_* [[$inst getMaster] getName]
}

# Collect the register and macro clock pins that a net reaches, through tree cells and gates
proc ::branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[tree_cell $inst] || [clock_gate $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend sinks {*}[branch_sinks $next]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Find the gate or bank that a root's net hangs under, through tree cells
proc ::parent_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[clock_gate $driver]} {
      return [root_name [$driver findITerm CLK]]
    }
    if {![tree_cell $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc ::mean_arrival {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set pin [pin_of $iterm]
    if {$pin eq "NULL" || [get_property $pin clocks] eq ""} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  expr {$total / $count}
}

# Read a bank clock tree path table from the slow view
proc ::view_table {text kind} {
  set start [string first {pin("clk_core")} $text]
  if {$start < 0} {
    error "clock_balance: no clk_core pin in the bank's view"
  }
  set end [string first {pin("} $text [expr {$start + 5}]]
  set body [string range $text $start $end]
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"} $kind]
  if {![regexp $pattern $body -> template values]} {
    error "clock_balance: no $kind clock tree path in the bank's view"
  }
  regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"} $template] $text -> index
  list [split $index ,] [split $values ,]
}

proc ::table_value {table slew} {
  lassign $table index values
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} break
  }
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *rsp_bank_slow.lib]
set stream [open $view]
set view_text [read $stream]
close $stream
set ::bank_min [view_table $view_text min]
set ::bank_max [view_table $view_text max]

# Measure the top's mean and every branch on the slow extraction
proc ::measure_branches {} {
  if {$::env(CLOCK_BALANCE_STAGE) eq "routes"} {
    extract_for_timing $::env(CORNER_RULES_DIR)/slow.rules
  } else {
    estimate_parasitics -placement
  }
  set registers {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "rsp_bank"} {
      lappend registers [get_property $pin arrival_max_rise]
    }
  }
  set top [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[clock_gate $inst]} {
      set root [$inst findITerm CLK]
      set clocks [get_property [pin_of $root] clocks]
      if {[lsearch -exact [lmap clock $clocks { get_name $clock }] clk_core] < 0} continue
      set sinks [branch_sinks [output_net $inst]]
      set mean [mean_arrival $sinks]
      if {$mean ne ""} {
        lappend branches [list $root $mean [llength $sinks] [parent_root $root]]
      }
    } elseif {$master eq "rsp_bank"} {
      set root [$inst findITerm clk_core]
      lappend branches [list $root [root_time $root] 1 ""]
    }
  }
  list $top $branches
}


lassign [measure_branches] top_mean branches
puts [format "clock_balance: top clk_core registers' mean %.3f ns at slow on the %s" $top_mean \
  [expr {$routed ? "extraction" : "placement estimate"}]]
set ::parents [dict create]
foreach branch $branches {
  dict set ::parents [root_name [lindex $branch 0]] [lindex $branch 3]
}

# Order the branches from the root down, so that a gate's shift carries to the gates under it
set pending $branches
set ordered {}
set known {}
while {[llength $pending] > 0} {
  set rest {}
  foreach branch $pending {
    set parent [lindex $branch 3]
    if {$parent eq "" || [dict exists $known $parent] || [lsearch -index 0 -exact [lmap b $pending { list [root_name [lindex $b 0]] }] $parent] < 0} {
      lappend ordered $branch
      dict set known [root_name [lindex $branch 0]] 1
    } else {
      lappend rest $branch
    }
  }
  if {[llength $rest] == [llength $pending]} {
    lappend ordered {*}$rest
    break
  }
  set pending $rest
}

# Shorten late branches, and size the delay of early ones
if {$routed} {
  global_route -start_incremental
}
set removed {}
set strengthened {}
set inserted {}
set early {}
set delayed 0
set shifts [dict create]
foreach branch $ordered {
  lassign $branch root mean sinks parent
  set name [root_name $root]
  set inherited 0.0
  set above $parent
  while {$above ne ""} {
    if {[dict exists $shifts $above]} {
      set inherited [expr {$inherited + [dict get $shifts $above]}]
    }
    set above [expr {[dict exists $::parents $above] ? [dict get $::parents $above] : ""}]
  }
  set excess [expr {$mean + $inherited - $top_mean}]
  if {abs($excess) <= $tolerance} continue
  if {$excess > 0} {
    set gain 0.0
    set driver_net [$root getNet]
    set bank [expr {[[[$root getInst] getMaster] getName] eq "rsp_bank"}]
    set kept ""
    while {1} {
      set driver [driver_of $driver_net]
      if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]] || [llength [$driver_net getITerms]] != 2} break
      set input [$driver findITerm A]

      # Keep the strong buffer at a bank's pin, whose edge sets the bank's own tree delay
      if {$bank && $driver_net eq [$root getNet] && [[$driver getMaster] getName] eq $::env(CLOCK_BALANCE_BUFFER)} {
        set kept $driver
        set driver_net [$input getNet]
        continue
      }
      set step [expr {[get_property [pin_of [$driver findITerm X]] arrival_max_rise] - [get_property [pin_of $input] arrival_max_rise]}]
      if {$gain + $step > $excess + $tolerance / 2.0} break
      lappend removed [$driver getName]
      set gain [expr {$gain + $step}]
      set driver_net [$input getNet]
    }
    dict set shifts $name [expr {-$gain}]
    puts [format "clock_balance: %s %.3f ns late over %d pins, %.3f ns taken out" $name $excess $sinks $gain]

    # Strengthen the pin's buffer of a bank that stays late
    # The placer can leave it far from the pin (beside the profile SRAMs), so its
    # wire to the pin is long and a faster edge there shortens the bank's own tree.
    if {$kept ne "" && $excess - $gain > $tolerance} {
      lappend strengthened [$kept getName]
      puts [format "clock_balance: %s still %.3f ns late, its pin buffer becomes %s" $name \
        [expr {$excess - $gain}] $::env(CLOCK_BALANCE_STRONG_BUFFER)]
    }
  } else {
    dict set shifts $name [expr {-$excess}]
    lappend early [list $root [expr {-$excess}] $sinks]
  }
}

# Put delay cells at the roots of early branches
# The cells stand beside their root, so their delay is read on placement estimates of the new nets.
# A bank's pin gets a strong buffer first, since the slew at the pin moves its own tree's delay.
foreach branch $early {
  lassign $branch root need sinks
  set pin [pin_of $root]
  lassign [$root getAvgXY] found x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set bank [expr {[[[$root getInst] getMaster] getName] eq "rsp_bank"}]
  estimate_parasitics -placement
  set start [root_time $root]
  set ahead $pin
  set added 0.0
  set cells 0
  if {$bank} {
    set driver [insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -load_pins [get_pins [get_full_name $pin]] \
      -location $location -buffer_name clock_balance -net_name clock_balance]
    lappend inserted $driver
    set ahead [sta::find_pin "[get_full_name $driver]/A"]
    detailed_placement
    estimate_parasitics -placement
    set added [expr {[root_time $root] - $start}]
    incr cells
  }
  while {$cells < 8 && $need - $added >= $tolerance / 2.0} {
    set cell [expr {$need - $added > 0.35 ? $::env(CLOCK_PAD_CELL) : $::env(CLOCK_PAD_BUFFER)}]
    lappend inserted [insert_buffer -buffer_cell $cell -load_pins [get_pins [get_full_name $ahead]] -location $location \
      -buffer_name clock_balance -net_name clock_balance]
    detailed_placement
    estimate_parasitics -placement
    set added [expr {[root_time $root] - $start}]
    incr cells
  }
  incr delayed $cells
  puts [format "clock_balance: %s %.3f ns early over %d pins, %d cells add %.3f ns" [root_name $root] $need $sinks $cells $added]
}
foreach name $removed {
  bypass_buffer [$block findInst $name]
}
foreach name $strengthened {
  set inst [$block findInst $name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_BALANCE_STRONG_BUFFER)]
  $inst setDoNotTouch $held
}

# Keep the new cells from the repairs, once every chain stands
foreach cell $inserted {
  set_dont_touch $cell
}
detailed_placement
if {$routed} {
  global_route -end_incremental
  detailed_route
}
puts "clock_balance: [llength $removed] buffers removed, $delayed delay cells added"

lassign [measure_branches] top_mean branches
set spread [lmap branch $branches { expr {[lindex $branch 1] - $top_mean} }]
puts [format "clock_balance: after, branches from %+.3f to %+.3f ns of the mean %.3f ns" \
  [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $top_mean]
