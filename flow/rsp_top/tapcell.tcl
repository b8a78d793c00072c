# Rows and keep-outs

# Cut the rows under every macro and its halo
# Along the band the rows come within BANK_EDGE_HALO of the banks, so that the drivers of
# the banks' clock pins can stand beside them. The SRAMs keep their full halo by blockages.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $::env(BANK_EDGE_HALO)

# Find the band, the SRAM columns and the channel between the SRAM rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_bottom 0
set band_top [[$block getDieArea] yMax]
set sram_left {}
set sram_right {}
set channel_bottom 0
set channel_top $band_top
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [[$inst getMaster] getName]
  if {$name eq "rsp_bank"} {
    if {[$inst getOrient] eq "MX"} {
      set band_top [expr {min($band_top, [$box yMin])}]
    } else {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    }
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sram_left [$box xMin]
    lappend sram_right [$box xMax]
    if {[$inst getOrient] eq "MX"} {
      set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
    } else {
      set channel_top [expr {min($channel_top, [$box yMin])}]
    }
  }
}

# Keep the full halo around each SRAM
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "rsp_bank"} continue
  set box [$inst getBBox]
  set margin [expr {round($halo_y * $dbu)}]
  odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $margin}] [$box xMax] [expr {[$box yMax] + $margin}]
}

# Keep the SRAM column gap for the eastern banks' buses
# Rows stay only in a strip along each bank edge, where the drivers of the banks'
# clock pins stand, and across the channel between the SRAM rows.
set gap_left [expr {[tcl::mathfunc::min {*}$sram_right] + round($halo_x * $dbu)}]
set gap_right [expr {[tcl::mathfunc::max {*}$sram_left] - round($halo_x * $dbu)}]
set strip [expr {round($::env(CLOCK_ENTRY_STRIP) * $dbu)}]
foreach {bottom top} [list [expr {$band_bottom + $strip}] [expr {$channel_bottom + round($halo_y * $dbu)}] \
  [expr {$channel_top - round($halo_y * $dbu)}] [expr {$band_top - $strip}]] {
  if {$gap_right <= $gap_left || $top <= $bottom} {
    utl::error FLW 721 "No room for the SRAM column gap's keep-out."
  }
  odb::dbBlockage_create $block $gap_left $bottom $gap_right $top
  puts [format "tapcell: gap keep-out %.2f %.2f %.2f %.2f" [expr {$gap_left / double($dbu)}] \
    [expr {$bottom / double($dbu)}] [expr {$gap_right / double($dbu)}] [expr {$top / double($dbu)}]]
}

# Place the spare cell groups
source [file join [file dirname [info script]] .. spare place.tcl]
