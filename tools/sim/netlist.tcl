# Netlist and scan chains of a placed level

foreach lef $::env(SIM_LEFS) {
  read_lef $lef
}
read_def $::env(SIM_DEF)
set block [ord::get_db_block]

# Write the netlist without supplies or physical-only cells
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^sg13g2_(fill|decap|antennanp)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(SIM_NETLIST)
puts "netlist: [llength [$block getInsts]] instances, written to $::env(SIM_NETLIST)"

# Find the next chain element on a net, through buffers, inverters and the
# scan output's enable gate, which passes its data in shift
proc ::chain_next {net inverted} {
  set found {}
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT" && [string match "scan_out*" [$term getName]]} {
      lappend found [list port $term [$term getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [$master findMTerm SCE] ne "NULL"} {
      lappend found [list flop $inst $pin $inverted]
    } elseif {$pin eq "D" && [regexp {^sg13g2_dll} $cell]} {
      lappend found [list latch $inst $pin $inverted]
    } elseif {[$master isBlock] && [string match "scan_in*" $pin]} {
      lappend found [list block $inst $pin $inverted]
    } elseif {[regexp {^sg13g2_(buf|dlygate|and2)} $cell]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[chain_next $out $inverted]
      }
    } elseif {[regexp {^sg13g2_inv} $cell]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[chain_next $out [expr {!$inverted}]]
      }
    }
  }
  return $found
}

# Walk each chain from its scan input to its scan output
set record [open $::env(SIM_CHAINS) w]
set chains 0
set chained 0
while {[set port [$block findBTerm "scan_in\[$chains\]"]] ne "NULL"} {
  set net [$port getNet]
  set flops 0
  set latches 0
  set inverted 0
  set blocks {}
  set ended 0
  while {$net ne "NULL"} {
    set next [chain_next $net $inverted]
    if {[llength $next] != 1} {
      error "chain $chains: [llength $next] scan loads on net [$net getName] after $flops flops"
    }
    lassign [lindex $next 0] kind inst pin inverted
    switch $kind {
      flop {
        incr flops
        set net [[$inst findITerm Q] getNet]
      }
      latch {
        incr latches
        set net [[$inst findITerm Q] getNet]
      }
      block {
        set index [string range $pin [string length "scan_in\["] end-1]
        lappend blocks "[$inst getName]:$index:$flops"
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
      port {
        if {$pin ne "scan_out\[$chains\]"} {
          error "chain $chains ends on $pin"
        }
        set ended 1
        break
      }
    }
  }
  if {!$ended} {
    error "chain $chains: open after $flops flops"
  }
  puts $record "$chains $flops $latches $inverted [join $blocks ,]"
  incr chained $flops
  puts "netlist: chain $chains has $flops flops and $latches lockup latches[expr {[llength $blocks] ? ", through [join $blocks ,]" : ""}]"
  incr chains
}
close $record
if {$chains == 0} {
  error "no scan_in ports"
}

# Check that every scan flop lies on a chain
# The spare flops stay off the chains until an ECO uses them.
set scan_flops 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    if {[string match spare_* [$inst getName]]} {
      incr spares
    } else {
      incr scan_flops
    }
  }
}
puts "netlist: $chained of $scan_flops scan flops on the chains, $spares spare flops off them"
if {$chained != $scan_flops} {
  error "[expr {$scan_flops - $chained}] scan flops are on no chain"
}
