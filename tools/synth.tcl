# Bank synthesis
# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..

lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set top rsp_bank
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
puts "synth: $top from [llength $sources] files into $out_dir"

set_thread_count 6

# Slow corner, cells first for the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib

# Wire model from the technology
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $sram_dir/lef/$sram.lef

# Cells the platform bars; the clock gate wrapper instantiates sg13g2_slgcp_1 itself
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the RTL, so that sign-off can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"
