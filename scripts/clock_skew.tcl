# clk_core skew and insertion delay, flat

set flat_library 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

set skew_limit 0.6
set insertion_limit 5.1

# Name the level of a pin from its instance path
proc level_of {name} {
  if {[regexp {^(g_bank\[\d+\]\.u_bank)/} $name -> bank]} {
    return $bank
  }
  return rsp_top
}

# Measure clock arrival at every register and SRAM clock pin
# The late arrival of the rising edge is taken at each pin, so the spread holds no derate
# between early and late.
proc measure_clock_pins {} {
  set corner [setting FLAT_CORNER]
  read_flat_design
  array set levels {}

  # Count register clock pins that no clock reaches
  # The SRAMs' BIST clocks are tied off in operation, and the spare flops' clocks are tied
  # until an ECO uses them, so both are left out.
  set clocked {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set clocked [get_full_name $pin] 1
    }
  }
  set unclocked {}
  set spares 0
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match *spare_g*_flop/CLK $name]} {
      incr spares
    } elseif {![dict exists $clocked $name] && ![string match *BIST_CLK $name]} {
      lappend unclocked $name
    }
  }
  puts "figure unclocked_pins [llength $unclocked]"
  puts "skew: $corner: $spares spare flops with their clock pins tied"

  # Compare each profile SRAM's clock pin with the registers that capture its read data
  foreach sram [get_cells -quiet u_profile.g_memory*.u_sram.u_macro] {
    set name [get_full_name $sram]
    set captures {}
    foreach pin [get_pins -quiet [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat]] {
      foreach clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK] {
        lappend captures [get_property $clock_pin arrival_max_rise]
      }
    }
    if {![llength $captures]} continue
    set mean [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
    set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    puts [format "skew: %s: %s clock pin %.3f ns, its %d capturing registers %.3f ns on average, %+.3f ns" \
      $corner $name $arrival [llength $captures] $mean [expr {$arrival - $mean}]]
  }
  foreach name [lrange $unclocked 0 4] {
    puts "skew: $corner: no clock reaches $name"
  }

  foreach clock {clk_core clk_fab} {
    set pins [all_registers -clock $clock -clock_pins]
    set arrivals {}
    set kinds {register 0 SRAM 0}
    foreach pin $pins {
      set name [get_full_name $pin]
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || $arrival > 1e6} {
        puts "skew: no $clock arrival at $name"
        continue
      }
      lappend arrivals [list $arrival $name]
      set master [get_property [get_cells -of_objects $pin] ref_name]
      dict incr kinds [expr {[string match RM_IHPSG13_* $master] ? "SRAM" : "register"}]
      dict lappend levels([level_of $name]) $clock $arrival
    }
    set arrivals [lsort -real -index 0 $arrivals]
    puts "figure ${clock}_pins [llength $pins]"
    puts "figure ${clock}_timed [llength $arrivals]"
    puts "skew: $corner: $clock: [dict get $kinds register] register and [dict get $kinds SRAM] SRAM clock pins"
    if {![llength $arrivals]} continue
    lassign [lindex $arrivals 0] earliest first
    lassign [lindex $arrivals end] latest last
    puts [format "figure %s_earliest %.3f" $clock $earliest]
    puts [format "figure %s_latest %.3f" $clock $latest]
    puts [format "skew: %s: %s earliest %.3f ns at %s" $corner $clock $earliest $first]
    puts [format "skew: %s: %s latest   %.3f ns at %s" $corner $clock $latest $last]
  }

  # Show the spread of each level
  foreach level [lsort [array names levels]] {
    foreach {clock values} $levels($level) {
      puts [format "skew: %s: %-18s %s %5d pins, %.3f to %.3f ns" $corner $level $clock [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
}

if {[info exists ::env(FLAT_SESSION)]} {
  measure_clock_pins
  exit 0
}

# Check the level views
# The skew is always timed with propagated clocks. A level still at placement has no
# tree, so its figures are those of its unbuffered clock nets.
set views [level_views clock_skew]
lassign [flat_basis clock_skew $views] clocks note
if {$clocks eq "ideal"} {
  puts "clock_skew: a level has no clock tree yet, so the arrivals are those of its unbuffered clock nets"
}

# Measure each corner in a session of its own
set script [file normalize [info script]]
set failures {}
foreach corner {slow fast} {
  puts "clock_skew: measuring at $corner"
  set figures [run_session [list sta -threads [setting CHECK_THREADS] -no_init -no_splash -exit $script] [list \
    FLAT_SESSION skew FLAT_MODE func FLAT_CORNER $corner FLAT_CLOCKS propagated \
    FLAT_SDC [setting SDC_FUNC] FLAT_LIBS [setting LIBS_[string toupper $corner]] \
    BANK_VIEW [lindex [dict get $views rsp_bank] 0] TOP_VIEW [lindex [dict get $views rsp_top] 0]]]
  require_figures clock_skew $corner $figures {unannotated_nets unclocked_pins clk_core_pins clk_core_timed clk_fab_pins clk_fab_timed
    clk_core_earliest clk_core_latest clk_fab_earliest clk_fab_latest}
  dict with figures {
    if {$clk_core_timed != $clk_core_pins || $clk_fab_timed != $clk_fab_pins} {
      lappend failures "clock pins without an arrival at $corner"
    }
    if {$unannotated_nets > 0} {
      lappend failures "$unannotated_nets nets without parasitics at $corner"
    }
    if {$unclocked_pins > 0} {
      lappend failures "$unclocked_pins register clock pins without a clock at $corner"
    }
    set core_skew [expr {$clk_core_latest - $clk_core_earliest}]
    set both_skew [expr {max($clk_core_latest, $clk_fab_latest) - min($clk_core_earliest, $clk_fab_earliest)}]
    set insertion [expr {max($clk_core_latest, $clk_fab_latest)}]
  }
  puts [format "clock_skew: %-4s clk_core skew %.3f ns over %d pins, with clk_fab %.3f ns, insertion %.3f ns (limits %.1f and %.1f ns)" \
    $corner $core_skew [dict get $figures clk_core_pins] $both_skew $insertion $skew_limit $insertion_limit]
  if {$core_skew > $skew_limit} {
    lappend failures [format "clk_core skew %.3f ns at %s" $core_skew $corner]
  }
  if {$both_skew > $skew_limit} {
    lappend failures [format "skew to clk_fab %.3f ns at %s" $both_skew $corner]
  }
  if {$insertion > $insertion_limit} {
    lappend failures [format "insertion %.3f ns at %s" $insertion $corner]
  }
}

set note [expr {$note eq "" ? "" : " ($note)"}]
if {[llength $failures]} {
  finish clock_skew "FAIL [join $failures {, }]$note"
}
finish clock_skew "PASS$note"
