# ECO 2 on release 1.4's routed top
# connect INSTANCE PIN NET: a net that the layout lacks is created.

# Read-only write: ID (0x00) or STATUS (0x03) written while its acknowledge is seen
# _03258_ and _03256_ decode access_address 0x00 and 0x03 for the register block, _03028_
# is the synchronized acknowledge and _03089_ is ring_state == RING_REQUEST. The group
# is 142 um from the header flops.
connect spare_g02_oai21 A1 _03258_
connect spare_g02_oai21 A2 _03256_
connect spare_g02_oai21 B1 u_ring_node.access_write
connect spare_g02_oai21 Y eco2_read_only_write_n
connect spare_g02_nand2 A u_ring_node.read_exists
connect spare_g02_nand2 B _03028_
connect spare_g02_nand2 Y eco2_acknowledged_n
connect spare_g02_nor2 A eco2_read_only_write_n
connect spare_g02_nor2 B eco2_acknowledged_n
connect spare_g02_nor2 Y eco2_read_only_write
connect spare_g02_aoi21 A1 eco2_read_only_write
connect spare_g02_aoi21 A2 _03089_
connect spare_g02_aoi21 Y eco2_read_only_n

# Header bits 6:5 set to 3
# Both bits are 0 in the old header of a done answer, so bit 6 can take an XNOR with the
# inverted select. The AOI keeps its B1 on the group's low tie, which would otherwise be
# left without a load.
connect spare_g02_xnor2 A _03096_
connect spare_g02_xnor2 B eco2_read_only_n
connect spare_g02_xnor2 Y eco2_header_6
connect spare_g02_mux2 A1 _03088_
connect spare_g02_mux2 S eco2_read_only_n
connect spare_g02_mux2 X eco2_header_5
connect u_ring_node.ring_out_data[6]$_DFFE_PP0P_ D eco2_header_6
connect u_ring_node.ring_out_data[5]$_DFFE_PP0P_ D eco2_header_5

# ID 0x52535002: bits 1:0 of the read value swap on a strobe at address 0x00
# _03231_ is !access_strobe and _03259_ !(access_address == 0x00). The ID's old bit 0 is 1
# and bit 1 is 0, so bit 1 takes an XOR with the read strobe and bit 0 an XNOR with its
# inverse. The group is 107 um from access_read_data[0].
connect spare_g36_nor2 A _03231_
connect spare_g36_nor2 B _03259_
connect spare_g36_nor2 Y eco2_id_read
connect spare_g36_nand2 A u_ring_node.access_strobe
connect spare_g36_nand2 B _03258_
connect spare_g36_nand2 Y eco2_id_read_n
connect spare_g36_xor2 A _03272_
connect spare_g36_xor2 B eco2_id_read
connect spare_g36_xor2 X eco2_id_1
connect spare_g36_xnor2 A _03263_
connect spare_g36_xnor2 B eco2_id_read_n
connect spare_g36_xnor2 Y eco2_id_0
connect u_registers.access_read_data[1]$_DFFE_PP0P_ D eco2_id_1
connect u_registers.access_read_data[0]$_DFFE_PP0P_ D eco2_id_0
