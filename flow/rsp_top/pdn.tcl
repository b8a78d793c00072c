# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid
# Metal1 rails, horizontal Metal5 and vertical TopMetal1 straps, and TopMetal2 straps on top.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# Centre each Metal5 strap in a row, clear of the rails. A strap over a rail's
# edge blocks that rail's via stacks, and one rail in five of each net was fed only
# from the core's edge, 1.6 mm away.
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the banks' TopMetal1 supply pins from the TopMetal2 straps
define_pdn_grid -name bank -macro -cells rsp_bank -grid_over_boundary
add_pdn_connect -grid bank -layers {TopMetal1 TopMetal2}

# Cross the profile SRAMs' Metal4 supply pins with Metal5
# The pins cover only part of each SRAM's height, so the straps are closer than the core's.
define_pdn_grid -name profile_sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -halo 2.0
add_pdn_stripe -grid profile_sram -layer Metal5 -width 2.2 -pitch 15.0 -offset 5.0
add_pdn_connect -grid profile_sram -layers {Metal4 Metal5}
add_pdn_connect -grid profile_sram -layers {Metal5 TopMetal1}
