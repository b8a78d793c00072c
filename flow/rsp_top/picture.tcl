# Placed top picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

save_image -width 800 $::env(PICTURE)
puts "Wrote $::env(PICTURE)"
