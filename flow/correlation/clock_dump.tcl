# Clock arrivals and slack for correlation

# Read the extraction procedure
source [file join [file dirname [info script]] .. .. tools timing_extraction.tcl]

# Read the libraries of one corner and the layout
foreach file $::env(CORR_LIBS) {
  read_liberty $file
}
if {[info exists ::env(CORR_DB)]} {
  read_db $::env(CORR_DB)
} else {
  foreach file $::env(CORR_LEFS) {
    read_lef $file
  }
  read_def $::env(CORR_DEF)
}

# Take the parasitics from a file or from the extraction
# A file's own divider is read as sign-off reads it.
if {[info exists ::env(CORR_SPEF)]} {
  foreach {corner file} $::env(CORR_SPEF) {
    if {[info commands sta::set_path_divider] ne ""} {
      sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    }
    if {$corner eq "all"} {
      read_spef $file
    } else {
      read_spef -corner $corner $file
    }
    if {[info commands sta::set_path_divider] ne ""} {
      sta::set_path_divider /
    }
  }
}
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CORR_EXTRACT)]} {
  source [expr {[info exists ::env(CORR_RC)] ? $::env(CORR_RC) : "$::env(PLATFORM_DIR)/setRC.tcl"}]
  extract_for_timing $::env(CORR_EXTRACT) {*}[expr {[info exists ::env(CORR_EXTRACT_ARGS)] ? $::env(CORR_EXTRACT_ARGS) : ""}]
}
if {[info exists ::env(CORR_ESTIMATE)]} {
  source $::env(CORR_RC)
  estimate_parasitics -$::env(CORR_ESTIMATE)
}

# Write the clock pin arrivals of registers and macros
set out [open $::env(CORR_OUT).arrivals.tsv w]
set dump_clocks [expr {[info exists ::env(CORR_CLOCKS)] ? $::env(CORR_CLOCKS) : "clk_core clk_fab"}]
foreach clock $dump_clocks {
  foreach pin [all_registers -clock $clock -clock_pins] {
    puts $out [join [list $clock [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(clk_core|clk_fab|clk_ring|A_CLK|B_CLK|CLK)$} $name]} continue
    set pin [sta::find_pin "[$inst getName]/$name"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set clocks [get_property $pin clocks]
    if {$clocks eq ""} continue
    puts $out [join [list [get_name [lindex $clocks 0]] [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
  }
}
close $out

# Write the worst slack of each kind
set out [open $::env(CORR_OUT).slack.tsv w]
foreach kind {max min} {
  set path [lindex [find_timing_paths -path_delay $kind -sort_by_slack] 0]
  puts $out [join [list [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]] \t]
}
close $out

# Write the worst path of each near-critical endpoint: slack, launch and data arrival
if {[info exists ::env(CORR_PATHS)]} {
  set out [open $::env(CORR_OUT).paths.tsv w]
  foreach path [find_timing_paths -path_delay max -group_path_count $::env(CORR_PATHS) -endpoint_path_count 1 -sort_by_slack] {
    set points [get_property $path points]
    puts $out [join [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
      [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival] \
      [get_full_name [get_property $path startpoint]]] \t]
  }
  close $out
}
puts "correlation: wrote $::env(CORR_OUT)"
