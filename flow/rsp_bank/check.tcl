# Bank checks after global placement
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
puts "check: constraints in mode $::env(SIGNOFF_MODE)"
read_sdc $::env(REPOSITORY_DIR)/constraints/rsp_bank.sdc
set failures 0

# Report gaps in the constraints
# The spare flops have their clock pins tied, so clock gaps are counted without them.
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops -generated_clocks
set unclocked 0
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin clocks] ne ""} continue
  if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
    incr spare_flops
  } else {
    puts "check: unclocked [get_full_name $pin]"
    incr unclocked
  }
}
if {$unclocked} {
  puts "Warning: There are $unclocked unclocked register/latch pins."
}
puts "check: $spare_flops spare flop clock pins tied, as planned"

# Check each SRAM: fixed, inside the core, on the site grid, mirrored, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check: FAIL $name is not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: FAIL $name lies outside the core"
    incr failures
  }
  if {[$inst getOrient] ne "MX"} {
    puts "check: FAIL $name is not mirrored to face its pins north"
    incr failures
  }
  set site_width [[[[ord::get_db] findMaster sg13g2_inv_1] getSite] getWidth]
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    puts "check: FAIL $name is off the site grid"
    incr failures
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      puts "check: FAIL $name overlaps $other_name"
      incr failures
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "check: [llength $boxes] SRAMs checked"

# Check that every cell's supply pins are connected
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "check: FAIL [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr open_supplies
    }
  }
}
incr failures $open_supplies

# Check the grid as built; cells are not on their rows before legalization
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Report utilization: cells and SRAMs over the core
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "check: utilization %.1f%% of a %.0f um2 core" [expr {100 * $used / $core_area}] $core_area]

if {$failures > 0} {
  error "check: $failures faults"
}
puts "check: done"
