# Estimated wire lengths of a placed layout

# Read the layout
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Estimate with one ohm and one picofarad a micron
# The resistance unit is the library's kilohm, so each net's capacitance and resistance
# in the file equal its estimated length.
set_wire_rc -signal -resistance 1e-3 -capacitance 1.0
set_wire_rc -clock -resistance 1e-3 -capacitance 1.0
estimate_parasitics -placement -spef_file $::env(LENGTH_SPEF)
puts "estimate_lengths: wrote $::env(LENGTH_SPEF)"

# List the clock nets
set stream [open $::env(CLOCK_NETS) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $stream [$net getName]
  }
}
close $stream
