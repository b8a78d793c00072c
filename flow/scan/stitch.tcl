# Scan chain stitching by location

# The caller sets scan_chains, scan_in_port, scan_out_port and scan_enable_port
# (port names take the chain number through format). Chains are cut from one
# walk over the flops, clock domain by clock domain, in a serpentine over
# bands of 40 um, so that each chain changes clock domain at most once or
# twice. A lockup latch on the launching clock, open while that clock is low,
# sits at each change of domain.
set band 40.0
set fanout 8
set lockup_cell sg13g2_dllrq_1
set tie_cell sg13g2_tiehi
set gate_cell sg13g2_and2_1
set buffer_cell sg13g2_buf_4

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::scan_new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "scan: cannot create net $name"
  }
  return $net
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc ::scan_clock_root {net} {
  while {1} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input ""
    foreach pin {A CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "" || ![regexp {_(buf|inv|slgcp|lgcp)_} $master]} {
      return ""
    }
    set net [$input getNet]
  }
}

# Tell whether a clock pin lies behind a clock gate
proc ::scan_clock_gated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {_(slgcp|lgcp)_} $master]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Collect scan flops with domain and walk position
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [scan_clock_root $clock_net]
  if {$domain eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set row [expr {int(double($y) / $dbu / $band)}]
  set position [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $domain $row $position $inst]
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -index 0 $flops]
set count [llength $flops]
puts "scan: $count flops in domains [lsort -unique [lmap flop $flops {lindex $flop 0}]]"

# Cut the walk into chains
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set enable_pins {}
foreach iterm [$scan_enable getITerms] {
  lappend enable_pins $iterm
  $iterm disconnect
}
set lockups 0
# Where the caller names a lead domain, each chain takes a share of its flops first and a
# share of the other domains' flops after them, so that every chain starts in that domain.
if {[info exists scan_lead_domain]} {
  set lead [lsearch -all -inline -index 0 -exact $flops $scan_lead_domain]
  set rest [lsearch -all -inline -index 0 -not -exact $flops $scan_lead_domain]
  if {[llength $lead] < $scan_chains} {
    error "scan: [llength $lead] flops in $scan_lead_domain cannot start $scan_chains chains"
  }
} else {
  set lead $flops
  set rest {}
}
proc ::scan_share {items chain chains} {
  set count [llength $items]
  lrange $items [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]
}

# Give each chain an ungated flop of the lead domain as its head
# The first flop is a port register of the scan input, and one behind a clock gate can sit
# later in the tree than the port skew limit allows. The heads are spread over the walk.
set heads {}
if {[info exists scan_lead_domain]} {
  set ungated {}
  foreach flop $lead {
    if {![scan_clock_gated [[[lindex $flop 3] findITerm CLK] getNet]]} {
      lappend ungated $flop
    }
  }
  if {[llength $ungated] < $scan_chains} {
    error "scan: [llength $ungated] ungated flops in $scan_lead_domain cannot head $scan_chains chains"
  }
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set head [lindex $ungated [expr {$chain * [llength $ungated] / $scan_chains}]]
    lappend heads $head
    set index [lsearch -exact $lead $head]
    set lead [lreplace $lead $index $index]
    puts "scan: chain $chain starts at [[lindex $head 3] getName]"
  }
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set share [concat [lrange $heads $chain $chain] [scan_share $lead $chain $scan_chains]]
  set members [concat $share [scan_share $rest $chain $scan_chains]]

  # Keep synchronizer first stages off the lockup latches
  # A first stage that launched into a latch would feed more than its second
  # stage, so it trades places with the nearest earlier flop of its own clock.
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set member [lindex $members $index]
    if {[lindex $member 0] eq [lindex $members [expr {$index + 1}] 0]} {
      continue
    }
    if {![regexp {\.stage1\M} [[lindex $member 3] getName]]} {
      continue
    }
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      set candidate [lindex $members $other]
      if {[lindex $candidate 0] eq [lindex $member 0] && ![regexp {\.stage1\M} [[lindex $candidate 3] getName]]} {
        set members [lreplace $members $other $other $member]
        set members [lreplace $members $index $index $candidate]
        puts "scan: chain $chain: [[lindex $member 3] getName] trades places with [[lindex $candidate 3] getName]"
        break
      }
    }
  }

  # End no chain on a synchronizer's first stage
  set end [lindex $members end 3]
  if {[regexp {\.stage1\M} [$end getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set in_term [$block findBTerm [format $scan_in_port $chain]]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [scan_new_net $block "scan_in_net_$chain"]
    $in_term connect $net
  }
  set previous ""
  foreach member $members {
    lassign $member domain row position inst
    if {$previous ne "" && $domain ne [lindex $previous 0]} {
      # Hold the data for half a cycle at a change of clock domain
      set source [lindex $previous 3]
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] $name]
      set tie [odb::dbInst_create $block [$db findMaster $tie_cell] "${name}_tie"]
      set high [scan_new_net $block "${name}_high"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
      set net [scan_new_net $block "${name}_q"]
      [$latch findITerm Q] connect $net
      lassign [$source getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    lappend enable_pins [$inst findITerm SCE]
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [scan_new_net $block "scan_q_[$inst getName]"]
      $q connect $net
    }
    set previous $member
  }

  # Gate the chain's output with the scan enable, so that it is constant in func
  set gate [odb::dbInst_create $block [$db findMaster $gate_cell] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  lappend enable_pins [$gate findITerm B]
  set out_term [$block findBTerm [format $scan_out_port $chain]]
  set old [$out_term getNet]
  set out_net [scan_new_net $block "scan_out_net_$chain"]
  $out_term connect $out_net
  [$gate findITerm X] connect $out_net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    # Remove the tie cell that held the port low
    set ties [lmap iterm [$old getITerms] {$iterm getInst}]
    if {[llength $ties] == [llength [lsearch -all -glob [lmap tie $ties {[$tie getMaster] getName}] sg13g2_tie*]]} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  lassign [[lindex $members end 3] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "scan: chain $chain has [llength $members] flops"
}
puts "scan: $lockups lockup latches"

# Scan enable buffer tree, clustered by location, at most 8 loads a buffer
set level 0
set buffers 0
while {[llength $enable_pins] > $fanout} {
  set placed {}
  foreach pin $enable_pins {
    lassign [[$pin getInst] getLocation] x y
    set row [expr {int(double($y) / $dbu / $band)}]
    lappend placed [list $row [expr {$row % 2 ? -$x : $x}] $pin]
  }
  set placed [lsort -integer -index 1 $placed]
  set placed [lsort -integer -index 0 $placed]
  set next {}
  for {set i 0} {$i < [llength $placed]} {incr i $fanout} {
    set group [lrange $placed $i [expr {$i + $fanout - 1}]]
    set name "scan_enable_buffer_${level}_$buffers"
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] $name]
    set net [scan_new_net $block "${name}_net"]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      set pin [lindex $entry 2]
      $pin connect $net
      lassign [[$pin getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    incr buffers
  }
  set enable_pins $next
  incr level
}
foreach pin $enable_pins {
  $pin connect $scan_enable
}
puts "scan: scan enable tree of $buffers buffers in $level levels"

# Join the new cells to the supplies
global_connect
