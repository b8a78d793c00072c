# Abstract and timing views read back

set level $::env(VIEWS_LEVEL)
set failures 0
proc fail {message} {
  puts "views-check: FAIL $message"
  incr ::failures
}

# Read the kit's LEFs, the level's abstract and its three Liberty views
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_lef $::env(VIEWS_LEF)
foreach corner {slow typ fast} {
  read_liberty $::env(VIEWS_LIB_[string toupper $corner])
}

# Read the netlist for its ports
read_verilog $::env(VIEWS_NETLIST)
link_design $level
set ports {}
foreach term [[ord::get_db_block] getBTerms] {
  dict set ports [$term getName] [string tolower [$term getIoType]]
}
if {![dict size $ports]} {
  error "the netlist of $level has no ports"
}
puts "views-check: netlist of $level has [dict size $ports] ports"

# Find the die in the DEF header
set stream [open $::env(VIEWS_DEF)]
set units ""
set die ""
while {[gets $stream line] >= 0} {
  regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
  if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    break
  }
  if {[regexp {^\s*COMPONENTS} $line]} break
}
close $stream
if {$units eq "" || $die eq ""} {
  error "no UNITS or DIEAREA in $::env(VIEWS_DEF)"
}
lassign $die x0 y0 x1 y1
set die_width [expr {double($x1 - $x0) / $units}]
set die_height [expr {double($y1 - $y0) / $units}]

# Check the LEF macro: class, size and pins
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "no macro $level in $::env(VIEWS_LEF)"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
puts [format "views-check: LEF %s is %s, %.3f x %.3f um; DEF die %.3f x %.3f um" \
  $level [$master getType] $width $height $die_width $die_height]
if {[$master getType] ne "BLOCK"} {
  fail "$level is of class [$master getType] in the LEF, not BLOCK"
}
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  fail "the LEF size of $level differs from the DEF's die"
}

set lef_pins {}
set supply_layers {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    dict set supply_layers [$term getName] [lsort -unique $layers]
    continue
  }
  dict set lef_pins [$term getName] [string tolower [$term getIoType]]
}
foreach {type name} {POWER power GROUND ground} {
  set found 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq $type} {
      set found 1
    }
  }
  if {!$found} {
    fail "the LEF of $level has no $name pin"
  }
}
dict for {name layers} $supply_layers {
  puts "views-check: LEF supply pin $name on $layers"
  if {$layers ne [list $::env(VIEWS_SUPPLY_LAYER)]} {
    fail "supply pin $name of $level is on $layers, not on $::env(VIEWS_SUPPLY_LAYER) alone"
  }
}

# Compare the netlist's ports with the LEF's pins
proc compare_pins {view pins} {
  set missing 0
  dict for {name direction} $::ports {
    if {![dict exists $pins $name]} {
      fail "port $name of the netlist is not in the $view"
      incr missing
    } elseif {[dict get $pins $name] ne $direction} {
      fail "port $name is $direction in the netlist and [dict get $pins $name] in the $view"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $::ports $name]} {
      fail "pin $name of the $view is not a port of the netlist"
    }
  }
  puts "views-check: $view has [dict size $pins] signal pins, $missing of the netlist's ports missing"
}
compare_pins LEF $lef_pins

# Check each Liberty view: library, cell and pins
foreach corner {slow typ fast} {
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {![llength $cell]} {
    fail "no cell $level in library ${level}_$corner"
    continue
  }
  set lib_pins {}
  foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
    set direction [get_property $pin direction]
    if {$direction in {power ground}} continue
    dict set lib_pins [get_name $pin] $direction
  }
  compare_pins "$corner Liberty" $lib_pins
}

if {$failures} {
  puts "views-check: $level abstract and Liberty views FAILED with $failures faults"
  exit 1
}
puts "views-check: $level abstract and Liberty views passed"
