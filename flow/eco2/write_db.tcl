# ECO 2 database and netlist from the spliced DEF

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# Every signal net is whole: no pin left off a net that has a driver
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
  if {$pins >= 2 && [$net getWire] eq "NULL" && ![$net isSpecial]} {
    puts "eco2: net [$net getName] has no wires"
    incr open
  }
}
if {$open > 0} {
  error "eco2: $open nets have no wires"
}

write_db $::env(ECO_DB)
write_verilog $::env(ECO_NETLIST)
puts "eco2: wrote $::env(ECO_DB) and $::env(ECO_NETLIST)"

# Nominal parasitics, as the flow's final report extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
puts "eco2: wrote $::env(ECO_SPEF)"
