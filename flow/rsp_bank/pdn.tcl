# Bank power grid

# Supply nets, SRAM pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid: Metal1 rails and vertical TopMetal1 straps, which carry
# the block's supply pins for the top's grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 30.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: horizontal Metal5 straps across the upright Metal4 supply pins.
# Its halo is kept to 1 um, so that the TopMetal1 straps also reach the rails
# that run along each SRAM.
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -voltage_domains CORE -halo {1 1 1 1} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
