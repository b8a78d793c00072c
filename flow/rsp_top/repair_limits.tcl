# Limits for the repairs on routes

# Cut each standard cell's output limit to its Liberty value over CAP_LIMIT_SCALE
# Global-route estimates miss single nets' capacitance by a quarter (doc/plan.rst, Parasitics),
# so the cut is deeper there than on the routes.
set rc_scale $::env(CAP_LIMIT_SCALE)
set limits [dict create]
set library [open [lindex $::env(LIB_FILES) 0]]
set cell ""
set pin ""
while {[gets $library line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
    set cell $name
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] && $cell ne "" && $pin ne ""} {
    dict set limits $cell $pin $value
  }
}
close $library

set count 0
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  set master [get_property [get_property $pin instance] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[dict exists $limits $master $name]} {
    set_max_capacitance [expr {[dict get $limits $master $name] / $rc_scale}] $pin
    incr count
  }
}
puts "capacitance: $count output pins limited to their Liberty value over $rc_scale"
