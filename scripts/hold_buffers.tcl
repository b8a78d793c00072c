# Hold-buffer area by crossing class

set flat_library 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

set area_limit_pct 10.0
set classes {sram broadcast window fabric scan other}
array set class_titles {
  sram "SRAM pins"
  broadcast "sample broadcast"
  window "window buses"
  fabric "fabric crossing"
  scan "scan hops"
  other "other"
}

# Hold repair names each cell it adds hold<N>, and uses only buffers and delay cells.
set hold_name {^hold[0-9]+$}
set hold_master {^sg13g2_(buf|dlygate)}

proc is_buffer {master} {
  regexp {^sg13g2_(buf|dlygate|inv)} [$master getName]
}

proc area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

proc signal_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {($output ? [$iterm isOutputSignal] : [$iterm isInputSignal]) && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Find the endpoints that a cell feeds, through buffers and delay cells
proc endpoints {inst} {
  set found {}
  set pending [list [signal_net $inst 1]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[is_buffer [$sink getMaster]]} {
        lappend pending [signal_net $sink 1]
      } else {
        lappend found [list $sink [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

# Find the driver of a cell's input, back through buffers and delay cells
proc source_of {inst} {
  set net [signal_net $inst 0]
  for {set step 0} {$step < 1000 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set cell [$driver getInst]
    if {![is_buffer [$cell getMaster]]} {
      return [list $cell [[$driver getMTerm] getName]]
    }
    set net [signal_net $cell 0]
  }
  return {}
}

# Class a hold buffer by what it feeds and what drives it
proc crossing_class {inst fabric core} {
  set ends [endpoints $inst]
  lassign [source_of $inst] from from_pin
  set from_master [expr {$from in {"" port} ? "" : [[$from getMaster] getName]}]
  # The database escapes brackets in names and the timer does not.
  set from_name [expr {$from in {"" port} ? "" : [string map {\\ ""} [$from getName]]}]

  foreach end $ends {
    lassign $end sink pin
    if {$sink ne "port" && [string match RM_IHPSG13_* [[$sink getMaster] getName]]} {
      return sram
    }
  }
  foreach end $ends {
    lassign $end sink pin
    set master [expr {$sink eq "port" ? "" : [[$sink getMaster] getName]}]
    if {($master eq "rsp_bank" || $sink eq "port") && [string match bc_* $pin]} {
      return broadcast
    }
  }
  if {($from eq "port" || $from_master eq "rsp_bank") && [string match bc_* $from_pin]} {
    return broadcast
  }
  foreach end $ends {
    lassign $end sink pin
    set master [expr {$sink eq "port" ? "" : [[$sink getMaster] getName]}]
    if {($master eq "rsp_bank" || $sink eq "port") && [string match win_* $pin]} {
      return window
    }
  }
  if {($from eq "port" || $from_master eq "rsp_bank") && [string match win_* $from_pin]} {
    return window
  }
  foreach end $ends {
    lassign $end sink pin
    if {$sink eq "port" || $from_name eq ""} continue
    set to_name [string map {\\ ""} [$sink getName]]
    if {([dict exists $fabric $from_name] && [dict exists $core $to_name])
        || ([dict exists $core $from_name] && [dict exists $fabric $to_name])} {
      return fabric
    }
  }
  foreach end $ends {
    lassign $end sink pin
    set master [expr {$sink eq "port" ? "" : [[$sink getMaster] getName]}]
    if {$pin eq "SCD" || ($master eq "sg13g2_dllrq_1" && $pin eq "D") || [string match scan_* $pin]} {
      return scan
    }
  }
  if {$from eq "port" && [string match scan_* $from_pin]} {
    return scan
  }
  return other
}

# Measure one level's hold buffers
proc measure_level {} {
  global classes hold_name hold_master
  set level [setting LEVEL]
  foreach lef [setting LEVEL_LEFS] {
    read_lef $lef
  }
  foreach library [setting LEVEL_LIBS] {
    read_liberty $library
  }
  read_def [setting LEVEL_DEF]
  set block [ord::get_db_block]

  # Find the fabric registers from the constraints
  set fabric {}
  set core {}
  if {[info exists ::env(LEVEL_SDC)] && $::env(LEVEL_SDC) ne ""} {
    read_sdc $::env(LEVEL_SDC)
    if {[llength [get_clocks -quiet clk_fab]]} {
      foreach cell [all_registers -clock clk_fab -cells] {
        dict set fabric [get_full_name $cell] 1
      }
    }
    foreach cell [all_registers -clock clk_core -cells] {
      dict set core [get_full_name $cell] 1
    }
  }
  puts "hold: $level: [dict size $core] clk_core and [dict size $fabric] clk_fab registers"

  # Sum the standard-cell area and find the hold buffers
  set cell_area 0.0
  set cell_count 0
  set hold_cells {}
  set strays {}
  set delay_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    set cell_area [expr {$cell_area + [area $master]}]
    incr cell_count
    set named [regexp $hold_name [$inst getName]]
    if {$named && [regexp $hold_master [$master getName]]} {
      lappend hold_cells $inst
    } elseif {$named} {
      lappend strays "[$inst getName] ([$master getName])"
    } elseif {[string match sg13g2_dlygate* [$master getName]]} {
      incr delay_cells
    }
  }
  puts "figure cells $cell_count"
  puts [format "figure cell_area %.1f" $cell_area]
  puts "figure hold_cells [llength $hold_cells]"
  puts "hold: $level: $delay_cells delay cells that hold repair did not add, not counted"
  if {[llength $strays]} {
    puts "hold: $level: [llength $strays] cells named as hold buffers on other masters: [lrange $strays 0 4]"
  }
  puts "figure stray_cells [llength $strays]"

  # Classify each buffer by its crossing
  foreach class $classes {
    set class_area($class) 0.0
    set class_count($class) 0
  }
  foreach inst $hold_cells {
    set class [crossing_class $inst $fabric $core]
    set class_area($class) [expr {$class_area($class) + [area [$inst getMaster]]}]
    incr class_count($class)
    if {$class_count($class) == 1} {
      lassign [lindex [endpoints $inst] 0] sink pin
      set target [expr {$sink in {"" port} ? "port $pin" : "[$sink getName]/$pin"}]
      puts "hold: $level: $class, for example [$inst getName] ([[$inst getMaster] getName]) into $target"
    }
  }
  foreach class $classes {
    puts [format "figure %s_area %.1f" $class $class_area($class)]
    puts "figure ${class}_count $class_count($class)"
  }
}

if {[info exists ::env(FLAT_SESSION)]} {
  measure_level
  exit 0
}

# Measure each level in a session of its own
set script [file normalize [info script]]
set failures {}
set notes {}
set levels [list \
  rsp_bank [setting BANK_DEF] [setting BANK_LEFS] "" \
  rsp_top [setting TOP_DEF] [setting TOP_LEFS] [setting SDC_FUNC]]
foreach {level def lefs sdc} $levels {
  if {![file exists $def]} {
    finish hold_buffers "FAIL no DEF for $level at $def"
  }
  set stage placed
  if {[file tail $def] eq "final.def"} {
    set stage routed
  } elseif {[file tail $def] eq "4_cts.def"} {
    set stage "clock tree"
  }
  puts "hold_buffers: $level from the $stage DEF $def"
  if {$stage eq "placed"} {
    lappend notes "$level from placement, before hold repair"
  }
  set figures [run_session [list openroad -threads [setting CHECK_THREADS] -no_init -no_splash -exit $script] [list \
    FLAT_SESSION hold LEVEL $level LEVEL_DEF $def LEVEL_LEFS $lefs LEVEL_LIBS [setting LIBS_SLOW] LEVEL_SDC $sdc]]
  set names {cells cell_area hold_cells stray_cells}
  foreach class $classes {
    lappend names ${class}_area ${class}_count
  }
  require_figures hold_buffers $level $figures $names

  # Report the area of each class against the level's cell area
  set cell_area [dict get $figures cell_area]
  if {$cell_area <= 0} {
    finish hold_buffers "FAIL no standard cells in $level"
  }
  set hold_area 0.0
  set counted 0
  puts [format "hold_buffers: %s: %d hold buffers in %d cells of %.0f um2" $level [dict get $figures hold_cells] [dict get $figures cells] $cell_area]
  foreach class $classes {
    set class_area [dict get $figures ${class}_area]
    set hold_area [expr {$hold_area + $class_area}]
    incr counted [dict get $figures ${class}_count]
    puts [format "hold_buffers: %-8s %-17s %5d cells %10.1f um2 %6.2f%%" $level $class_titles($class) \
      [dict get $figures ${class}_count] $class_area [expr {100.0 * $class_area / $cell_area}]]
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  puts [format "hold_buffers: %-8s %-17s %5d cells %10.1f um2 %6.2f%% (limit %.0f%%)" $level total $counted $hold_area $share $area_limit_pct]
  if {$counted != [dict get $figures hold_cells]} {
    lappend failures "$level classes count $counted of [dict get $figures hold_cells] hold buffers"
  }
  if {[dict get $figures stray_cells] > 0} {
    lappend failures "$level has [dict get $figures stray_cells] hold-named cells that are neither buffers nor delay cells"
  }
  if {$share > $area_limit_pct} {
    lappend failures [format "%s at %.2f%%" $level $share]
  }
  dict set shares $level [format %.2f%% $share]
}

set note [expr {[llength $notes] ? " ([join $notes {, }])" : ""}]
if {[llength $failures]} {
  finish hold_buffers "FAIL [join $failures {, }]$note"
}
finish hold_buffers "PASS [join [lmap {level share} $shares {list $level $share}] {, }]$note"
