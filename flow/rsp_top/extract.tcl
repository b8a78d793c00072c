# Top parasitics at nominal

# Read the routed top
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach file [concat $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $::env(EXTRACT_LEFS)] {
  read_lef $file
}
read_def $::env(DEF)

# Extract with the kit's rules, cuts at the technology's resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "extract: wrote $::env(SPEF)"
