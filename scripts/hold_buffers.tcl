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

# Flops, latches and clock gates end a trace, as do macros and ports
proc is_sequential {master} {
  regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]
}

proc is_endpoint {master} {
  expr {[$master isBlock] || [is_sequential $master]}
}

proc area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

proc signal_nets {inst output} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {($output ? [$iterm isOutputSignal] : [$iterm isInputSignal]) && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# A cone that passes this many nets is cut short and reported.
set trace_limit 5000
set truncated 0

# Find the pins that a cell feeds, forward through buffers and logic to registers, macros and ports
proc endpoints {inst} {
  global trace_limit truncated
  set found {}
  set pending [signal_nets $inst 1]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    if {[dict size $seen] >= $trace_limit} {
      incr truncated
      break
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[is_endpoint [$sink getMaster]]} {
        lappend found [list $sink [[$iterm getMTerm] getName]]
      } else {
        lappend pending {*}[signal_nets $sink 1]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return [lsort -unique $found]
}

# Find the launch points of a cell's input, back through buffers and logic, nearest first
proc sources {inst} {
  global trace_limit truncated
  set found {}
  set level [signal_nets $inst 0]
  set seen {}
  while {[llength $level]} {
    set next {}
    foreach net $level {
      if {[dict exists $seen $net]} continue
      if {[dict size $seen] >= $trace_limit} {
        incr truncated
        return $found
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [list port [$bterm getName]] ni $found} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![is_endpoint [$driver getMaster]]} {
          lappend next {*}[signal_nets $driver 0]
        } elseif {[list $driver [[$iterm getMTerm] getName]] ni $found} {
          lappend found [list $driver [[$iterm getMTerm] getName]]
        }
      }
    }
    set level $next
  }
  return $found
}

# Name a register as the timer does, without the database's escapes
proc point_name {point} {
  lassign $point inst pin
  expr {$inst eq "port" ? "port:$pin" : "[$inst getName]/$pin"}
}

proc timer_name {inst} {
  string map {\\ ""} [$inst getName]
}

# Describe one end of a path: kind (port, sram, bank, register or cell), pin and clocks
proc describe {point domains} {
  lassign $point inst pin
  if {$inst eq "port"} {
    return [list port $pin {} ""]
  }
  set master [$inst getMaster]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    return [list sram $pin {} ""]
  }
  if {[$master getName] eq "rsp_bank"} {
    return [list bank $pin {} ""]
  }
  set name [timer_name $inst]
  set clocks [expr {[dict exists $domains $name] ? [dict get $domains $name] : {}}]
  set kind [expr {[is_sequential $master] ? "register" : "cell"}]
  # Lockup latches are named by the scan stitching.
  if {[$master getName] eq "sg13g2_dllrq_1" && [string match scan_*lockup_* $name]} {
    set kind lockup
  }
  return [list $kind $pin $clocks $name]
}

# A scan data pin takes the shift path and nothing else
proc is_scan_end {kind pin} {
  expr {($kind eq "register" && $pin eq "SCD") || ($kind eq "lockup" && $pin eq "D")
    || ($kind in {port bank} && [string match scan_in* $pin]) || ($kind eq "port" && [string match scan_out* $pin])}
}

proc is_scan_start {kind pin} {
  expr {$kind eq "lockup" || ($kind eq "port" && [string match scan_in* $pin]) || ($kind eq "bank" && [string match scan_out* $pin])}
}

# The sample stream: the samples' clock, the ingress and broadcast units, and the bc_* pins
proc is_sample_point {kind pin clocks name} {
  expr {"clk_smp" in $clocks || [string match smp_* $pin] && $kind eq "port"
    || $kind in {port bank} && [string match bc_* $pin]
    || $kind eq "register" && [regexp {^u_(ingress|broadcast)\.} $name]}
}

# The window and result buses between the banks and the search
proc is_window_pin {kind pin} {
  expr {$kind in {port bank} && [regexp {^(win|end)_} $pin]}
}

# The profile port, clocked by clk_fab
proc is_fabric_point {kind pin clocks} {
  expr {"clk_fab" in $clocks || $kind eq "port" && [string match prf_* $pin]}
}

# Class of a point on the sample, window or fabric paths, or "" for none
proc point_class {kind pin clocks name} {
  if {[is_sample_point $kind $pin $clocks $name]} {
    return broadcast
  }
  if {[is_window_pin $kind $pin]} {
    return window
  }
  if {[is_fabric_point $kind $pin $clocks]} {
    return fabric
  }
  return ""
}

# Class a hold buffer by the path it serves
# The rules are taken in order and the first that matches wins:
#   1. any end at an SRAM pin
#   2. every end a scan data pin, since such a buffer serves the shift path alone,
#      whichever unit it sits in
#   3. an end on the sample, window or fabric paths
#   4. the nearest launch point that crosses from another clock branch:
#      a port, a bank or SRAM pin, a lockup latch or a register on other clocks
#   5. a scan hop that also feeds logic
# A launch point on the same clocks as the end is passed over, because hold
# rarely fails between registers on one branch of the tree. A crossing that
# none of the classes names (a bank's slot pins, SRAM read data) ends in other.
proc crossing_class {end_points start_points domains} {
  set ends [lmap point $end_points {describe $point $domains}]
  set starts [lmap point $start_points {describe $point $domains}]

  foreach end $ends {
    if {[lindex $end 0] eq "sram"} {
      return sram
    }
  }

  set functional 0
  set end_clocks {}
  foreach end $ends {
    if {![is_scan_end {*}[lrange $end 0 1]]} {
      incr functional
      lappend end_clocks {*}[lindex $end 2]
    }
  }
  if {[llength $ends] && !$functional} {
    return scan
  }

  foreach end $ends {
    set class [point_class {*}$end]
    if {$class ne ""} {
      return $class
    }
  }

  foreach start $starts {
    lassign $start kind pin clocks name
    set class [point_class {*}$start]
    if {$class ne ""} {
      return $class
    }
    if {[is_scan_start $kind $pin]} {
      return scan
    }
    if {$kind in {port bank sram} || [llength [lsort -unique $clocks]] && [lsort -unique $clocks] ne [lsort -unique $end_clocks]} {
      break
    }
  }

  foreach end $ends {
    if {[is_scan_end {*}[lrange $end 0 1]]} {
      return scan
    }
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

  # Find each register's clocks from the constraints
  set domains {}
  set clock_names {}
  if {[info exists ::env(LEVEL_SDC)] && $::env(LEVEL_SDC) ne ""} {
    read_sdc $::env(LEVEL_SDC)
    foreach clock [all_clocks] {
      set clock_name [get_full_name $clock]
      lappend clock_names $clock_name
      set registers 0
      foreach cell [all_registers -clock $clock_name -cells] {
        dict lappend domains [get_full_name $cell] $clock_name
        incr registers
      }
      puts "hold: $level: $registers $clock_name registers"
    }
  }
  puts "figure clocks [llength $clock_names]"
  puts "figure clocked_registers [dict size $domains]"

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

  # Classify each buffer by its crossing, and list each one
  foreach class $classes {
    set class_area($class) 0.0
    set class_count($class) 0
  }
  set listing [open [file join [setting CHECK_DIR] hold_buffers.$level.txt] w]
  puts $listing "buffer master area class ends starts first_end first_start"
  foreach inst $hold_cells {
    set ends [endpoints $inst]
    set starts [sources $inst]
    set class [crossing_class $ends $starts $domains]
    set cell_size [area [$inst getMaster]]
    set class_area($class) [expr {$class_area($class) + $cell_size}]
    incr class_count($class)
    set first_end [expr {[llength $ends] ? [point_name [lindex $ends 0]] : "-"}]
    set first_start [expr {[llength $starts] ? [point_name [lindex $starts 0]] : "-"}]
    puts $listing [format "%s %s %.2f %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] $cell_size $class \
      [llength $ends] [llength $starts] $first_end $first_start]
    if {$class_count($class) == 1} {
      puts "hold: $level: $class, for example [$inst getName] ([[$inst getMaster] getName]) from $first_start into $first_end"
    }
  }
  close $listing
  puts "hold: $level: each buffer's class in [file join [setting CHECK_DIR] hold_buffers.$level.txt]"

  # Report the areas, the old figures first
  set hold_area 0.0
  foreach class $classes {
    puts [format "figure %s_area %.1f" $class $class_area($class)]
    puts "figure ${class}_count $class_count($class)"
    set hold_area [expr {$hold_area + $class_area($class)}]
  }
  foreach class $classes {
    puts [format "figure %s_share %.3f" $class [expr {$cell_area > 0 ? 100.0 * $class_area($class) / $cell_area : 0.0}]]
  }
  puts [format "figure hold_area %.1f" $hold_area]
  puts [format "figure hold_share %.3f" [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]]
  puts "figure truncated_traces $::truncated"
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
  set names {cells cell_area hold_cells stray_cells clocks clocked_registers hold_area hold_share truncated_traces}
  foreach class $classes {
    lappend names ${class}_area ${class}_count ${class}_share
  }
  require_figures hold_buffers $level $figures $names

  # Fail where the constraints gave no clocked register, since the classes by clock would be empty
  if {$sdc ne "" && [dict get $figures clocked_registers] == 0} {
    finish hold_buffers "FAIL no register of $level is on a clock of $sdc"
  }
  if {[dict get $figures truncated_traces] > 0} {
    finish hold_buffers "FAIL [dict get $figures truncated_traces] traces in $level passed the net limit, so their classes are unsure"
  }

  # Report the area of each class against the level's cell area
  set cell_area [dict get $figures cell_area]
  if {$cell_area <= 0} {
    finish hold_buffers "FAIL no standard cells in $level"
  }
  set hold_area 0.0
  set counted 0
  puts [format "hold_buffers: %s: %d hold buffers in %d cells of %.0f um2" $level [dict get $figures hold_cells] [dict get $figures cells] $cell_area]
  puts [format "hold_buffers: %-8s %-17s %11s %14s %7s" level class buffers "area um2" share]
  foreach class $classes {
    set class_area [dict get $figures ${class}_area]
    set hold_area [expr {$hold_area + $class_area}]
    incr counted [dict get $figures ${class}_count]
    puts [format "hold_buffers: %-8s %-17s %5d cells %10.1f um2 %6.2f%%" $level $class_titles($class) \
      [dict get $figures ${class}_count] $class_area [expr {100.0 * $class_area / $cell_area}]]
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  puts [format "hold_buffers: %-8s %-17s %5d cells %10.1f um2 %6.2f%% (limit %.0f%%)" $level total $counted $hold_area $share $area_limit_pct]
  puts [format "hold_buffers: %-8s %-17s %5s       %10.1f um2, %.1f%% of it used" $level limit "" \
    [expr {$area_limit_pct / 100.0 * $cell_area}] [expr {100.0 * $share / $area_limit_pct}]]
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
