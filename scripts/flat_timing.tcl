# Flat timing across the levels

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "setting $name is missing"
    exit 2
  }
  return $::env($name)
}

proc finish {check verdict} {
  puts "CHECK $check $verdict"
  exit [expr {[string match PASS* $verdict] ? 0 : 1}]
}

# Run a tool session and collect the figures that it prints
proc run_session {command variables} {
  foreach {name value} $variables {
    set ::env($name) $value
  }
  set figures {}
  set stream [open "|$command 2>@1"]
  while {[gets $stream line] >= 0} {
    puts "  $line"
    if {[regexp {^figure (\S+) (.+)$} $line -> name value]} {
      dict set figures $name $value
    }
  }
  if {[catch {close $stream} message]} {
    dict set figures failed $message
  }
  foreach {name value} $variables {
    unset ::env($name)
  }
  return $figures
}

# Fail on a figure that a session did not give or that is not a number
proc require_figures {check session figures names} {
  if {[dict exists $figures failed]} {
    finish $check "FAIL the $session session ended with an error"
  }
  foreach name $names {
    if {![dict exists $figures $name]} {
      finish $check "FAIL the $session session gave no $name"
    }
    if {![string is double -strict [dict get $figures $name]]} {
      finish $check "FAIL cannot read $name '[dict get $figures $name]' from the $session session"
    }
  }
}

# Find the view of each level and where it came from
proc level_views {check} {
  set views {}
  foreach level {rsp_bank rsp_top} {
    set view [file join [setting CHECK_DIR] views $level]
    foreach file {netlist.v slow.spef fast.spef source.txt} {
      if {![file exists $view/$file]} {
        finish $check "FAIL no $file in the $level view $view"
      }
    }
    set stream [open $view/source.txt]
    set source [string trim [read $stream]]
    close $stream
    puts "$check: $level from $source"
    dict set views $level [list $view $source]
  }
  return $views
}

# Read one level's DEF and write its netlist and estimated parasitics
# The one estimate from the placement serves both corners.
proc write_level_view {} {
  set view [setting VIEW_DIR]
  set def [setting LEVEL_DEF]
  foreach lef [setting LEVEL_LEFS] {
    read_lef $lef
  }
  foreach library [setting LEVEL_LIBS] {
    read_liberty $library
  }
  read_def $def
  source [setting RC_FILE]

  # Leave out cells without logic
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend physical [$master getName]
      }
    }
  }

  file mkdir $view
  estimate_parasitics -placement -spef_file $view/slow.spef
  file copy -force $view/slow.spef $view/fast.spef
  write_verilog -remove_cells $physical $view/netlist.v
  set stream [open $view/source.txt w]
  puts $stream "[setting LEVEL_STAGE] [file normalize $def], wires estimated from the placement"
  close $stream
  puts "flat_timing: wrote the [setting LEVEL_STAGE] view of [file tail $view] from $def"
}

# Read the top's parasitics and each bank's under its instance
# A bank's nets are named inside its instance, with the brackets escaped as in SPEF.
proc read_level_parasitics {top_view bank_view banks corner} {
  read_spef $top_view/$corner.spef
  foreach bank $banks {
    read_spef -path [string map {[ \\[ ] \\]} [get_full_name $bank]] $bank_view/$corner.spef
  }
}

# Link the top with the bank's netlist under each instance, then constraints and parasitics
proc read_flat_design {} {
  set corner [setting FLAT_CORNER]
  set bank_view [setting BANK_VIEW]
  set top_view [setting TOP_VIEW]
  foreach library [setting FLAT_LIBS] {
    read_liberty $library
  }
  # Read the bank after the top, so that its netlist defines rsp_bank.
  read_verilog $top_view/netlist.v
  read_verilog $bank_view/netlist.v
  link_design rsp_top
  set banks [get_cells -filter "ref_name == rsp_bank" *]
  puts "flat: [llength $banks] bank instances: [lmap bank $banks {get_full_name $bank}]"
  if {[llength $banks] != 4} {
    puts "flat: expected the four instances g_bank\[0..3\].u_bank of rsp_bank"
    exit 1
  }

  # Read each level's parasitics ahead of the constraints
  # The constraints pick the register nearest the mean clock arrival as each port's
  # reference, and without wires that pick fell 0.16 ns early at the fast corner (run R44).
  read_level_parasitics $top_view $bank_view $banks $corner

  # Port budgets follow the built tree: with clock_tree_built set, the
  # constraints count each port delay from the mean register arrival.
  if {[setting FLAT_CLOCKS] eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc [setting FLAT_SDC]
  if {[setting FLAT_CLOCKS] eq "propagated"} {
    set_propagated_clock [all_clocks]
  }

  # Read them again, since loads set after them are timed wrongly until then
  read_level_parasitics $top_view $bank_view $banks $corner

  # Count nets that carry a load but no parasitics
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set missing 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr missing
    }
  }
  puts "figure unannotated_nets $missing"
  return $banks
}

# Report slack, the worst paths and the worst paths across a level boundary
proc time_flat_design {} {
  set mode [setting FLAT_MODE]
  set corner [setting FLAT_CORNER]
  set count [setting FLAT_PATHS]
  set banks [read_flat_design]

  foreach {check delay} {setup max hold min} {
    puts [format "figure %s_wns %.3f" $check [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
    puts [format "figure %s_tns %.3f" $check [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
    puts "figure ${check}_violations [sta::endpoint_violation_count $delay]"

    foreach {title through} [list "" {} " across a level boundary" [list -through [get_pins -of_objects $banks]]] {
      set ends [find_timing_paths {*}$through -path_delay $delay -group_path_count $count -endpoint_path_count 1]
      set ranked [lsort -real -index 0 [lmap end $ends {
        list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
      }]]
      puts "flat: $mode $corner: worst $check paths$title"
      foreach path [lrange $ranked 0 [expr {$count - 1}]] {
        lassign $path slack from to
        puts [format "  %8.3f ns  %s -> %s" $slack $from $to]
      }
      if {[llength $through]} {
        set boundary [expr {[llength $ranked] ? [format %.3f [lindex $ranked 0 0]] : "none"}]
      }
    }
    puts "figure ${check}_boundary_wns $boundary"
  }
}

# Describe the views and pick the clocks
# A level still at placement has no tree, so the clocks stay ideal.
proc flat_basis {check views} {
  set sources [lmap {level entry} $views {lindex $entry 1}]
  set placed [llength [lsearch -all -glob $sources "placed *"]]
  set estimated [llength [lsearch -all -glob $sources "*estimated*"]]
  set clocks [expr {$placed ? "ideal" : "propagated"}]
  if {$placed} {
    set note "estimate from placement"
  } elseif {$estimated} {
    set note "estimated wires"
  } else {
    set note ""
  }
  puts "$check: clocks $clocks, parasitics [expr {$estimated ? "estimated" : "extracted"}]"
  if {$placed} {
    puts "$check: the figures come from placement, with estimated wires, so they are an estimate"
  }
  return [list $clocks $note]
}

# Stop here when another check sources the procedures
if {[info exists ::flat_library]} {
  return
}

switch [expr {[info exists ::env(FLAT_SESSION)] ? $::env(FLAT_SESSION) : ""}] {
  view {
    write_level_view
    exit 0
  }
  timing {
    time_flat_design
    exit 0
  }
}

# Check the level views
set script [file normalize [info script]]
set views [level_views flat_timing]
lassign [flat_basis flat_timing $views] clocks note

# Time each mode and corner in a session of its own
set failures {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    puts "flat_timing: timing $mode at $corner"
    set figures [run_session [list sta -threads [setting CHECK_THREADS] -no_init -no_splash -exit $script] [list \
      FLAT_SESSION timing FLAT_MODE $mode FLAT_CORNER $corner FLAT_CLOCKS $clocks FLAT_PATHS 5 \
      FLAT_SDC [setting SDC_[string toupper $mode]] FLAT_LIBS [setting LIBS_[string toupper $corner]] \
      BANK_VIEW [lindex [dict get $views rsp_bank] 0] TOP_VIEW [lindex [dict get $views rsp_top] 0]]]
    require_figures flat_timing "$mode $corner" $figures \
      {unannotated_nets setup_wns setup_tns setup_violations hold_wns hold_tns hold_violations}
    foreach name {setup_boundary_wns hold_boundary_wns} {
      if {![dict exists $figures $name]} {
        finish flat_timing "FAIL the $mode $corner session gave no $name"
      }
    }
    dict with figures {
      puts [format "flat_timing: %-5s %-4s setup WNS %7.3f ns TNS %9.3f ns (%d endpoints), hold WNS %7.3f ns TNS %9.3f ns (%d endpoints), across boundaries setup %s hold %s" \
        $mode $corner $setup_wns $setup_tns $setup_violations $hold_wns $hold_tns $hold_violations $setup_boundary_wns $hold_boundary_wns]
      if {$unannotated_nets > 0} {
        lappend failures "$unannotated_nets nets without parasitics in $mode $corner"
      }
      if {$setup_wns < 0} {
        lappend failures "setup $setup_wns ns in $mode $corner"
      }
      if {$hold_wns < 0} {
        lappend failures "hold $hold_wns ns in $mode $corner"
      }
    }
  }
}

set note [expr {$note eq "" ? "" : " ($note, $clocks clocks)"}]
if {[llength $failures]} {
  finish flat_timing "FAIL [join $failures {, }]$note"
}
finish flat_timing "PASS$note"
