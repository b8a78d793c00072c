# Registers whose next state the patch changes, besides the new ones
u_search.u_peak_edge.threshold[*]     # raised to the floor
u_registers.access_read_data[8]       # FLOOR reads back in bits 15:8
u_registers.access_read_data[9]
u_registers.access_read_data[10]
u_registers.access_read_data[11]
u_registers.access_read_data[12]
u_registers.access_read_data[13]
u_registers.access_read_data[14]
u_registers.access_read_data[15]
