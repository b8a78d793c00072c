# ECO 2 netlist edit on the routed database

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]

# DEF escapes the brackets of bus bits, the database does not
proc eco_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\[ [ \\] ]} $name]]
  }
  return $inst
}

# Read the patch
set edits {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 4 || [lindex $line 0] ne "connect"} {
    error "eco2: unreadable patch line: $line"
  }
  lappend edits [lrange $line 1 end]
}
close $patch
puts "eco2: [llength $edits] connections in $::env(ECO_PATCH)"

# Move each pin to its net
# A spare cell may change any pin. A cell of the release may only move an input, so
# that no driver of the release changes its net.
set touched {}
set spares {}
set created 0
foreach edit $edits {
  lassign $edit inst_name pin_name net_name
  set inst [eco_find_inst $block $inst_name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco2: $inst_name has no pin $pin_name"
  }
  set spare [string match spare_* [$inst getName]]
  if {!$spare && [$iterm isOutputSignal]} {
    error "eco2: $inst_name/$pin_name drives a net of the release"
  }
  if {$spare} {
    dict set spares [$inst getName] [[$inst getMaster] getName]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    incr created
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}
puts "eco2: [dict size $spares] spare cells used, $created nets created"
foreach inst_name [lsort [dict keys $spares]] {
  puts "eco2: spare $inst_name [dict get $spares $inst_name]"
}

# Take the wires off every net whose pins changed
# The scratch route wires them again, and every other net keeps its wires.
set names [lsort [dict keys $touched]]
foreach name $names {
  set net [$block findNet $name]
  if {[$net getSigType] ni {SIGNAL}} {
    error "eco2: net $name is of type [$net getSigType]"
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    error "eco2: net $name is left with fewer than two pins; a tie without a load counts as a removed cell"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set out [open $::env(ECO_NETS) w]
puts $out [join $names \n]
close $out
puts "eco2: [llength $names] nets to route"

write_def $::env(ECO_EDIT_DEF)
