# Bank IR drop fed from the top's straps

set flat_library 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

set drop_limit_pct 1.5

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Map a rectangle of the top into the bank's own frame
# A flipped instance's box starts at its placement point, so the flip is taken about the box.
proc to_bank {rect bbox width height orient} {
  lassign $rect xl yl xh yh
  lassign $bbox bx by
  set xs [list [expr {$xl - $bx}] [expr {$xh - $bx}]]
  set ys [list [expr {$yl - $by}] [expr {$yh - $by}]]
  if {$orient in {MY R180}} {
    set xs [lmap x $xs {expr {$width - $x}}]
  }
  if {$orient in {MX R180}} {
    set ys [lmap y $ys {expr {$height - $y}}]
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc to_top {rect bbox width height orient} {
  lassign $rect xl yl xh yh
  lassign $bbox bx by
  set xs [list $xl $xh]
  set ys [list $yl $yh]
  if {$orient in {MY R180}} {
    set xs [lmap x $xs {expr {$width - $x}}]
  }
  if {$orient in {MX R180}} {
    set ys [lmap y $ys {expr {$height - $y}}]
  }
  set xs [lmap x $xs {expr {$x + $bx}}]
  set ys [lmap y $ys {expr {$y + $by}}]
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc overlap {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  set xl [expr {max($axl, $bxl)}]
  set yl [expr {max($ayl, $byl)}]
  set xh [expr {min($axh, $bxh)}]
  set yh [expr {min($ayh, $byh)}]
  if {$xl >= $xh || $yl >= $yh} {
    return {}
  }
  list $xl $yl $xh $yh
}

# Find where the top's TopMetal2 straps cross each bank's TopMetal1 pins
proc crossing_points {} {
  set out [setting IR_DIR]
  set volts [setting SUPPLY_VOLTS]
  foreach lef [setting TOP_LEFS] {
    read_lef $lef
  }
  read_def [setting TOP_DEF]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Collect the straps and the TopMetal1-TopMetal2 vias of each net
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      puts "bank_ir: no net $net_name in the top"
      exit 1
    }
    set straps($net_name) {}
    set vias($net_name) {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
            lappend vias($net_name) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
        } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set via_rows($net_name) {}
    foreach via $vias($net_name) {
      dict lappend via_rows($net_name) [expr {[lindex $via 1] / $dbu}] $via
    }
    puts "bank_ir: top $net_name has [llength $straps($net_name)] TopMetal2 shapes and [llength $vias($net_name)] TopVia2 vias"
    puts "figure top_straps_$net_name [llength $straps($net_name)]"
  }

  # Cross the straps with each bank's pins in the bank's frame
  set banks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne [setting BANK_MASTER]} continue
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      puts "bank_ir: [$inst getName] is placed $orient, which this script does not map"
      exit 1
    }
    set bbox [$inst getBBox]
    set origin [list [$bbox xMin] [$bbox yMin]]
    set width [$master getWidth]
    set height [$master getHeight]
    set name [string map {\\ ""} [$inst getName]]
    set entry [list name $name]
    foreach net_name {VDD VSS} {
      set term [$master findMTerm $net_name]
      if {$term eq "NULL"} {
        puts "bank_ir: [$master getName] has no $net_name pin"
        exit 1
      }
      set pins {}
      foreach mpin [$term getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal1"} {
            lappend pins [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
      set crossings {}
      foreach strap $straps($net_name) {
        set local [to_bank $strap $origin $width $height $orient]
        foreach pin $pins {
          set cross [overlap $local $pin]
          if {[llength $cross]} {
            lappend crossings $cross
          }
        }
      }
      set crossings [lsort -unique $crossings]

      # Keep the crossings that the top's grid joins with a via
      set joined {}
      foreach cross $crossings {
        lassign [to_top $cross $origin $width $height $orient] xl yl xh yh
        set found 0
        for {set row [expr {$yl / $dbu}]} {$row <= $yh / $dbu && !$found} {incr row} {
          if {![dict exists $via_rows($net_name) $row]} continue
          foreach via [dict get $via_rows($net_name) $row] {
            lassign $via vx vy
            if {$vx >= $xl && $vx <= $xh && $vy >= $yl && $vy <= $yh} {
              set found 1
              break
            }
          }
        }
        if {$found} {
          lappend joined $cross
        }
      }
      # A crossing that the top leaves without a via carries no current, so it is left out.
      puts "bank_ir: $name ($orient) $net_name: [llength $pins] TopMetal1 pins, [llength $crossings] crossings, [llength $joined] of them with a TopVia2"
      dict set entry crossings_$net_name $joined
    }
    lappend banks $entry
  }
  if {[llength $banks] == 0} {
    puts "bank_ir: no instance of [setting BANK_MASTER] in [setting TOP_DEF]"
    exit 1
  }

  # Write one source file a net for each distinct set of crossings
  set manifest [open $out/groups.txt w]
  set groups {}
  foreach bank $banks {
    set key [list [dict get $bank crossings_VDD] [dict get $bank crossings_VSS]]
    if {![dict exists $groups $key]} {
      dict set groups $key [list]
    }
    dict lappend groups $key [dict get $bank name]
  }
  set index 0
  dict for {key names} $groups {
    set group "g$index"
    foreach net_name {VDD VSS} crossings $key {
      set stream [open $out/$group.$net_name.vsrc w]
      foreach cross $crossings {
        lassign $cross xl yl xh yh
        set size [microns [expr {min($xh - $xl, $yh - $yl)}]]
        puts $stream [format "%.3f, %.3f, %.3f, %s" [microns [expr {($xl + $xh) / 2.0}]] [microns [expr {($yl + $yh) / 2.0}]] \
          $size [expr {$net_name eq "VDD" ? $volts : 0.0}]]
      }
      close $stream
      if {[llength $crossings] == 0} {
        puts "bank_ir: $group has no $net_name crossing, so the bank would be unfed"
        exit 1
      }
      set ys [lsort -real -unique [lmap cross $crossings {microns [expr {([lindex $cross 1] + [lindex $cross 3]) / 2.0}]}]]
      set xs [lsort -real -unique [lmap cross $crossings {microns [expr {([lindex $cross 0] + [lindex $cross 2]) / 2.0}]}]]
      puts [format "bank_ir: %s %s: %d points, %d straps at x %.2f to %.2f um by %d rows at y %.2f to %.2f um" $group $net_name \
        [llength $crossings] [llength $xs] [lindex $xs 0] [lindex $xs end] [llength $ys] [lindex $ys 0] [lindex $ys end]]
      puts "figure ${group}_points_$net_name [llength $crossings]"
    }
    puts $manifest "$group $names"
    incr index
  }
  close $manifest
  puts "figure groups $index"
}

# Read a CSV of pin voltages and give the worst drop from the rail in volts, and its pin
proc worst_drop {file rail} {
  set stream [open $file]
  set header [split [gets $stream] ,]
  set columns [lmap name {Instance Voltage {X location} {Y location}} {lsearch -exact $header $name}]
  if {-1 in $columns} {
    close $stream
    error "$file lacks one of the columns Instance, Voltage, X location and Y location"
  }
  lassign $columns name_column voltage_column x_column y_column
  set worst ""
  set rows 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set value [lindex $fields $voltage_column]
    if {![string is double -strict $value]} {
      close $stream
      error "cannot read the voltage '$value' in $file"
    }
    set drop [expr {abs($rail - $value)}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop [lindex $fields $name_column] [lindex $fields $x_column] [lindex $fields $y_column]]
    }
    incr rows
  }
  close $stream
  if {$rows == 0} {
    error "no pins in $file"
  }
  return $worst
}

# Source file that feeds a net along every TopMetal1 pin of the bank, for comparison
# Points every 2 um along each pin stand for the whole pin, as a block's own sign-off feeds it.
proc strap_sources {net_name volts file} {
  set block [ord::get_db_block]
  set step [expr {2 * [$block getDbUnitsPerMicron]}]
  set stream [open $file w]
  set points 0
  foreach term [[$block findNet $net_name] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set size [microns [expr {min([$box getDX], [$box getDY])}]]
        for {set y [$box yMin]} {$y <= [$box yMax]} {incr y $step} {
          puts $stream [format "%.3f, %.3f, %.3f, %s" [microns $x] [microns $y] $size $volts]
          incr points
        }
      }
    }
  }
  close $stream
  return $points
}

# Solve the bank's grid with each set of sources
proc bank_drop {} {
  set out [setting IR_DIR]
  set volts [setting SUPPLY_VOLTS]
  read_db [setting BANK_DB]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # Take the layer resistances from the kit's technology LEF
  # The flow's database holds other values (Metal1 at 1.37 ohm a square, not 0.135),
  # and sign-off solves with the kit's.
  set stream [open [setting KIT_TECH_LEF]]
  set layer ""
  set count 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
      set tech_layer [$tech findLayer $layer]
      if {$tech_layer ne "NULL"} {
        $tech_layer setResistance $value
        puts "bank_ir: $layer $value ohm"
        incr count
      }
    }
  }
  close $stream
  if {$count < 10} {
    puts "bank_ir: read only $count layer resistances from [setting KIT_TECH_LEF]"
    exit 1
  }

  # Load each instance with its power from the power analysis
  set stream [open [setting BANK_POWER]]
  set header [split [gets $stream] \t]
  set name_column [lsearch -exact $header instance]
  set power_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $power_column < 0} {
    puts "bank_ir: [setting BANK_POWER] has no instance or total_w column"
    exit 1
  }
  set total 0.0
  set loaded 0
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields $name_column]
    set power [lindex $fields $power_column]
    if {![string is double -strict $power] || [$block findInst $name] eq "NULL"} {
      puts "bank_ir: cannot take the power '$power' of '$name'"
      exit 1
    }
    set_pdnsim_inst_power -inst $name -power $power
    set total [expr {$total + $power}]
    incr loaded
  }
  close $stream
  puts [format "bank_ir: %d instances of %d loaded, %.3f mW" $loaded [llength [$block getInsts]] [expr {1000 * $total}]]
  puts [format "figure power_mw %.3f" [expr {1000 * $total}]]
  if {$loaded != [llength [$block getInsts]]} {
    puts "bank_ir: the power analysis does not cover every instance of the database"
    exit 1
  }

  set_pdnsim_net_voltage -net VDD -voltage $volts
  set_pdnsim_net_voltage -net VSS -voltage 0.0

  # Solve the groups and the strap feed
  set cases {}
  set stream [open $out/groups.txt]
  while {[gets $stream line] >= 0} {
    lappend cases [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
  lappend cases straps {}
  foreach {group names} $cases {
    foreach net_name {VDD VSS} {
      set rail [expr {$net_name eq "VDD" ? $volts : 0.0}]
      set sources $out/$group.$net_name.vsrc
      if {$group eq "straps"} {
        puts "bank_ir: straps $net_name: [strap_sources $net_name $rail $sources] points along the TopMetal1 pins"
      }
      analyze_power_grid -net $net_name -vsrc $sources -voltage_file $out/$group.$net_name.voltage.csv
      lassign [worst_drop $out/$group.$net_name.voltage.csv $rail] drop inst x y
      set share [expr {100.0 * $drop / $volts}]
      puts [format "bank_ir: %s %s: worst %.3f mV at %s (%s, %s um)" $group $net_name [expr {1000 * $drop}] $inst $x $y]
      puts [format "figure %s_drop_mv_%s %.3f" $group $net_name [expr {1000 * $drop}]]
      puts [format "figure %s_drop_pct_%s %.4f" $group $net_name $share]
    }
  }
}

switch [expr {[info exists ::env(IR_SESSION)] ? $::env(IR_SESSION) : ""}] {
  points {
    crossing_points
    exit 0
  }
  drop {
    bank_drop
    exit 0
  }
}

# Report the drops of every group against the bank's share
set out [setting IR_DIR]
set figures {}
foreach log [list $out/points.log $out/drop.log] {
  if {![file exists $log]} {
    finish bank_ir_context "FAIL no session log $log"
  }
  set stream [open $log]
  while {[gets $stream line] >= 0} {
    if {[regexp {^figure (\S+) (.+)$} $line -> name value]} {
      dict set figures $name $value
    }
  }
  close $stream
}
if {![file exists $out/groups.txt]} {
  finish bank_ir_context "FAIL no groups in $out"
}
set stream [open $out/groups.txt]
set groups [split [string trim [read $stream]] \n]
close $stream
if {[llength $groups] == 0} {
  finish bank_ir_context "FAIL no groups in $out/groups.txt"
}
set names {power_mw straps_drop_mv_VDD straps_drop_pct_VDD straps_drop_mv_VSS straps_drop_pct_VSS}
foreach line $groups {
  set group [lindex $line 0]
  foreach net_name {VDD VSS} {
    lappend names ${group}_points_$net_name ${group}_drop_mv_$net_name ${group}_drop_pct_$net_name
  }
}
require_figures bank_ir_context sessions $figures $names

puts [format "bank_ir_context: %.2f mW, supply %s V, limit %.1f%% a rail" [dict get $figures power_mw] [setting SUPPLY_VOLTS] $drop_limit_pct]
puts [format "bank_ir_context: %-34s %-4s %7s %9s %8s" feed net points "drop mV" "drop %"]
set worst {}
foreach line $groups {
  set group [lindex $line 0]
  foreach net_name {VDD VSS} {
    set pct [dict get $figures ${group}_drop_pct_$net_name]
    puts [format "bank_ir_context: %-34s %-4s %7d %9.3f %8.3f" "crossings, [join [lrange $line 1 end] {, }]" $net_name \
      [dict get $figures ${group}_points_$net_name] [dict get $figures ${group}_drop_mv_$net_name] $pct]
    if {![dict exists $worst $net_name] || $pct > [lindex [dict get $worst $net_name] 0]} {
      dict set worst $net_name [list $pct [lrange $line 1 end]]
    }
  }
}
foreach net_name {VDD VSS} {
  puts [format "bank_ir_context: %-34s %-4s %7s %9.3f %8.3f" "every TopMetal1 pin" $net_name - \
    [dict get $figures straps_drop_mv_$net_name] [dict get $figures straps_drop_pct_$net_name]]
}

set failures {}
foreach net_name {VDD VSS} {
  lassign [dict get $worst $net_name] pct names
  puts [format "figure worst_drop_pct_%s %.4f" $net_name $pct]
  if {$pct > $drop_limit_pct} {
    lappend failures [format "%s %.3f%% in %s" $net_name $pct [join $names {, }]]
  }
}
if {[llength $failures]} {
  finish bank_ir_context "FAIL [join $failures {, }] over $drop_limit_pct%"
}
finish bank_ir_context [format "PASS VDD %.3f%%, VSS %.3f%% (limit %.1f%%)" \
  [lindex [dict get $worst VDD] 0] [lindex [dict get $worst VSS] 0] $drop_limit_pct]
