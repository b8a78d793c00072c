# Netlist, parasitics and constraints read back at one corner

set level $::env(VIEWS_LEVEL)
set label "$level $::env(VIEWS_CORNER) $::env(VIEWS_MODE)"
set failures 0
proc fail {message} {
  puts "views-check: FAIL $message"
  incr ::failures
}

# Load the corner's libraries, the netlist and its parasitics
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

# Fail on a loaded net without parasitics
# A driver with no load, such as an SRAM's unused read port, has no wire to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set count ""
set partial ""
set drivers {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section full
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {[string trim $line] ne ""} {
    if {$section eq ""} {
      error "cannot read the annotation report line '$line'"
    }
    lappend drivers $section [string trim $line]
  }
}
if {$count eq "" || $partial eq ""} {
  error "no annotation counts in the report:\n$annotation"
}
if {[llength $drivers] / 2 != $count + $partial} {
  error "the annotation report lists [expr {[llength $drivers] / 2}] drivers for $count and $partial"
}
set loaded 0
foreach {section name} $drivers {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  if {![llength $object]} {
    error "no pin or port $name from the annotation report"
  }
  set net [get_nets -quiet -of_objects $object]
  set loads 0
  if {[llength $net]} {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads || $section eq "partial"} {
    fail "net of $name is loaded and has [expr {$section eq "partial" ? "part of its" : "no"}] parasitics"
    incr loaded
  }
}
puts "views-check: $label: $count drivers without parasitics, [expr {$count - $loaded}] of them unloaded; $partial in part"

# Fail on a constraint that names an object the netlist lacks
set stream [open $::env(VIEWS_SDC)]
set constraints [read $stream]
close $stream
set references 0
foreach {match kind braced bare} [regexp -all -inline {\[get_(\w+)\s+(?:\{([^\}]*)\}|([^\s\]]+))\]} $constraints] {
  set name [expr {$braced ne "" ? $braced : $bare}]
  incr references
  switch -- $kind {
    ports { set found [get_ports -quiet $name] }
    pins { set found [get_pins -quiet $name] }
    cells { set found [get_cells -quiet $name] }
    nets { set found [get_nets -quiet $name] }
    clocks { set found [get_clocks -quiet $name] }
    lib_cells { set found [get_lib_cells -quiet $name] }
    default { error "cannot check get_$kind in the constraints" }
  }
  if {![llength $found]} {
    fail "get_$kind {$name} in the constraints matches nothing"
  }
}
if {!$references} {
  error "no object named in $::env(VIEWS_SDC)"
}
puts "views-check: $label: $references names in the constraints checked"

# Report the worst slack as read back
puts [format "views-check: %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $label \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

if {$failures} {
  puts "views-check: $label netlist, parasitics and constraints FAILED with $failures faults"
  exit 1
}
puts "views-check: $label netlist, parasitics and constraints passed"
