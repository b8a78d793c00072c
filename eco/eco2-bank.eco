# ECO 2 on release 1.4's routed bank
# connect INSTANCE PIN NET: a net that the layout lacks is created.

# Read-only write: STATUS (0x08) written while its acknowledge is seen
# _00691_ is !(request_address == 0x08), _00528_ the RING_REQUEST state and _00619_ the
# synchronized acknowledge. The group is 32 um from the header flops.
connect spare_g31_nand2 A u_ring_node.read_exists
connect spare_g31_nand2 B u_ring_node.request_write
connect spare_g31_nand2 Y eco2_write_exists_n
connect spare_g31_nor2 A eco2_write_exists_n
connect spare_g31_nor2 B _00691_
connect spare_g31_nor2 Y eco2_status_write
connect spare_g31_inv0 A eco2_status_write
connect spare_g31_inv0 Y eco2_status_write_n
connect spare_g31_aoi21 A1 _00528_
connect spare_g31_aoi21 A2 _00619_
connect spare_g31_aoi21 Y eco2_acknowledged_n
connect spare_g31_oai21 A1 eco2_status_write_n
connect spare_g31_oai21 A2 eco2_acknowledged_n
connect spare_g31_oai21 B1 spare_g31_tiehi0_out
connect spare_g31_oai21 Y eco2_read_only

# Header bits 6:5 set to 3
# Both bits are 0 in the old header of a done answer, so bit 6 can take an XOR.
connect spare_g31_xor2 A _00633_
connect spare_g31_xor2 B eco2_read_only
connect spare_g31_xor2 X eco2_header_6
connect spare_g31_mux2 A0 _00626_
connect spare_g31_mux2 S eco2_read_only
connect spare_g31_mux2 X eco2_header_5
connect u_ring_node.ring_out_data[6]$_DFFE_PP0P_ D eco2_header_6
connect u_ring_node.ring_out_data[5]$_DFFE_PP0P_ D eco2_header_5
