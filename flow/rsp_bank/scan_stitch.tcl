# Bank scan chains
set scan_chains 4
set scan_in_port {scan_in[%d]}
set scan_out_port {scan_out[%d]}
set scan_enable_port scan_en
source $::env(REPOSITORY_DIR)/flow/scan/stitch.tcl

# Buffer each scan output at its port, as the floorplan did every other output
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port_net [[[ord::get_db_block] findBTerm [format $scan_out_port $chain]] getNet]
  insert_buffer -buffer_cell sg13g2_buf_1 -net [$port_net getName] \
    -buffer_name scan_out_buffer_$chain -net_name scan_out_port_$chain
}
