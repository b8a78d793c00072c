# Top scan chains

set block [ord::get_db_block]

# Take the banks' scan pins off the ports before the top's chains are built
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsp_bank"} {
    regexp {[0-9]+} [$inst getName] index
    lappend banks [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
foreach entry $banks {
  set bank [lindex $entry 1]
  foreach iterm [$bank getITerms] {
    if {[string match "scan_in*" [[$iterm getMTerm] getName]] || [string match "scan_out*" [[$iterm getMTerm] getName]]} {
      $iterm disconnect
    }
  }
}

# Stitch the top's own flops into sixteen chains
set scan_chains $::env(SCAN_CHAINS)
set scan_in_port {scan_in[%d]}
set scan_out_port {scan_out[%d]}
set scan_enable_port scan_en
# Start every chain in clk_core, which times the scan inputs in functional mode
set scan_lead_domain clk_core
source [file join [file dirname [info script]] .. scan stitch.tcl]

proc ::top_scan_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "scan: cannot create net $name"
  }
  return $net
}

# Add a lockup latch on the launching clock, open while that clock is low
proc ::top_scan_lockup {block name data clock location} {
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
  set high [top_scan_net $block "${name}_high"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  set out [top_scan_net $block "${name}_q"]
  [$latch findITerm Q] connect $out
  foreach inst [list $latch $tie] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  return $out
}

# Walk a chain from its scan_in port: the scan inputs in order, through the banks' own chains
proc ::top_scan_walk {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inputs {}
  while {$net ne "NULL" && [llength $inputs] < 100000} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if {($pin eq "SCD" && [$master findMTerm SCE] ne "NULL")
          || ($pin eq "D" && [$master getName] eq $::env(SCAN_LOCKUP_CELL))
          || ([$master isBlock] && [string match "scan_in*" $pin])} {
        set next $iterm
      }
    }
    if {$next eq ""} break
    lappend inputs $next
    set inst [$next getInst]
    if {[[$inst getMaster] isBlock]} {
      set out [string map {scan_in scan_out} [[$next getMTerm] getName]]
      set net [[$inst findITerm $out] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }
  return $inputs
}

# Splice bank b's chain i into the middle of top chain 4b+i's clk_core part
# A lockup latch stands on each side of the bank, at the change of partition. The latch
# behind the bank takes the clock of the clk_core flop that it feeds, since the bank's views
# do not tell which clock ends each of its chains. Behind that flop's gate, the latch then
# stops between rounds with it, and in shift every gate is open.
foreach entry $banks {
  lassign $entry index bank
  set bank_clock [[$bank findITerm clk_core] getNet]
  for {set i 0} {$i < 4} {incr i} {
    set chain [expr {4 * $index + $i}]
    set inputs [top_scan_walk $block $chain]
    if {[llength $inputs] < 2} {
      error "scan: chain $chain has too few elements to take bank $index"
    }
    set middle [expr {[llength [scan_share $lead $chain $scan_chains]] / 2}]

    # Launch into the bank from no synchronizer's first stage
    while {$middle > 1 && [regexp {\.stage1\M} [[[lindex $inputs [expr {$middle - 1}]] getInst] getName]]} {
      incr middle -1
    }
    set launch [[lindex $inputs [expr {$middle - 1}]] getInst]
    set resume [lindex $inputs $middle]
    set data [$resume getNet]
    $resume disconnect
    set location [$launch getLocation]
    set into [top_scan_lockup $block "scan_bank_lockup_${chain}_in" $data [[$launch findITerm CLK] getNet] $location]
    [$bank findITerm "scan_in\[$i\]"] connect $into
    set from [top_scan_net $block "scan_bank_${chain}_out"]
    [$bank findITerm "scan_out\[$i\]"] connect $from
    set resume_clock $bank_clock
    set resume_pin [[$resume getInst] findITerm CLK]
    if {$resume_pin ne "NULL" && [$resume_pin getNet] ne "NULL"} {
      set resume_clock [$resume_pin getNet]
    }
    $resume connect [top_scan_lockup $block "scan_bank_lockup_${chain}_out" $from $resume_clock $location]
    puts "scan: chain $chain takes bank $index chain $i after $middle elements"
  }
}

# Record the chains, one element a line, for the floorplan check
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set position 0
  foreach iterm [top_scan_walk $block $chain] {
    puts $record "$chain $position [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    incr position
  }
}
close $record
puts "scan: chains recorded in $::env(RESULTS_DIR)/scan_chains.txt"
