# ECO scan stitching of the new flops

set block [ord::get_db_block]

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc ::eco_clock_root {net} {
  while {1} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {_(buf|inv|slgcp|lgcp)_} [[$driver getMaster] getName]]} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
}

# Read the released chains
set chains {}
set channel [open $::env(ECO_SCAN_RECORD_IN)]
while {[gets $channel line] >= 0} {
  lassign $line chain position name pin
  dict lappend chains $chain [list $name $pin]
}
close $channel

# Insert each new flop beside the nearest chain flop of its clock
foreach inst $eco_scan_flops {
  set root [eco_clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set best ""
  foreach chain [dict keys $chains] {
    set members [dict get $chains $chain]
    for {set index 0} {$index < [llength $members]} {incr index} {
      lassign [lindex $members $index] name pin
      if {$pin ne "SCD"} {
        continue
      }
      set member [$block findInst $name]
      if {[eco_clock_root [[$member findITerm CLK] getNet]] ne $root} {
        continue
      }
      lassign [$member getLocation] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $chain $index $distance]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no chain flop of $root for [$inst getName]"
  }
  lassign $best chain index
  set members [dict get $chains $chain]
  set neighbour [$block findInst [lindex $members $index 0]]
  set output [[$inst findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]

  if {$index > 0} {
    # Go in ahead of the neighbour
    set input [[$neighbour findITerm SCD] getNet]
    [$inst findITerm SCD] connect $input
    [$neighbour findITerm SCD] disconnect
    [$neighbour findITerm SCD] connect $output
    set members [linsert $members $index [list [$inst getName] SCD]]
  } else {
    # Follow a chain's head, which stays the port register
    lassign [lindex $members 1] next_name next_pin
    set next [[$block findInst $next_name] findITerm $next_pin]
    [$inst findITerm SCD] connect [[$neighbour findITerm Q] getNet]
    $next disconnect
    $next connect $output
    set members [linsert $members 1 [list [$inst getName] SCD]]
  }
  dict set chains $chain $members
  puts "eco: chain $chain takes [$inst getName] beside [$neighbour getName] on $root"
}

# Write the lengthened chains
set channel [open $::env(ECO_SCAN_RECORD) w]
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach member [dict get $chains $chain] {
    puts $channel "$chain $position [lindex $member 0] [lindex $member 1]"
    incr position
  }
  puts "eco: chain $chain has [llength [dict get $chains $chain]] elements"
}
close $channel
