# Bank clock entry

# Every bank's clk_core pin must have its driver within this distance, of one cell type
set distance_limit 30.0

foreach lef $::env(LEVEL_LEFS) {
  read_lef $lef
}
read_def $::env(LEVEL_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find each bank pin's driver
set failures {}
set masters {}
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rsp_bank"} continue
  incr banks
  set pin [$inst findITerm clk_core]
  set net [$pin getNet]
  set driver ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver eq ""} {
    lappend failures "[$inst getName] has no clk_core driver"
    continue
  }
  lassign [$pin getAvgXY] found px py
  lassign [$driver getAvgXY] found dx dy
  set distance [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}]
  set master [[[$driver getInst] getMaster] getName]
  dict incr masters $master
  puts [format "clock_entry: %s clk_core at %.2f %.2f, driven by %s (%s) %.1f um away, %d loads" [$inst getName] \
    [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] [[$driver getInst] getName] $master $distance \
    [expr {[llength [$net getITerms]] - 1}]]
  if {$distance > $distance_limit} {
    lappend failures [format "%s driver %.1f um away" [$inst getName] $distance]
  }
}
if {$banks != 4} {
  lappend failures "$banks banks found"
}
if {[dict size $masters] > 1} {
  lappend failures "the drivers differ: $masters"
}
if {[llength $failures]} {
  puts "CHECK clock_entry FAIL [join $failures {, }]"
  exit 1
}
puts "CHECK clock_entry PASS 4 banks, drivers $masters within $distance_limit um"
