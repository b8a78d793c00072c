# Utilization after global placement

set flat_library 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

# The specification's figures, held to within half a percentage point
set targets {rsp_bank 52.0 rsp_top 54.0}
set tolerance 0.5

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Measure one level
# A DEF keeps no core outline and its rows stop at the macros, so the core is the box
# around every row and every placed macro.
proc measure_level {} {
  foreach lef [setting LEVEL_LEFS] {
    read_lef $lef
  }
  read_def [setting LEVEL_DEF]
  set block [ord::get_db_block]
  set hardened [setting HARDENED_BLOCKS]

  set boxes [lmap row [$block getRows] {$row getBBox}]
  puts "figure rows [llength $boxes]"
  set cells 0
  set cell_area 0.0
  set srams 0
  set sram_area 0.0
  set blocks 0
  set block_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        puts "utilization: [$inst getName] is not placed"
        exit 1
      }
      lappend boxes [$inst getBBox]
      if {[$master getName] in $hardened} {
        incr blocks
        set block_area [expr {$block_area + $area}]
      } else {
        incr srams
        set sram_area [expr {$sram_area + $area}]
      }
    } elseif {![$master isFiller] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {![llength $boxes]} {
    puts "utilization: no rows and no macros"
    exit 1
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  puts [format "utilization: core %.2f x %.2f um" [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
  puts [format "figure core_area %.1f" [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]]
  puts "figure cells $cells"
  puts [format "figure cell_area %.1f" $cell_area]
  puts "figure srams $srams"
  puts [format "figure sram_area %.1f" $sram_area]
  puts "figure blocks $blocks"
  puts [format "figure block_area %.1f" $block_area]
}

if {[info exists ::env(FLAT_SESSION)]} {
  measure_level
  exit 0
}

# Measure each level in a session of its own
set script [file normalize [info script]]
set failures {}
set results {}
foreach {level def lefs hardened} [list \
  rsp_bank [setting BANK_GLOBAL_DEF] [setting BANK_LEFS] none \
  rsp_top [setting TOP_GLOBAL_DEF] [setting TOP_LEFS] rsp_bank] {
  if {![file exists $def]} {
    finish utilization "FAIL no globally placed DEF for $level at $def"
  }
  puts "utilization: $level from the globally placed DEF $def"
  set figures [run_session [list openroad -threads [setting CHECK_THREADS] -no_init -no_splash -exit $script] [list \
    FLAT_SESSION utilization LEVEL_DEF $def LEVEL_LEFS $lefs HARDENED_BLOCKS $hardened]]
  require_figures utilization $level $figures {rows core_area cells cell_area srams sram_area blocks block_area}

  dict with figures {
    if {$rows == 0 || $cells == 0} {
      finish utilization "FAIL $level has $rows rows and $cells standard cells"
    }
    set free [expr {$core_area - $block_area}]
    set utilization [expr {100.0 * ($cell_area + $sram_area) / $free}]
    puts [format "utilization: %-8s %d cells %.0f um2, %d SRAMs %.0f um2, core %.0f um2 less %d hardened blocks %.0f um2" \
      $level $cells $cell_area $srams $sram_area $core_area $blocks $block_area]
  }
  # Add what an ECO changed on the routed top
  # The specification measures utilization after global placement, which an ECO on the
  # routed layout does not repeat. The cell area that the ECO adds to the routed layout,
  # less what it sweeps, is added to the released top's figure.
  if {$level eq "rsp_top" && [info exists ::env(ECO_ROUTED_DEF)]} {
    set areas {}
    foreach routed [list [setting RELEASED_ROUTED_DEF] [setting ECO_ROUTED_DEF]] {
      if {![file exists $routed]} {
        finish utilization "FAIL no routed DEF at $routed"
      }
      set routed_figures [run_session [list openroad -threads [setting CHECK_THREADS] -no_init -no_splash -exit $script] [list \
        FLAT_SESSION utilization LEVEL_DEF $routed LEVEL_LEFS $lefs HARDENED_BLOCKS $hardened]]
      require_figures utilization $level $routed_figures {cells cell_area}
      lappend areas [dict get $routed_figures cell_area]
      puts [format "utilization: %-8s routed %s: %d cells %.0f um2" $level $routed [dict get $routed_figures cells] [dict get $routed_figures cell_area]]
    }
    set added [expr {[lindex $areas 1] - [lindex $areas 0]}]
    set utilization [expr {$utilization + 100.0 * $added / $free}]
    puts [format "utilization: %-8s the ECO adds %.1f um2 of cells to the routed layout" $level $added]
  }

  set target [dict get $targets $level]
  puts [format "utilization: %-8s %.1f%% against the specification's %.0f%%" $level $utilization $target]
  if {abs($utilization - $target) > $tolerance} {
    lappend failures [format "%s %.1f%% against %.0f%%" $level $utilization $target]
  }
  lappend results [format "%s %.1f%%" $level $utilization]
}

if {[llength $failures]} {
  finish utilization "FAIL [join $failures {, }]"
}
finish utilization "PASS [join $results {, }]"
