# Routed netlist

read_db $::env(VIEWS_ODB)

# Leave out cells without signal pins
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      set term
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
puts "netlist: [llength $physical] physical-only cells left out"

# Write with and without supply pins
set netlist $::env(VIEWS_OUT)/$::env(VIEWS_LEVEL)
write_verilog -remove_cells $physical $netlist.v
write_verilog -include_pwr_gnd -remove_cells $physical $netlist.pg.v
puts "netlist: wrote $netlist.v and $netlist.pg.v"
