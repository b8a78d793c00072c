# Top picture, supply nets hidden

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
puts "Wrote $::env(PICTURE)"
