# LEF abstract

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set supply_layer $::env(VIEWS_SUPPLY_LAYER)

# Keep supply pin shapes on the layer that the integrator joins
# The other layers' straps stay in the obstructions, so that nothing is routed over them.
set kept 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq $supply_layer} {
        incr kept
      } else {
        odb::dbBox_destroy $box
      }
    }
  }
}
if {!$kept} {
  error "no supply pin shape on $supply_layer"
}
puts "lef: $kept supply pin shapes on $supply_layer"

write_abstract_lef $::env(VIEWS_LEF)
puts "lef: wrote $::env(VIEWS_LEF)"
