# Bank pin placement

# The ports are centered on the north edge, one block per interface, with
# the clocks and resets next to the broadcast block. There the tree's root
# starts near the center, and in the eastern banks the clock pin lies in the
# gap between the top's profile SRAM columns, where its driver can stand
# beside it. Each block is spread at 1.68 um (four Metal4 tracks) a pin.
set pitch 1.68
set gap 10.0
set interfaces {
  broadcast {bc_valid bc_group[*] bc_data[*]}
  clocks {clk_core rst_core_n clk_ring rst_ring_n}
  slot {slot_valid slot_data[*] slot_cancel slot_abort slot_ready end_valid end_status[*]}
  window {win_request win_ready win_valid win_tap[*] win_i[*] win_q[*]}
  ring {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
  scan {scan_en scan_mode scan_in[*] scan_out[*]}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# Count each block's pins
set total 0.0
dict for {name patterns} $interfaces {
  set pins [get_ports $patterns]
  dict set counts $name [llength $pins]
  set total [expr {$total + [llength $pins] * $pitch + $gap}]
}

# Lay the blocks out from west to east
set x [expr {($die_width - $total + $gap) / 2}]
dict for {name patterns} $interfaces {
  set length [expr {[dict get $counts $name] * $pitch}]
  set_io_pin_constraint -region [format "top:%.2f-%.2f" $x [expr {$x + $length}]] -pin_names [lmap port [get_ports $patterns] {get_full_name $port}]
  puts [format "pins: %s, %d pins from %.2f um" $name [dict get $counts $name] $x]
  set x [expr {$x + $length + $gap}]
}
