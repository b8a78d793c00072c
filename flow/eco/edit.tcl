# ECO cone copy into the routed top

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the patch description
set cells {}
set registers {}
set endpoints {}
set channel [open $::env(ECO_PATCH)]
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    cell { lappend cells [lrange $line 1 end] }
    register { lappend registers [lrange $line 1 end] }
    endpoint { lappend endpoints [lrange $line 1 end] }
    port { error "eco: the patch changes output port [lindex $line 1], which this stage does not handle" }
    default { error "eco: unknown patch line: $line" }
  }
}
close $channel
puts "eco: patch of [llength $cells] cells, [llength $registers] registers and [llength $endpoints] changed endpoints"

proc ::eco_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc ::eco_master {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name"
  }
  return $master
}

# Make the new registers as scan flops
# A register's output net takes the register's own name, as in the synthesized netlist.
set new_registers {}
foreach entry $registers {
  lassign $entry name master data siblings
  regsub {^sg13g2_dfrbpq_} $master sg13g2_sdfrbpq_ scan_master
  # Bus bits are escaped in the layout's names
  regsub -all {([][])} $name {\\\1} layout_name
  set inst [odb::dbInst_create $block [eco_master $db $scan_master] $layout_name]
  regsub {\$.*$} $layout_name {} net_name
  [$inst findITerm Q] connect [eco_net $block $net_name]
  dict set new_registers $name $inst
}

# Find the net that a reference of the patch names
proc ::eco_reference {block reference} {
  switch [lindex $reference 0] {
    new {
      return [eco_net $block [lindex $reference 1]]
    }
    pin {
      set inst [$block findInst [lindex $reference 1]]
      if {$inst eq "NULL"} {
        error "eco: no instance [lindex $reference 1] in the layout"
      }
      set iterm [$inst findITerm [lindex $reference 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[$inst getName]_[lindex $reference 2]"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set net [[$block findBTerm [lindex $reference 1]] getNet]
      # Take the port buffer's output where the port has one
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
      return $net
    }
    default {
      error "eco: reference $reference is not handled"
    }
  }
}

# Copy the cone cells
set new_cells {}
foreach entry $cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [eco_master $db $master] $name]
  foreach pin $pins {
    lassign $pin pin_name reference
    [$inst findITerm $pin_name] connect [eco_reference $block $reference]
  }
  lappend new_cells $inst
}

# Connect the new registers' data
foreach entry $registers {
  lassign $entry name master data siblings
  set inst [dict get $new_registers $name]
  foreach pin $data {
    lassign $pin pin_name reference
    [$inst findITerm $pin_name] connect [eco_reference $block $reference]
  }
}

# Move the changed endpoints onto their new cones
set old_nets {}
foreach entry $endpoints {
  lassign $entry name pin_name reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no endpoint $name in the layout"
  }
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_reference $block $reference]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
  }
}
puts "eco: [llength $new_cells] cells and [dict size $new_registers] registers made, [llength $endpoints] endpoints moved"

# Place the new cells near their logic
# Each new cell moves to the mean place of the cells on its nets, with the released
# cells fixed, until the places settle.
proc ::eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set movable [concat $new_cells [dict values $new_registers]]
set places {}
foreach inst $movable {
  dict set places [$inst getName] {}
}
proc ::eco_neighbours {inst places} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isInputSignal] == 0 && [$iterm isOutputSignal] == 0} {
      continue
    }
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      set other_name [$other_inst getName]
      if {[dict exists $places $other_name]} {
        set point [dict get $places $other_name]
        if {$point ne {}} {
          lappend points $point
        }
      } else {
        lappend points [eco_center $other_inst]
      }
    }
  }
  return $points
}
for {set pass 0} {$pass < 30} {incr pass} {
  set moved 0.0
  foreach inst $movable {
    set points [eco_neighbours $inst $places]
    if {$points eq {}} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set point [list [expr {int($x / [llength $points])}] [expr {int($y / [llength $points])}]]
    set old [dict get $places [$inst getName]]
    if {$old ne {}} {
      set moved [expr {max($moved, abs([lindex $old 0] - [lindex $point 0]) + abs([lindex $old 1] - [lindex $point 1]))}]
    }
    dict set places [$inst getName] $point
  }
  if {$pass > 2 && $moved < 2 * $dbu} {
    break
  }
}
puts "eco: places settled after [expr {$pass + 1}] passes"
foreach inst $movable {
  set point [dict get $places [$inst getName]]
  if {$point eq {}} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
}

# Give each new register the clock, reset and scan enable of its nearest released neighbour
# A clock leaf takes a new sink only below the tree's fanout limit of eight, so the nearest
# neighbour on a leaf with room gives the clock.
set clock_fanout 8
proc ::eco_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
foreach entry $registers {
  lassign $entry name master data siblings
  set inst [dict get $new_registers $name]
  lassign [eco_center $inst] x y
  set nearest ""
  foreach pin $siblings {
    lassign $pin pin_name mates
    set best ""
    set best_distance 0
    foreach mate $mates {
      set mate_inst [$block findInst $mate]
      if {$mate_inst eq "NULL"} {
        continue
      }
      if {$pin_name eq "CLK" && [eco_sinks [[$mate_inst findITerm CLK] getNet]] >= $clock_fanout} {
        continue
      }
      lassign [eco_center $mate_inst] mate_x mate_y
      set distance [expr {abs($mate_x - $x) + abs($mate_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $mate_inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco: no released register shares $pin_name with $name"
    }
    [$inst findITerm $pin_name] connect [[$best findITerm $pin_name] getNet]
    if {$pin_name eq "CLK"} {
      set nearest $best
    }
    puts "eco: $name $pin_name from [$best getName]"
  }
  dict set clock_mates $name $nearest
}

# Sweep the cells left without loads
proc ::eco_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set removed 0
set removed_names {}
set work $old_nets
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [eco_loads $net] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  # Keep registers, latches, clock gates and blocks
  if {$driver ne "" && [regexp {^sg13g2_(sdf|df|dll|dlh|slgcp|lgcp)} [[$driver getMaster] getName]] == 0 && ![[$driver getMaster] isBlock]} {
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend work [$input getName]
      }
    }
    lappend removed_names [$driver getName]
    odb::dbInst_destroy $driver
    incr removed
  } elseif {$driver ne ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend removed_names [[$iterm getInst] getName]
    odb::dbInst_destroy [$iterm getInst]
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "eco: $removed cells swept"
set channel [open $::env(ECO_REMOVED) w]
puts $channel [join $removed_names \n]
close $channel

# Join the new cells to the supplies
global_connect
