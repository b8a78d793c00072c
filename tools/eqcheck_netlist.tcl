# Netlist for eqcheck, scan outputs taken off
read_db $::env(ODB)
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[string match {scan_out*} [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}
write_verilog $::env(NETLIST)
puts "eqcheck netlist: wrote $::env(NETLIST)"
