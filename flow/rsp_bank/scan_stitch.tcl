# Bank scan chains
set scan_chains 4
set scan_in_port {scan_in[%d]}
set scan_out_port {scan_out[%d]}
set scan_enable_port scan_en
source $::env(REPOSITORY_DIR)/flow/scan/stitch.tcl
