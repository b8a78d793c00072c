# Liberty port timing against the level's own timing at one corner

set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set failures 0
proc fail {message} {
  puts "compare: FAIL $message"
  incr ::failures
}

# Load the level as the Liberty view was written from it
# The constraints are those of the view, without driving cells, so that both sides
# see the same port slews and clock latencies.
if {![llength $::env(VIEWS_LIBS)]} {
  error "no libraries given"
}
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_verilog $::env(VIEWS_NETLIST)
link_design $level
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

# Read the Liberty view's templates, pins and timing groups
proc read_view {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set templates {}
  set pins {}
  set template ""
  set pin ""
  set group -1
  set table ""
  set values ""
  foreach line [split $text \n] {
    if {$table ne ""} {
      append values $line
      if {[string first ")" $line] >= 0} {
        set numbers [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} [lindex [split $values "()"] 1]]
        dict set pins $pin groups $group tables $table [list $table_template $numbers]
        set table ""
      }
      continue
    }
    if {[regexp {^\s*lu_table_template\s*\(\s*(\w+)\s*\)} $line -> template]} {
      continue
    }
    if {$template ne "" && [regexp {^\s*(variable_\d|index_\d)\s*[:(]\s*"?([^";)]*)"?} $line -> key value]} {
      dict set templates $template $key [string map {, " "} [string trim $value]]
      continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set template ""
      set group -1
      dict set pins $pin groups {}
      continue
    }
    if {$pin eq ""} continue
    if {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {$group < 0 && [regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)} $line -> capacitance]} {
      dict set pins $pin capacitance $capacitance
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set group [dict size [dict get $pins $pin groups]]
      dict set pins $pin groups $group [dict create related "" type "" early 0 tables {}]
    } elseif {$group >= 0 && [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
      dict set pins $pin groups $group related $related
    } elseif {$group >= 0 && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      dict set pins $pin groups $group type $type
    } elseif {$group >= 0 && [regexp {^\s*sdf_cond\s*:} $line]} {
      dict set pins $pin groups $group early 1
    } elseif {$group >= 0 && [regexp {^\s*(\w+)\s*\(\s*(\w+)\s*\)\s*\{} $line -> table table_template]} {
      set values ""
    }
  }
  if {![dict size $pins]} {
    error "no pin in $file"
  }
  return [list $templates $pins]
}

# The values of a table at the given slews and load, linear between and beyond its points
proc interpolate {axis value} {
  set last [expr {[llength $axis] - 1}]
  if {$last == 0} {
    return [list 0 0 0.0]
  }
  set low 0
  while {$low < $last - 1 && $value > [lindex $axis [expr {$low + 1}]]} {
    incr low
  }
  set x0 [lindex $axis $low]
  set x1 [lindex $axis [expr {$low + 1}]]
  return [list $low [expr {$low + 1}] [expr {($value - $x0) / ($x1 - $x0)}]]
}
proc lookup {templates table variables} {
  lassign $table template numbers
  if {$template eq "scalar"} {
    return [lindex $numbers 0]
  }
  if {![dict exists $templates $template]} {
    error "no template $template"
  }
  set axes {}
  foreach index {1 2} {
    if {![dict exists $templates $template variable_$index]} continue
    set variable [dict get $templates $template variable_$index]
    if {![dict exists $variables $variable]} {
      error "no value for $variable"
    }
    lappend axes [dict get $templates $template index_$index] [dict get $variables $variable]
  }
  lassign $axes axis1 value1 axis2 value2
  lassign [interpolate $axis1 $value1] i0 i1 f1
  if {[llength $axes] == 2} {
    set v0 [lindex $numbers $i0]
    set v1 [lindex $numbers $i1]
    return [expr {$v0 + $f1 * ($v1 - $v0)}]
  }
  lassign [interpolate $axis2 $value2] j0 j1 f2
  set columns [llength $axis2]
  set row {}
  foreach i [list $i0 $i1] {
    set v0 [lindex $numbers [expr {$i * $columns + $j0}]]
    set v1 [lindex $numbers [expr {$i * $columns + $j1}]]
    lappend row [expr {$v0 + $f2 * ($v1 - $v0)}]
  }
  return [expr {[lindex $row 0] + $f1 * ([lindex $row 1] - [lindex $row 0])}]
}

lassign [read_view $::env(VIEWS_PORT_LIB)] templates view_pins

# Port loads and constant ports from the constraints
set stream [open $::env(VIEWS_SDC)]
set constraints [read $stream]
close $stream
set loads {}
foreach {match load port} [regexp -all -inline {set_load -pin_load ([0-9.eE+-]+) \[get_ports \{([^\}]+)\}\]} $constraints] {
  dict set loads $port $load
}
set constants {}
foreach {match port} [regexp -all -inline {set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} $constraints] {
  dict set constants $port 1
}
set derates {}
foreach {match side factor} [regexp -all -inline {set_timing_derate -(early|late) ([0-9.]+)\n} $constraints] {
  dict set derates $side $factor
}
if {[dict size $derates] != 2} {
  error "no early and late derates in the constraints"
}
foreach {match waveform} [regexp -all -inline {create_clock [^\n]*-waveform \{([^\}]+)\}} $constraints] {
  if {[lindex $waveform 0] != 0} {
    error "a clock rises at [lindex $waveform 0] ns, and the clock-to-output times count from 0"
  }
}

# Clock source ports and their names
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}

# The view's arc of one kind to one clock, worst of rise and fall
proc view_arc {port types related early variables} {
  set worst ""
  foreach group [dict values [dict get $::view_pins $port groups]] {
    if {[dict get $group type] ni $types || [dict get $group related] ne $related} continue
    if {[dict get $group early] != $early} continue
    dict for {kind table} [dict get $group tables] {
      if {$kind ni {rise_constraint fall_constraint cell_rise cell_fall}} continue
      set value [lookup $::templates $table $variables]
      if {$worst eq "" || ($early ? $value < $worst : $value > $worst)} {
        set worst $value
      }
    }
  }
  return $worst
}

# The session's constraint on one port by clock, as the view defines it
proc session_arcs {port side} {
  set found {}
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set ends [find_timing_paths -from $object -path_delay $side -group_path_count 10000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $object -path_delay $side -group_path_count 10 -endpoint_path_count 1]
  }
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    set clock [$end target_clk]
    if {$clock eq "NULL" || $clock eq ""} continue
    set clock [get_name $clock]
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set slack [sta::time_sta_ui [$end slack]]
    if {[get_property $object direction] eq "input"} {
      set start [get_property [lindex [get_property $end points] 0] arrival]
      set delay [expr {$arrival - $start}]
      # Under set_max_delay -ignore_clock_latency the end has no clock latency, while the view counts it.
      set latency [sta::time_sta_ui [expr {[$end is_path_delay] ? [$end target_clk_arrival] - [$end target_clk_time] : [$end target_clk_delay]}]]
      set margin [sta::time_sta_ui [$end margin]]
      set value [expr {$side eq "max" ? $delay - $latency + $margin : $latency - $delay + $margin}]
    } else {
      set value $arrival
    }
    if {![dict exists $found $clock] || ($side eq "min" && [get_property $object direction] ne "input"
        ? $value < [lindex [dict get $found $clock] 0] : $value > [lindex [dict get $found $clock] 0])} {
      dict set found $clock [list $value $slack]
    }
  }
  return $found
}

# Compare every port
set rows {}
set worst_difference 0.0
set worst_row ""
set compared 0
set untimed 0
puts [format "%-20s %-7s %-9s %9s %9s %9s %9s" port check clock view session diff slack]
foreach term [[ord::get_db_block] getBTerms] {
  set port [$term getName]
  if {![dict exists $view_pins $port]} {
    fail "port $port is not in the view"
    continue
  }
  if {[dict exists $clock_ports $port]} {
    puts [format "%-20s %-7s" $port clock]
    continue
  }
  if {[dict exists $constants $port]} {
    puts [format "%-20s %-7s" $port constant]
    continue
  }
  set object [get_ports $port]
  set clock_slew [dict create]
  set input [expr {[get_property $object direction] eq "input"}]
  if {$input} {
    set checks {setup max {setup_rising setup_falling recovery_rising recovery_falling} 0 hold min {hold_rising hold_falling removal_rising removal_falling} 0}
  } else {
    if {![dict exists $loads $port]} {
      fail "no load on output $port in the constraints"
      continue
    }
    set checks {output max {rising_edge falling_edge} 0 output_min min {rising_edge falling_edge} 1}
  }
  set timed 0
  foreach {check side types early} $checks {
    set session [session_arcs $port $side]
    set related_pins {}
    foreach group [dict values [dict get $view_pins $port groups]] {
      if {[dict get $group type] in $types && [dict get $group early] == $early} {
        dict set related_pins [dict get $group related] 1
      }
    }
    dict for {clock result} $session {
      set source [lindex [dict keys [dict filter $clock_ports value $clock]] 0]
      if {![dict exists $related_pins $source]} {
        fail "$port has a $check path to $clock in the session and no such arc in the view"
        continue
      }
      dict unset related_pins $source
      lassign $result value slack
      set variables [dict create \
        related_pin_transition [get_property [get_ports $source] slew_max] \
        input_net_transition [get_property [get_ports $source] slew_max] \
        constrained_pin_transition [get_property $object slew_$side]]
      # The view gives an output the capacitance of its own net, and its tables count it in the load.
      if {!$input} {
        if {![dict exists $view_pins $port capacitance]} {
          fail "no capacitance on output $port in the view"
          continue
        }
        dict set variables total_output_net_capacitance [expr {[dict get $view_pins $port capacitance] + [dict get $loads $port]}]
      }
      set arc [view_arc $port $types $source $early $variables]
      # Delay arcs are written without the on-chip variation, which the reader applies as a cell derate.
      if {!$input} {
        set arc [expr {$arc * [dict get $derates [expr {$early ? "early" : "late"}]]}]
      }
      set difference [expr {$arc - $value}]
      puts [format "%-20s %-7s %-9s %9.4f %9.4f %9.4f %9.4f" $port $check $clock $arc $value $difference $slack]
      lappend rows [list $port $check $clock $arc $value $difference]
      incr compared
      incr timed
      if {abs($difference) > abs($worst_difference)} {
        set worst_difference $difference
        set worst_row "$port $check $clock"
      }
    }
    foreach source [dict keys $related_pins] {
      fail "$port has a $check arc to $source in the view and no such path in the session"
    }
  }
  if {!$timed} {
    puts [format "%-20s %-7s" $port untimed]
    incr untimed
  }
}

# Summarize by bus
set buses {}
foreach row $rows {
  lassign $row port check clock arc value difference
  regsub {\[\d+\]$} $port {[*]} bus
  set key "$bus $check $clock"
  if {![dict exists $buses $key] || abs($difference) > abs([lindex [dict get $buses $key] 1])} {
    dict set buses $key [list [expr {[dict exists $buses $key] ? [lindex [dict get $buses $key] 0] + 1 : 1}] $difference]
  } else {
    dict set buses $key [list [expr {[lindex [dict get $buses $key] 0] + 1}] [lindex [dict get $buses $key] 1]]
  }
}
puts ""
puts "compare: $level at $corner, largest difference by bus, check and clock (ns)"
puts [format "%-20s %-10s %-9s %5s %9s" bus check clock arcs diff]
dict for {key result} $buses {
  lassign $key bus check clock
  puts [format "%-20s %-10s %-9s %5d %9.4f" $bus $check $clock {*}$result]
}
if {!$compared} {
  error "no arc compared"
}
puts [format "compare: %s at %s: %d arcs compared, largest difference %.4f ns at %s; %d ports untimed on both sides" \
  $level $corner $compared $worst_difference $worst_row $untimed]

if {$failures} {
  puts "compare: $level at $corner FAILED with $failures faults"
  exit 1
}
puts "compare: $level at $corner passed"
