# Bank timing view at one corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# Load this corner alone, so that no arc takes another corner's delays
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram.lib
read_db $::env(ODB)

# Time the built tree on this corner's extracted wires
# The extraction comes from the kit's rules at nominal, with capacitance 12% up at slow
# and down at fast, as sign-off's corners take it. Without parasitics read here the
# view held no wire delay, which put the clk_core insertion at 0.87 ns for 1.21 ns.
read_spef $::env(ABSTRACT_DIR)/rsp_bank_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_DIR)/rsp_bank_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ABSTRACT_DIR)/rsp_bank_$corner.spef

write_timing_model -library_name rsp_bank_$corner -cell_name rsp_bank $::env(ABSTRACT_DIR)/rsp_bank_$corner.lib
puts "abstract: wrote $::env(ABSTRACT_DIR)/rsp_bank_$corner.lib"
