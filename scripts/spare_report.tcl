# Spare cell report

set flat_library 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

# Limits of the spare cells
set distance_limit 200.0
set share_low 1.5
set share_high 2.5
set tap_reach 300.0
set direct_reach 100.0
set fanout_limit 8

# Read one level and report its groups
proc report_level {} {
  foreach lef [setting LEVEL_LEFS] {
    read_lef $lef
  }
  read_def [setting LEVEL_DEF]
  set block [ord::get_db_block]
  source [file join [setting REPOSITORY_DIR] flow spare group.tcl]

  # Compare every group's cells with the planned places
  set missing 0
  set moved 0
  set planned {}
  set cells [spare_group_cells]
  foreach group [spare_plan $block $::env(SPARE_PIN_KEEPOUT)] {
    lassign $group prefix x y row
    set location $x
    foreach {role name} $cells {
      set inst [$block findInst ${prefix}_$role]
      dict set planned ${prefix}_$role 1
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $name} {
        puts "spare: ${prefix}_$role ($name) is missing"
        incr missing
      } else {
        lassign [$inst getLocation] ix iy
        if {abs([spare_microns $ix] - $location) > 0.001 || abs([spare_microns $iy] - $y) > 0.001 \
          || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
          puts [format "spare: %s is at %.2f %.2f (%s), planned at %.2f %.2f" ${prefix}_$role \
            [spare_microns $ix] [spare_microns $iy] [$inst getPlacementStatus] $location $y]
          incr moved
        }
      }
      set location [expr {$location + [spare_microns [[[ord::get_db] findMaster $name] getWidth]]}]
    }
  }

  # Count cells and area by type
  set spare_area 0.0
  set cell_area 0.0
  set counts {}
  set centres {}
  set extra 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    set area [expr {[spare_microns [$master getWidth]] * [spare_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![string match spare_* [$inst getName]]} continue
    if {![dict exists $planned [$inst getName]]} {
      puts "spare: [$inst getName] is not in the plan"
      incr extra
    }
    set spare_area [expr {$spare_area + $area}]
    dict incr counts [$master getName]
    regexp {^(spare_g[0-9]+)_} [$inst getName] -> prefix
    set box [$inst getBBox]
    dict lappend centres $prefix [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "spare: cells by type"
  dict for {name count} [lsort -stride 2 -index 0 $counts] {
    set master [[ord::get_db] findMaster $name]
    puts [format "spare:   %-22s %4d  %9.1f um2" $name $count \
      [expr {$count * [spare_microns [$master getWidth]] * [spare_microns [$master getHeight]]}]]
  }

  # Find each group's centre
  set groups {}
  dict for {prefix boxes} $centres {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    dict set groups $prefix [list [spare_microns [expr {($x0 + $x1) / 2.0}]] [spare_microns [expr {($y0 + $y1) / 2.0}]]]
  }

  # Find the site farthest from every group
  set worst 0.0
  set worst_at {}
  foreach row [spare_rows $block] {
    lassign $row x0 y0 x1 y1
    lassign [spare_row_farthest $x0 $x1 [expr {($y0 + $y1) / 2.0}] [dict values $groups]] distance x
    if {$distance > $worst} {
      set worst $distance
      set worst_at [list $x [expr {($y0 + $y1) / 2.0}]]
    }
  }
  puts [format "spare: farthest site %.1f um from a group, at %.1f %.1f" $worst {*}$worst_at]

  # Check every tie's fanout
  set ties_over 0
  foreach net [$block getNets] {
    if {![string match spare_g*_tie* [$net getName]]} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > 8} {
      puts "spare: tie net [$net getName] drives $loads inputs"
      incr ties_over
    }
  }

  # List the spare cells that a change has put to use, by group
  # A spare is in use when its output has a net or an input leaves the group's ties.
  set used {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_(.*)$} [$inst getName] -> prefix role] || [string match tie* $role]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal] || ![string match ${prefix}_tie*_out [$net getName]]} {
        dict lappend used $prefix $role
        break
      }
    }
  }
  set in_use 0
  foreach prefix [lsort [dict keys $used]] {
    set roles [lsort [dict get $used $prefix]]
    incr in_use [llength $roles]
    puts "spare: $prefix in use: [join $roles {, }]"
  }

  # Find each group's nearest clock net with a free load
  # A tap is a clock net that a cell drives and that has fewer loads than the fanout limit,
  # so that a new flop can join it in the metal layers. A flop within 100 um joins it
  # directly, and a farther one through the group's buffer, which drives 300 um of wire.
  set taps {}
  set tree 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} continue
    set tree 1
    if {[llength $loads] >= $::fanout_limit} continue
    set points {}
    foreach iterm [concat [list $driver] $loads] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend points [list [spare_microns $x] [spare_microns $y]]
      }
    }
    lappend taps [list [$net getName] [llength $loads] $points]
  }
  set far 0
  puts "figure tree $tree"
  if {$tree} {
    dict for {prefix centre} $groups {
      lassign $centre cx cy
      set best ""
      set best_distance 1e30
      foreach tap $taps {
        lassign $tap name loads points
        foreach point $points {
          lassign $point px py
          set distance [expr {abs($px - $cx) + abs($py - $cy)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $name $loads]
          }
        }
      }
      if {$best eq "" || $best_distance > $::tap_reach} {
        puts [format "spare: %s has no clock net with a free load within %.0f um" $prefix $::tap_reach]
        incr far
      } else {
        set way [expr {$best_distance <= $::direct_reach ? "directly" : "through the group's buffer"}]
        puts [format "spare: %s at %.1f %.1f taps %s (%d of %d loads) %.1f um away, %s" $prefix $cx $cy \
          [lindex $best 0] [lindex $best 1] $::fanout_limit $best_distance $way]
      }
    }
  } else {
    puts "spare: no clock tree in this layout, so the taps are judged on the routed layout"
  }

  # Give the die's room under its ceiling
  set die [$block getDieArea]
  puts [format "figure die_area %.1f" [expr {[spare_microns [$die dx]] * [spare_microns [$die dy]]}]]
  puts "figure groups [dict size $groups]"
  puts "figure expected [spare_group_count]"
  puts "figure missing $missing"
  puts "figure moved $moved"
  puts "figure extra $extra"
  puts [format "figure spare_area %.1f" $spare_area]
  puts [format "figure cell_area %.1f" $cell_area]
  puts [format "figure distance %.1f" $worst]
  puts "figure ties_over $ties_over"
  puts "figure far_taps $far"
  puts "figure in_use $in_use"
  puts "figure groups_in_use [dict size $used]"
}

if {[info exists ::env(FLAT_SESSION)]} {
  report_level
  exit 0
}

# Read a setting from a level's layout settings
proc config_value {file name} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {[regexp -line "^export $name *= *(.*)\$" $text -> value]} {
    return [string trim $value]
  }
  return ""
}

# Read the die ceiling from a level's limits
proc die_ceiling {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {figure = "die_area_um2"[^\n]*\nmax = ([0-9.]+)} $text -> ceiling]} {
    finish spare "FAIL no die_area_um2 ceiling in $file"
  }
  return $ceiling
}

# Report each level in a session of its own
set script [file normalize [info script]]
set failures {}
set results {}
foreach level [setting SPARE_LEVELS] {
  set short [expr {$level eq "rsp_bank" ? "BANK" : "TOP"}]
  set def [setting ${short}_SPARE_DEF]
  set config [setting ${short}_CONFIG]
  if {![file exists $def]} {
    finish spare "FAIL no DEF for $level at $def"
  }
  puts "spare: $level from $def"
  set variables [list FLAT_SESSION spare LEVEL_DEF $def LEVEL_LEFS [setting ${short}_LEFS]]
  foreach name {SPARE_ROWS SPARE_COLUMNS SPARE_FLOP_CELL SPARE_PIN_KEEPOUT PINS_NORTH PINS_SOUTH PINS_EAST PINS_WEST} {
    lappend variables $name [config_value $config $name]
  }
  set figures [run_session [list openroad -threads [setting CHECK_THREADS] -no_init -no_splash -exit $script] $variables]
  require_figures spare $level $figures {tree die_area groups expected missing moved extra spare_area cell_area distance ties_over far_taps in_use groups_in_use}

  dict with figures {
    set share [expr {100.0 * $spare_area / $cell_area}]
    set ceiling [die_ceiling [setting ${short}_LIMITS]]
    puts [format "spare: %-8s %d groups (%d planned), %.1f um2 of %.1f um2 of cells, %.2f%%" \
      $level $groups $expected $spare_area $cell_area $share]
    puts [format "spare: %-8s farthest site %.1f um, die %.0f um2, %.0f um2 under the ceiling of %.0f um2" \
      $level $distance $die_area [expr {$ceiling - $die_area}] $ceiling]
    if {$groups != $expected || $missing || $moved || $extra} {
      lappend failures "$level has $groups of $expected groups, $missing cells missing, $moved moved, $extra unplanned"
    }
    if {$distance > $distance_limit} {
      lappend failures [format "%s site %.1f um from a group, over %.0f um" $level $distance $distance_limit]
    }
    if {$share < $share_low || $share > $share_high} {
      lappend failures [format "%s spare share %.2f%% outside %.1f%% to %.1f%%" $level $share $share_low $share_high]
    }
    if {$ties_over} {
      lappend failures "$level has $ties_over spare ties over eight loads"
    }
    if {$far_taps} {
      lappend failures "$level has $far_taps groups without a clock tap"
    }
    if {$die_area > $ceiling} {
      lappend failures [format "%s die %.0f um2 over its ceiling" $level $die_area]
    }
    puts [format "spare: %-8s %d spare cells in use in %d groups" $level $in_use $groups_in_use]
    set taps [expr {$tree ? "taps judged" : "taps not judged before the tree"}]
    lappend results [format "%s %d groups %.2f%% %.0f um %s, %d in use" $level $groups $share $distance $taps $in_use]
  }
}

if {[llength $failures]} {
  finish spare "FAIL [join $failures {, }]"
}
finish spare "PASS [join $results {, }]"
