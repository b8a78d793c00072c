# Floorplan and scan check

set failures 0

proc report {name passed detail} {
  global failures
  if {$passed} {
    puts "check $name: PASS $detail"
  } else {
    puts "check $name: FAIL $detail"
    incr failures
  }
  flush stdout
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Read the layout
set design [setting DESIGN_NAME]
set def_file [setting PLACED_DEF]
puts "Checking $design in $def_file"
if {$def_file eq "" || ![file exists $def_file]} {
  report layout 0 "no placed DEF at '$def_file'"
  exit 1
}
read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
foreach lef [setting ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read the specification's routing limits
set limits_file [setting LIMITS_FILE "signoff/$design.limits.toml"]
set spec_top_layer ""
set spec_supply_layer ""
if {[file exists $limits_file]} {
  set stream [open $limits_file]
  set text [read $stream]
  close $stream
  regexp -line {^\s*top_layer\s*=\s*"([^"]+)"} $text -> spec_top_layer
  regexp -line {^\s*top_supply_layer\s*=\s*"([^"]+)"} $text -> spec_supply_layer
}

# Sort the instances
set hardened [setting HARDENED_BLOCKS]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}
puts "[llength $macros] macros, [llength $cells] standard cells"

# Check utilization
# A DEF keeps no core outline, and rows are cut under macros, so the core is taken
# as the box around every row and macro.
set boxes [concat [lmap row [$block getRows] {$row getBBox}] [lmap macro $macros {$macro getBBox}]]
set core_x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set core_y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set core_x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set core_y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set core_area [expr {[microns [expr {$core_x1 - $core_x0}]] * [microns [expr {$core_y1 - $core_y0}]]}]
set partition_area 0.0
set content_area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] in $hardened} {
    set partition_area [expr {$partition_area + $area}]
  } else {
    set content_area [expr {$content_area + $area}]
  }
}
set target [setting TARGET_UTILIZATION [setting CORE_UTILIZATION]]
set utilization [expr {100.0 * $content_area / ($core_area - $partition_area)}]
if {$target eq ""} {
  report utilization 0 [format "%.1f%%, but the flow names no target" $utilization]
} else {
  report utilization [expr {abs($utilization - $target) <= 0.5}] \
    [format "%.1f%% against a target of %s%% (cells and SRAMs over the core less hardened blocks)" $utilization $target]
}

# Check keep-outs around macros
# Rows must stop at every halo. Cells are held to the halos once they sit on rows, since
# global placement alone leaves them off the rows.
lassign [setting MACRO_PLACE_HALO "0 0"] halo_x halo_y
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set row_origins {}
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] 1
}
set legalized 1
foreach cell $cells {
  if {![dict exists $row_origins [lindex [$cell getLocation] 1]]} {
    set legalized 0
    break
  }
}
set row_faults 0
set intruders 0
set example ""
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set other [$row getBBox]
    if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
      incr row_faults
    }
  }
  if {!$legalized} continue
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
      incr intruders
      if {$example eq ""} {
        set example "[$cell getName] near [$macro getName]"
      }
    }
  }
}
set cell_note [expr {$legalized ? "$intruders cells inside them $example" : "cells not yet on rows, so not judged"}]
report keep_outs [expr {$row_faults == 0 && $intruders == 0}] \
  "$row_faults rows reach into the [microns $halo_x] x [microns $halo_y] um halos, $cell_note"

# Check macros against each other and the die
set die [$block getDieArea]
set overlaps {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend overlaps "[$macro getName] outside the die"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend overlaps "[$macro getName] not fixed"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$box xMax] > [$second xMin] && [$box yMin] < [$second yMax] && [$box yMax] > [$second yMin]} {
      lappend overlaps "[$macro getName] overlaps [$other getName]"
    }
  }
}
report macro_legality [expr {[llength $overlaps] == 0}] "[llength $overlaps] faults [lrange $overlaps 0 3]"

# Check the channel between the hardened block columns
# Every south port crosses it on the vertical routing layers, at CHANNEL_TRACK_SHARE of
# their tracks, and the plan keeps it to CHANNEL_MOST.
if {[llength $hardened] > 0} {
  set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
  set west_edge ""
  set east_edge ""
  foreach macro $macros {
    if {[[$macro getMaster] getName] ni $hardened} continue
    set box [$macro getBBox]
    if {([$box xMin] + [$box xMax]) / 2.0 < $middle_x} {
      set west_edge [expr {$west_edge eq "" ? [$box xMax] : max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {$east_edge eq "" ? [$box xMin] : min($east_edge, [$box xMin])}]
    }
  }
  set south_ports 0
  foreach term [$block getBTerms] {
    foreach pattern [setting PINS_SOUTH] {
      if {[string match $pattern [$term getName]]} {
        incr south_ports
        break
      }
    }
  }
  set vertical_tracks 0.0
  set routing 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq [setting MIN_ROUTING_LAYER]} {
      set routing 1
    }
    if {$routing && [$layer getDirection] eq "VERTICAL"} {
      set vertical_tracks [expr {$vertical_tracks + [setting CHANNEL_TRACK_SHARE 0] / [microns [$layer getPitch]]}]
    }
    if {[$layer getName] eq [setting MAX_ROUTING_LAYER]} {
      set routing 0
    }
  }
  set most [setting CHANNEL_MOST]
  if {$west_edge eq "" || $east_edge eq "" || $most eq "" || $vertical_tracks == 0} {
    report channel 0 "cannot measure: block columns '$west_edge' '$east_edge', CHANNEL_MOST '$most', [format %.2f $vertical_tracks] tracks per um"
  } else {
    set channel [microns [expr {$east_edge - $west_edge}]]
    set least [expr {$south_ports / $vertical_tracks}]
    report channel [expr {$channel >= $least && $channel <= $most}] \
      [format "%.2f um between the block columns, at least %.2f for %d south ports and at most %.2f" $channel $least $south_ports $most]
  }
}

# Check every port against its planned edge
set misplaced {}
set planned 0
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set edge ""
  foreach side {WEST EAST SOUTH NORTH} {
    foreach pattern [setting PINS_$side] {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  set box [$term getBBox]
  set distances [list \
    WEST [expr {[$box xMin] - [$die xMin]}] \
    EAST [expr {[$die xMax] - [$box xMax]}] \
    SOUTH [expr {[$box yMin] - [$die yMin]}] \
    NORTH [expr {[$die yMax] - [$box yMax]}]]
  set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {$edge eq ""} {
    lappend misplaced "$name has no planned edge"
  } elseif {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend misplaced "$name is not placed"
  } elseif {$nearest ne $edge} {
    lappend misplaced "$name on $nearest, planned $edge"
  } else {
    incr planned
  }
}
report pin_edges [expr {[llength $misplaced] == 0}] "$planned ports on their edges, [llength $misplaced] not [lrange $misplaced 0 4]"

# Check macro orientations
# A macro's signal pins must face the core's horizontal middle, by mirroring and not by rotation.
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set wrong {}
foreach macro $macros {
  set master [$macro getMaster]
  set pin_y 0.0
  set pin_count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      set geometry [lindex [$mpin getGeometry] 0]
      if {$geometry eq ""} continue
      set pin_y [expr {$pin_y + ([$geometry yMin] + [$geometry yMax]) / 2.0}]
      incr pin_count
    }
  }
  if {$pin_count == 0} continue
  set pins_north [expr {$pin_y / $pin_count > [$master getHeight] / 2.0}]
  set orientation [$macro getOrient]
  if {$orientation in {MX R180}} {
    set pins_north [expr {!$pins_north}]
  }
  set box [$macro getBBox]
  set above [expr {([$box yMin] + [$box yMax]) / 2.0 > $middle}]
  set facing [expr {$pins_north ? "north" : "south"}]
  if {$orientation ni {R0 MX}} {
    lappend wrong "[$macro getName] is $orientation"
  } elseif {$above == $pins_north} {
    lappend wrong "[$macro getName] ($orientation) has its pins $facing, away from the middle"
  }
}
report macro_orientation [expr {[llength $wrong] == 0}] "[llength $wrong] faults [lrange $wrong 0 3]"

# Check routing and grid layers
set max_layer [setting MAX_ROUTING_LAYER]
report routing_layer [expr {$spec_top_layer ne "" && $max_layer eq $spec_top_layer}] \
  "MAX_ROUTING_LAYER $max_layer, the specification's $spec_top_layer"
set max_level [expr {$max_layer eq "" ? 0 : [[$tech findLayer $max_layer] getRoutingLevel]}]
set high_pins {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        lappend high_pins [$term getName]
      }
    }
  }
}
report pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] ports above $max_layer [lrange $high_pins 0 3]"
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && ![$box isVia]} {
        lappend grid_layers [$layer getName]
      }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
set planned_grid [lsort -unique [setting PDN_LAYERS]]
report grid_layers [expr {$grid_layers eq $planned_grid && ($spec_supply_layer eq "" || $spec_supply_layer in $grid_layers)}] \
  "grid on {$grid_layers}, planned {$planned_grid}, the specification's top supply layer $spec_supply_layer"

# Trace the scan chains
# A chain runs from a scan_in port through scan inputs, lockup latches and the hardened
# blocks' own chains to the gate in front of its scan_out port.
proc is_buffer {master} {
  regexp {^sg13g2_(buf|inv|dly|buf_\d|clkbuf)} [$master getName]
}

proc scan_flop {master} {
  expr {[$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] ne "NULL"}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Leaf sinks of a net, through buffers and inverters
proc sinks {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]]} {
        lappend pending [output_net $inst]
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
  }
  return $found
}

proc reaches_scan_out {net} {
  foreach sink [sinks $net] {
    if {[string match "*dbBTerm*" $sink] && [string match "scan_out*" [$sink getName]]} {
      return 1
    }
  }
  return 0
}

set lockup [setting SCAN_LOCKUP_CELL sg13g2_dllrq_1]
set chains {}
set on_chain {}
set chain_faults {}
set lockups 0
set traced {}
foreach term [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![string match "scan_in*" $term]} continue
  set net [[$block findBTerm $term] getNet]
  set length 0
  set ended 0
  set elements {}
  for {set step 0} {$step < 100000 && !$ended} {incr step} {
    set next {}
    foreach sink [sinks $net] {
      if {[string match "*dbBTerm*" $sink]} {
        if {[string match "scan_out*" [$sink getName]]} {
          lappend next [list end $sink]
        }
        continue
      }
      set inst [$sink getInst]
      set master [$inst getMaster]
      set pin [[$sink getMTerm] getName]
      if {[scan_flop $master] && $pin eq "SCD"} {
        lappend next [list flop $inst]
      } elseif {[$master getName] eq $lockup && $pin eq "D"} {
        lappend next [list lockup $inst]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend next [list block $inst $index]
      } elseif {![$master isBlock] && [reaches_scan_out [output_net $inst]]} {
        lappend next [list end $inst]
      }
    }
    if {[llength $next] != 1} {
      lappend chain_faults "$term: [llength $next] successors after $length elements"
      break
    }
    lassign [lindex $next 0] kind inst index
    switch $kind {
      end {
        set ended 1
      }
      flop {
        if {[dict exists $on_chain [$inst getName]]} {
          lappend chain_faults "$term: [$inst getName] already on a chain"
          break
        }
        dict set on_chain [$inst getName] $term
        incr length
        lappend elements "[$inst getName] SCD"
        set net [[$inst findITerm Q] getNet]
      }
      lockup {
        incr lockups
        lappend elements "[$inst getName] D"
        set net [[$inst findITerm Q] getNet]
      }
      block {
        lappend elements "[$inst getName] scan_in\[$index\]"
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
    }
  }
  if {$ended} {
    lappend chains [list $term $length]
    regexp {[0-9]+} $term chain_number
    dict set traced $chain_number $elements
  }
}
set expected_chains [setting SCAN_CHAINS]
report scan_chains [expr {$expected_chains ne "" && [llength $chains] == $expected_chains && [llength $chain_faults] == 0}] \
  "[llength $chains] complete chains of $expected_chains, $lockups lockup latches, lengths {[lmap chain $chains {lindex $chain 1}]} [lrange $chain_faults 0 3]"

# Compare the traced chains with the stitcher's record
set record_file [setting SCAN_RECORD]
if {$record_file ne ""} {
  set recorded {}
  if {[file exists $record_file]} {
    set stream [open $record_file]
    foreach line [split [string trim [read $stream]] "\n"] {
      if {[regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> chain position instance pin]} {
        dict lappend recorded $chain "$instance $pin"
      }
    }
    close $stream
  }
  set differing {}
  foreach chain [lsort -unique -integer [concat [dict keys $recorded] [dict keys $traced]]] {
    set expected [expr {[dict exists $recorded $chain] ? [dict get $recorded $chain] : {}}]
    set found [expr {[dict exists $traced $chain] ? [dict get $traced $chain] : {}}]
    if {$expected ne $found} {
      lappend differing $chain
    }
  }
  report scan_record [expr {[dict size $recorded] > 0 && [llength $differing] == 0}] \
    "[dict size $recorded] recorded chains in $record_file, [llength $differing] differ from the layout {$differing}"
}

set plain 0
set unchained 0
set spares 0
set example ""
foreach cell $cells {
  set master [$cell getMaster]
  if {[string match spare_* [$cell getName]]} {
    incr spares
  } elseif {[scan_flop $master]} {
    if {![dict exists $on_chain [$cell getName]]} {
      incr unchained
      if {$example eq ""} {
        set example [$cell getName]
      }
    }
  } elseif {[regexp {^sg13g2_df} [$master getName]]} {
    incr plain
  }
}
report scan_flops [expr {$plain == 0 && $unchained == 0 && [dict size $on_chain] > 0}] \
  "[dict size $on_chain] flops on chains, $unchained scan flops off them $example, $plain flops without scan, $spares spare cells left off"

# Summarize
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: every check passed"
exit 0
