# Idle power over full-load power

package require json

# Read the level, its corner and its constraints
set level $::env(POWER_LEVEL)
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
puts "idle-ratio: $level from [file tail $::env(POWER_DEF)], [llength [[ord::get_db_block] getInsts]] instances"
puts "idle-ratio: $level corner [join [lmap lib $::env(POWER_LIBS) {file rootname [file tail $lib]}] {, }]"

# Take parasitics from extraction where the level has them, else from placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "idle-ratio: $level parasitics extracted, from [file tail $::env(POWER_SPEF)]"
} else {
  source $::env(POWER_RC)
  estimate_parasitics -placement
  puts "idle-ratio: $level parasitics estimated from placement"
}

# Read one window's activity and return the power of the standard cells in mW
proc window_power {scope vcd scratch} {
  read_vcd -scope $scope $vcd
  report_activity_annotation > $scratch/annotation.txt
  set annotated 0
  set unannotated 0
  set file [open $scratch/annotation.txt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^vcd\s+([0-9]+)} $line -> count]} {
      set annotated $count
    } elseif {[regexp {^unannotated\s+([0-9]+)} $line -> count]} {
      set unannotated $count
    }
  }
  close $file
  set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]

  report_power -format json -digits 5 > $scratch/power.json
  set file [open $scratch/power.json]
  set groups [json::json2dict [read $file]]
  close $file
  set total 0.0
  set parts {}
  foreach group {Sequential Combinational Clock} {
    set watts [dict get $groups $group total]
    set total [expr {$total + $watts}]
    lappend parts [format "%s %.4f" [string tolower $group] [expr {1000.0 * $watts}]]
  }
  return [list [expr {1000.0 * $total}] $share [join $parts {, }] [expr {1000.0 * [dict get $groups Macro total]}]]
}

# Compare the windows for each instance of the level
set limit $::env(POWER_LIMIT_PCT)
set minimum_share 90.0
set failures {}
set worst 0.0
foreach scope $::env(POWER_SCOPES) {
  set name [lindex [split $scope /] end]
  set results {}
  foreach window {load idle} {
    lassign [window_power $scope $::env(POWER_[string toupper $window]_VCD) $::env(POWER_SCRATCH)] power share parts macros
    puts [format "idle-ratio: %s %s %s window: %.4f mW in standard cells (%s), %.4f mW in macros left out, activity on %.1f%% of pins" \
      $level $name $window $power $parts $macros $share]
    if {$share < $minimum_share} {
      lappend failures "$name $window activity on only [format %.1f $share]% of pins"
    }
    dict set results $window $power
  }
  if {[dict get $results load] <= 0.0} {
    lappend failures "$name no power in the load window"
    continue
  }
  set ratio [expr {100.0 * [dict get $results idle] / [dict get $results load]}]
  set worst [expr {max($worst, $ratio)}]
  puts [format "idle-ratio: %s %s ratio %.2f%% (limit %s%%)" $level $name $ratio $limit]
  if {$ratio > $limit} {
    lappend failures [format "%s %s ratio %.2f%% over %s%%" $level $name $ratio $limit]
  }
}
puts [format "idle-ratio: %s worst ratio %.2f%%" $level $worst]

if {[llength $failures] > 0} {
  puts "idle-ratio: $level failed: [join $failures {; }]"
  exit 1
}
