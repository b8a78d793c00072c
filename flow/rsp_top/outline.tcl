# Top outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the bank from its abstract
set bank_master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsp_bank"} {
    set bank_master [$inst getMaster]
    break
  }
}
if {$bank_master eq ""} {
  utl::error FLW 701 "No rsp_bank instance in the netlist."
}
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Snap the core to the site grid
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Two bank columns and the channel set the width, the aspect ratio the height.
set core_width [expr {ceil((2 * $bank_width + $::env(BANK_CHANNEL)) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $::env(TOP_ASPECT_RATIO) / $row_height) * $row_height}]

# Keep the core's corner on the site grid, where rows and tracks start
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

puts [format "Bank %.2f x %.2f um, top core %.2f x %.2f um, band %.2f um high" \
  $bank_width $bank_height $core_width $core_height [expr {$core_height - 2 * $bank_height}]]
